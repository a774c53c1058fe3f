#!/usr/bin/env python3
import sys

BUMP_PITCH = 50.0        # each rail
EDGE = 10.0              # least distance from a bump centre to the die edge
FIRST_POWER_X = 25.0     # centre of the first VDD strap on M9
GROUND_SHIFT = 25.0      # VSS straps lie halfway between VDD straps
FIRST_ROW_Y = 22.5


def positions(first, extent):
    found = []
    at = first
    while at <= extent - EDGE:
        found.append(at)
        at += BUMP_PITCH
    return found


def sources(net, xs, ys):
    points = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x in xs for y in ys)
    return f"sources.{net} = [{points}]"


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    rows = positions(FIRST_ROW_Y, height)
    print(sources("VDD", positions(FIRST_POWER_X, width), rows))
    print(sources("VSS", positions(FIRST_POWER_X + GROUND_SHIFT, width), rows))


if __name__ == "__main__":
    main()
