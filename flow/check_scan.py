#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SPREAD_LIMIT = 0.10
CHAINS = 8


class CheckError(Exception):
    pass


# NETLIST READER
# A structural netlist as written by the layout tool: escaped names, bit selects, constants and concatenations.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError(f"unreadable netlist text {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise CheckError(f"unreadable netlist text {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, width or None)
        self.widths = {}     # bus name -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bits]})
        self.assigns = []    # (target bit, source bit)


def bus_bits(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path, modules):
    stream = list(tokens(Path(path).read_text()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise CheckError(f"{path}: the netlist ends early")
        token = stream[index]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            value = token.split("'")[1][1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()]
            width = int(token.split("'")[0])
            number = int(value, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if stream[index] == "[":
            take("[")
            msb = int(take())
            if stream[index] == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            take("]")
            return [f"{token}[{msb}]"]
        return bus_bits(module, token)

    while index < len(stream):
        take("module")
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while stream[index] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if stream[index] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = (keyword, width)
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise CheckError(f"{path}: assignment of unequal widths in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                name = take()
                pins = {}
                take("(")
                while stream[index] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if stream[index] != ")" else []
                    take(")")
                    if stream[index] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


# CELL MODELS
def read_cell_models(files):
    cells = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, flags=re.S | re.M):
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]*);", match.group(3), flags=re.M):
                outputs |= {name.strip() for name in re.sub(r"\breg\b|\[.*?\]", "", declaration.group(1)).split(",")}
            ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            cells[match.group(1)] = (ports, outputs)
    return cells


def model_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"SDF[HL]x", base):
        return "flop"
    if re.match(r"(BUF|HB)\w*x", base):
        return "buffer"
    if re.match(r"INVx", base):
        return "inverter"
    if re.match(r"DLLx|DHLx", base):
        return "latch"
    if re.match(r"ICGx", base):
        return "gate"
    return "other"


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules, cells):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.by_name = {}
        for cell, name, pins in module.instances:
            self.by_name[name] = (cell, pins)
            if cell in modules:
                outputs = {port for port, (direction, _) in modules[cell].ports.items() if direction == "output"}
                widths = {port: modules[cell].widths.get(port) for port in modules[cell].ports}
            elif model_name(cell) in cells:
                outputs = cells[model_name(cell)][1]
                widths = {}
            else:
                raise CheckError(f"no model for cell {cell} ({name})")
            for pin, bits in pins.items():
                width = widths.get(pin)
                names = bus_bits_of(pin, width, len(bits))
                for pin_bit, net in zip(names, bits):
                    if pin in outputs:
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("=", target))
            self.drivers[target] = ("=", source)

    def net(self, instance, pin):
        cell, pins = self.by_name[instance]
        bits = pins.get(pin.split("[")[0], [])
        if "[" in pin:
            bit = int(pin.split("[")[1].rstrip("]"))
            width = len(bits)
            return bits[width - 1 - bit] if bit < width else None
        return bits[0] if bits else None


def bus_bits_of(pin, width, count):
    if width is None:
        return [pin] if count == 1 else [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]


def hier(path):
    return ".".join(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name.lstrip(chr(92))} "
                    for name in path)


# CHAIN TRACE
# Each chain is a list of flops, each with the number of inverters on the wire into its scan input, and the inverters
# on the wire from the last flop to scan_out.
def next_stage(graph, net, chain, ends):
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in graph.loads.get(current, []):
            if instance == "=":
                pending.append((pin, inversions))
                continue
            cell, _ = graph.by_name[instance]
            kind = cell_kind(cell)
            if cell in ends:
                if pin == f"scan_in[{chain}]":
                    found.append(("block", instance, inversions))
            elif kind == "flop" and pin == "SI":
                found.append(("flop", instance, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                pending.append((graph.net(instance, "Y"), inversions + (kind == "inverter")))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, inversions))
        if current == f"scan_out[{chain}]" and "scan_out" in graph.module.ports:
            found.append(("end", None, inversions))
    return found


