EQUIV_BUILD = build/equiv
EQUIV_BUDGET = 1800
EQUIV_RUN = THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET) $(EQUIVALENCE)

.PHONY: slab-equiv-final top-equiv equiv-selftest

# FINAL SLAB
# The slab after its clock tree, routing and hold ECO, with scan held off and the scan outputs left out of both.
slab-equiv-final: $(SLAB_BUILD)/eco/$(SLAB).gds
	$(EQUIV_RUN) $(SLAB) $(EQUIV_BUILD)/slab_final $(SLAB_BUILD)/eco/$(SLAB).v $(SLAB_BUILD)/synth/stages scan_out \
	  "$(SS_LIBS) $(MACRO_LIBS)" $(SLAB_RTL)

# FINAL TOP
# The slabs are compared at their pins. Their scan inputs are left out on both sides, because the layout feeds slab 0
# from the west scan parts through lockup latches where the RTL takes the top's scan inputs. This holds only while
# the slab's own proof shows that no slab output but scan_out reads scan_in with scan_en at 0, so that proof runs
# first. Each register of the path scale is compared with its RTL namesake as well as the ports.
TOP_EQUIV_DIR = $(EQUIV_BUILD)/top
TOP_EQUIV_UNREAD = $(SLAB)/scan_in
TOP_EQUIV_OBSERVE = u_path_scale.

top-equiv: slab-equiv-final $(TOP_BUILD)/final.gds
	EQUIV_UNREAD_PINS="$(TOP_EQUIV_UNREAD)" EQUIV_OBSERVE="$(TOP_EQUIV_OBSERVE)" \
	$(EQUIV_RUN) $(TOP) $(TOP_EQUIV_DIR) $(TOP_BUILD)/final.v $(TOP_BUILD)/synth/stages scan_out "$(SS_LIBS) $(SLAB_LIB)" \
	  $(TOP_RTL)

# SEEN TO FAIL
# A copy of the final slab in which the first AND2 that drives a register's D pin becomes an OR2 of the same pins.
# The target passes only when the check finds the difference (exit 1), so a pass or no answer fails it.
define FLIP_GATE
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
cell = re.compile(r'^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\)\s*;', re.M | re.S)
data = set()
for match in cell.finditer(text):
    pin = re.search(r'\.D\((\S+?)\s*\)', match.group(3))
    if re.match(r'(SDF|DFF)', match.group(1)) and pin:
        data.add(pin.group(1))
for match in cell.finditer(text):
    kind = re.fullmatch(r'AND2(x\d+_ASAP7_75t_\w+)', match.group(1))
    output = re.search(r'\.Y\((\S+?)\s*\)', match.group(3))
    if kind and output and output.group(1) in data:
        text = text[:match.start(1)] + 'OR2' + kind.group(1) + text[match.end(1):]
        print('%s: %s becomes OR2%s, driving %s' % (match.group(2).strip(), match.group(1), kind.group(1), output.group(1)))
        break
else:
    sys.exit('no AND2 drives a register in ' + source)
open(target, 'w').write(text)
endef
export FLIP_GATE

equiv-selftest: $(SLAB_BUILD)/eco/$(SLAB).gds
	mkdir -p $(EQUIV_BUILD)/selftest
	python3 -c "$$FLIP_GATE" $(SLAB_BUILD)/eco/$(SLAB).v $(EQUIV_BUILD)/selftest/$(SLAB)_flipped.v
	status=0; \
	$(EQUIV_RUN) $(SLAB) $(EQUIV_BUILD)/selftest/run $(EQUIV_BUILD)/selftest/$(SLAB)_flipped.v $(SLAB_BUILD)/synth/stages \
	  scan_out "$(SS_LIBS) $(MACRO_LIBS)" $(SLAB_RTL) || status=$$?; \
	test $$status -eq 1 || { echo "the changed netlist ended with exit $$status instead of 1"; exit 1; }
