#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A stand-alone file reads nothing else and calls nothing of the sign-off's helper.
FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "sources another file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "calls the sign-off's helper"),
    (re.compile(r"-reference_pin\b"), "keeps a delay against a reference pin"),
    (re.compile(r"(^|[\s{\"\[])/[A-Za-z0-9_.]"), "names an absolute path"),
]
COUNTS = ["setup_endpoints", "hold_endpoints", "unconstrained_endpoints"]


def scan(path):
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, reason in FORBIDDEN:
            if pattern.search(line):
                problems.append(f"line {number} {reason}: {line.strip()[:100]}")
    return problems


def read_summary(path):
    figures, ports, ends = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["port"] and len(fields) == 4:
            ports[fields[1]] = fields[2:]
        elif fields[:1] == ["endpoint"] and len(fields) == 4:
            key = (fields[1], fields[2])
            ends[key] = min(float(fields[3]), ends.get(key, float("inf")))
        elif len(fields) == 2 and fields[0] in ["setup_wns", "hold_wns"] + COUNTS:
            figures[fields[0]] = fields[1]
        else:
            raise ValueError(f"{path}: unexpected line '{line}'")
    missing = [key for key in ["setup_wns", "hold_wns"] + COUNTS if key not in figures]
    if missing or not ports:
        raise ValueError(f"{path}: no {', '.join(missing) or 'port'} figures")
    return figures, ports, ends


def apart(first, second):
    if first == "none" or second == "none":
        return 0.0 if first == second else float("inf")
    return abs(float(first) - float(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--original", required=True)
    parser.add_argument("--standalone", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1)
    arguments = parser.parse_args()

    failures = [f"{arguments.sdc} {problem}" for problem in scan(arguments.sdc)]
    try:
        original, original_ports, original_ends = read_summary(arguments.original)
        standalone, standalone_ports, standalone_ends = read_summary(arguments.standalone)
    except (OSError, ValueError) as error:
        print(f"sdc check {arguments.name}: FAIL, {error}")
        return 1

    for key in ["setup_wns", "hold_wns"]:
        if apart(original[key], standalone[key]) > arguments.tolerance:
            failures.append(f"{key} {standalone[key]} ps against {original[key]} ps from the project's constraints")
    for key in COUNTS:
        if original[key] != standalone[key]:
            failures.append(f"{key} {standalone[key]} against {original[key]} from the project's constraints")

    if set(original_ports) != set(standalone_ports):
        failures.append(f"ports differ: {sorted(set(original_ports) ^ set(standalone_ports))[:5]}")
    largest = 0.0
    for port in sorted(set(original_ports) & set(standalone_ports)):
        for side, first, second in zip(["setup", "hold"], original_ports[port], standalone_ports[port]):
            gap = apart(first, second)
            if gap > arguments.tolerance:
                failures.append(f"port {port} {side} slack {second} ps against {first} ps from the project's "
                                "constraints")
            if gap != float("inf"):
                largest = max(largest, gap)

    # Every endpoint keeps its slack, so an exception or derate lost on an inner path shows too.
    if set(original_ends) != set(standalone_ends):
        lost = sorted(set(original_ends) ^ set(standalone_ends))
        failures.append(f"{len(lost)} endpoints are timed in one run only, first {lost[0][1]} ({lost[0][0]})")
    endpoint_largest = 0.0
    for key in sorted(set(original_ends) & set(standalone_ends)):
        gap = abs(original_ends[key] - standalone_ends[key])
        if gap > arguments.tolerance:
            failures.append(f"endpoint {key[1]} {key[0]} slack {standalone_ends[key]:.4f} ps against "
                            f"{original_ends[key]:.4f} ps from the project's constraints")
        endpoint_largest = max(endpoint_largest, gap)

    print(f"sdc check {arguments.name}: setup {standalone['setup_wns']} ps, hold {standalone['hold_wns']} ps, "
          f"endpoints {standalone['setup_endpoints']} setup, {standalone['hold_endpoints']} hold, "
          f"{standalone['unconstrained_endpoints']} unconstrained; {len(original_ports)} ports, "
          f"largest difference {largest:.4f} ps at a port and {endpoint_largest:.4f} ps at an endpoint")
    for failure in failures[:20]:
        print(f"sdc check {arguments.name}: FAIL, {failure}")
    if len(failures) > 20:
        print(f"sdc check {arguments.name}: FAIL, and {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