def trace_chain(graph, chain, blocks):
    stages = []
    net = f"scan_in[{chain}]"
    while True:
        found = next_stage(graph, net, chain, blocks)
        if len(found) != 1:
            what = "no next stage" if not found else f"{len(found)} next stages"
            count = sum(1 for stage in stages if stage[0] != "latch")
            return stages, f"chain {chain} of {graph.module.name} broken after {count} flops: {what} on net {net}"
        kind, instance, inversions = found[0]
        if kind == "end":
            stages.append(("end", None, inversions))
            return stages, None
        stages.append((kind, instance, inversions))
        if kind == "flop":
            net = graph.net(instance, "QN")
        elif kind == "latch":
            net = graph.net(instance, "Q")
        else:
            net = graph.net(instance, f"scan_out[{chain}]")


def clock_source(graph, instance, pin="CLK"):
    net = graph.net(instance, pin)
    for _ in range(64):
        if net == "clk":
            return None
        driver = graph.drivers.get(net)
        if driver is None:
            raise CheckError(f"clock of {instance} in {graph.module.name} has no driver ({net})")
        name, pin = driver
        if name == "=":
            net = pin
            continue
        kind = cell_kind(graph.by_name[name][0])
        if kind == "gate":
            return name
        if kind == "buffer":
            net = graph.net(name, "A")
            continue
        raise CheckError(f"clock of {instance} in {graph.module.name} comes from {name}")
    raise CheckError(f"clock of {instance} in {graph.module.name} not traced")


# Each flop is kept with its instance path and the path of the clock gate in front of it (None where its clock is
# not gated). Segment i counts the inverters on the wire into flop i, and the last one those on the wire to scan_out.
# The elements are the flops and latches in shift order, each with the inverters on the wire into it.
def flatten(modules, graph_of, level, blocks):
    chains = []
    problems = []
    for chain in range(CHAINS):
        flops = []
        segments = [0]
        elements = []
        carry = [0]

        def walk(module_name, prefix, gated_by):
            graph = graph_of[module_name]
            stages, problem = trace_chain(graph, chain, blocks)
            if problem:
                problems.append(f"{'.'.join(prefix) or level}: {problem}")
            for kind, instance, inversions in stages:
                segments[-1] += inversions
                carry[0] += inversions
                if kind in ("flop", "latch"):
                    elements.append((kind, prefix + [instance], carry[0]))
                    carry[0] = 0
                if kind == "flop":
                    gate = clock_source(graph, instance)
                    flops.append((prefix + [instance], prefix + [gate] if gate else gated_by))
                    segments.append(0)
                elif kind == "block":
                    cell = graph.by_name[instance][0]
                    gate = clock_source(graph, instance, "clk")
                    walk(cell, prefix + [instance], prefix + [gate] if gate else gated_by)

        walk(level, [], None)
        chains.append({"flops": flops, "segments": segments, "elements": elements, "tail": carry[0]})
    return chains, problems


# Flops of the level and its blocks that no chain passes through, apart from the spare flops, which must be on none
def unchained(modules, level, blocks, chains):
    chained = {tuple(path) for record in chains for path, _ in record["flops"]}
    missing, spares, spares_chained = [], [], []

    def walk(module_name, prefix):
        for cell, name, _ in modules[module_name].instances:
            if cell in blocks:
                walk(cell, prefix + [name])
            elif re.match(r"(SDF|DFF)\w*x", cell):
                path = tuple(prefix + [name])
                if name.startswith("spare_"):
                    (spares_chained if path in chained else spares).append(list(path))
                elif path not in chained:
                    missing.append(list(path))

    walk(level, [])
    return missing, spares, spares_chained


