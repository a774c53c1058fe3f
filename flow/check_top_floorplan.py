#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import LAYERS, Check, read_def, read_lef_sizes  # noqa: E402

PENDING_KEY = "top-floorplan"
WEST_PORTS = ("s_axis_", "scan_in")
EAST_PORTS = ("m_axis_", "scan_out")
SOUTH_PORTS = ("clk", "rst_n", "scan_en")


class KeyedCheck(Check):
    """A check whose failures carry an item name, so that open items can be listed by name."""

    def __init__(self):
        super().__init__()
        self.keyed = []

    def expect(self, condition, message, item="floorplan"):
        if not condition:
            self.keyed.append((item, message))
        return super().expect(condition, message)


def slab_row(check, design, sizes, block, count):
    slabs = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == block:
            index = re.search(r"g_slab\[(\d+)\]", name.replace("\\", ""))
            if check.expect(index and x is not None, f"slab {name} is unplaced or has no index"):
                slabs[int(index.group(1))] = (name, x, y, orient)
    check.expect(sorted(slabs) == list(range(count)), f"slabs found {sorted(slabs)}, expected 0 to {count - 1}")
    return [slabs[k] for k in sorted(slabs)], sizes[block]


def check_row(check, design, row, size, channel_max, corridor):
    x0, y0, x1, y1 = design["die"]
    width, height = size
    wide, high = x1 - x0, y1 - y0
    print(f"die: {wide:.3f} x {high:.3f} um, aspect {wide / high:.2f}:1")
    check.expect(6.0 <= wide / high <= 8.0, f"aspect {wide / high:.2f}:1 is not about 7:1")

    for name, x, y, orient in row:
        check.expect(orient == "N", f"{name} is placed {orient}, not N")
        check.expect(abs(y - row[0][2]) < 0.001, f"{name} is off the row (y {y:.3f})")
    for (west, *west_place), (east, *east_place) in zip(row, row[1:]):
        gap = east_place[0] - (west_place[0] + width)
        print(f"channel {west} to {east}: {gap:.3f} um")
        check.expect(0.0 < gap <= channel_max, f"channel west of {east} is {gap:.3f} um, not within 0 to {channel_max}")

    west_corridor = row[0][1] - x0
    east_corridor = x1 - (row[-1][1] + width)
    print(f"corridors: west {west_corridor:.3f} um, east {east_corridor:.3f} um")
    for side, value in (("west", west_corridor), ("east", east_corridor)):
        check.expect(corridor[0] <= value <= corridor[1],
                     f"{side} corridor is {value:.3f} um, not within {corridor[0]} to {corridor[1]}")
    return row[0][2], row[0][1], row[-1][1] + width


def check_spine(check, design, sizes, block, row_bottom, row_west, row_east):
    """Every top cell lies under the slab row or in an end corridor."""
    stray = []
    for name, (master, x, y, orient) in design["components"].items():
        if master == block or x is None:
            continue
        width, height = sizes[master]
        in_spine = y + height <= row_bottom + 0.001
        in_corridor = x + width <= row_west + 0.001 or x >= row_east - 0.001
        if not (in_spine or in_corridor):
            stray.append(name)
    print(f"cells outside the spine and corridors: {len(stray)}")
    check.expect(not stray, f"{len(stray)} cells lie beside the slabs, first {stray[:3]}")


def check_layers(check, design, limits_path, flow_script):
    """Signals up to the top routing layer, supplies on the bump layer alone."""
    routing = tomllib.load(open(limits_path, "rb"))["routing"]
    top = LAYERS.index(routing["top_layer"])
    supply = routing["top_supply_layer"]
    settings = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", open(flow_script).read())
    if check.expect(settings, f"{flow_script} sets no signal routing layers"):
        check.expect(settings.group(2) == routing["top_layer"],
                     f"signals route up to {settings.group(2)}, not {routing['top_layer']}")
    for name, pin in design["pins"].items():
        if pin["special"]:
            layers = sorted(set(pin["layers"]))
            check.expect(layers == [supply], f"supply pin {name} is on {layers}, not {supply} alone", "supply-pins")
        else:
            for layer in pin["layers"]:
                check.expect(LAYERS.index(layer) <= top, f"pin {name} is on {layer}, above {routing['top_layer']}")
    above = [layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply)]
    check.expect(not above, f"the supply grid uses {sorted(above)}, above {supply}")


def check_port_edges(check, design):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        left, bottom, right, top = pin["box"]
        base = name.split("[")[0]
        if base.startswith(WEST_PORTS):
            check.expect(abs(left - x0) < 0.5, f"port {name} is not on the west edge")
        elif base.startswith(EAST_PORTS):
            check.expect(abs(right - x1) < 0.5, f"port {name} is not on the east edge")
        elif base in SOUTH_PORTS:
            check.expect(abs(bottom - y0) < 0.5, f"port {name} is not on the south edge")
        else:
            check.expect(False, f"port {name} is not a port of the top's port table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--channel-max", type=float, required=True)
    parser.add_argument("--corridor", type=float, nargs=2, required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--flow-script", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    sizes, blocks = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    check = KeyedCheck()
    if check.expect(arguments.block in sizes, f"no LEF gives the size of {arguments.block}"):
        row, size = slab_row(check, design, sizes, arguments.block, arguments.count)
        if row:
            bottom, west, east = check_row(check, design, row, size, arguments.channel_max, arguments.corridor)
            check_spine(check, design, sizes, arguments.block, bottom, west, east)
    check_port_edges(check, design)
    check_layers(check, design, arguments.limits, arguments.flow_script)

    # Items listed as open in the pending file are printed and do not fail the check.
    listed = set()
    for line in open(arguments.pending):
        words = line.split()
        if words and words[0].startswith(f"{PENDING_KEY}."):
            listed.add(words[0][len(PENDING_KEY) + 1:])
    open_items = [message for item, message in check.keyed if item in listed]
    failures = [message for item, message in check.keyed if item not in listed]
    failures += [f"pending row {PENDING_KEY}.{item} covers nothing that fails"
                 for item in sorted(listed - {item for item, _ in check.keyed})]
    for message in open_items:
        print(f"PENDING {message}")
    for message in failures:
        print(f"FAIL {message}")
    print(f"top floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, {len(open_items)} pending)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
