#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import CheckError, read_map, read_netlist  # noqa: E402


# NETLIST EDITS
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def instance_span(text, name):
    pattern = re.compile(r"^[ \t]*\w+[ \t]+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", flags=re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"no instance {name} in the netlist")
    return match.start(1), match.end(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body = text[start:end]
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not connection:
        raise CheckError(f"instance {name} has no pin {pin}")
    body = body[:connection.start(1)] + net + body[connection.end(1):]
    return text[:start] + body + text[end:], connection.group(1)


def chain_flop(map_path, chain, position):
    _, order = read_map(map_path)
    if position >= len(order[chain]):
        raise CheckError(f"chain {chain} has no position {position}")
    return order[chain][position]


def scan_cut(arguments):
    text = Path(arguments.netlist).read_text()
    flop = chain_flop(arguments.map, arguments.chain, arguments.position)
    text, old = set_pin(text, flop, "SI", "")
    Path(arguments.out).write_text(text)
    print(f"scan input of {flop} (chain {arguments.chain}, position {arguments.position}) opened, was {old}")


def scan_enable(arguments):
    text = Path(arguments.netlist).read_text()
    flop = chain_flop(arguments.map, arguments.chain, arguments.position)
    text, old = set_pin(text, flop, "SE", f"1'b{arguments.value}")
    Path(arguments.out).write_text(text)
    print(f"scan enable of {flop} (chain {arguments.chain}, position {arguments.position}) tied to "
          f"{arguments.value}, was {old}")


# The first flop of the bypassed run keeps a constant scan input, so that no net feeds two chains.
def scan_bypass(arguments):
    text = Path(arguments.netlist).read_text()
    first = chain_flop(arguments.map, arguments.chain, arguments.position)
    after = chain_flop(arguments.map, arguments.chain, arguments.position + arguments.count)
    text, feed = set_pin(text, first, "SI", "1'b0")
    text, _ = set_pin(text, after, "SI", feed)
    Path(arguments.out).write_text(text)
    print(f"chain {arguments.chain}: {arguments.count} flops from position {arguments.position} ({first}) bypassed, "
          f"{after} shifts from {feed}")


# A chained flop renamed as a spare, which must be on no chain
def scan_spare(arguments):
    text = Path(arguments.netlist).read_text()
    flop = chain_flop(arguments.map, arguments.chain, arguments.position)
    start, end = instance_span(text, flop)
    head = text[:start]
    name_at = head.rindex(verilog_name(flop))
    text = head[:name_at] + arguments.name + " " + head[name_at + len(verilog_name(flop)):] + text[start:]
    Path(arguments.out).write_text(text)
    print(f"{flop} (chain {arguments.chain}, position {arguments.position}) renamed {arguments.name}")


# A sticky flag without its reset term keeps its state while nothing sets or clears it, so its D input is taken
# from the true output, the inverter on QN.
def reset_removed(arguments):
    text = Path(arguments.netlist).read_text()
    modules = read_netlist(arguments.netlist, {})
    module = modules[arguments.level]
    flops = [(cell, name, pins) for cell, name, pins in module.instances
             if name.lstrip("\\").split("$")[0] == arguments.register]
    if len(flops) != 1:
        raise CheckError(f"{len(flops)} flops hold register {arguments.register}")
    _, flop, pins = flops[0]
    inverted = pins["QN"][0]
    outputs = [pins["Y"][0] for cell, _, pins in module.instances if cell.startswith("INV") and pins.get("A") == [inverted]]
    if not outputs:
        raise CheckError(f"no inverter on the QN output of {flop}")
    text, old = set_pin(text, flop.lstrip("\\"), "D", outputs[0])
    Path(arguments.out).write_text(text)
    print(f"reset of {arguments.register} removed: D of {flop.lstrip(chr(92))} taken from its own output "
          f"{outputs[0]}, was {old}")


# TOP CHAIN MAP EDITS
# Each fault leaves a well-formed map, so only its comparison with the netlist can find it.
def scan_map(arguments):
    lines = Path(arguments.map).read_text().splitlines()

    def element_lines(kind):
        return [index for index, line in enumerate(lines)
                if re.match(rf"^{arguments.chain} \d+ {kind} ", line)]

    header = next((index for index, line in enumerate(lines) if line.startswith(f"chain {arguments.chain} ")), None)
    if header is None:
        raise CheckError(f"no chain {arguments.chain} in {arguments.map}")
    fields = lines[header].split()
    if arguments.fault == "swap":
        flops = element_lines("flop")
        if arguments.position + 1 >= len(flops):
            raise CheckError(f"chain {arguments.chain} has no flops {arguments.position} and {arguments.position + 1}")
        first, second = flops[arguments.position], flops[arguments.position + 1]
        head_first, path_first = lines[first].rsplit(" ", 1)
        head_second, path_second = lines[second].rsplit(" ", 1)
        lines[first], lines[second] = f"{head_first} {path_second}", f"{head_second} {path_first}"
        print(f"chain {arguments.chain}: flops {arguments.position} and {arguments.position + 1} swapped "
              f"({path_first}, {path_second})")
    elif arguments.fault == "latch":
        latches = element_lines("latch")
        if arguments.position >= len(latches):
            raise CheckError(f"chain {arguments.chain} has no latch {arguments.position}")
        dropped = latches[arguments.position]
        name = lines[dropped].split()[-1]
        owner = name.split("/")[0] if "/" in name else "top"
        del lines[dropped]
        for index in range(dropped, len(lines)):
            parts = lines[index].split(" ")
            if len(parts) == 5 and parts[0] == str(arguments.chain) and parts[1].isdigit():
                parts[1] = str(int(parts[1]) - 1)
                lines[index] = " ".join(parts)
        fields[9] = str(int(fields[9]) - 1)
        lines[header] = " ".join(fields)
        for index, line in enumerate(lines):
            parts = line.split()
            if parts[:2] == ["segment", str(arguments.chain)] and parts[3] == owner and parts[9] != "0":
                parts[9] = str(int(parts[9]) - 1)
                lines[index] = " ".join(parts)
                break
        print(f"chain {arguments.chain}: latch {name} left out of the map")
    else:
        fields[7] = str(int(fields[7]) + arguments.position)
        lines[header] = " ".join(fields)
        print(f"chain {arguments.chain}: length given as {fields[7]}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


# DEF EDITS
def components_section(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise CheckError("no COMPONENTS section")
    return match.start(1), match.end(1)


def slvt_swap(arguments):
    text = Path(arguments.def_file).read_text()
    start, end = components_section(text)
    logic = re.compile(r"^(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t_)R(\s)", flags=re.M)
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % arguments.every:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}SL{match.group(3)}"

    body = logic.sub(swap, text[start:end])
    Path(arguments.out).write_text(text[:start] + body + text[end:])
    print(f"{count // arguments.every} of {count} RVT cells swapped to SLVT")


def macro_shift(arguments):
    text = Path(arguments.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, flags=re.M).group(1))
    start, end = components_section(text)
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+\s[^;]*?(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s", flags=re.M)
    match = next((match for match in placed.finditer(text, start, end)
                  if match.group(1).replace("\\", "") == arguments.instance), None)
    if not match:
        raise CheckError(f"no placed instance {arguments.instance}")
    moved = int(match.group(2)) + round(arguments.dx * units)
    Path(arguments.out).write_text(text[:match.start(2)] + str(moved) + text[match.end(2):])
    print(f"{arguments.instance} moved by {arguments.dx} um in x, from {match.group(2)} to {moved}")


def die_widen(arguments):
    text = Path(arguments.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, flags=re.M).group(1))
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    if not match:
        raise CheckError("no rectangular DIEAREA")
    east = int(match.group(3)) + round(arguments.east * units)
    Path(arguments.out).write_text(text[:match.start(3)] + str(east) + text[match.end(3):])
    print(f"die outline widened by {arguments.east} um to the east, x from {match.group(3)} to {east}")


# SPARE CELL EDITS
# Each fault is made on the text of the DEF, so every other line of the copy stays as the flow wrote it.
def nets_section(text):
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, flags=re.S | re.M)
    if not match:
        raise CheckError("no NETS section")
    return match.start(1), match.end(1)


