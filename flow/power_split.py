#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path


class SplitError(Exception):
    pass


# One level: sign-off's power figures and its instance table, split into the macros' own Liberty power, the power that
# the configuration adds for each macro, the clock network, the spare cells and the rest of the logic.
def split(level, folder, macro_cells, added_mw, blocks):
    report = Path(folder) / "report.json"
    table = Path(folder) / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            raise SplitError(f"{level}: missing {path}")
    power = json.loads(report.read_text())["checks"].get("power")
    if power is None:
        raise SplitError(f"{level}: the report has no power check")
    if power["status"] != "pass":
        raise SplitError(f"{level}: the power check is {power['status']}")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for needed in ("power_mw", "clock_power_mw", "macro_power_mw"):
        if needed not in figures:
            raise SplitError(f"{level}: the power check has no figure {needed}")

    sums = {"macros": 0.0, "spares": 0.0, "all": 0.0}
    counts = {"macros": 0, "spares": 0}
    with open(table, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            raise SplitError(f"{level}: {table} lacks the columns instance, cell and total_w")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except ValueError:
                raise SplitError(f"{level}: unreadable power {row['total_w']!r} of {row['instance']}")
            sums["all"] += watts * 1e3
            if row["cell"] in macro_cells:
                sums["macros"] += watts * 1e3
                counts["macros"] += 1
            elif row["instance"].startswith("spare_"):
                sums["spares"] += watts * 1e3
                counts["spares"] += 1
    # A hardened block has no row of its own: sign-off counts each instance with the power of the block's own run.
    block_note = ""
    if level in blocks and not sums["macros"]:
        name, count, block_folder = blocks[level]
        block_report = Path(block_folder) / "report.json"
        if not block_report.is_file():
            raise SplitError(f"{level}: missing {block_report}")
        block_power = json.loads(block_report.read_text())["figures"]["power_mw"]
        if counts["macros"] != count:
            raise SplitError(f"{level}: {counts['macros']} rows of {name} in {table}, not {count}")
        sums["macros"] = count * block_power
        sums["all"] += sums["macros"]
        block_note = f" at {block_power:.3f} mW each, from the block's own run"
    if not counts["macros"]:
        raise SplitError(f"{level}: no instance of {', '.join(macro_cells)} in {table}")
    if not counts["spares"]:
        raise SplitError(f"{level}: no spare cell in {table}")

    added = added_mw * counts["macros"]
    total = figures["power_mw"]
    if abs(sums["all"] + added - total) > 0.01:
        raise SplitError(f"{level}: the instance table sums to {sums['all']:.3f} mW, and with {added:.3f} mW added "
                         f"it is not sign-off's {total:.3f} mW")
    clock = figures["clock_power_mw"]
    logic = sums["all"] - sums["macros"] - sums["spares"] - clock
    return [
        (level, "total", total, "sign-off's power figure"),
        (level, "macros, own views", sums["macros"],
         f"{counts['macros']} instances of {', '.join(macro_cells)}{block_note}"),
        (level, "macros, added", added, f"{added_mw:g} mW for each of {counts['macros']}" if added_mw else "none"),
        (level, "clock network", clock, "sign-off's clock power"),
        (level, "spare cells", sums["spares"], f"{counts['spares']} spare cells"),
        (level, "logic", logic, "every other cell"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_FOLDER", "MACRO_CELLS", "ADDED_MW"),
                        help="MACRO_CELLS is a comma-separated list; ADDED_MW is the power added for each macro")
    parser.add_argument("--block", nargs=4, action="append", default=[], metavar=("LEVEL", "NAME", "COUNT", "FOLDER"),
                        help="a hardened block that the level's instance table leaves out, and its own sign-off")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows, failures = [], []
    blocks = {level: (name, int(count), folder) for level, name, count, folder in arguments.block}
    for name, folder, cells, added in arguments.level:
        try:
            rows += split(name, folder, cells.split(","), float(added), blocks)
        except (SplitError, OSError, KeyError, json.JSONDecodeError, ValueError) as error:
            failures.append(f"FAIL power split {error}")
    lines = [f"{'level':10} {'part':20} {'mW':>10}  source"]
    lines += [f"{level:10} {part:20} {value:10.3f}  {source}" for level, part, value, source in rows]
    lines += failures
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
