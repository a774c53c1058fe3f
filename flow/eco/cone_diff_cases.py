import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="patched synthesized netlist")
parser.add_argument("--report", required=True, help="cone report of the real patch, for a proved match")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# PLANTED FAULT
# The first proved match gets a rare difference: its net is XORed with a minterm of sixteen register outputs, eight
# high and eight low, which random patterns almost never hit. Cone matching must then stop on the proof.
match = re.search(r"^  (\S+) = (\S+): equal$", open(args.report).read(), flags=re.M)
if not match:
    sys.exit("the report has no proved match")
net = match.group(1)
text = open(args.netlist).read()
outputs = re.findall(r"\.QN\((_\d+_)\)", text)[:16]
if len(outputs) < 16:
    sys.exit("too few register outputs")
count = len(re.findall(r"\.Y\(%s\)" % re.escape(net), text))
if count != 1:
    sys.exit(f"{net} has {count} drivers")
text = text.replace(f".Y({net})", f".Y({net}_planted)", 1)
high, low = outputs[:8], outputs[8:]
cells = f"""  wire {net}_planted;
  wire planted_high_0;
  wire planted_high_1;
  wire planted_low_0;
  wire planted_low_1;
  wire planted_minterm;
  AND4x1_ASAP7_75t_R planted_and_0 (.A({high[0]}), .B({high[1]}), .C({high[2]}), .D({high[3]}), .Y(planted_high_0));
  AND4x1_ASAP7_75t_R planted_and_1 (.A({high[4]}), .B({high[5]}), .C({high[6]}), .D({high[7]}), .Y(planted_high_1));
  NOR4xp25_ASAP7_75t_R planted_nor_0 (.A({low[0]}), .B({low[1]}), .C({low[2]}), .D({low[3]}), .Y(planted_low_0));
  NOR4xp25_ASAP7_75t_R planted_nor_1 (.A({low[4]}), .B({low[5]}), .C({low[6]}), .D({low[7]}), .Y(planted_low_1));
  AND4x1_ASAP7_75t_R planted_and_2 (.A(planted_high_0), .B(planted_high_1), .C(planted_low_0), .D(planted_low_1), .Y(planted_minterm));
  XOR2x2_ASAP7_75t_R planted_xor (.A({net}_planted), .B(planted_minterm), .Y({net}));
endmodule"""
text = text[:text.rindex("endmodule")] + cells[cells.index("  AND4"):] + "\n"
text = text.replace("  wire " + net + ";\n", "  wire " + net + ";\n" + cells[:cells.index("  AND4")], 1)
open(args.out, "w").write(text)
print(f"planted a rare difference on {net}")