def recount(text, section, change):
    return re.sub(rf"^({section}\s+)(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + change}", text,
                  count=1, flags=re.M)


def component_line(text, instance):
    start, end = components_section(text)
    line = re.compile(r"^[ \t]*-[ \t]+" + re.escape(instance) + r"[ \t][^;]*;[ \t]*\n", flags=re.M)
    match = line.search(text, start, end)
    if not match:
        raise CheckError(f"no component {instance}")
    return match


# The first signal net with a cell on it that is no spare's tie net
def design_net(text):
    start, end = nets_section(text)
    net = re.compile(r"^[ \t]*-[ \t]+(?!spare_)(\S+)[ \t]+\([ \t]*(?!PIN[ \t]|\*[ \t])\S+[ \t]", flags=re.M)
    match = net.search(text, start, end)
    if not match:
        raise CheckError("no design net with a cell on it")
    return match


def connect(text, net_match, instance, pin):
    return text[:net_match.end(1)] + f" ( {instance} {pin} )" + text[net_match.end(1):]


def pin_net(text, instance, pin):
    start, end = nets_section(text)
    found = [match for match in re.finditer(r"^[ \t]*-[ \t]+(\S+)[ \t][^;]*?\(\s*" + re.escape(instance) + r"\s+" +
                                            re.escape(pin) + r"\s*\)", text[start:end], flags=re.M)]
    if len(found) != 1:
        raise CheckError(f"pin {instance}/{pin} is on {len(found)} nets, not one")
    return found[0].group(1)


