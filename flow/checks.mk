include tools/checks.mk

CHECKS_BUILD = build/checks
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODEL = tb/models/fakeram_256x64.v
SLAB_PLACED = $(SLAB_BUILD)/place/$(SLAB).v
TOP_PLACED = $(CHECKS_BUILD)/$(TOP).v
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: check-scan check-reset check-slvt

# PLACED TOP NETLIST
$(TOP_PLACED): $(TOP_BUILD)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECKS_BUILD)/write_top.tcl
	$(LAYOUT) $(CHECKS_BUILD)/write_top.tcl > $(CHECKS_BUILD)/write_top.log 2>&1 \
	  || (tail -20 $(CHECKS_BUILD)/write_top.log; exit 1)

# SCAN SHIFT AND CAPTURE
# Both levels run even when the first fails, so that every chain's figures are printed.
check-scan: $(SLAB_BUILD)/place/$(SLAB).odb $(TOP_PLACED) constraints/$(SLAB).shift.sdc constraints/$(TOP).shift.sdc \
  flow/check_scan.py $(MACRO_MODEL)
	status=0; \
	python3 flow/check_scan.py --level $(SLAB) --netlist $(SLAB_PLACED) --map $(SLAB_BUILD)/place/scan_chains.map \
	  --shift-sdc constraints/$(SLAB).shift.sdc --cells $(CELL_MODELS) --models $(MACRO_MODEL) \
	  --simulate "$(SCAN_SIMULATE)" --work $(CHECKS_BUILD)/scan_slab || status=1; \
	python3 flow/check_scan.py --level $(TOP) --netlist $(TOP_PLACED) $(SLAB_PLACED) --block $(SLAB) \
	  --map $(SLAB_BUILD)/place/scan_chains.map --shift-sdc constraints/$(TOP).shift.sdc --cells $(CELL_MODELS) \
	  --models $(MACRO_MODEL) --simulate "$(SCAN_SIMULATE)" --work $(CHECKS_BUILD)/scan_top || status=1; \
	exit $$status

# RESET FROM UNKNOWN STATE
# The top's RTL, the placed slab and the placed top with its slabs.
RESET_BENCH = tb/reset_x_tb.sv

check-reset: $(DESIGN_RTL) $(RESET_BENCH) $(SLAB_BUILD)/place/$(SLAB).odb $(TOP_PLACED) flow/check_reset.py \
  flow/check_scan.py $(MACRO_MODEL) tb/models/ICGx1_ASAP7_75t_R.v
	status=0; \
	python3 flow/check_reset.py --level $(TOP) --design $(DESIGN_RTL) --bench $(RESET_BENCH) \
	  --models tb/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODEL) --simulate "$(RESET_SIMULATE)" \
	  --work $(CHECKS_BUILD)/reset_top_rtl || status=1; \
	python3 flow/check_reset.py --level $(SLAB) --design $(SLAB_PLACED) --cells $(CELL_MODELS) --models $(MACRO_MODEL) \
	  --simulate "$(RESET_SIMULATE)" --work $(CHECKS_BUILD)/reset_slab_placed || status=1; \
	python3 flow/check_reset.py --level $(TOP) --design $(TOP_PLACED) $(SLAB_PLACED) --bench $(RESET_BENCH) \
	  --cells $(CELL_MODELS) --models $(MACRO_MODEL) --simulate "$(RESET_SIMULATE)" \
	  --work $(CHECKS_BUILD)/reset_top_placed || status=1; \
	exit $$status

# THRESHOLD FLAVOURS
SLVT_LIMIT = 0.32

check-slvt: $(SLAB_BUILD)/place/$(SLAB).odb $(TOP_BUILD)/3_place.odb flow/check_slvt.py
	python3 flow/check_slvt.py --block $(SLAB) $(SLAB_BUILD)/place/$(SLAB).def --top $(TOP) $(TOP_BUILD)/3_place.def \
	  --limit $(SLVT_LIMIT)
