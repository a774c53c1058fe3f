#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(g\d{2})_([a-z][a-z0-9]*)_(\d+)$")
MIX_ENTRY = re.compile(r"^([a-z][a-z0-9]*)=(\w+):(\d+)$")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
QUARTER_TURNS = {"W", "E", "FW", "FE"}
INSERTED_HEADER = ["instance", "cell", "group", "x_um", "y_um", "orientation"]
MAP_HEADER = INSERTED_HEADER + ["group_x_um", "group_y_um"]


class CheckError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    return name.replace("\\", "")


# MIX
def read_mix(text):
    mix = []
    for entry in text.split():
        match = MIX_ENTRY.match(entry)
        if not match:
            raise CheckError(f"spare mix entry {entry!r} is not KIND=CELL:COUNT")
        mix.append((match.group(1), match.group(2), int(match.group(3))))
    kinds = [kind for kind, _, _ in mix]
    if not mix:
        raise CheckError("the spare mix is empty")
    if len(set(kinds)) != len(kinds):
        raise CheckError(f"the spare mix names a kind twice: {' '.join(kinds)}")
    counts = {kind: count for kind, _, count in mix}
    if counts.get("tielo", 0) != 2 or counts.get("tiehi", 0) < 1 or counts.get("flop", 0) < 1:
        raise CheckError("the spare mix needs two tielo cells, a tiehi cell and at least one flop")
    return mix


def role(kind):
    return kind if kind in ("flop", "tielo", "tiehi") else "gate"


