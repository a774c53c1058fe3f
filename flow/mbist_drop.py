#!/usr/bin/env python3
"""Summary of sign-off's power and drop checks in mbist, one line a level, from each run's report.json.

Sign-off judges; this only reads its verdict on the two checks and its figures. A missing report, a missing check or
figure, or a check that did not pass fails.
"""
import argparse
import json
import sys
from pathlib import Path

CHECKS = ("power", "ir")
FIGURES = ("power_mw", "ir_drop_pct", "ir_drop_mv")


class SummaryError(Exception):
    pass


def summarize(level, path):
    path = Path(path)
    if not path.is_file():
        raise SummaryError(f"{level}: missing report {path}")
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise SummaryError(f"{level}: unreadable report {path} ({error})")
    failed = []
    for name in CHECKS:
        if name not in checks:
            raise SummaryError(f"{level}: check {name} is missing from {path}")
        if checks[name].get("status") != "pass":
            failed.append(f"{name} {checks[name].get('status')}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SummaryError(f"{level}: figures {', '.join(missing)} are missing from {path}")
    line = (f"mbist {level}: power {figures['power_mw']:.1f} mW, static drop {figures['ir_drop_pct']:.3f}% "
            f"({figures['ir_drop_mv']:.2f} mV); power {checks['power']['status']}, ir {checks['ir']['status']}")
    return line, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, help="LEVEL=report.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines, failures = [], []
    for entry in arguments.report:
        level, _, path = entry.partition("=")
        if not path:
            raise SummaryError(f"not LEVEL=PATH: {entry}")
        line, failed = summarize(level, path)
        lines.append(line)
        failures += [f"{level} {item}" for item in failed]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print("FAIL " + "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SummaryError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
