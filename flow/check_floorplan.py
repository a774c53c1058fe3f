#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
    return sizes, blocks


def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[:2] == ["END", section]:
            break
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set()}
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                design["components"][name] = (master, x, y, words[at + 5])
                break
        else:
            design["components"][name] = (master, None, None, None)

    for words in def_statements(path, "PINS"):
        name = words[1]
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        at = max(i for i, word in enumerate(words) if word in ("FIXED", "PLACED"))
        x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
        first = words.index("LAYER")
        box = [float(words[first + k]) / units for k in (3, 4, 7, 8)]
        design["pins"][name] = {"layers": layers, "box": (x + box[0], y + box[1], x + box[2], y + box[3]),
                                "special": "SPECIAL" in words}

    design["nets"] = {}
    for words in def_statements(path, "NETS"):
        plus = words.index("+") if "+" in words else len(words)
        design["nets"][words[1]] = [(words[i + 1], words[i + 2]) for i in range(2, plus) if words[i] == "("]

    for words in def_statements(path, "SPECIALNETS"):
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and i + 1 < len(words):
                design["special_layers"].add(words[i + 1])
    return design


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_utilization(check, design, sizes, target):
    x0, y0, x1, y1 = design["die"]
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values())
    utilization = area / ((x1 - x0) * (y1 - y0))
    print(f"utilization: {utilization:.3f} (cells and macros over the core)")
    check.expect(target - 0.005 <= utilization <= target + 0.07,
                 f"utilization {utilization:.3f} is outside {target:.3f} to {target + 0.07:.3f}")


def check_macros(check, design, sizes, blocks, channel, halo_y):
    x0, y0, x1, y1 = design["die"]
    macros = {}
    for name, (master, x, y, orientation) in design["components"].items():
        width, height = sizes[master]
        if master in blocks:
            macros[name] = (x, y, x + width, y + height, orientation)
    check.expect(len(macros) == 16, f"{len(macros)} macros, not 16")

    # Quadrant of each bank, orientation of each row
    for name, (left, bottom, right, top, orientation) in macros.items():
        found = re.search(r"g_bank\\?\[(\d)\\?\]\.u_bank\.g_macro\\?\[(\d)\\?\]", name)
        if not check.expect(found, f"macro {name} is in no bank"):
            continue
        bank = int(found.group(1))
        north = bank < 2
        west = bank % 2 == 0
        check.expect(((bottom + top) / 2 > (y0 + y1) / 2) == north and ((left + right) / 2 < (x0 + x1) / 2) == west,
                     f"macro {name} of bank {bank} is outside its quadrant")
        allowed = {"N", "FN"} if north else {"S", "FS"}
        check.expect(orientation in allowed, f"macro {name} is {orientation}, not one of {sorted(allowed)}")
        check.expect(top <= y1 + 1e-6 and bottom >= y0 - 1e-6 and left >= x0 - 1e-6 and right <= x1 + 1e-6,
                     f"macro {name} leaves the core")

    # Pairs facing a pin channel
    for north in (True, False):
        row = sorted((box for box in macros.values() if ((box[1] + box[3]) / 2 > (y0 + y1) / 2) == north),
                     key=lambda box: box[0])
        for left, right in zip(row[0::2], row[1::2]):
            gap = right[0] - left[2]
            check.expect(abs(gap - channel) < 0.1, f"pin channel at x = {left[2]:.2f} is {gap:.2f} um, not {channel}")
            check.expect(PIN_EDGE[left[4]] == "east" and PIN_EDGE[right[4]] == "west",
                         f"macro pair at x = {left[0]:.2f} does not face its pin channel")

    # Keep-outs: no cell in a pin channel or within the halo of a macro
    halo_x = channel / 2
    crowded = 0
    for name, (master, x, y, orientation) in design["components"].items():
        if name in macros or x is None:
            continue
        width, height = sizes[master]
        for left, bottom, right, top, _ in macros.values():
            if x < right + halo_x - 1e-6 and x + width > left - halo_x + 1e-6 and \
               y < top + halo_y - 1e-6 and y + height > bottom - halo_y + 1e-6:
                crowded += 1
                break
    check.expect(crowded == 0, f"{crowded} cells stand in a macro keep-out or pin channel")


