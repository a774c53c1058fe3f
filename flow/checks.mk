include tools/checks.mk

CHECKS_BUILD = build/checks
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODEL = tb/models/fakeram_256x64.v
GATE_MODEL = tb/models/ICGx1_ASAP7_75t_R.v
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: check-scan check-reset check-slvt

# NETLISTS AND LAYOUTS CHECKED
# The slab after its ECO round and the routed top by default. CI builds a clean checkout only through placement, so
# there the checks read the placed layouts unless CHECK_STAGE is given.
CHECK_STAGE ?= $(if $(filter true,$(CI)),place,final)

ifeq ($(CHECK_STAGE),final)
CHECK_STAGE_NAME = final
CHECK_SLAB_DIR = $(SLAB_BUILD)/eco
CHECK_SLAB_LAYOUT = $(SLAB_BUILD)/eco/$(SLAB).gds
CHECK_TOP_NETLIST = $(TOP_BUILD)/final.v
CHECK_TOP_DEF = $(TOP_BUILD)/final.def
CHECK_TOP_LAYOUT = $(TOP_BUILD)/final.gds
else ifeq ($(CHECK_STAGE),place)
CHECK_STAGE_NAME = placed
CHECK_SLAB_DIR = $(SLAB_BUILD)/place
CHECK_SLAB_LAYOUT = $(SLAB_BUILD)/place/$(SLAB).odb
CHECK_TOP_NETLIST = $(CHECKS_BUILD)/place/$(TOP).v
CHECK_TOP_DEF = $(TOP_BUILD)/3_place.def
CHECK_TOP_LAYOUT = $(TOP_BUILD)/3_place.odb
else
$(error CHECK_STAGE must be final or place, not $(CHECK_STAGE))
endif

CHECK_SLAB_NETLIST = $(CHECK_SLAB_DIR)/$(SLAB).v
CHECK_SLAB_DEF = $(CHECK_SLAB_DIR)/$(SLAB).def
CHECK_WORK = $(CHECKS_BUILD)/$(CHECK_STAGE)

# The top writes no chain map of its own. Its chains are traced from scan_in through its flops and each slab, and
# the slab's map, written at the stitch after placement, is held against every slab's part of each chain.
CHAIN_MAP = $(SLAB_BUILD)/place/scan_chains.map

# PLACED TOP NETLIST
$(CHECKS_BUILD)/place/$(TOP).v: $(TOP_BUILD)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_top.tcl
	$(LAYOUT) $(@D)/write_top.tcl > $(@D)/write_top.log 2>&1 || (tail -20 $(@D)/write_top.log; exit 1)

# SCAN SHIFT AND CAPTURE
# Both levels run even when the first fails, so that every chain's figures are printed.
SCAN_SLAB = python3 flow/check_scan.py --level $(SLAB) --map $(CHAIN_MAP) --shift-sdc constraints/$(SLAB).shift.sdc \
  --cells $(CELL_MODELS) --models $(MACRO_MODEL) --simulate "$(SCAN_SIMULATE)"

check-scan: $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) $(CHECK_TOP_NETLIST) constraints/$(SLAB).shift.sdc \
  constraints/$(TOP).shift.sdc flow/check_scan.py $(MACRO_MODEL)
	status=0; \
	$(SCAN_SLAB) --netlist $(CHECK_SLAB_NETLIST) --work $(CHECK_WORK)/scan_slab || status=1; \
	python3 flow/check_scan.py --level $(TOP) --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLAB_NETLIST) --block $(SLAB) \
	  --map $(CHAIN_MAP) --shift-sdc constraints/$(TOP).shift.sdc --cells $(CELL_MODELS) --models $(MACRO_MODEL) \
	  --simulate "$(SCAN_SIMULATE)" --work $(CHECK_WORK)/scan_top || status=1; \
	exit $$status

# RESET FROM UNKNOWN STATE
# The top's RTL, the slab's netlist and the top's netlist with its slabs.
RESET_BENCH = tb/reset_x_tb.sv
RESET_SLAB = python3 flow/check_reset.py --level $(SLAB) --cells $(CELL_MODELS) --models $(MACRO_MODEL) \
  --simulate "$(RESET_SIMULATE)"
RESET_RTL = python3 flow/check_reset.py --level $(TOP) --design $(DESIGN_RTL) --models $(GATE_MODEL) $(MACRO_MODEL) \
  --simulate "$(RESET_SIMULATE)"

check-reset: $(DESIGN_RTL) $(RESET_BENCH) $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) $(CHECK_TOP_NETLIST) \
  flow/check_reset.py flow/check_scan.py $(MACRO_MODEL) $(GATE_MODEL)
	status=0; \
	$(RESET_RTL) --bench $(RESET_BENCH) --work $(CHECK_WORK)/reset_top_rtl || status=1; \
	$(RESET_SLAB) --design $(CHECK_SLAB_NETLIST) --stage $(CHECK_STAGE_NAME) --work $(CHECK_WORK)/reset_slab || status=1; \
	python3 flow/check_reset.py --level $(TOP) --design $(CHECK_TOP_NETLIST) $(CHECK_SLAB_NETLIST) --bench $(RESET_BENCH) \
	  --cells $(CELL_MODELS) --models $(MACRO_MODEL) --simulate "$(RESET_SIMULATE)" --stage $(CHECK_STAGE_NAME) \
	  --work $(CHECK_WORK)/reset_top || status=1; \
	exit $$status

# THRESHOLD FLAVOURS
SLVT_LIMIT = 0.32

check-slvt: $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) flow/check_slvt.py
	python3 flow/check_slvt.py --block $(SLAB) $(CHECK_SLAB_DEF) --top $(TOP) $(CHECK_TOP_DEF) --limit $(SLVT_LIMIT)
