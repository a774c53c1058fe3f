#!/usr/bin/env python3
"""Clock tree report of the routed top.

Joins the per-corner tables of flow/top/tree_report.tcl with the routed wires of the DEF: for each trunk segment,
level-2 branch and tap the wire length by layer, the vias, the driving cell and its load, and the delays at each
corner; the loads on each tap's roots; the balance pads by kind; the slab pin skew, the slab hold budget and the mean
arrival at the top registers. Any unreadable input fails.
"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


HEADER = ["corner", "kind", "name", "cell", "x_um", "y_um", "in_ps", "out_ps", "slew_ps", "net", "pin_ff", "wire_ff",
          "loads"]


def read_corner(folder, corner):
    path = Path(folder) / f"tree.{corner}.csv"
    if not path.is_file():
        raise ReportError(f"missing input {path}")
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != HEADER:
        raise ReportError(f"{path}: no header line")
    cells, sinks, registers = {}, {}, {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER) or row[0] != corner:
            raise ReportError(f"{path}:{number}: unreadable line {','.join(row)[:80]!r}")
        record = dict(zip(HEADER, row))
        try:
            if row[1] == "cell":
                for key in ("x_um", "y_um", "in_ps", "out_ps", "slew_ps", "pin_ff", "wire_ff"):
                    record[key] = float(record[key])
                record["loads"] = record["loads"].split()
                cells[record["name"]] = record
            elif row[1] == "sink":
                for key in ("x_um", "y_um", "in_ps"):
                    record[key] = float(record[key])
                sinks[record["name"]] = record
            elif row[1] == "register":
                record["in_ps"] = float(record["in_ps"])
                registers[record["name"]] = record
            else:
                raise ValueError(row[1])
        except ValueError:
            raise ReportError(f"{path}:{number}: unreadable line {','.join(row)[:80]!r}")
    if not cells or not sinks or not registers:
        raise ReportError(f"{path}: {len(cells)} tree cells, {len(sinks)} sinks, {len(registers)} registers")
    return cells, sinks, registers


def read_def_wires(path, wanted):
    """Routed length by layer and via count of each wanted net, from the DEF's NETS section."""
    if not Path(path).is_file():
        raise ReportError(f"missing input {path}")
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if not match or start < 0 or end < 0:
        raise ReportError(f"{path}: no units or no NETS section")
    units = int(match.group(1))
    wires = {}
    for block in text[start:end].split(";\n"):
        head = re.match(r"\s*(?:NETS \d+ ;\s*)?-\s+(\S+)", block)
        if not head or head.group(1) not in wanted:
            continue
        block = re.sub(r"RECT \([^)]*\)", "", block)
        lengths = collections.Counter()
        vias = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = segment.split()[0]
            previous = None
            for x, y, via in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)|\b(VIA\w+|via\w+)\b", segment):
                if via:
                    vias += 1
                    continue
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                if previous:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
        wires[head.group(1)] = (lengths, vias)
    missing = sorted(set(wanted) - set(wires))
    if missing:
        raise ReportError(f"{path}: no routed wire for {', '.join(missing[:5])}")
    return wires


def read_insertion(folder, corner):
    path = Path(folder) / f"clock_latency_{corner}.txt"
    if not path.is_file():
        raise ReportError(f"missing input {path}")
    fields = path.read_text().split()
    if len(fields) != 2 or fields[0] != corner or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
        raise ReportError(f"{path}: unreadable line {' '.join(fields)[:40]!r}")
    return float(fields[1])


