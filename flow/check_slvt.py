#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
LOGIC = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    masters = []
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"{path}: unreadable component {entry[:60]!r}")
        masters.append(fields[2])
    if len(masters) != declared:
        raise CheckError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


# Standard cells count by their threshold flavour. Taps, fillers and decaps have no logic, and the macros and
# hardened blocks are counted apart.
def census(path, blocks):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    others = {}
    for master in components(path):
        if PHYSICAL.match(master):
            others["physical"] = others.get("physical", 0) + 1
        elif LOGIC.match(master):
            counts[FLAVOURS[LOGIC.match(master).group(1)]] += 1
        elif master in blocks or master.startswith("fakeram"):
            others[master] = others.get(master, 0) + 1
        else:
            raise CheckError(f"{path}: cell {master} has no threshold flavour and is not a known macro")
    return counts, others


def share(counts):
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cells counted")
    return counts["SLVT"] / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--limit", type=float, default=0.32)
    arguments = parser.parse_args()

    block_name, block_def = arguments.block
    top_name, top_def = arguments.top
    for path in (block_def, top_def):
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    block_counts, block_others = census(block_def, set())
    top_counts, top_others = census(top_def, {block_name})
    copies = top_others.get(block_name, 0)
    if copies == 0:
        raise CheckError(f"{top_def}: no instance of {block_name}")
    whole = {flavour: top_counts[flavour] + copies * block_counts[flavour] for flavour in FLAVOURS.values()}

    failures = []
    print(f"{'level':<16} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'SLVT share':>10}")
    for level, counts in ((block_name, block_counts), (top_name, top_counts), ("overall", whole)):
        value = share(counts)
        print(f"{level:<16} {counts['RVT']:>7} {counts['LVT']:>7} {counts['SLVT']:>7} {sum(counts.values()):>7} "
              f"{100 * value:>9.2f}%")
        if value > arguments.limit:
            failures.append(f"{level}: SLVT share {100 * value:.2f}% above {100 * arguments.limit:.0f}%")
    print(f"overall is {top_name} with {copies} x {block_name}, from {top_def} and {block_def}")
    for name, others in ((block_name, block_others), (top_name, top_others)):
        print(f"not counted in {name}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SLVT {'FAIL' if failures else 'PASS'} (limit {100 * arguments.limit:.0f}% of cells)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
