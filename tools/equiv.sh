#!/bin/bash
set -euo pipefail

# A fault in preparing the job ends with 4, as eqcheck's refusal of a job does, so that 1 always means a difference.
if [ $# -lt 7 ]; then
    echo "usage: tools/equiv.sh TOP WORK_DIR NETLIST STAGES_DIR 'REMOVED_PORTS' 'LIBS' RTL_FILES..." >&2
    echo "       THREADS, EQUIV_BUDGET_S, EQUIV_UNREAD_PINS ('CELL/PIN ...') and EQUIV_OBSERVE ('PREFIX ...') are read" \
        "from the environment" >&2
    exit 4
fi
top=$1 work=$2 netlist=$3 stages=$4 removed=$5 libs=$6
shift 6
unread=${EQUIV_UNREAD_PINS:-}
observe=${EQUIV_OBSERVE:-}

# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
libs=$(realpath $libs | tr '\n' ' ') || exit 4
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/run.log" "$work/observed.txt" && mkdir -p "$work/in"

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# The scan outputs leave a copy of the netlist as well: each becomes a plain wire.
python3 - "$netlist" "$work/in/net.v" $removed <<'PYTHON' || exit 4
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

# UNREAD BOX PINS
# A box pin that its own proof shows unread leaves the box's library, as a copy, and every instance of the box in
# both designs and the synthesis stages, so that the pin is neither compared nor able to carry a difference into the
# proof.
job_libs=$libs
if [ -n "$unread" ]; then
    job_libs=$(python3 - "$work/in" "$libs" $unread <<'PYTHON'
import gzip, os, re, sys
folder, libs, pins = sys.argv[1], sys.argv[2].split(), [p.split('/') for p in sys.argv[3:]]

def read(path):
    return (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()

def group_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit('unbalanced group in a library')

def cut_pin(text, cell, pin):
    head = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not head:
        return text, False
    cell_end = group_end(text, head.start())
    body = text[head.start():cell_end]
    found = False
    pattern = re.compile(r'\b(bus|pin)\s*\(\s*"?%s(\[\d+\])?"?\s*\)\s*\{' % re.escape(pin))
    while True:
        match = pattern.search(body)
        if not match:
            break
        body = body[:match.start()] + body[group_end(body, match.start()):]
        found = True
    return text[:head.start()] + body + text[cell_end:], found

result = []
cut = set()
for lib in libs:
    text = read(lib)
    changed = False
    for cell, pin in pins:
        text, found = cut_pin(text, cell, pin)
        if found:
            cut.add((cell, pin))
            changed = True
    if changed:
        lib = os.path.join(folder, os.path.basename(lib).removesuffix('.gz'))
        open(lib, 'w').write(text)
    result.append(lib)
for cell, pin in pins:
    if (cell, pin) not in cut:
        sys.exit('pin %s/%s not found in the libraries' % (cell, pin))
print(' '.join(result))
PYTHON
) || exit 4
    python3 - "$work/in" $unread <<'PYTHON' || exit 4
import glob, re, sys
folder, pins = sys.argv[1], [p.split('/') for p in sys.argv[2:]]
designs = [folder + '/ref.v', folder + '/net.v']
connection = r'\.%s\s*\((?:[^(){}]|\{[^{}]*\})*\)\s*,?'
for path in designs + sorted(glob.glob(folder + '/stages/*.v')):
    text = open(path).read()
    for cell, pin in pins:
        instance = re.compile(r'(^\s*%s\s+(?:\\\S+|\w+)\s*\()(.*?)(\)\s*;)' % re.escape(cell), re.M | re.S)
        count = 0
        def drop(match):
            global count
            ports, cut = re.subn(connection % re.escape(pin), '', match.group(2))
            count += cut
            return match.group(1) + re.sub(r',(\s*)$', r'\1', ports) + match.group(3)
        text = instance.sub(drop, text)
        if path in designs:
            if not count:
                sys.exit('no connection of %s/%s in %s' % (cell, pin, path))
            print('%s: %d connections of %s/%s dropped' % (path.rsplit('/', 1)[-1], count, cell, pin))
    open(path, 'w').write(text)
PYTHON
fi

# OBSERVED REGISTERS
# Every register of the netlist under one of the prefixes drives a new output of both designs, next to its namesake
# in the reference, so that the proof holds each of them equal to the RTL's register and not only at the ports. The
# RTL's registers with no namesake in the netlist are listed in observed.txt.
if [ -n "$observe" ]; then
    python3 - "$work/in" $observe <<'PYTHON' || exit 4
import re, sys
folder, prefixes = sys.argv[1], sys.argv[2:]
reference = open(folder + '/ref.v').read()
netlist = open(folder + '/net.v').read()

def plain(name):
    return name[1:] if name.startswith('\\') else name

def verilog(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '

wires = {}
for match in re.finditer(r'^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', reference, re.M):
    high, low, name = match.groups()
    wires[plain(name)] = (int(high), int(low)) if high else None
stored = set()
for match in re.finditer(r'\\\$\w*dff\w*\s.*?\.Q\((\\\S+|\w+)\s*\)', reference, re.S):
    stored.add(plain(match.group(1)))

pairs = []
cell = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.M | re.S)
for match in cell.finditer(netlist):
    name = plain(match.group(2))
    register = re.sub(r'\$_[A-Z0-9_]+_$', '', name)
    if register == name or not any(register.startswith(prefix) for prefix in prefixes):
        continue
    output = re.search(r'\.(QN?)\((\\\S+ |\w+)\s*\)', match.group(3))
    if not output:
        sys.exit('register %s has no output' % name)
    indexed = re.fullmatch(r'(.*)\[(\d+)\]', register)
    if indexed and indexed.group(1) in stored and wires.get(indexed.group(1)):
        golden = '%s[%s]' % (verilog(indexed.group(1)), indexed.group(2))
        key = (indexed.group(1), int(indexed.group(2)))
    elif register in stored and wires.get(register, ()) is None:
        golden, key = verilog(register), (register, None)
    else:
        sys.exit('register %s has no namesake in the reference' % name)
    pairs.append((key, golden, output.group(1), output.group(2)))

golden_bits = set()
for name in stored:
    if any(name.startswith(prefix) for prefix in prefixes):
        span = wires.get(name)
        golden_bits |= {(name, bit) for bit in range(span[1], span[0] + 1)} if span else {(name, None)}
missing = sorted(golden_bits - {pair[0] for pair in pairs}, key=lambda key: (key[0], key[1] or 0))
with open(folder + '/../observed.txt', 'w') as listing:
    for index, (key, _, _, _) in enumerate(pairs):
        listing.write('observe[%d] %s%s\n' % (index, key[0], '' if key[1] is None else '[%d]' % key[1]))
    for name, bit in missing:
        listing.write('no namesake %s%s\n' % (name, '' if bit is None else '[%d]' % bit))
if not pairs:
    sys.exit('no register under %s' % ' '.join(prefixes))

width = len(pairs)
golden_lines = ['  assign observe[%d] = %s;' % (index, pair[1]) for index, pair in enumerate(pairs)]
reference = re.sub(r'(module\s+\w+\s*\([^;]*?)\)\s*;', r'\1, observe);\n  output [%d:0] observe;\n  wire [%d:0] observe;'
                   % (width - 1, width - 1), reference, count=1)
reference = re.sub(r'\nendmodule', lambda end: '\n' + '\n'.join(golden_lines) + end.group(0), reference, count=1)
netlist_lines = []
for index, (_, _, pin, net) in enumerate(pairs):
    if pin == 'QN':
        netlist_lines.append(' INVx1_ASAP7_75t_R observe_%d (.A(%s), .Y(observe[%d]));' % (index, net, index))
    else:
        netlist_lines.append(' BUFx2_ASAP7_75t_R observe_%d (.A(%s), .Y(observe[%d]));' % (index, net, index))
netlist = re.sub(r'(module\s+\w+\s*\([^;]*?)\)\s*;', r'\1, observe);\n output [%d:0] observe;' % (width - 1),
                 netlist, count=1)
netlist = re.sub(r'\nendmodule', lambda end: '\n' + '\n'.join(netlist_lines) + end.group(0), netlist, count=1)
open(folder + '/ref.v', 'w').write(reference)
open(folder + '/net.v', 'w').write(netlist)
print('%d registers observed, %d registers of the reference without a namesake' % (width, len(missing)))
PYTHON
fi

lib_list=$(printf "'%s', " $job_libs)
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
