import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="frozen top's synthesized netlist")
parser.add_argument("--patched", required=True, help="patched top's synthesized netlist")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the cells' pin directions")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cells' functions")
parser.add_argument("--patterns", type=int, default=8192, help="random patterns of the functional signatures")
parser.add_argument("--proof-inputs", type=int, default=22, help="most inputs of a matched gate that is proved by enumeration")
parser.add_argument("--prefix", default="eco1_", help="start of the names of new cells and nets")
parser.add_argument("--json", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|drr_slab|fakeram)")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}


# PIN DIRECTIONS
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


directions = read_directions(args.lef)


# CELL FUNCTIONS
# Threshold flavours share their functions.
def family(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# Liberty gives each output as a sum of products over !, * and +.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[\w\s!*+()]*", text):
                        sys.exit(f"{path}: unread function of {cell}/{pin}: {text}")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(family(cell), {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


functions = read_functions(args.liberty)
MASK = (1 << args.patterns) - 1


# Random patterns: a third with ones at 1/2, a third at 1/8 and a third at 7/8, so wide gates also toggle.
def pattern(key):
    generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
    third = args.patterns // 3
    even = generator.getrandbits(args.patterns)
    sparse = generator.getrandbits(args.patterns) & generator.getrandbits(args.patterns) & generator.getrandbits(args.patterns)
    dense = ~(generator.getrandbits(args.patterns) & generator.getrandbits(args.patterns) & generator.getrandbits(args.patterns))
    low = (1 << third) - 1
    middle = ((1 << (2 * third)) - 1) ^ low
    return ((even & low) | (sparse & middle) | (dense & ~(low | middle))) & MASK


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1: text.rindex("endmodule")]
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                direction, _, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if head in ("wire", "assign"):
                if head == "assign":
                    sys.exit(f"{path}: assign statements are not handled: {statement}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                sys.exit(f"{path}: unread statement: {statement[:80]}")
            cell, name, connections = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
                    continue
                net = net[1:] if net.startswith("\\") else net
                if net:
                    pins[pin] = net
            if cell not in directions:
                sys.exit(f"{path}: no pin directions for {cell}")
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signatures = {}

    # A net's signature is its value over the random patterns, with registers, macros and ports as the inputs.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.signatures[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.signatures[current] = MASK
                stack.pop()
                continue
            if current not in self.driver:
                self.signatures[current] = pattern(("port", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.cells[name]
            if SEQUENTIAL.match(cell):
                self.signatures[current] = pattern(("seq", name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if directions[cell].get(p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.signatures[n] for p, n in inputs.items()}
            values.update(ZERO=0, ONE=MASK)
            for output, code in functions[family(cell)].items():
                if output in pins:
                    self.signatures[pins[output]] = eval(code, {}, values) & MASK
            if current not in self.signatures:
                sys.exit(f"{cell} gives no function for {pin}")
        return self.signatures[net]

    # Register inputs, macro inputs and output ports, where a change of logic shows
    def sinks(self):
        result = {}
        for name, (cell, pins) in self.cells.items():
            if SEQUENTIAL.match(cell):
                for pin, net in pins.items():
                    if directions[cell].get(pin) != "OUTPUT":
                        result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = port
        return result


base = Netlist(args.base)
patched = Netlist(args.patched)

# MATCHED LOGIC
# Every base net by its signature; the first driver found serves.
base_by_signature = {}
for net in list(base.driver) + [p for p, d in base.ports.items() if d == "input"]:
    base_by_signature.setdefault(base.signature(net), net)

# CHANGED SINKS
base_sinks = base.sinks()
changed = []
new_registers = []
for key, net in sorted(patched.sinks().items()):
    name = key[0]
    if name != "port" and name not in base.cells:
        if name not in new_registers:
            new_registers.append(name)
        continue
    if key not in base_sinks:
        sys.exit(f"sink {key} of the patched netlist is not in the base")
    if patched.signature(net) != base.signature(base_sinks[key]):
        changed.append((key, net))
removed_registers = sorted(name for name, (cell, _) in base.cells.items()
                           if SEQUENTIAL.match(cell) and name not in patched.cells)
if removed_registers:
    sys.exit(f"the patch removes registers, which this script does not handle: {removed_registers[:5]}")


# CONES
# Walk back from every changed sink and every input of a new register until logic that the base already has.
def base_reference(signature):
    net = base_by_signature[signature]
    if net in base.driver:
        return {"driver": list(base.driver[net]), "net": net}
    return {"port": net}


new_cells = {}
new_nets = set()
references = {}
new_register_outputs = set()
for name in new_registers:
    cell, pins = patched.cells[name]
    for pin, net in pins.items():
        if directions[cell].get(pin) == "OUTPUT":
            new_register_outputs.add(net)


def reference(net):
    if net in references:
        return references[net]
    signature = patched.signature(net)
    tied = net not in patched.driver or patched.cells[patched.driver[net][0]][0].startswith("TIE")
    if signature in (0, MASK) and tied:
        references[net] = {"const": "1" if signature else "0"}
    elif signature in base_by_signature and signature not in (0, MASK) and net not in new_register_outputs:
        references[net] = base_reference(signature)
    elif net in patched.driver:
        name, pin = patched.driver[net]
        references[net] = {"new": args.prefix + "n_" + re.sub(r"\W", "_", net)}
        new_nets.add(net)
        cell, pins = patched.cells[name]
        if name not in new_cells and not SEQUENTIAL.match(cell):
            new_cells[name] = None
            for p, n in pins.items():
                if directions[cell].get(p) != "OUTPUT":
                    reference(n)
        elif SEQUENTIAL.match(cell) and name in base.cells:
            sys.exit(f"{net} comes from base register {name} with another signature")
        elif SEQUENTIAL.match(cell):
            references[net] = {"new": args.prefix + "n_" + re.sub(r"\W", "_", net)}
    else:
        sys.exit(f"{net} has no driver and no match in the base")
    return references[net]


sys.setrecursionlimit(100000)
for key, net in changed:
    reference(net)
for name in new_registers:
    cell, pins = patched.cells[name]
    for pin, net in pins.items():
        if directions[cell].get(pin) != "OUTPUT":
            reference(net)

# PROOF OF THE MATCHED LOGIC
# A gate output of the frozen netlist that stands in for a patched net is proved equal to it over every value of
# their common inputs. Register outputs and ports match by name and need no proof.
def leaves(netlist, net):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in netlist.driver:
            found.add(("port", current))
            continue
        name, pin = netlist.driver[current]
        cell, pins = netlist.cells[name]
        if SEQUENTIAL.match(cell):
            found.add(("seq", name, pin))
            continue
        stack.extend(n for p, n in pins.items() if directions[cell].get(p) != "OUTPUT")
    return found


def evaluate(netlist, net, inputs, width):
    full = (1 << width) - 1
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current in ("1'b0", "1'h0"):
            values[current] = 0
        elif current in ("1'b1", "1'h1"):
            values[current] = full
        elif current not in netlist.driver:
            values[current] = inputs[("port", current)]
        else:
            name, pin = netlist.driver[current]
            cell, pins = netlist.cells[name]
            if SEQUENTIAL.match(cell):
                values[current] = inputs[("seq", name, pin)]
            else:
                operands = {p: n for p, n in pins.items() if directions[cell].get(p) != "OUTPUT"}
                missing = [n for n in operands.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {p: values[n] for p, n in operands.items()}
                scope.update(ZERO=0, ONE=full)
                for output, code in functions[family(cell)].items():
                    if output in pins:
                        values[pins[output]] = eval(code, {}, scope) & full
        stack.pop()
    return values[net]


def prove(patched_net, base_net, limit):
    support = sorted(leaves(patched, patched_net) | leaves(base, base_net))
    if len(support) > limit:
        return f"{len(support)} inputs, above {limit}"
    width = 1 << len(support)
    inputs = {}
    for index, key in enumerate(support):
        block = 1 << index
        word = ((1 << block) - 1) << block
        period = 2 * block
        value = 0
        for start in range(0, width, period):
            value |= word << start
        inputs[key] = value
    if evaluate(patched, patched_net, inputs, width) != evaluate(base, base_net, inputs, width):
        return "differs"
    return None


proofs = []
failures = []
for net, item in sorted(references.items()):
    if "driver" not in item or SEQUENTIAL.match(base.cells[item["driver"][0]][0]):
        continue
    verdict = prove(net, item["net"], args.proof_inputs)
    proofs.append((net, item["net"], verdict or "equal"))
    if verdict:
        failures.append(f"{net} against {item['net']}: {verdict}")
if failures:
    sys.exit("matched logic not proved: " + "; ".join(failures))


# A new register's clock neighbour: a base register on the same clock net, whose place in the tree it shares.
clock_neighbours = {}
base_clock_users = defaultdict(list)
for name, (cell, pins) in base.cells.items():
    if cell.startswith("DFF") and "CLK" in pins:
        base_clock_users[base.signature(pins["CLK"])].append(name)
for name in new_registers:
    cell, pins = patched.cells[name]
    users = base_clock_users.get(patched.signature(pins["CLK"]), [])
    if not users:
        sys.exit(f"new register {name} has a clock that no base register shares")
    clock_neighbours[name] = sorted(users)


# PATCH
def cell_entry(name, kind):
    cell, pins = patched.cells[name]
    connections = {}
    for pin, net in sorted(pins.items()):
        if directions[cell].get(pin) == "OUTPUT":
            connections[pin] = {"new": args.prefix + "n_" + re.sub(r"\W", "_", net)} if net in new_nets else None
        elif kind == "register" and pin == "CLK":
            connections[pin] = {"clock_of": clock_neighbours[name]}
        else:
            connections[pin] = reference(net)
    return {"name": name, "cell": cell, "kind": kind, "pins": connections}


patch = {
    "cells": [cell_entry(name, "logic") for name in sorted(new_cells)]
             + [cell_entry(name, "register") for name in new_registers],
    "reconnect": [{"inst": key[0], "pin": key[1], "net": reference(net)} for key, net in changed],
}
with open(args.json, "w") as out:
    json.dump(patch, out, indent=1)


# TCL FORM
def tcl_reference(item):
    if item is None:
        return "{none}"
    if "new" in item:
        return "{new " + item["new"] + "}"
    if "driver" in item:
        return "{driver {" + item["driver"][0] + "} " + item["driver"][1] + " {" + item["net"] + "}}"
    if "port" in item:
        return "{port {" + item["port"] + "}}"
    if "const" in item:
        return "{const " + item["const"] + "}"
    if "clock_of" in item:
        return "{clock_of {" + " ".join("{" + n + "}" for n in item["clock_of"]) + "}}"
    raise ValueError(item)


with open(args.tcl, "w") as out:
    out.write("# Written by flow/eco/cone_diff.py from the frozen and the patched synthesized netlists.\n")
    out.write("set eco_cells {\n")
    for entry in patch["cells"]:
        pins = " ".join(f"{pin} {tcl_reference(item)}" for pin, item in entry["pins"].items())
        out.write(f"  {{{{{entry['name']}}} {entry['cell']} {entry['kind']} {{{pins}}}}}\n")
    out.write("}\n")
    out.write("set eco_reconnect {\n")
    for entry in patch["reconnect"]:
        out.write(f"  {{{{{entry['inst']}}} {entry['pin']} {tcl_reference(entry['net'])}}}\n")
    out.write("}\n")

# REPORT
functions = defaultdict(int)
for name in list(new_cells) + new_registers:
    functions[patched.cells[name][0]] += 1
with open(args.report, "w") as out:
    out.write(f"changed sinks {len(changed)}\n")
    for key, net in changed:
        out.write(f"  changed {key[0]} {key[1]}\n")
    out.write(f"new registers {len(new_registers)}\n")
    out.write(f"new logic cells {len(new_cells)}\n")
    out.write(f"cells of the changed logic {len(new_cells) + len(new_registers)}\n")
    out.write(f"matched gate outputs proved equal {len(proofs)}\n")
    for net, base_net, verdict in proofs:
        out.write(f"  {net} = {base_net}: {verdict}\n")
    for cell, count in sorted(functions.items()):
        out.write(f"  {cell} {count}\n")
print(open(args.report).read())
