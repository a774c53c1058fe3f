#!/usr/bin/env python3
"""Worst flat hold slack through the slab pins, by corner and by kind of pin, from flow/maps/boundary.tcl's files."""
import argparse
import re
import sys
from pathlib import Path


class MapError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise MapError(f"missing input {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 10 or fields[2] != "hold" or not (fields[7] == "untimed"
                                                             or re.fullmatch(r"-?\d+(\.\d+)?", fields[7])):
            raise MapError(f"{path}:{number}: unreadable line {line[:80]!r}")
        rows.append(fields)
    if not rows:
        raise MapError(f"{path}: no groups")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = [f"{'corner':<6} {'pins':<16} {'groups':>6} {'worst hold ps':>13}  worst at"]
    for corner in arguments.corners:
        rows = read(Path(arguments.boundary) / f"func.{corner}.hold.boundary")
        slab = [row for row in rows if row[3] != "drr_top"]
        if not slab:
            raise MapError(f"no slab pin groups at {corner}")
        for direction, label in (("input", "slab inputs"), ("output", "slab outputs")):
            timed = [row for row in slab if row[5] == direction and row[7] != "untimed"]
            if not timed:
                raise MapError(f"no timed {label} at {corner}")
            worst = min(timed, key=lambda row: float(row[7]))
            lines.append(f"{corner:<6} {label:<16} {len(timed):>6} {float(worst[7]):13.1f}  {worst[3]} {worst[4]}: "
                         f"{worst[8]} -> {worst[9]}")
    lines.append("")
    lines.append("Flat hold in func through each group of slab pins, the slabs read as netlists with their own "
                 "extracted wires; untimed groups (cut or held constant) are left out.")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-2]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
