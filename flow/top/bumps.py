#!/usr/bin/env python3
import sys

BUMP_PITCH = 50.0        # each rail
EDGE = 10.0              # least distance from a bump centre to the die edge
FIRST_POWER_X = 25.0     # centre of the first VDD bump column
GROUND_SHIFT = 25.0      # VSS bumps lie halfway between VDD bumps
FIRST_ROW_Y = 22.5
STRAPS = (-6.6, -2.2, 2.2, 6.6)   # M9 strap centres of one rail under a bump, from flow/top/pdn.tcl
STRAP_WIDTH = 2.0
PAD_POINTS = (-5.0, 0.0, 5.0)     # feed points along each strap under a 16 um pad


def positions(first, extent):
    found = []
    at = first
    while at <= extent - EDGE:
        found.append(at)
        at += BUMP_PITCH
    return found


def sources(net, xs, ys, width):
    points = []
    for x in xs:
        for y in ys:
            for strap in STRAPS:
                if x + strap + STRAP_WIDTH / 2 > width or x + strap - STRAP_WIDTH / 2 < 0:
                    continue
                points += [f'["M9", {x + strap:.1f}, {y + along:.1f}]' for along in PAD_POINTS]
    return f"sources.{net} = [{', '.join(points)}]"


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    rows = positions(FIRST_ROW_Y, height)
    print(sources("VDD", positions(FIRST_POWER_X, width), rows, width))
    print(sources("VSS", positions(FIRST_POWER_X + GROUND_SHIFT, width), rows, width))


if __name__ == "__main__":
    main()
