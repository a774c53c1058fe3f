import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--expected", required=True, help="figures of the release build, name,figure,value")
parser.add_argument("--report", nargs="+", required=True, help="NAME=report.json of this build's sign-off runs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

expected = {}
with open(args.expected) as rows:
    for row in csv.DictReader(rows):
        expected.setdefault(row["name"], {})[row["figure"]] = row["value"]

# SAME FIGURES
# Each figure that the release build recorded must come out with the same printed value, and the verdict must pass.
lines = []
failed = False
for item in args.report:
    name, path = item.split("=", 1)
    if name not in expected:
        sys.exit(f"no figures of {name} in {args.expected}")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        lines.append(f"FAIL {name}: no readable report {path} ({error})")
        failed = True
        continue
    figures = report.get("figures", {})
    differ = []
    for figure, value in sorted(expected[name].items()):
        if figure not in figures:
            differ.append(f"{figure} missing")
        elif f"{float(figures[figure]):.6g}" != f"{float(value):.6g}":
            differ.append(f"{figure} {figures[figure]} against {value}")
    if report.get("verdict") != "PASS":
        differ.append(f"verdict {report.get('verdict')}")
    if differ:
        failed = True
        lines.append(f"FAIL {name}: " + "; ".join(differ))
    else:
        lines.append(f"PASS {name}: {len(expected[name])} figures equal the release build's")

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
