#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def shifted_values(line, delta):
    return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group()) + delta:g}", line)


# Every delay or constraint table of the first timing group of one type of one pin is moved by delta.
def liberty_shift(arguments):
    out = []
    depth, pin_depth, group_start, group_depth, changed = 0, None, None, None, 0
    for line in Path(arguments.source).read_text().splitlines():
        stripped = line.strip()
        if pin_depth is None and stripped.startswith(f'pin("{arguments.pin}")'):
            pin_depth = depth
        elif pin_depth is not None and group_start is None and stripped.startswith("timing()"):
            group_start, group_depth = len(out), depth
        out.append(line)
        depth += line.count("{") - line.count("}")
        if group_start is not None and depth <= group_depth:
            group = out[group_start:]
            if not changed and f"timing_type : {arguments.timing_type};" in [entry.strip() for entry in group]:
                table = False
                for index, entry in enumerate(group, group_start):
                    if entry.strip().split("(")[0] in TABLES:
                        table = True
                    elif entry.strip() == "}":
                        table = False
                    elif table:
                        out[index] = shifted_values(entry, arguments.delta)
                        changed += 1
            group_start = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
    if not changed:
        sys.exit(f"no {arguments.timing_type} group of pin {arguments.pin} in {arguments.source}")
    write(arguments.out, "\n".join(out) + "\n")


# Every timing group of one pin is taken out, so the pin is left bare.
def liberty_drop(arguments):
    out = []
    depth, pin_depth, group_depth, dropped = 0, None, None, 0
    for line in Path(arguments.source).read_text().splitlines():
        stripped = line.strip()
        if pin_depth is None and stripped.startswith(f'pin("{arguments.pin}")'):
            pin_depth = depth
        elif pin_depth is not None and group_depth is None and stripped.startswith("timing()"):
            group_depth = depth
            dropped += 1
        if group_depth is None:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if group_depth is not None and depth <= group_depth:
            group_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
    if not dropped:
        sys.exit(f"no timing group of pin {arguments.pin} in {arguments.source}")
    write(arguments.out, "\n".join(out) + "\n")


# One pin's shapes move to another layer.
def lef_layer(arguments):
    lines = Path(arguments.source).read_text().splitlines()
    inside, changed = False, 0
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {arguments.pin}":
            inside = True
        elif line.strip() == f"END {arguments.pin}":
            inside = False
        elif inside and line.strip().startswith("LAYER "):
            lines[index] = line.replace(line.split()[1], arguments.layer)
            changed += 1
    if not changed:
        sys.exit(f"no pin {arguments.pin} in {arguments.source}")
    write(arguments.out, "\n".join(lines) + "\n")


# One pin's shapes move along x by dx um.
def lef_shift(arguments):
    lines = Path(arguments.source).read_text().splitlines()
    inside, changed = False, 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", arguments.pin]:
            inside = True
        elif words == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            left, right = (f"{float(value) + arguments.dx:.4f}".rstrip("0").rstrip(".") for value in words[1:4:2])
            lines[index] = line.replace(f"{words[1]} {words[2]} {words[3]}", f"{left} {words[2]} {right}", 1)
            changed += 1
    if not changed:
        sys.exit(f"no shape of pin {arguments.pin} in {arguments.source}")
    write(arguments.out, "\n".join(lines) + "\n")


# One PIN block is taken out.
def lef_remove(arguments):
    text = Path(arguments.source).read_text()
    pattern = re.compile(rf"^  PIN {re.escape(arguments.pin)}\n.*?^  END {re.escape(arguments.pin)}\n", re.M | re.S)
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"no pin {arguments.pin} in {arguments.source}")
    write(arguments.out, text)


# One port's delay of one side moves by delta.
def sdc_budget(arguments):
    lines = Path(arguments.source).read_text().splitlines()
    pattern = re.compile(rf"^(set_(?:input|output)_delay) (\S+) (.*-{arguments.side} .*\[get_ports \{{"
                         rf"{re.escape(arguments.port)}\}}\])$")
    changed = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)} {float(match.group(2)) + arguments.delta:.6f} {match.group(3)}"
            changed += 1
    if changed != 1:
        sys.exit(f"{changed} -{arguments.side} delays of port {arguments.port} in {arguments.source}")
    write(arguments.out, "\n".join(lines) + "\n")


# A line that reads another file is left in.
def sdc_source(arguments):
    lines = Path(arguments.source).read_text().splitlines()
    at = next(index for index, line in enumerate(lines) if line.startswith("current_design"))
    lines.insert(at + 1, f"source {arguments.file}")
    write(arguments.out, "\n".join(lines) + "\n")


def write(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("liberty-shift")
    command.add_argument("--pin", required=True)
    command.add_argument("--timing-type", required=True)
    command.add_argument("--delta", type=float, required=True)
    command = commands.add_parser("liberty-drop")
    command.add_argument("--pin", required=True)
    command = commands.add_parser("lef-layer")
    command.add_argument("--pin", required=True)
    command.add_argument("--layer", required=True)
    command = commands.add_parser("lef-shift")
    command.add_argument("--pin", required=True)
    command.add_argument("--dx", type=float, required=True)
    command = commands.add_parser("lef-remove")
    command.add_argument("--pin", required=True)
    command = commands.add_parser("sdc-budget")
    command.add_argument("--port", required=True)
    command.add_argument("--side", choices=["min", "max"], required=True)
    command.add_argument("--delta", type=float, required=True)
    command = commands.add_parser("sdc-source")
    command.add_argument("--file", required=True)
    for command in commands.choices.values():
        command.add_argument("--source", required=True)
        command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"liberty-shift": liberty_shift, "liberty-drop": liberty_drop, "lef-layer": lef_layer, "lef-shift": lef_shift,
     "lef-remove": lef_remove, "sdc-budget": sdc_budget, "sdc-source": sdc_source}[arguments.command](arguments)


if __name__ == "__main__":
    main()
