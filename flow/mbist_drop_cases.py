#!/usr/bin/env python3
"""Writes the reports that make mbist-drop-selftest feeds to flow/mbist_drop.py: one whose power and drop checks
pass, and three bad ones (drop check failed, power check missing, drop figure missing)."""
import argparse
import copy
import json
from pathlib import Path

GOOD = {
    "verdict": "PARTIAL",
    "figures": {"power_mw": 660.0, "ir_drop_pct": 1.25, "ir_drop_mv": 8.75},
    "checks": {
        "power": {"status": "pass", "items": [], "figures": {}, "notes": []},
        "ir": {"status": "pass", "items": [], "figures": {}, "notes": []},
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)
    cases = {"good": copy.deepcopy(GOOD)}
    cases["ir_failed"] = copy.deepcopy(GOOD)
    cases["ir_failed"]["checks"]["ir"]["status"] = "fail"
    cases["no_power"] = copy.deepcopy(GOOD)
    del cases["no_power"]["checks"]["power"]
    cases["no_figure"] = copy.deepcopy(GOOD)
    del cases["no_figure"]["figures"]["ir_drop_pct"]
    for name, report in cases.items():
        (out / f"{name}.json").write_text(json.dumps(report))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
