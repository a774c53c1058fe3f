#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LEVELS = ("drr_slab", "drr_top")


class MapError(Exception):
    pass


# CONSTRAINTS AS WRITTEN BACK
# Each line of the written SDC sets one side of one port's delay. Continued lines are joined first.
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*?)\s*\[get_ports \{([^}]*)\}\]$")


def read_delays(path):
    text = Path(path).read_text().replace("\\\n", " ")
    delays = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match:
            raise MapError(f"{path}:{number}: unreadable delay {line[:80]!r}")
        direction, value, options, ports = match.groups()
        words = options.split()
        if "-clock_fall" in words or "-rise" in words or "-fall" in words:
            raise MapError(f"{path}:{number}: a delay on one edge only, which the map does not show: {line[:80]!r}")
        sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
        for port in ports.split():
            for side in sides:
                delays[(port, direction, side)] = float(value)
    if not delays:
        raise MapError(f"{path}: no input or output delay")
    return delays


def read_clock(path):
    text = Path(path).read_text().split()
    if len(text) % 2 or len(text) < 12:
        raise MapError(f"{path}: unreadable clock line")
    fields = dict(zip(text[0::2], text[1::2]))
    for key in ("level", "mode", "corner", "mean_arrival", "reference", "reference_arrival"):
        if key not in fields:
            raise MapError(f"{path}: no {key}")
    return fields


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def ports_of(path):
    """Every port of a level with its direction, from the netlist's declarations."""
    ports = {}
    text = Path(path).read_text()
    header = re.search(r"^module\s+\w+\s*\(.*?\);(.*?)^\s*(?:wire|\w+\s+\S+\s*\()", text, flags=re.S | re.M)
    if not header:
        raise MapError(f"{path}: no module header")
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", header.group(1), flags=re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports[name] = direction
            else:
                step = -1 if int(msb) >= int(lsb) else 1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise MapError(f"{path}: no ports")
    return ports


# BOUNDARY SLACK
BOUNDARY_FIELDS = ("mode", "corner", "check", "level", "group", "direction", "bits", "slack_ps", "startpoint",
                   "endpoint")


