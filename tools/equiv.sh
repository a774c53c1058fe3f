#!/bin/bash
set -euo pipefail
if [ $# -lt 7 ]; then
    echo "usage: tools/equiv.sh TOP WORK_DIR NETLIST STAGES_DIR 'REMOVED_PORTS' 'LIBS' RTL_FILES..." >&2
    exit 2
fi
top=$1 work=$2 netlist=$3 stages=$4 removed=$5 libs=$6
shift 6

# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in" && mkdir -p "$work/in"

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# The scan outputs leave a copy of the netlist as well: each becomes a plain wire.
python3 - "$netlist" "$work/in/net.v" $removed <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text, header = re.subn(r'(module\s+\w+\s*\([^;]*?)\b%s\b\s*,?' % re.escape(port), r'\1', text, count=1)
    text, declared = re.subn(r'\boutput(\s+\[[^\]]*\])?\s+%s\s*;' % re.escape(port), r'wire\1 %s;' % port, text, count=1)
    if not header or not declared:
        sys.exit('port %s not found in %s' % (port, source))
text = re.sub(r',(\s*)\)\s*;', r'\1);', text, count=1)
open(target, 'w').write(text)
PYTHON

cp -r "$stages" "$work/in/stages"
lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-600}
report_json: 'report.json'
log_file: 'equiv.log'
JOB
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