def layers_text(lengths):
    return " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()) if length >= 0.05)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of tree.CORNER.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--views", required=True, help="folder of the slab's views, for its own insertion")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--derate", type=float, default=0.05, help="early and late derate on a slab's own tree")
    parser.add_argument("--budget", type=float, default=40.0, help="the slab's minimum input delay, ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    corners = arguments.corners
    data = {corner: read_corner(arguments.tables, corner) for corner in corners}
    insertion = {corner: read_insertion(arguments.views, corner) for corner in corners}
    first = corners[0]
    cells, sinks, registers = data[first]
    for corner in corners[1:]:
        if set(data[corner][0]) != set(cells) or set(data[corner][2]) != set(registers):
            raise ReportError(f"the tree cells or registers of {corner} differ from those of {first}")

    trunk = sorted(name for name in cells if name.startswith("clk_trunk"))
    nets = {cells[name]["net"]: name for name in cells}
    wanted = set(nets) | {"clk"}
    wires = read_def_wires(arguments.def_file, wanted)

    lines = ["CLOCK TREE OF THE ROUTED TOP", ""]

    # TRUNK
    # A segment is a trunk cell and the wire that it drives. Its delay is the cell's, from input to output, and the
    # wire's, from the cell's output to the latest input that the wire reaches.
    lines.append("Trunk segments: the cell, its place, the wire it drives (length by layer, vias), its load, and the")
    lines.append("cell and wire delay at each corner (ps).")
    header = f"{'cell':<18} {'x um':>7} {'wire um':>8} {'vias':>5} {'pin fF':>7} {'wire fF':>8}"
    for corner in corners:
        header += f" {corner + ' cell':>8} {corner + ' wire':>8}"
    lines += [header + "  layers", ""]
    for name in trunk:
        cell = cells[name]
        lengths, vias = wires[cell["net"]]
        row = (f"{name[4:]:<18} {cell['x_um']:7.1f} {sum(lengths.values()):8.1f} {vias:5d} {cell['pin_ff']:7.2f} "
               f"{cell['wire_ff']:8.2f}")
        for corner in corners:
            c = data[corner][0][name]
            reached = [data[corner][0][load.split("/")[0]]["in_ps"] if load.split("/")[0] in data[corner][0]
                       else data[corner][1][load]["in_ps"] for load in c["loads"]]
            row += f" {c['out_ps'] - c['in_ps']:8.1f} {max(reached) - c['out_ps']:8.1f}"
        lines.append(row + "  " + layers_text(lengths))
    lines.append("")

    # TAPS
    taps = sorted({int(m.group(1)) for name in cells for m in [re.match(r"clk_slab_root_(\d+)$", name)] if m})
    if not taps:
        raise ReportError("no slab root cells")
    lines.append("Taps: arrival at the tap cell's input, the slab clock pin and the slab's registers (pin plus the")
    lines.append("slab's own insertion), the loads on the slab root and the top roots, and the pads on each path.")
    pad_kinds = collections.Counter()
    for name in cells:
        # Pads are named by kind and root (clk_pad_KIND_ROOT_N); release 1.1 wrote the root and number together.
        match = re.match(r"clk_pad_(group|gate|slab|spine)_(n?\d+f?)_\d+$", name) or \
            re.match(r"clk_pad_(group|slab|spine)_(\d)\d+$", name)
        if match:
            pad_kinds[(match.group(1), match.group(2))] += 1
        elif name.startswith("clk_pad"):
            pad_kinds[("other", "-")] += 1
    summary = {}
    for corner in corners:
        c, s, r = data[corner]
        lines.append("")
        lines.append(f"{corner}: {'tap':>3} {'tap in':>7} {'slab pin':>8} {'slab regs':>9} {'slab root fF':>12} "
                     f"{'spine fF':>8} {'direct fF':>9} {'gate fF':>7} {'slab pads':>9} {'top pads':>8}")
        pins = []
        for k in taps:
            pin_name = next((name for name in s if re.match(rf"g_slab\\?\[{k}\\?\]\.u_slab/clk$", name)), None)
            if pin_name is None:
                raise ReportError(f"no clock pin of slab {k} in {corner}")
            pin = s[pin_name]["in_ps"]
            pins.append(pin)
            tap_in = c[f"clk_trunk_3_{k}_1"]["in_ps"] if f"clk_trunk_3_{k}_1" in c else float("nan")
            slab_root = c[f"clk_slab_root_{k}"]

            def load(kind):
                cell = c.get(f"clk_{kind}_root_{k}")
                return f"{cell['pin_ff'] + cell['wire_ff']:.2f}" if cell else "-"
            lines.append(f"{'':<3} {k:>4} {tap_in:7.1f} {pin:8.1f} {pin + insertion[corner]:9.1f} "
                         f"{slab_root['pin_ff'] + slab_root['wire_ff']:12.2f} {load('spine'):>8} {load('direct'):>9} "
                         f"{load('gate'):>7} {pad_kinds[('slab', str(k))]:9d} {pad_kinds[('spine', str(k))]:8d}")
        skew = max(pins) - min(pins)
        values = [record["in_ps"] for record in r.values()]
        mean = sum(values) / len(values)
        budget = skew + 2 * arguments.derate * insertion[corner]
        summary[corner] = (skew, budget, mean, min(values), max(values), pins.index(min(pins)), pins.index(max(pins)))
    lines.append("")

    # BALANCE PADS
    lines.append("Balance pads by kind and root: " + ", ".join(
        f"{kind} {root}: {count}" for (kind, root), count in sorted(pad_kinds.items())))
    lines.append(f"balance pads {sum(pad_kinds.values())}")
    lines.append("")

    # SUMMARY
    lines.append(f"{'corner':<6} {'pin skew':>8} {'earliest':>8} {'latest':>6} {'slab budget':>11} "
                 f"{'of':>4} {'top regs mean':>13} {'least':>7} {'largest':>7} {'slab own':>8}")
    for corner in corners:
        skew, budget, mean, least, largest, early, late = summary[corner]
        lines.append(f"{corner:<6} {skew:8.1f} {'slab ' + str(early):>8} {'slab ' + str(late):>6} {budget:11.1f} "
                     f"{arguments.budget:4.0f} {mean:13.1f} {least:7.1f} {largest:7.1f} {insertion[corner]:8.1f}")
    lines.append("")
    lines.append(f"The slab budget is the pin skew plus {arguments.derate:.0%} early and late derates on two slabs' own "
                 "trees; the slab's minimum input delay covers it. Arrivals are midway between early and late, with "
                 f"extracted wires and each slab's timing model; {len(registers)} top registers.")
    out = Path(arguments.out)
    out.write_text("\n".join(lines) + "\n")
    for corner in corners:
        skew, budget, mean = summary[corner][:3]
        print(f"tree: {corner} slab pin skew {skew:.1f} ps, slab budget {budget:.1f} ps, top register mean {mean:.1f} ps")
    print(f"tree: balance pads {sum(pad_kinds.values())}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
