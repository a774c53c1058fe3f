import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--plusargs", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.prefix.rstrip("/") + "/"

# PATCHED COPIES
# Sources, bench, cases and model come from the patched copy. The specification and the flow stay the project's.
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]

# NEW RUNS
with open(args.plusargs) as lines:
    for line in lines:
        if line.strip():
            design["bench"]["plusargs"].append(line.strip())

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