def disconnect(text, instance, pin):
    start, end = nets_section(text)
    body, count = re.subn(r"\([ \t]*" + re.escape(instance) + r"[ \t]+" + (re.escape(pin) if pin else r"\S+") +
                          r"[ \t]*\)[ \t]?", "", text[start:end])
    return text[:start] + body + text[end:], count


def spare_output(arguments):
    text = Path(arguments.def_file).read_text()
    component_line(text, arguments.instance)
    net = design_net(text)
    Path(arguments.out).write_text(connect(text, net, arguments.instance, arguments.pin))
    print(f"output {arguments.pin} of {arguments.instance} put on the design net {net.group(1)}")


def spare_input(arguments):
    text = Path(arguments.def_file).read_text()
    old = pin_net(text, arguments.instance, arguments.pin)
    text, _ = disconnect(text, arguments.instance, arguments.pin)
    net = design_net(text)
    Path(arguments.out).write_text(connect(text, net, arguments.instance, arguments.pin))
    print(f"input {arguments.pin} of {arguments.instance} moved from {old} to the design net {net.group(1)}")


def spare_remove(arguments):
    text = Path(arguments.def_file).read_text()
    match = component_line(text, arguments.instance)
    text = recount(text[:match.start()] + text[match.end():], "COMPONENTS", -1)
    text, pins = disconnect(text, arguments.instance, None)
    Path(arguments.out).write_text(text)
    print(f"{arguments.instance} removed with its {pins} pins on nets")


def spare_unfix(arguments):
    text = Path(arguments.def_file).read_text()
    match = component_line(text, arguments.instance)
    line = match.group(0)
    if "+ FIXED" not in line:
        raise CheckError(f"{arguments.instance} is not FIXED")
    Path(arguments.out).write_text(text[:match.start()] + line.replace("+ FIXED", "+ PLACED") + text[match.end():])
    print(f"{arguments.instance} changed from FIXED to PLACED")


def spare_resize(arguments):
    text = Path(arguments.def_file).read_text()
    match = component_line(text, arguments.instance)
    fields = re.match(r"^([ \t]*-[ \t]+\S+[ \t]+)(\S+)", match.group(0))
    line = fields.group(1) + arguments.cell + match.group(0)[fields.end(2):]
    Path(arguments.out).write_text(text[:match.start()] + line + text[match.end():])
    print(f"{arguments.instance} resized from {fields.group(2)} to {arguments.cell}")