# LEF
# The kit's tie cells give their one signal pin no direction. A tie cell drives, so that pin is taken as its output.
def read_lef(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF {path}")
        name = macro = pin_name = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macro = macros[name] = {"class": None, "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = macro = None
            elif pin is not None:
                if words[0] == "END" and words[1:2] == [pin_name]:
                    pin = None
                elif words[0] == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) > 1:
                    pin["use"] = words[1]
            elif words[0] == "PIN" and len(words) > 1:
                pin_name = words[1]
                pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unreadable SIZE of {name}")
    for name, macro in macros.items():
        if (macro["class"] or "").split()[-1:] in (["TIELOW"], ["TIEHIGH"]):
            for pin in macro["pins"].values():
                if pin["use"] == "SIGNAL" and pin["direction"] is None:
                    pin["direction"] = "OUTPUT"
    return macros


def standard(macro):
    return (macro["class"] or "").split()[:1] == ["CORE"]


# DEF
def read_component(words, where, units):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise CheckError(f"{where}: unreadable component {' '.join(words[:6])!r}")
    component = {"master": words[2], "status": None, "x": None, "y": None, "orientation": None}
    for index in range(3, len(words) - 1):
        if words[index - 1] == "+" and words[index] in PLACED + ("UNPLACED",):
            component["status"] = words[index]
            if words[index] == "UNPLACED":
                break
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                component["x"] = int(words[index + 2]) / units
                component["y"] = int(words[index + 3]) / units
                component["orientation"] = words[index + 5]
            except (IndexError, ValueError):
                raise CheckError(f"{where}: unreadable placement of component {plain(words[1])}")
            break
    return component


# Only the connections at the head of a net and its USE are read. Its routing and other properties follow the first +
# outside the parentheses and are skipped up to the closing semicolon.
class NetReader:
    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.clocks = set()
        self.previous = None
        self.name = None
        self.connections = None
        self.state = "start"
        self.pending = []

    def feed(self, words, number):
        where = f"{self.path}:{number}"
        for word in words:
            if self.state == "start":
                if word != "-":
                    raise CheckError(f"{where}: unreadable net statement at {word!r}")
                self.state = "name"
            elif self.state == "name":
                self.name = plain(word)
                if self.name in self.nets:
                    raise CheckError(f"{where}: net {self.name} is defined twice")
                self.connections = []
                self.state = "head"
            elif self.state == "head":
                if word == "(":
                    self.pending = []
                    self.state = "connection"
                elif word == "+":
                    self.state = "tail"
                elif word == ";":
                    self.close()
                else:
                    raise CheckError(f"{where}: unreadable connection of net {self.name} at {word!r}")
            elif self.state == "connection":
                if word == ")":
                    if len(self.pending) < 2:
                        raise CheckError(f"{where}: unreadable connection of net {self.name}")
                    self.connections.append((plain(self.pending[0]), plain(self.pending[1])))
                    self.state = "head"
                else:
                    self.pending.append(word)
            elif word == ";":
                self.close()
            elif self.previous == "USE" and word == "CLOCK":
                self.clocks.add(self.name)
            self.previous = word

    def close(self):
        self.nets[self.name] = self.connections
        self.state = "start"

    def finish(self, number):
        if self.state != "start":
            raise CheckError(f"{self.path}:{number}: net {self.name} is not closed before END NETS")


def read_def(path):
    if not Path(path).is_file():
        raise CheckError(f"missing DEF {path}")
    units = None
    declared = {}
    components = {}
    nets = NetReader(path)
    section = None
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    if units is None:
                        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS ahead of {words[0]}")
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except ValueError:
                        raise CheckError(f"{path}:{number}: unreadable {section} count")
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS" and statement:
                    raise CheckError(f"{path}:{start}: component statement not closed before END COMPONENTS")
                if section == "NETS":
                    nets.finish(number)
                section = None
                continue
            if section == "NETS":
                nets.feed(words, number)
                continue
            if not statement:
                start = number
            statement.extend(words)
            if statement[-1] == ";":
                name = plain(statement[1]) if len(statement) > 1 else ""
                if name in components:
                    raise CheckError(f"{path}:{start}: component {name} is defined twice")
                components[name] = read_component(statement, f"{path}:{start}", units)
                statement = []
    if section is not None:
        raise CheckError(f"{path}: section {section} has no END")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in declared:
            raise CheckError(f"{path}: no {needed} section")
    if len(components) != declared["COMPONENTS"]:
        raise CheckError(f"{path}: {len(components)} components read, {declared['COMPONENTS']} declared")
    if len(nets.nets) != declared["NETS"]:
        raise CheckError(f"{path}: {len(nets.nets)} nets read, {declared['NETS']} declared")
    return units, components, nets.nets, nets.clocks


# INSERTED LIST
def read_inserted(path):
    if not Path(path).is_file():
        raise CheckError(f"missing inserted list {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != INSERTED_HEADER:
            raise CheckError(f"{path}: header is {header}, not {','.join(INSERTED_HEADER)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if not row:
                continue
            if len(row) != len(INSERTED_HEADER):
                raise CheckError(f"{where}: unreadable row {','.join(row)!r}")
            instance, cell, group, x, y, orientation = row
            try:
                place = (float(x), float(y))
            except ValueError:
                raise CheckError(f"{where}: unreadable place of {instance}")
            if instance in rows:
                raise CheckError(f"{where}: {instance} is listed twice")
            rows[instance] = {"cell": cell, "group": group, "x": place[0], "y": place[1], "orientation": orientation}
    if not rows:
        raise CheckError(f"{path}: the inserted list holds no spare")
    return rows


# MEASURES
def box(component, macro):
    width, height = macro["size"]
    if component["orientation"] in QUARTER_TURNS:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def group_places(spares, components, macros):
    boxes = {}
    for name, (group, _, _) in spares.items():
        component = components[name]
        if component["x"] is None:
            continue
        left, bottom, right, top = box(component, macros[component["master"]])
        previous = boxes.get(group, (left, bottom, right, top))
        boxes[group] = (min(previous[0], left), min(previous[1], bottom), max(previous[2], right),
                        max(previous[3], top))
    return {group: ((left + right) / 2, (bottom + top) / 2) for group, (left, bottom, right, top) in boxes.items()}


def farthest_cell(cells, components, macros, places):
    farthest = (None, -1.0, None)
    distances = []
    for name in cells:
        component = components[name]
        left, bottom, right, top = box(component, macros[component["master"]])
        x, y = (left + right) / 2, (bottom + top) / 2
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in places.items())
        if distance > farthest[1]:
            farthest = (name, distance, group)
        distances.append(distance)
    return farthest, distances


class Check:
    def __init__(self, level):
        self.level = level
        self.faults = []

    def fail(self, message):
        self.faults.append(f"FAIL {self.level}: {message}")


def check_level(arguments, check):
    mix = read_mix(arguments.mix)
    macros = read_lef(arguments.lef)
    for kind, cell, _ in mix:
        if cell not in macros:
            raise CheckError(f"spare cell {cell} of kind {kind} is in none of the LEFs")
        if macros[cell]["size"] is None:
            raise CheckError(f"spare cell {cell} has no SIZE in the LEFs")
    for kind, wanted in (("tielo", "TIELOW"), ("tiehi", "TIEHIGH")):
        cell = next(cell for name, cell, _ in mix if name == kind)
        if (macros[cell]["class"] or "").split() != ["CORE", wanted]:
            raise CheckError(f"the {kind} cell {cell} is of class {macros[cell]['class']}, not CORE {wanted}")
    units, components, nets, clock_nets = read_def(arguments.def_file)
    inserted = read_inserted(arguments.inserted)
    blocks = set(arguments.blocks)
    cells = {kind: cell for kind, cell, _ in mix}
    counts = {kind: count for kind, _, count in mix}
    group_size = sum(counts.values())

    # Standard cells of the level
    missing = {}
    counted = []
    taps = []
    fill = 0
    unplaced = []
    for name, component in components.items():
        master = component["master"]
        if master not in macros:
            if master not in blocks:
                missing.setdefault(master, []).append(name)
            continue
        macro = macros[master]
        if not standard(macro):
            continue
        if FILL.match(master):
            fill += 1
            continue
        if component["status"] not in PLACED:
            unplaced.append(name)
            continue
        if macro["size"] is None:
            raise CheckError(f"master {master} has no SIZE in the LEFs")
        (taps if TAP.match(master) else counted).append(name)
    for master, names in sorted(missing.items()):
        users = f"{len(names)} component" + ("" if len(names) == 1 else "s")
        check.fail(f"master {master} of {users} (first {names[0]}) is in none of the LEFs")
    if unplaced:
        check.fail(f"{len(unplaced)} standard cells are not placed (first {unplaced[0]})")

    # Spare names and masters
    placed = set(counted)
    spares = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            check.fail(f"component {name} has the spare prefix but is not named spare_gNN_KIND_I")
            continue
        group, kind, index = match.group(1), match.group(2), int(match.group(3))
        if kind not in counts:
            check.fail(f"{name} is of kind {kind}, which the mix does not hold")
            continue
        if component["master"] != cells[kind]:
            check.fail(f"{name} is a {component['master']}, not the {kind} cell {cells[kind]}")
        if index >= counts[kind]:
            check.fail(f"{name} is beyond the mix's {counts[kind]} {kind} cells of a group")
        if name not in placed:
            raise CheckError(f"spare {name} ({component['master']}, {component['status'] or 'no status'}) is not a "
                             f"placed standard cell, so it cannot be measured")
        spares[name] = (group, kind, index)
    if not spares:
        raise CheckError(f"{arguments.def_file} holds no spare cell")

    # Count and share
    groups = sorted({group for group, _, _ in spares.values()} | {row["group"] for row in inserted.values()})
    expected_groups = arguments.groups if arguments.groups is not None else len(groups)
    if len(groups) != expected_groups:
        check.fail(f"{len(groups)} spare groups, not {expected_groups}")
    expected = expected_groups * group_size
    if len(spares) != expected:
        check.fail(f"{len(spares)} spares, not {expected_groups} groups x {group_size} = {expected}")
    share = 100.0 * len(spares) / len(counted)
    print(f"share: {len(spares)} spares in {len(groups)} groups, {share:.2f}% of {len(counted):,} placed standard "
          f"cells (taps and fill left out)")
    if not arguments.share_min <= share <= arguments.share_max:
        check.fail(f"spares are {share:.2f}% of {len(counted):,} placed standard cells, not within "
                   f"{arguments.share_min}% to {arguments.share_max}%")

    # Mix of each group
    members = {group: [] for group in groups}
    for name, (group, kind, _) in spares.items():
        members[group].append(name)
    for group in groups:
        masters = [components[name]["master"] for name in members[group]]
        for kind, cell, count in mix:
            held = masters.count(cell)
            if held != count:
                check.fail(f"{group} holds {held} {cell} for {kind}, not {count}")

    # Distance from a group
    places = group_places(spares, components, macros)
    measured = counted + taps
    (far_name, far_distance, far_group), distances = farthest_cell(measured, components, macros, places)
    beyond = sum(1 for distance in distances if distance > arguments.max_distance)
    print(f"distance: {len(measured):,} placed standard cells measured, {len(taps):,} taps included, {fill:,} fill "
          f"cells left out; farthest {far_name} at {far_distance:.1f} um from {far_group}")
    if beyond:
        check.fail(f"{beyond:,} placed standard cells lie more than {arguments.max_distance:g} um from every group, "
                   f"farthest {far_name} at {far_distance:.1f} um from {far_group}")

    # Ties and open outputs
    pin_nets = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component in spares:
                pin_nets.setdefault((component, pin), []).append(net)
    for name in sorted(spares, key=natural):
        group, kind, index = spares[name]
        macro = macros[components[name]["master"]]
        flops_net, gates_net = f"spare_{group}_tie_flops", f"spare_{group}_tie_gates"
        for pin, port in sorted(macro["pins"].items()):
            if port["use"] in ("POWER", "GROUND"):
                continue
            on = pin_nets.get((name, pin), [])
            if role(kind) == "flop" and pin == arguments.clock_pin:
                if len(on) != 1 or not (on[0] in arguments.clock_net or on[0] in clock_nets):
                    check.fail(f"{name} clock pin {pin} is on {', '.join(on) if on else 'no net'}, not on a clock net")
            elif port["direction"] == "INPUT":
                wanted = flops_net if role(kind) == "flop" else gates_net
                if not on:
                    check.fail(f"{name} input {pin} is on no net, not on {wanted}")
                elif len(on) > 1:
                    check.fail(f"{name} input {pin} is on {len(on)} nets: {', '.join(on)}")
                elif on[0] in (flops_net, gates_net) and on[0] != wanted:
                    check.fail(f"{name} input {pin} is on {on[0]}, not {wanted}")
                elif on[0] != wanted:
                    check.fail(f"{name} input {pin} is on net {on[0]}, not a tie net of {group}")
            elif port["direction"] == "OUTPUT":
                if role(kind) == "tielo":
                    wanted = [flops_net, gates_net][index] if index < 2 else None
                    if on != [wanted]:
                        check.fail(f"{name} output {pin} is on {', '.join(on) if on else 'no net'}, "
                                   f"not on {wanted} alone")
                elif on:
                    check.fail(f"{name} output {pin} is on net {', '.join(on)}, not open")
            else:
                check.fail(f"{name} pin {pin} of {components[name]['master']} has no input or output direction")
    for group in groups:
        for net, driver, loads in ((f"spare_{group}_tie_flops", f"spare_{group}_tielo_0", "flop"),
                                   (f"spare_{group}_tie_gates", f"spare_{group}_tielo_1", "gate")):
            if net not in nets:
                check.fail(f"no net {net}")
                continue
            for component, pin in nets[net]:
                spare = spares.get(component)
                port = macros[components[component]["master"]]["pins"].get(pin) if spare else None
                if component == driver and port and port["direction"] == "OUTPUT":
                    continue
                if spare and spare[0] == group and role(spare[1]) == loads and port and port["direction"] == "INPUT":
                    continue
                where = f"port {pin}" if component == "PIN" else f"pin {component}/{pin}"
                check.fail(f"net {net} holds {where}, which is not an input of a {group} {loads}")

    # Fixed where inserted
    for name in sorted(spares, key=natural):
        component = components[name]
        if component["status"] != "FIXED":
            check.fail(f"{name} is {component['status']}, not FIXED")
        row = inserted.get(name)
        if row is None:
            check.fail(f"{name} is in the DEF but not in the inserted list")
            continue
        if row["group"] != spares[name][0]:
            check.fail(f"{name} is listed in group {row['group']}")
        if row["cell"] != component["master"]:
            check.fail(f"{name} is a {component['master']} in the DEF, inserted as {row['cell']}")
        if round(row["x"] * units) != round(component["x"] * units) or \
           round(row["y"] * units) != round(component["y"] * units):
            check.fail(f"{name} is at ({component['x']:.3f}, {component['y']:.3f}) um in the DEF, inserted at "
                       f"({row['x']:.3f}, {row['y']:.3f})")
        if row["orientation"] != component["orientation"]:
            check.fail(f"{name} is {component['orientation']} in the DEF, inserted {row['orientation']}")
    for name in sorted(set(inserted) - set(spares), key=natural):
        check.fail(f"{name} of the inserted list is not in the DEF")

    # Groups
    print(f"{'group':<8} {'place (um)':>18} {'spares':>7}")
    for group in groups:
        place = f"({places[group][0]:.2f}, {places[group][1]:.2f})" if group in places else "none"
        print(f"{group:<8} {place:>18} {len(members[group]):>7}")

    if check.faults:
        return None
    rows = []
    for name in sorted(spares, key=lambda name: (spares[name][0], natural(name))):
        component = components[name]
        group = spares[name][0]
        rows.append([name, component["master"], group, f"{component['x']:.3f}", f"{component['y']:.3f}",
                     component["orientation"], f"{places[group][0]:.3f}", f"{places[group][1]:.3f}"])
    summary = (f"PASS {check.level}: {len(spares)} spares in {len(groups)} groups ({group_size} each), "
               f"{share:.2f}% of {len(counted):,} placed standard cells, farthest cell {far_distance:.1f} um from a "
               f"group ({far_group}), every input tied, every output open, every spare fixed where inserted")
    return rows, summary


def write_map(path, rows, arguments):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# spare map of {arguments.level} from {arguments.def_file}, written by flow/check_spares.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(MAP_HEADER)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters that may be absent from the LEFs")
    parser.add_argument("--inserted", required=True)
    parser.add_argument("--mix", required=True, help="KIND=CELL:COUNT ...")
    parser.add_argument("--groups", type=int, help="number of groups the level must hold")
    parser.add_argument("--share-min", type=float, required=True, help="percent")
    parser.add_argument("--share-max", type=float, required=True, help="percent")
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--map", required=True)
    parser.add_argument("--clock-pin", default="CLK", help="a spare flop's clock pin, which is on the clock")
    parser.add_argument("--clock-net", nargs="+", default=["clk"],
                        help="clock nets by name; a net that the DEF marks USE CLOCK is one too")
    arguments = parser.parse_args()

    check = Check(arguments.level)
    try:
        result = check_level(arguments, check)
    except CheckError as error:
        check.fail(str(error))
        result = None
    if Path(arguments.map).exists():
        Path(arguments.map).unlink()
    for fault in check.faults:
        print(fault)
    if result is None:
        faults = f"{len(check.faults)} fault" + ("" if len(check.faults) == 1 else "s")
        print(f"SPARES FAIL {arguments.level}: {faults}, no spare map written")
        return 1
    rows, summary = result
    write_map(arguments.map, rows, arguments)
    print(f"spare map: {arguments.map}")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
