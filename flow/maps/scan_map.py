#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_scan import CHAINS, SPREAD_LIMIT, CheckError, Graph, cell_kind, read_cell_models, read_netlist  # noqa: E402


# CHAIN TRACE
# From a net, the next chain element: a scan flop's SI, a latch's D or a block's scan input, or the level's scan
# output port. Buffers and inverters are passed, and the inverters are counted.
def next_element(graph, net, blocks):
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
            cell = graph.by_name[instance][0]
            kind = cell_kind(cell)
            if cell in blocks:
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", instance, pin, inversions))
            elif kind == "flop" and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                pending.append((graph.net(instance, "Y"), inversions + (kind == "inverter")))
        port = re.fullmatch(r"scan_out\[\d+\]", current)
        if port and graph.module.ports.get("scan_out", ("",))[0] == "output":
            found.append(("end", None, current, inversions))
    return found


def name_of(instance):
    return instance.lstrip("\\").rstrip()


# Elements of one chain from a scan input of a level to a scan output, with blocks opened in place. Each element is
# (kind, path, inversions on the wire into it). Returns the elements and the scan output reached, and notes the scan
# pins by which the chain enters and leaves each block.
def trace(graph_of, module, start, blocks, prefix, crossings):
    graph = graph_of[module]
    elements = []
    net = start
    where = "/".join(prefix) or module
    for _ in range(1_000_000):
        found = next_element(graph, net, blocks)
        if len(found) != 1:
            what = "no next element" if not found else f"{len(found)} next elements"
            raise CheckError(f"{where}: chain from {start} broken after {len(elements)} elements: {what} on net {net}")
        kind, instance, pin, inversions = found[0]
        if kind == "end":
            return elements, pin, inversions
        path = prefix + [name_of(instance)]
        if kind == "block":
            inner, output, tail = trace(graph_of, graph.by_name[instance][0], pin, blocks, path, crossings)
            crossings["/".join(path)] = (pin, output)
            elements += [("wire", path, inversions)] + inner
            net = graph.net(instance, output)
            if net is None:
                raise CheckError(f"{where}: {output} of {'/'.join(path)} is not connected")
            pending_inversions = tail
        else:
            elements.append((kind, path, inversions))
            net = graph.net(instance, "QN" if kind == "flop" else "Q")
            pending_inversions = 0
        if pending_inversions:
            elements.append(("wire", path, pending_inversions))
    raise CheckError(f"{where}: chain from {start} does not end")


# Inverters after a block's last element are folded into the next element's count.
def fold(elements, tail):
    folded = []
    carry = 0
    for kind, path, inversions in elements:
        if kind == "wire":
            carry += inversions
            continue
        folded.append((kind, path, inversions + carry))
        carry = 0
    return folded, tail + carry


# A segment is a run of elements that one level owns: the top, or one slab instance.
def segments_of(elements, depth):
    runs = []
    for kind, path, _ in elements:
        owner = "/".join(path[:depth]) if len(path) > depth else "top"
        if not runs or runs[-1][0] != owner:
            runs.append([owner, 0, 0])
        runs[-1][1 if kind == "flop" else 2] += 1
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="drr_top")
    parser.add_argument("--block", default="drr_slab")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in arguments.netlist + arguments.cells + arguments.models:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.level not in modules:
        raise CheckError(f"no module {arguments.level} in {' '.join(arguments.netlist)}")
    if arguments.block not in modules:
        raise CheckError(f"no module {arguments.block} in {' '.join(arguments.netlist)}")
    cells = read_cell_models(arguments.cells + arguments.models)
    graph_of = {name: Graph(module, modules, cells) for name, module in modules.items()}
    blocks = {arguments.block}

    lines = ["# chain CHAIN scan_in PORT scan_out PORT length FLOPS latches LATCHES inversions N",
             "# segment CHAIN INDEX OWNER SCAN_IN SCAN_OUT flops FLOPS latches LATCHES (the pins of a slab segment)",
             "# CHAIN POSITION KIND INVERSIONS PATH (position counts flops and latches in shift order; inversions are "
             "the inverters on the wire into the element, and every flop passes its bit on inverted at QN)"]
    lengths = []
    chained = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        crossings = {}
        elements, output, tail = trace(graph_of, arguments.level, start, blocks, [], crossings)
        elements, tail = fold(elements, tail)
        flops = sum(1 for kind, _, _ in elements if kind == "flop")
        latches = len(elements) - flops
        lengths.append(flops)
        lines.append(f"chain {chain} scan_in {start} scan_out {output} length {flops} latches {latches} "
                     f"inversions {tail}")
        for index, (owner, owner_flops, owner_latches) in enumerate(segments_of(elements, 1)):
            pins = crossings.get(owner, ("-", "-"))
            lines.append(f"segment {chain} {index} {owner} {pins[0]} {pins[1]} flops {owner_flops} "
                         f"latches {owner_latches}")
        for position, (kind, path, inversions) in enumerate(elements):
            lines.append(f"{chain} {position} {kind} {inversions} {'/'.join(path)}")
            chained.add("/".join(path))

    # Every flop of the level and its blocks must be in exactly one chain, but for the spare flops, which are in none.
    missing = []

    def walk(module, prefix):
        for cell, name, _ in modules[module].instances:
            if cell in blocks:
                walk(cell, prefix + [name_of(name)])
            elif cell_kind(cell) == "flop" or re.match(r"DFF\w*x", cell):
                if "/".join(prefix + [name_of(name)]) not in chained and not name_of(name).startswith("spare_"):
                    missing.append("/".join(prefix + [name_of(name)]))

    walk(arguments.level, [])
    if missing:
        raise CheckError(f"{len(missing)} flops in no chain, first {missing[0]}")

    spread = (max(lengths) - min(lengths)) / max(lengths)
    lines.append(f"# balance (max - min) / max = {100 * spread:.2f}% over lengths {min(lengths)} to {max(lengths)}, "
                 f"limit {100 * SPREAD_LIMIT:.0f}%")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("chain ", "segment ")):
            print(line)
    print(f"scan map: {sum(lengths)} flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}, balance "
          f"{100 * spread:.2f}% (limit {100 * SPREAD_LIMIT:.0f}%), in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