# The group's cells and tie nets leave the DEF and its rows the inserted list, so only the distance to the other
# groups can find it.
def spare_far(arguments):
    if not Path(arguments.inserted).is_file():
        raise CheckError(f"missing input {arguments.inserted}")
    text = Path(arguments.def_file).read_text()
    prefix = f"spare_{arguments.group}_"
    start, end = components_section(text)
    body, cells = re.subn(r"^[ \t]*-[ \t]+" + re.escape(prefix) + r"\S+[ \t][^;]*;[ \t]*\n", "", text[start:end],
                          flags=re.M)
    if cells == 0:
        raise CheckError(f"no spare of group {arguments.group}")
    text = recount(text[:start] + body + text[end:], "COMPONENTS", -cells)
    start, end = nets_section(text)
    body, nets = re.subn(r"^[ \t]*-[ \t]+" + re.escape(prefix) + r"tie_\w+[ \t].*?\s;[ \t]*\n", "", text[start:end],
                         flags=re.S | re.M)
    text = recount(text[:start] + body + text[end:], "NETS", -nets)
    Path(arguments.out).write_text(text)
    lines = Path(arguments.inserted).read_text().splitlines()
    kept = [line for line in lines if not line.startswith(prefix)]
    Path(arguments.out_inserted).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out_inserted).write_text("\n".join(kept) + "\n")
    print(f"group {arguments.group} removed: {cells} cells, {nets} tie nets and {len(lines) - len(kept)} rows of the "
          f"inserted list")


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)

    for kind, action in (("scan-cut", scan_cut), ("scan-enable", scan_enable), ("scan-bypass", scan_bypass),
                         ("scan-spare", scan_spare)):
        command = kinds.add_parser(kind)
        command.set_defaults(action=action)
        command.add_argument("--netlist", required=True)
        command.add_argument("--map", required=True)
        command.add_argument("--chain", type=int, required=True)
        command.add_argument("--position", type=int, required=True)
        command.add_argument("--out", required=True)
        if kind == "scan-enable":
            command.add_argument("--value", type=int, choices=(0, 1), required=True)
        if kind == "scan-bypass":
            command.add_argument("--count", type=int, required=True)
        if kind == "scan-spare":
            command.add_argument("--name", required=True)

    command = kinds.add_parser("scan-map")
    command.set_defaults(action=scan_map)
    command.add_argument("--map", required=True)
    command.add_argument("--fault", choices=("swap", "latch", "length"), required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True, help="flop, latch or length added")
    command.add_argument("--out", required=True)

    command = kinds.add_parser("reset-removed")
    command.set_defaults(action=reset_removed)
    command.add_argument("--netlist", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--out", required=True)

    command = kinds.add_parser("slvt-swap")
    command.set_defaults(action=slvt_swap)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--every", type=int, required=True)
    command.add_argument("--out", required=True)

    command = kinds.add_parser("macro-shift")
    command.set_defaults(action=macro_shift)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--dx", type=float, required=True)
    command.add_argument("--out", required=True)

    command = kinds.add_parser("die-widen")
    command.set_defaults(action=die_widen)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--east", type=float, required=True)
    command.add_argument("--out", required=True)


    for kind, action in (("spare-output", spare_output), ("spare-input", spare_input), ("spare-remove", spare_remove),
                         ("spare-unfix", spare_unfix), ("spare-resize", spare_resize)):
        command = kinds.add_parser(kind)
        command.set_defaults(action=action)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--instance", required=True)
        command.add_argument("--out", required=True)
        if kind in ("spare-output", "spare-input"):
            command.add_argument("--pin", required=True)
        if kind == "spare-resize":
            command.add_argument("--cell", required=True)

    command = kinds.add_parser("spare-far")
    command.set_defaults(action=spare_far)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--inserted", required=True)
    command.add_argument("--group", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--out-inserted", required=True)

    arguments = parser.parse_args()
    for path in (getattr(arguments, "netlist", None), getattr(arguments, "def_file", None), getattr(arguments, "map", None)):
        if path and not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    arguments.action(arguments)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
