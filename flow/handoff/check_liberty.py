#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

FIGURES = {"setup": "input", "hold": "input", "max": "output", "min": "output"}


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[1] not in FIGURES:
            raise ValueError(f"{path}: unexpected line '{line}'")
        figures[fields[0], fields[1]] = None if fields[2] == "none" else float(fields[2])
    if not figures:
        raise ValueError(f"{path}: no port figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="level, mode and corner")
    parser.add_argument("--model", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="ports that the mode holds by case analysis")
    arguments = parser.parse_args()
    name = f"liberty check {arguments.name}"

    try:
        model = read_figures(arguments.model)
        reference = read_figures(arguments.reference)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    failures = []
    if set(model) != set(reference):
        ports = sorted({port for port, figure in set(model) ^ set(reference)})
        failures.append(f"{len(ports)} ports are in one run only, first {ports[0]}")
    largest = {figure: (0.0, "") for figure in FIGURES}
    for port, figure in sorted(set(model) & set(reference)):
        ours, theirs = model[port, figure], reference[port, figure]
        if port in arguments.constant:
            if ours is not None or theirs is not None:
                failures.append(f"{port} is held constant but has a {figure} figure")
            continue
        if theirs is None:
            failures.append(f"{port} has no {figure} path in the netlist")
            continue
        if ours is None:
            failures.append(f"{port} has no {figure} arc in the model")
            continue
        gap = ours - theirs
        if abs(gap) > abs(largest[figure][0]):
            largest[figure] = (gap, port)
        if abs(gap) > arguments.tolerance:
            failures.append(f"{port} {figure} {ours:.2f} ps in the model, {theirs:.2f} ps in the netlist, "
                            f"{gap:+.2f} ps, beyond {arguments.tolerance} ps")

    counts = {direction: len({port for port, figure in reference
                              if FIGURES[figure] == direction and port not in arguments.constant})
              for direction in ("input", "output")}
    held = f", {' '.join(arguments.constant)} held" if arguments.constant else ""
    print(f"{name}: {counts['input']} inputs and {counts['output']} outputs timed{held}; largest model minus netlist: "
          + ", ".join(f"{figure} {gap:+.2f} ps ({port})" for figure, (gap, port) in largest.items()))
    for failure in failures[:20]:
        print(f"{name}: FAIL, {failure}")
    if len(failures) > 20:
        print(f"{name}: FAIL, and {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
