#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


class MapError(Exception):
    pass


def read_pins(path, corner):
    if not Path(path).is_file():
        raise MapError(f"missing input {path}")
    pins = {}
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != ["corner", "kind", "pin", "early_ps", "late_ps"]:
        raise MapError(f"{path}: no header line")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 5 or row[0] != corner or row[1] not in ("slab_pin", "register") \
                or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in row[3:]):
            raise MapError(f"{path}:{number}: unreadable line {','.join(row)[:80]!r}")
        pins[row[2]] = (row[1], float(row[3]), float(row[4]))
    if not any(kind == "slab_pin" for kind, _, _ in pins.values()):
        raise MapError(f"{path}: no slab clock pins")
    return pins


# The slab's own insertion from its clock pin to its registers, one line per corner.
def read_latency(path, corner):
    if not Path(path).is_file():
        raise MapError(f"missing input {path}")
    fields = Path(path).read_text().split()
    if len(fields) != 2 or fields[0] != corner or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
        raise MapError(f"{path}: unreadable line {' '.join(fields)[:40]!r}")
    return float(fields[1])


def spread(values):
    return min(values), max(values), sum(values) / len(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="folder of the arrivals per corner")
    parser.add_argument("--views", required=True, help="folder of the slab's views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    arrivals = {corner: read_pins(Path(arguments.pins) / f"clock.{corner}.pins", corner) for corner in arguments.corners}
    internal = {corner: read_latency(Path(arguments.views) / f"clock_latency_{corner}.txt", corner)
                for corner in arguments.corners}
    names = list(arrivals[arguments.corners[0]])
    for corner in arguments.corners[1:]:
        if set(arrivals[corner]) != set(names):
            raise MapError(f"the pins of {corner} differ from those of {arguments.corners[0]}")

    # PER PIN
    # The insertion of a pin is midway between its early and late arrival.
    out = Path(arguments.out)
    with open(out / "clock_budget.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["pin", "kind"] + [f"insertion_{corner}_ps" for corner in arguments.corners]
                        + [f"slab_internal_{corner}_ps" for corner in arguments.corners])
        for name in names:
            kind = arrivals[arguments.corners[0]][name][0]
            mids = [(arrivals[corner][name][1] + arrivals[corner][name][2]) / 2 for corner in arguments.corners]
            slab = [f"{internal[corner]:.1f}" if kind == "slab_pin" else "" for corner in arguments.corners]
            writer.writerow([name, kind] + [f"{mid:.1f}" for mid in mids] + slab)

    # SUMMARY
    lines = [f"{'corner':<6} {'sinks':<15} {'count':>5} {'least':>7} {'largest':>7} {'mean':>7} {'skew':>6} "
             f"{'earliest':>8} {'latest':>7} {'slab internal':>13}"]
    for corner in arguments.corners:
        groups = {"top registers": [], "slab clock pins": []}
        bounds = {"top registers": [], "slab clock pins": []}
        for kind, early, late in arrivals[corner].values():
            group = "slab clock pins" if kind == "slab_pin" else "top registers"
            groups[group].append((early + late) / 2)
            bounds[group] += [early, late]
        groups["slab registers"] = [value + internal[corner] for value in groups["slab clock pins"]]
        bounds["slab registers"] = [value + internal[corner] for value in bounds["slab clock pins"]]
        groups["all registers"] = groups["top registers"] + groups["slab registers"]
        bounds["all registers"] = bounds["top registers"] + bounds["slab registers"]
        for group, values in groups.items():
            least, largest, mean, skew = spread(values)
            column = f"{internal[corner]:.1f}" if group != "top registers" else "-"
            lines.append(f"{corner:<6} {group:<15} {len(values):>5} {least:7.1f} {largest:7.1f} {mean:7.1f} {skew:6.1f} "
                         f"{min(bounds[group]):8.1f} {max(bounds[group]):7.1f} {column:>13}")
    lines.append("")
    lines.append("Insertion is from the clk port, midway between early and late arrival, with the routed wires and the "
                 "slab's timing model. Slab registers add the slab's own insertion from its views to each slab clock "
                 "pin; earliest and latest are the early and late arrivals with the derates of the constraints.")
    (out / "clock_budget.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-2]))
    print(f"clock budget: {len(names)} pins in {out / 'clock_budget.csv'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