def read_map(path):
    lengths = [0] * CHAINS
    order = [[] for _ in range(CHAINS)]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[0]) >= CHAINS:
            raise CheckError(f"{path}:{number}: unreadable line {line!r}")
        chain = int(fields[0])
        if int(fields[1]) != lengths[chain]:
            raise CheckError(f"{path}:{number}: position {fields[1]} out of order")
        if fields[2].startswith("scan_lockup_"):
            continue
        order[chain].append(fields[2].replace("\\", ""))
        lengths[chain] += 1
    return lengths, order


# The top's map: a header line and segment lines for each chain, then its flops and latches in shift order.
def read_top_map(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        where = f"{path}:{number}"
        if fields[0] == "chain" and len(fields) == 12 and fields[2::2] == ["scan_in", "scan_out", "length", "latches",
                                                                          "inversions"]:
            chain = int(fields[1]) if fields[1].isdigit() else CHAINS
            if chain >= CHAINS or chain in chains or not all(field.isdigit() for field in fields[7::2]):
                raise CheckError(f"{where}: unreadable line {line!r}")
            chains[chain] = {"scan_in": fields[3], "scan_out": fields[5], "length": int(fields[7]),
                             "latches": int(fields[9]), "tail": int(fields[11]), "segments": [], "pins": [],
                             "elements": []}
        elif fields[0] == "segment" and len(fields) == 10 and fields[6] == "flops" and fields[8] == "latches":
            if not fields[1].isdigit() or int(fields[1]) not in chains or not fields[2].isdigit() \
                    or int(fields[2]) != len(chains[int(fields[1])]["segments"]) \
                    or not fields[7].isdigit() or not fields[9].isdigit():
                raise CheckError(f"{where}: unreadable or misplaced segment line {line!r}")
            chains[int(fields[1])]["segments"].append((fields[3], int(fields[7]), int(fields[9])))
            chains[int(fields[1])]["pins"].append((fields[4], fields[5]))
        elif len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit() and fields[2] in ("flop", "latch") \
                and fields[3].isdigit():
            chain = int(fields[0])
            if chain not in chains or int(fields[1]) != len(chains[chain]["elements"]):
                raise CheckError(f"{where}: position {fields[1]} of chain {fields[0]} out of order")
            chains[chain]["elements"].append((fields[2], fields[4], int(fields[3])))
        else:
            raise CheckError(f"{where}: unreadable line {line!r}")
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise CheckError(f"{path}: no chain {missing[0]}")
    return chains


def owner_runs(elements):
    runs = []
    for kind, path, _ in elements:
        owner = path.split("/")[0] if "/" in path else "top"
        if not runs or runs[-1][0] != owner:
            runs.append([owner, 0, 0])
        runs[-1][1 if kind == "flop" else 2] += 1
    return [tuple(run) for run in runs]


# Each chain of the map must name its ports, flops, latches and inverters as the netlist has them, in shift order.
def compare_top_map(path, chains):
    failures = []
    mapped = read_top_map(path)
    for chain, record in enumerate(chains):
        entry = mapped[chain]
        listed = entry["elements"]
        traced = [(kind, "/".join(name.lstrip("\\").rstrip() for name in names), inversions)
                  for kind, names, inversions in record["elements"]]
        listed_flops = sum(1 for kind, _, _ in listed if kind == "flop")
        traced_flops = sum(1 for kind, _, _ in traced if kind == "flop")
        traced_latches = len(traced) - traced_flops
        if (entry["scan_in"], entry["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            failures.append(f"chain {chain}: the top map runs from {entry['scan_in']} to {entry['scan_out']}")
        if entry["length"] != listed_flops or entry["length"] != traced_flops:
            failures.append(f"chain {chain}: the top map gives length {entry['length']} and lists {listed_flops} "
                            f"flops, the netlist has {traced_flops}")
        if entry["latches"] != len(listed) - listed_flops or entry["latches"] != traced_latches:
            failures.append(f"chain {chain}: the top map gives {entry['latches']} lockup latches and lists "
                            f"{len(listed) - listed_flops}, the netlist has {traced_latches}")
        if entry["segments"] != owner_runs(listed):
            failures.append(f"chain {chain}: the segment lines of the top map disagree with its flops and latches")
        pins = [("-", "-") if owner == "top" else (f"scan_in[{chain}]", f"scan_out[{chain}]")
                for owner, _, _ in entry["segments"]]
        if entry["pins"] != pins:
            failures.append(f"chain {chain}: the top map gives slab scan pins other than those the chain passes")
        if entry["tail"] != record["tail"]:
            failures.append(f"chain {chain}: the top map gives {entry['tail']} inverters before scan_out, the netlist "
                            f"{record['tail']}")
        for position in range(max(len(listed), len(traced))):
            left = listed[position] if position < len(listed) else ("nothing", "", 0)
            right = traced[position] if position < len(traced) else ("nothing", "", 0)
            if left != right:
                failures.append(f"chain {chain}: the top map differs from the netlist at position {position}: map "
                                f"{' '.join(map(str, left))}, netlist {' '.join(map(str, right))}")
                break
    return failures


# TESTBENCH
def write_bench(folder, level, modules, chains, stream_cycles, unload_cycles, streams, period):
    top = modules[level]
    apply_at = round(0.2 * period, 3)
    sample_at = round(0.7 * period, 3)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    lines.append(f"  localparam int STREAM_CYCLES = {stream_cycles};")
    lines.append(f"  localparam int UNLOAD_CYCLES = {unload_cycles};")
    longest = max(len(chain["flops"]) for chain in chains) or 1
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append("")
    lines.append("  // PORTS")
    lines.append("  logic clk = 1'b0;")
    connections = []
    for port, (direction, width) in top.ports.items():
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input" and port != "clk":
            value = {"rst_n": "'1", "m_axis_tready": "'1"}.get(port, "'0")
            lines.append(f"  logic {declared}{port} = {value};")
        elif direction == "output":
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{period / 2} clk = ~clk;")
    lines.append("")
    lines.append("  // PATTERN")
    lines.append(f"  logic [STREAM_CYCLES-1:0] stream [{CHAINS}];")
    lines.append(f"  logic [STREAM_CYCLES-1:0] shifted [{CHAINS}];")
    lines.append(f"  logic [UNLOAD_CYCLES-1:0] unloaded [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] data_in [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] state [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] enabled [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] captured [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] data_first [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] state_first [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] enabled_first [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] captured_first [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] data_zero [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] state_zero [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] enabled_zero [{CHAINS}];")
    lines.append(f"  logic [LONGEST-1:0] captured_zero [{CHAINS}];")
    lines.append("  initial begin")
    for chain, bits in enumerate(streams):
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines.append(f"    stream[{chain}] = {stream_cycles}'h{value:x};")
    lines.append("  end")
    lines.append("")

    lines.append("  // FLOP SAMPLES")
    lines.append("  task automatic sample_before;")
    for chain, record in enumerate(chains):
        for position, (path, gate) in enumerate(record["flops"]):
            reference = "dut." + hier(path)
            lines.append(f"    data_in[{chain}][{position}] = {reference}.D;")
            lines.append(f"    state[{chain}][{position}] = {reference}.QN;")
            if gate:
                gate_reference = "dut." + hier(gate)
                lines.append(f"    enabled[{chain}][{position}] = {gate_reference}.ENA | {gate_reference}.SE;")
            else:
                lines.append(f"    enabled[{chain}][{position}] = 1'b1;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic sample_after;")
    for chain, record in enumerate(chains):
        for position, (path, _) in enumerate(record["flops"]):
            lines.append(f"    captured[{chain}][{position}] = dut.{hier(path)}.QN;")
    lines.append("  endtask")
    lines.append("")

    # Inputs change a fifth of a period after the rising edge, and scan_out is read a tenth of a period before the
    # next one, after the lockup latches have opened on the low phase.
    lines.append("  // SHIFT, CAPTURE AND UNLOAD")
    lines.append("  initial begin")
    lines.append("    scan_en = 1'b1;")
    lines.append("    @(posedge clk);")
    lines.append("    for (int cycle = 0; cycle < STREAM_CYCLES; cycle++) begin")
    lines.append(f"      #{apply_at};")
    lines.append(f"      for (int chain = 0; chain < {CHAINS}; chain++) scan_in[chain] = stream[chain][cycle];")
    lines.append(f"      #{sample_at};")
    lines.append(f"      for (int chain = 0; chain < {CHAINS}; chain++) shifted[chain][cycle] = scan_out[chain];")
    lines.append("      @(posedge clk);")
    lines.append("    end")
    lines.append(f"    #{apply_at};")
    lines.append("    scan_en = 1'b0;")
    lines.append("    scan_in = '0;")
    lines.append(f"    #{sample_at};")
    lines.append("    sample_before();")
    lines.append("    @(posedge clk);")
    lines.append(f"    #{apply_at};")
    lines.append("    scan_en = 1'b1;")
    lines.append("    sample_after();")
    lines.append("    for (int cycle = 0; cycle < UNLOAD_CYCLES; cycle++) begin")
    lines.append(f"      #{sample_at};")
    lines.append(f"      for (int chain = 0; chain < {CHAINS}; chain++) unloaded[chain][cycle] = scan_out[chain];")
    lines.append("      @(posedge clk);")
    lines.append(f"      #{apply_at};")
    lines.append("    end")
    lines.append("")
    # A flop whose scan enable is stuck high shifts its neighbour's bit in at the capture edge, which one capture misses
    # where that bit equals the flop's D. Two more captures follow chains filled with zeros and then with ones, so
    # that every scan input takes both values at a capture edge.
    lines.append("    // CAPTURES FROM FILLED CHAINS")
    lines.append("    data_first = data_in;")
    lines.append("    state_first = state;")
    lines.append("    enabled_first = enabled;")
    lines.append("    captured_first = captured;")
    lines.append("    for (int fill = 0; fill < 2; fill++) begin")
    lines.append("      for (int cycle = 0; cycle < LONGEST + 4; cycle++) begin")
    lines.append(f"        for (int chain = 0; chain < {CHAINS}; chain++) scan_in[chain] = fill[0];")
    lines.append("        @(posedge clk);")
    lines.append(f"        #{apply_at};")
    lines.append("      end")
    lines.append("      scan_en = 1'b0;")
    lines.append(f"      #{sample_at};")
    lines.append("      sample_before();")
    lines.append("      @(posedge clk);")
    lines.append(f"      #{apply_at};")
    lines.append("      scan_en = 1'b1;")
    lines.append("      sample_after();")
    lines.append("      if (fill == 0) begin")
    lines.append("        data_zero = data_in;")
    lines.append("        state_zero = state;")
    lines.append("        enabled_zero = enabled;")
    lines.append("        captured_zero = captured;")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    // REPORT")
    lines.append(f"    for (int chain = 0; chain < {CHAINS}; chain++) begin")
    lines.append("      $display(\"SHIFTED %0d %b\", chain, shifted[chain]);")
    lines.append("      $display(\"UNLOADED %0d %b\", chain, unloaded[chain]);")
    lines.append("      $display(\"DATA %0d %b\", chain, data_first[chain]);")
    lines.append("      $display(\"STATE %0d %b\", chain, state_first[chain]);")
    lines.append("      $display(\"ENABLED %0d %b\", chain, enabled_first[chain]);")
    lines.append("      $display(\"CAPTURED %0d %b\", chain, captured_first[chain]);")
    lines.append("      $display(\"DATA2 %0d %b\", chain, data_zero[chain]);")
    lines.append("      $display(\"STATE2 %0d %b\", chain, state_zero[chain]);")
    lines.append("      $display(\"ENABLED2 %0d %b\", chain, enabled_zero[chain]);")
    lines.append("      $display(\"CAPTURED2 %0d %b\", chain, captured_zero[chain]);")
    lines.append("      $display(\"DATA3 %0d %b\", chain, data_in[chain]);")
    lines.append("      $display(\"STATE3 %0d %b\", chain, state[chain]);")
    lines.append("      $display(\"ENABLED3 %0d %b\", chain, enabled[chain]);")
    lines.append("      $display(\"CAPTURED3 %0d %b\", chain, captured[chain]);")
    lines.append("    end")
    lines.append("    $display(\"SCAN BENCH DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench = folder / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# Cells of the low and super-low threshold flavours behave as the regular ones, whose models the kit has.
def write_flavours(folder, modules, cells):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    lines = []
    for cell in sorted(used):
        if cell in modules or cell in cells or model_name(cell) == cell:
            continue
        if model_name(cell) not in cells:
            raise CheckError(f"no model for cell {cell}")
        ports, outputs = cells[model_name(cell)]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        lines.append(f"  {model_name(cell)} u_cell ({', '.join(f'.{port}({port})' for port in ports)});")
        lines.append("endmodule")
        lines.append("")
    path = folder / "flavours.v"
    path.write_text("\n".join(lines))
    return path


# RESULTS
def bits_of(text, count):
    if len(text) != count:
        raise CheckError(f"expected {count} bits in the simulation report, found {len(text)}")
    return list(reversed(text.lower()))


def read_report(log, count_of):
    report = {}
    done = False
    for line in log.splitlines():
        match = re.match(r"^(SHIFTED|UNLOADED|DATA[23]?|STATE[23]?|ENABLED[23]?|CAPTURED[23]?) (\d+) ([01xz]+)$", line.strip())
        if match:
            kind, chain = match.group(1), int(match.group(2))
            report[(kind, chain)] = bits_of(match.group(3), count_of(kind, chain))
        elif line.strip() == "SCAN BENCH DONE":
            done = True
    if not done:
        raise CheckError("the simulation did not reach the end of the testbench")
    for chain in range(CHAINS):
        for kind in ("SHIFTED", "UNLOADED") + tuple(f"{kind}{capture}" for kind in ("DATA", "STATE", "ENABLED", "CAPTURED")
                                                    for capture in ("", "2", "3")):
            if (kind, chain) not in report:
                raise CheckError(f"no {kind} line for chain {chain} in the simulation report")
    return report


def invert(bit, parity):
    if bit not in "01":
        return bit
    return str(int(bit) ^ (parity & 1))


def evaluate(chain, record, report, streams, flush_cycles):
    failures = []
    segments = record["segments"]
    length = len(record["flops"])
    stream = streams[chain]
    shifted = report[("SHIFTED", chain)]

    # Length from the marker after the flush
    flushed = shifted[flush_cycles - 1]
    if flushed not in "01":
        return None, [f"chain {chain}: scan_out is {flushed} after {flush_cycles} cycles of zeros (broken chain)"]
    marker = next((cycle for cycle in range(flush_cycles, len(shifted)) if shifted[cycle] != flushed), None)
    if marker is None or shifted[marker] not in "01":
        return None, [f"chain {chain}: the marker never reached scan_out (broken chain)"]
    measured = marker - flush_cycles
    parity = measured + sum(segments)
    if measured != length:
        failures.append(f"chain {chain}: {measured} flops by simulation, {length} in the netlist")
    if int(flushed) != (parity & 1):
        failures.append(f"chain {chain}: scan_out settles at {flushed} after zeros, the chain's inversions give "
                        f"{parity & 1}")

    # Shift through
    wrong = [cycle for cycle in range(measured, len(shifted))
             if shifted[cycle] != invert(str(stream[cycle - measured]), parity)]
    if wrong:
        failures.append(f"chain {chain}: {len(wrong)} wrong bits in shift, first at cycle {wrong[0]}")

    # Capture and unload
    if measured != length:
        return measured, failures
    data = report[("DATA", chain)]
    state = report[("STATE", chain)]
    enabled = report[("ENABLED", chain)]
    captured = report[("CAPTURED", chain)]
    unloaded = report[("UNLOADED", chain)]
    after = [sum(segments[position + 1:]) for position in range(length)]
    unknown = 0
    capture_wrong = []
    unload_wrong = []
    for position in range(length):
        if enabled[position] == "1":
            expected = invert(data[position], 1)
        elif enabled[position] == "0":
            expected = state[position]
        else:
            expected = "x"
        if expected not in "01":
            unknown += 1
            continue
        if captured[position] != expected:
            capture_wrong.append(position)
        shift = length - 1 - position
        if unloaded[shift] != invert(expected, shift + after[position]):
            unload_wrong.append(position)
    for capture in ("2", "3"):
        data2, state2 = report[("DATA" + capture, chain)], report[("STATE" + capture, chain)]
        enabled2, captured2 = report[("ENABLED" + capture, chain)], report[("CAPTURED" + capture, chain)]
        for position in range(length):
            if enabled2[position] == "1":
                expected = invert(data2[position], 1)
            elif enabled2[position] == "0":
                expected = state2[position]
            else:
                continue
            if expected in "01" and captured2[position] != expected and position not in capture_wrong:
                capture_wrong.append(position)
    capture_wrong.sort()
    names = ["/".join(path).replace(chr(92), "") for path, _ in record["flops"]]
    if capture_wrong:
        failures.append(f"chain {chain}: {len(capture_wrong)} flops did not capture their D input, first "
                        f"{names[capture_wrong[0]]} at position {capture_wrong[0]}")
    if unload_wrong:
        failures.append(f"chain {chain}: {len(unload_wrong)} wrong bits in unload, first from "
                        f"{names[unload_wrong[0]]} at position {unload_wrong[0]}")
    record["unknown"] = unknown
    return measured, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--map", help="chain map of the slab, checked against each slab's chains")
    parser.add_argument("--top-map", help="chain map of the level with its blocks, checked against the netlist")
    parser.add_argument("--block", default="drr_slab")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift mode, for the clock period")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.cells + arguments.models + [arguments.shift_sdc] + \
            ([arguments.map] if arguments.map else []) + ([arguments.top_map] if arguments.top_map else []):
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    # Shift clock in ps
    clock = re.search(r"create_clock\b.*-period\s+([\d.]+)", Path(arguments.shift_sdc).read_text())
    if not clock:
        raise CheckError(f"no clock period in {arguments.shift_sdc}")
    period = float(clock.group(1)) / 1000

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
        print(f"netlist {path}")
    if arguments.map:
        print(f"chain map {arguments.map}")
    if arguments.top_map:
        print(f"top chain map {arguments.top_map}")
    if arguments.level not in modules:
        raise CheckError(f"no module {arguments.level} in {' '.join(arguments.netlist)}")
    cells = read_cell_models(arguments.cells + arguments.models)
    blocks = {arguments.block} if arguments.block in modules and arguments.block != arguments.level else set()
    graph_of = {name: Graph(module, modules, cells) for name, module in modules.items()}
    chains, problems = flatten(modules, graph_of, arguments.level, blocks)

    failures = list(problems)
    missing, spares, spares_chained = unchained(modules, arguments.level, blocks, chains)
    if missing:
        failures.append(f"{len(missing)} flops in no chain, first {'/'.join(missing[0]).replace(chr(92), '')}")
    for path in spares_chained:
        failures.append(f"spare flop {'/'.join(path).replace(chr(92), '')} is on a chain")
    spare_list = Path(arguments.work) / "spare_flops.txt"
    spare_list.parent.mkdir(parents=True, exist_ok=True)
    spare_list.write_text("".join("/".join(path).replace(chr(92), "") + "\n" for path in spares))
    print(f"spare flops on no chain: {len(spares)}, listed in {spare_list}")

    # Chain map against the netlist
    if arguments.map:
        map_lengths, map_order = read_map(arguments.map)
        for chain, record in enumerate(chains):
            prefixes = {tuple(path[:-1]) for path, _ in record["flops"]}
            if arguments.level != arguments.block:
                prefixes.discard(())
            for prefix in sorted(prefixes):
                order = [path[-1].lstrip("\\") for path, _ in record["flops"] if tuple(path[:-1]) == prefix]
                if order != map_order[chain]:
                    where = "/".join(prefix) or arguments.level
                    failures.append(f"chain {chain} in {where}: {len(order)} flops in the netlist differ from the "
                                    f"{map_lengths[chain]} of the chain map")
    else:
        map_lengths = None

    if arguments.top_map:
        disagreements = compare_top_map(arguments.top_map, chains)
        failures += disagreements
        if not disagreements:
            print(f"top chain map: all {CHAINS} chains agree with the netlist, flop by flop and latch by latch")

    # Pattern
    longest = max(len(record["flops"]) for record in chains)
    flush_cycles = longest + 16
    stream_cycles = flush_cycles + 1 + longest + 16
    unload_cycles = longest + 4
    generator = random.Random(arguments.seed)
    streams = [[0] * flush_cycles + [1] + [generator.randint(0, 1) for _ in range(stream_cycles - flush_cycles - 1)]
               for _ in range(CHAINS)]

    bench = write_bench(folder, arguments.level, modules, chains, stream_cycles, unload_cycles, streams, period)
    flavours = write_flavours(folder, modules, cells)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(arguments.cells + [str(flavours)] + arguments.models + arguments.netlist
                                   + [str(bench)]) + "\n")

    # Simulation
    command = shlex.split(arguments.simulate) + [str(file_list)]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error}")
    seconds = time.time() - start
    log = result.stdout + result.stderr
    (folder / "simulation.log").write_text(log)
    if result.returncode != 0:
        print("\n".join(log.splitlines()[-20:]))
        raise CheckError(f"the simulation failed with exit {result.returncode} (log {folder / 'simulation.log'})")

    def count_of(kind, chain):
        return {"SHIFTED": stream_cycles, "UNLOADED": unload_cycles}.get(kind, longest)

    report = read_report(log, count_of)

    # Lengths and results
    lengths = []
    print(f"{'chain':>5} {'netlist':>8} {'map':>6} {'simulated':>9} {'unknown':>8}")
    for chain, record in enumerate(chains):
        measured, chain_failures = evaluate(chain, record, report, streams, flush_cycles)
        failures += chain_failures
        lengths.append(measured)
        expected_map = "-"
        if map_lengths:
            if arguments.level == arguments.block:
                expected_map = str(map_lengths[chain])
            else:
                slabs = len({tuple(path[:-1]) for path, _ in record["flops"] if len(path) > 1})
                expected_map = str(map_lengths[chain] * slabs + sum(1 for path, _ in record["flops"] if len(path) == 1))
        print(f"{chain:>5} {len(record['flops']):>8} {expected_map:>6} {measured if measured is not None else '-':>9} "
              f"{record.get('unknown', '-'):>8}")

    known = [length for length in lengths if length]
    if len(known) == CHAINS:
        spread = (max(known) - min(known)) / max(known)
        print(f"chain lengths {min(known)} to {max(known)}, spread {100 * spread:.2f}% "
              f"(limit {100 * SPREAD_LIMIT:.0f}%)")
        if spread > SPREAD_LIMIT:
            failures.append(f"chain length spread {100 * spread:.2f}% above {100 * SPREAD_LIMIT:.0f}%")
    flops = sum(len(record["flops"]) for record in chains)
    unknown = sum(record.get("unknown", 0) for record in chains)
    print(f"{flops} scan flops, {flops - unknown} captured bits compared, {unknown} unknown in four states and "
          f"not compared, shift clock {period:g} ns, simulation {seconds:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SCAN {'FAIL' if failures else 'PASS'} {arguments.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN FAIL")
        sys.exit(1)