def check_pins(check, design):
    x0, y0, x1, y1 = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    edge = {}
    for name, pin in pins.items():
        left, bottom, right, top = pin["box"]
        edge[name] = "west" if left <= x0 + 1e-6 else "east" if right >= x1 - 1e-6 else \
                     "south" if bottom <= y0 + 1e-6 else "north" if top >= y1 - 1e-6 else "inside"

    def order(prefix):
        names = [name for name in pins if name.startswith(prefix)]
        return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])

    west = order("scan_in") + order("ray_in_valid") + order("ray_in_data")
    east = order("scan_out") + order("ray_out_valid") + order("ray_out_data")
    check.expect(len(west) == len(east) == 8 + 1 + 116, f"{len(west)} west and {len(east)} east pins, not 125 each")
    for name in west:
        check.expect(edge[name] == "west", f"pin {name} is on the {edge[name]} edge, not the west")
    for name in east:
        check.expect(edge[name] == "east", f"pin {name} is on the {edge[name]} edge, not the east")
    for name in set(pins) - set(west) - set(east):
        check.expect(edge[name] == "south", f"pin {name} is on the {edge[name]} edge, not the south")

    heights = [(pins[w]["box"][1] + pins[w]["box"][3]) / 2 for w in west]
    for w, e, height in zip(west, east, heights):
        check.expect(abs((pins[e]["box"][1] + pins[e]["box"][3]) / 2 - height) < 1e-6, f"pins {w} and {e} are not level")
    check.expect(heights == sorted(heights), "west pins are not in order from the bottom up")
    middle = (min(heights) + max(heights)) / 2
    check.expect(abs(middle - (y0 + y1) / 2) < 0.05 * (y1 - y0), f"ray pins centre at {middle:.1f} um, not at mid-height")

    clock = pins.get("clk")
    if check.expect(clock, "no clk pin"):
        centre = (clock["box"][0] + clock["box"][2]) / 2
        check.expect(abs(centre - (x0 + x1) / 2) < 1.0, f"clk is at x = {centre:.2f} um, not at the middle of the south edge")


def trace_chain(design, port, pin_nets):
    """The cells that the netlist shifts through from a scan input port, through buffers, to the next port."""
    components = design["components"]
    path = []
    net = pin_nets.get(("PIN", port))
    while net is not None and len(path) <= len(components):
        step = None
        queue = [net]
        while queue and step is None:
            for inst, pin in design["nets"][queue.pop(0)]:
                master = components.get(inst, ("",))[0]
                if inst == "PIN" and pin != port:
                    return path, pin
                if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                    step = inst
                    break
                if master.startswith(("BUF", "HB")) and pin == "A":
                    queue.append(pin_nets[(inst, "Y")])
        if step is None:
            return path, None
        path.append(step)
        output = "QN" if components[step][0].startswith("SDFH") else "Q"
        net = pin_nets.get((step, output))
    return path, None


def check_chains(check, design, path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append(name)
    check.expect(sorted(chains) == list(range(8)), f"chains {sorted(chains)}, not 0 to 7")
    components = design["components"]
    # The spare flops are on no chain (Lorne-DRR spare cells, section How a spare is held).
    scan_flops = {name for name, (master, *_) in components.items()
                  if master.startswith("SDFH") and not name.startswith("spare_")}
    stitched = []
    for chain, names in sorted(chains.items()):
        last = names[-1]
        check.expect(components.get(last, ("",))[0].startswith("DLLx1"), f"chain {chain} does not end in a lockup latch")
        stitched.extend(names[:-1])
    lengths = [len(names) - 1 for _, names in sorted(chains.items())]
    print(f"chains: {lengths} flops")
    check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one flop")
    check.expect(len(stitched) == len(set(stitched)), "a flop stands in two chains")
    check.expect(not any(name.startswith("spare_") for name in stitched), "a spare flop is in a chain")
    missing = scan_flops - set(stitched)
    check.expect(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:1]}")
    foreign = set(stitched) - scan_flops
    check.expect(not foreign, f"{len(foreign)} chain entries are no scan flops, such as {sorted(foreign)[:1]}")

    # The netlist shifts through each chain in the order of the map.
    pin_nets = {pin: net for net, pins in design["nets"].items() for pin in pins}
    for chain, names in sorted(chains.items()):
        traced, end = trace_chain(design, f"scan_in[{chain}]", pin_nets)
        check.expect(traced == names, f"chain {chain} in the netlist differs from the map after "
                     f"{next((k for k, (a, b) in enumerate(zip(traced, names)) if a != b), min(len(traced), len(names)))} cells")
        check.expect(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}, not at scan_out[{chain}]")


def check_layers(check, design, limits_path, flow_script):
    routing = tomllib.load(open(limits_path, "rb"))["routing"]
    top = LAYERS.index(routing["top_layer"])
    supply = routing["top_supply_layer"]
    settings = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", open(flow_script).read())
    if check.expect(settings, f"{flow_script} sets no signal routing layers"):
        check.expect(settings.group(2) == routing["top_layer"],
                     f"signals route up to {settings.group(2)}, not {routing['top_layer']}")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            check.expect(LAYERS.index(layer) <= top, f"pin {name} is on {layer}, above {routing['top_layer']}")
        if pin["special"]:
            check.expect(set(pin["layers"]) == {supply}, f"supply pin {name} is on {sorted(set(pin['layers']))}, not {supply}")
    above = [layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > top]
    check.expect(not above, f"the supply grid uses {sorted(above)}, above {routing['top_layer']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--flow-script", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--halo-rows", type=int, required=True)
    arguments = parser.parse_args()

    sizes, blocks = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    check = Check()
    check_utilization(check, design, sizes, arguments.utilization)
    check_macros(check, design, sizes, blocks, arguments.channel, arguments.halo_rows * 0.27)
    check_pins(check, design)
    check_chains(check, design, arguments.chains)
    check_layers(check, design, arguments.limits, arguments.flow_script)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