def read_boundary(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != len(BOUNDARY_FIELDS) or fields[2] not in ("setup", "hold") or not fields[6].isdigit() \
                or not re.fullmatch(r"-?\d+(\.\d+)?|untimed", fields[7]):
            raise MapError(f"{path}:{number}: unreadable line {line[:80]!r}")
        rows.append(dict(zip(BOUNDARY_FIELDS, fields)))
    if not rows:
        raise MapError(f"{path}: no groups")
    return rows


def worst(rows):
    timed = [row for row in rows if row["slack_ps"] != "untimed"]
    if not timed:
        return None
    return min(timed, key=lambda row: float(row["slack_ps"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="folder of the written constraints and clock lines")
    parser.add_argument("--boundary", required=True, help="folder of the flat timing per pin group")
    parser.add_argument("--netlist", nargs=2, metavar=("SLAB", "TOP"), required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = dict(zip(LEVELS, arguments.netlist))
    for path in list(netlists.values()):
        if not Path(path).is_file():
            raise MapError(f"missing input {path}")

    # Delays of every mode, which must not change from corner to corner
    delays = {}
    clocks = []
    for level in LEVELS:
        for mode in arguments.modes:
            for corner in arguments.corners:
                stem = Path(arguments.budgets) / f"{level}.{mode}.{corner}"
                for suffix in (".sdc", ".clock"):
                    if not Path(f"{stem}{suffix}").is_file():
                        raise MapError(f"missing input {stem}{suffix}")
                found = read_delays(f"{stem}.sdc")
                if (level, mode) in delays and delays[(level, mode)] != found:
                    raise MapError(f"{stem}.sdc: the port delays differ from another corner's")
                delays[(level, mode)] = found
                clocks.append(read_clock(f"{stem}.clock"))

    # Boundary slack of every mode, setup at the slow corner and hold at the fast one
    boundary = []
    for mode in arguments.modes:
        for corner in (arguments.setup_corner, arguments.hold_corner):
            path = Path(arguments.boundary) / f"{mode}.{corner}.boundary"
            if not path.is_file():
                raise MapError(f"missing input {path}")
            boundary += read_boundary(path)

    instances = {row["level"] for row in boundary if row["level"] != "drr_top"}
    if not instances:
        raise MapError("no slab pins in the boundary timing")

    # PARTITION BUDGETS
    # One row per level, bus and mode. Every bit of a bus must carry the same delays.
    rows = []
    for level in LEVELS:
        ports = ports_of(netlists[level])
        groups = {}
        for port, direction in ports.items():
            groups.setdefault((bus_of(port), direction), []).append(port)
        for (bus, direction), members in sorted(groups.items()):
            for mode in arguments.modes:
                found = delays[(level, mode)]
                values = {}
                for side in ("max", "min"):
                    for kind in ("input", "output"):
                        seen = {found.get((port, kind, side)) for port in members}
                        if len(seen) != 1:
                            raise MapError(f"{level} {bus}: the bits of the bus have different {kind} {side} delays "
                                           f"in {mode}")
                        values[f"{kind}_{side}_ps"] = seen.pop()
                mine = [row for row in boundary if row["mode"] == mode and row["group"] == bus
                        and (row["level"] == level if level == "drr_top" else row["level"] != "drr_top")]
                expected = 2 * (len(instances) if level == "drr_slab" else 1)
                if bus != "clk" and len(mine) != expected:
                    raise MapError(f"{level} {bus} in {mode}: {len(mine)} boundary rows, not {expected}")
                setup = worst([row for row in mine if row["check"] == "setup"])
                hold = worst([row for row in mine if row["check"] == "hold"])
                row = {"level": level, "group": bus, "direction": direction, "bits": len(members), "mode": mode}
                for key, value in values.items():
                    row[key] = "" if value is None else f"{value:g}"
                for check, best in (("setup", setup), ("hold", hold)):
                    corner = arguments.setup_corner if check == "setup" else arguments.hold_corner
                    row[f"{check}_{corner}_ps"] = best["slack_ps"] if best else ("" if bus == "clk" else "untimed")
                    row[f"{check}_where"] = (best["level"] if level == "drr_slab" else best["startpoint"] + " -> " +
                                             best["endpoint"]) if best else ""
                rows.append(row)

    with open(out / "budgets.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    with open(out / "budget_clocks.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["level", "mode", "corner", "mean_arrival", "reference",
                                                  "reference_arrival"])
        writer.writeheader()
        writer.writerows({key: clock[key] for key in writer.fieldnames} for clock in clocks)
    boundary.sort(key=lambda row: (row["mode"], row["check"], row["level"], row["group"]))
    with open(out / "boundary.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(BOUNDARY_FIELDS))
        writer.writeheader()
        writer.writerows(boundary)

    # SUMMARY
    lines = [f"{'level':<9} {'group':<14} {'dir':<6} {'mode':<6} {'in max':>7} {'in min':>7} {'out max':>7} "
             f"{'out min':>7} {'setup ' + arguments.setup_corner:>9} {'hold ' + arguments.hold_corner:>8}  worst at"]
    for row in rows:
        lines.append(f"{row['level']:<9} {row['group']:<14} {row['direction']:<6} {row['mode']:<6} "
                     f"{row['input_max_ps'] or '-':>7} {row['input_min_ps'] or '-':>7} {row['output_max_ps'] or '-':>7} "
                     f"{row['output_min_ps'] or '-':>7} {row[f'setup_{arguments.setup_corner}_ps'] or '-':>9} "
                     f"{row[f'hold_{arguments.hold_corner}_ps'] or '-':>8}  {row['setup_where'] or '-'} / "
                     f"{row['hold_where'] or '-'}")
    lines.append("")
    lines.append("mean clock arrival at the registers, ps")
    for clock in clocks:
        lines.append(f"{clock['level']:<9} {clock['mode']:<6} {clock['corner']:<3} {float(clock['mean_arrival']):8.1f}"
                     f"  reference {clock['reference']} at {float(clock['reference_arrival']):.1f}")
    (out / "budgets.txt").write_text("\n".join(lines) + "\n")
    print(f"budgets: {len(rows)} rows in {out / 'budgets.csv'}, {len(boundary)} boundary rows in "
          f"{out / 'boundary.csv'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
