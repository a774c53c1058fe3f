TOP = drr_top
TOP_BUILD = build/$(TOP)
TOP_VIEWS = $(TOP_BUILD)/views
TOP_SDC = constraints/$(TOP).synth.sdc constraints/$(TOP).func.sdc constraints/$(TOP).mbist.sdc constraints/$(TOP).shift.sdc constraints/$(TOP).common.sdc
TOP_FUNC_SDC = constraints/$(TOP).func.sdc constraints/$(TOP).common.sdc $(SDC_HELPER)
TOP_MODES = func mbist shift
TOP_CORNERS = SS TT FF

# The slab is a hardened block at the top, so its own RTL stays out of the top's synthesis.
TOP_RTL = $(shell python3 -c "import json; shared = ('rtl/drr_pkg.sv', 'rtl/drr_clock_gate.sv'); \
  slab = set(json.load(open('designs/$(SLAB).json'))['files']) - set(shared); \
  print(' '.join(f for f in json.load(open('design.json'))['files'] if f not in slab))")

# The slab's own views, written from its routed layout, serve once they exist. Until then the top writes views from
# the slab's latest database, and one with a clock tree gives them its insertion delay.
SLAB_FINAL_DB = $(SLAB_BUILD)/final/$(SLAB).odb
SLAB_STAGE = $(if $(wildcard $(SLAB_FINAL_DB)),final,place)
SLAB_DB = $(if $(wildcard $(SLAB_FINAL_DB)),$(SLAB_FINAL_DB),$(SLAB_BUILD)/place/$(SLAB).odb)
TOP_OWN_VIEWS = $(TOP_VIEWS)/$(SLAB).lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/$(SLAB)_$(corner).lib)
SLAB_VIEW_DIR = $(if $(wildcard $(SLAB_BUILD)/views/$(SLAB).lef),$(SLAB_BUILD)/views,$(TOP_VIEWS))
SLAB_LEF = $(SLAB_VIEW_DIR)/$(SLAB).lef
SLAB_LIB = $(SLAB_VIEW_DIR)/$(SLAB)_SS.lib
SLAB_VIEWS = $(SLAB_LEF) $(foreach corner,$(TOP_CORNERS),$(SLAB_VIEW_DIR)/$(SLAB)_$(corner).lib)
TOP_LAYOUT = TOP_NETLIST=$(TOP_BUILD)/synth/$(TOP).v SLAB_LEF=$(SLAB_LEF) SLAB_LIB=$(SLAB_LIB) LIB_FILES="$(SS_LIBS)" $(LAYOUT)

.PHONY: top-synth top-views top-floorplan top-place top-early top-cts top-route top-final top-timing top-hold-report top-tree-report top-signoff

# SLAB VIEWS
# One session for each corner, so that no view takes another corner's delays.
top-views: $(TOP_OWN_VIEWS)

$(TOP_VIEWS)/abstract.stamp: STAMP_FILES = $(SLAB_FUNC_SDC) flow/top/abstract.tcl flow/top/model_sdc.tcl
$(TOP_VIEWS)/abstract.stamp: STAMP_VARIABLES = SLAB_DB SLAB_STAGE TOP_CORNERS $(KIT_SETTINGS)

$(TOP_OWN_VIEWS) &: $(SLAB_DB) $(TOP_VIEWS)/abstract.stamp
	mkdir -p $(TOP_VIEWS)
	$(foreach corner,$(TOP_CORNERS),SLAB_DB=$(SLAB_DB) SLAB_STAGE=$(SLAB_STAGE) SLAB_SDC=constraints/$(SLAB).func.sdc CORNER=$(corner) \
	LIB_FILES="$($(corner)_LIBS)" $(LAYOUT) flow/top/abstract.tcl > $(TOP_VIEWS)/abstract.$(corner).log 2>&1 || exit 1;)

# SYNTHESIS
top-synth: $(TOP_BUILD)/synth/$(TOP).v

$(TOP_BUILD)/synth/synth.stamp: STAMP_FILES = $(TOP_RTL) constraints/$(TOP).synth.sdc $(TOP_FUNC_SDC) tools/synth.tcl
$(TOP_BUILD)/synth/synth.stamp: STAMP_VARIABLES = SLAB_LIB $(KIT_SETTINGS)

$(TOP_BUILD)/synth/$(TOP).v: $(SLAB_LIB) $(TOP_BUILD)/synth/synth.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(TOP) RTL_FILES="$(TOP_RTL)" LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(SLAB_LIB)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_SDC=constraints/$(TOP).synth.sdc SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	tail -5 $(@D)/synth.log

# FLOORPLAN AND POWER GRID
top-floorplan: $(TOP_BUILD)/2_pdn.odb

# The top's pins are release 1.3's, placed from the pin list that the hand-off holds the abstract to.
TOP_PIN_LIST = flow/handoff/pins/$(TOP)_1_3.csv

$(TOP_BUILD)/floorplan.stamp: STAMP_FILES = $(TOP_FUNC_SDC) flow/top/floorplan.tcl flow/scan_swap.tcl \
  flow/top/timing_views.tcl $(TOP_PIN_LIST)
$(TOP_BUILD)/floorplan.stamp: STAMP_VARIABLES = SLAB_LEF SLAB_LIB $(KIT_SETTINGS)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth/$(TOP).v $(SLAB_LEF) $(SLAB_LIB) $(TOP_BUILD)/floorplan.stamp
	SCAN_ENABLE=scan_en TOP_PIN_LIST=$(TOP_PIN_LIST) $(TOP_LAYOUT) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || (tail -30 $(TOP_BUILD)/floorplan.log; exit 1)

$(TOP_BUILD)/pdn.stamp: STAMP_FILES = flow/top/pdn.tcl
$(TOP_BUILD)/pdn.stamp: STAMP_VARIABLES = SLAB_LEF SLAB_LIB $(KIT_SETTINGS)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/pdn.stamp
	$(TOP_LAYOUT) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || (tail -30 $(TOP_BUILD)/pdn.log; exit 1)

# PLACEMENT AND TIMING
TOP_PLACE_REPORTS = $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/$(mode).summary.rpt)

top-place: $(TOP_PLACE_REPORTS) doc/images/drr_top_placed.png
	head -n 3 $(TOP_PLACE_REPORTS)

$(TOP_BUILD)/place.stamp: STAMP_FILES = $(TOP_FUNC_SDC) flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/scan_enable.tcl \
  flow/top/timing_views.tcl flow/spares.tcl $(wildcard tools/top_place.tcl)
$(TOP_BUILD)/place.stamp: STAMP_VARIABLES = SLAB_LEF SLAB_LIB SPARE_MIX $(KIT_SETTINGS)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb $(TOP_BUILD)/place.stamp
	SPARE_CLOCK_NET=clk $(TOP_LAYOUT) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1 || (tail -30 $(TOP_BUILD)/place.log; exit 1)

$(TOP_BUILD)/timing.stamp: STAMP_FILES = $(TOP_SDC) $(SDC_HELPER) flow/top/timing.tcl flow/top/timing_views.tcl
$(TOP_BUILD)/timing.stamp: STAMP_VARIABLES = TOP_MODES SLAB_LEF SLAB_LIB $(KIT_SETTINGS)

$(TOP_PLACE_REPORTS) &: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/timing.stamp
	$(foreach mode,$(TOP_MODES),MODE=$(mode) $(TOP_LAYOUT) flow/top/timing.tcl > $(TOP_BUILD)/timing.$(mode).log 2>&1 || exit 1;)

$(TOP_BUILD)/placed_image.stamp: STAMP_FILES = flow/top/image.tcl
$(TOP_BUILD)/placed_image.stamp: STAMP_VARIABLES = SLAB_LEF $(KIT_SETTINGS)

doc/images/drr_top_placed.png: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/placed_image.stamp
	mkdir -p $(@D)
	rm -f $@
	IMAGE_DEF=$(TOP_BUILD)/3_place.def IMAGE_FILE=$@ SLAB_LEF=$(SLAB_LEF) $(IMAGE) flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  && test -s $@ || (tail -30 $(TOP_BUILD)/image.log; exit 1)

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_BUILD)/3_place.def -D slab_views=$(SLAB_VIEW_DIR)

# CLOCK TREE AND REPAIR
# Hold is repaired to a margin just under 0, which leaves out the repair's own padding of ends that meet narrowly,
# because the hold uncertainty of the constraints already covers them.
TOP_SETUP_MARGIN = 5
TOP_HOLD_MARGIN = -0.01
# Hold repair may take the kit's hold-delay cells, which the stock dont-use list of weak cells would leave out.
TOP_HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
TOP_STAGE_LAYOUT = HOLD_CELLS="$(TOP_HOLD_CELLS)" TOP_NETLIST=$(TOP_BUILD)/synth/$(TOP).v SLAB_VIEW_DIR=$(SLAB_VIEW_DIR) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(LAYOUT)

top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/cts.stamp: STAMP_FILES = $(TOP_FUNC_SDC) constraints/$(TOP).shift.sdc flow/top/corners.tcl flow/top/cts.tcl \
  flow/top/port_reference.tcl flow/scan_enable_delay.tcl $(wildcard tools/top_place.tcl)
$(TOP_BUILD)/cts.stamp: STAMP_VARIABLES = TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_CELLS TOP_SCAN_ENABLE_CELL \
  TOP_SCAN_ENABLE_MARGIN TOP_PORT_DELAY_PORTS TOP_PORT_DELAY_CELL TOP_GATE_ROOT_MIN_GATES TOP_FAR_UNIT_DISTANCE TOP_BRANCH_SPAN_TAPS SLAB_VIEW_DIR \
  $(KIT_SETTINGS)

# Each west data input takes one hold-delay cell at its pin.
TOP_PORT_DELAY_PORTS = s_axis_tdata[*] s_axis_tlast
TOP_PORT_DELAY_CELL = HB4xp67_ASAP7_75t_R

# A unit with this many clock gates or more gives them a gate root of their own; the other gates of a tap share one.
TOP_GATE_ROOT_MIN_GATES = 8
# A unit whose sinks' middle stands farther north of the trunk than this, in um, has a top root of its own.
TOP_FAR_UNIT_DISTANCE = 20
# A unit whose clock sinks span more than this many tap pitches hangs from a level-2 branch point. None does at 9,
# since the path scale (two pitches) hung from one took 188 more hold cells at its crossings (run tree-2).
TOP_BRANCH_SPAN_TAPS = 9

# The scan-enable tree's root is delayed until every path from scan_en meets hold by the margin in shift.
TOP_SCAN_ENABLE_CELL = BUFx4f_ASAP7_75t_L
TOP_SCAN_ENABLE_MARGIN = 25

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(SLAB_VIEWS) $(TOP_BUILD)/cts.stamp
	SCAN_ENABLE_CELL=$(TOP_SCAN_ENABLE_CELL) SCAN_ENABLE_MARGIN=$(TOP_SCAN_ENABLE_MARGIN) \
	PORT_DELAY_PORTS="$(TOP_PORT_DELAY_PORTS)" GATE_ROOT_MIN_GATES=$(TOP_GATE_ROOT_MIN_GATES) \
	FAR_UNIT_DISTANCE=$(TOP_FAR_UNIT_DISTANCE) \
	BRANCH_SPAN_TAPS=$(TOP_BRANCH_SPAN_TAPS) \
	PORT_DELAY_CELL=$(TOP_PORT_DELAY_CELL) \
	$(TOP_STAGE_LAYOUT) flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1 || (tail -30 $(TOP_BUILD)/cts.log; exit 1)
	cat $(TOP_BUILD)/reports/cts.tree.rpt

# ROUTING
# Every routing layer keeps a quarter of its tracks free in global routing. Detailed routing starts only within
# 30 ps of setup at SS. The routed hold repair aims 8 ps high, because its own view read 1.6 ps more than the final
# report and sign-off read 2 ps less again (top-route-5, top-route-6).
TOP_ROUTE_ADJUSTMENT = 0.25
TOP_ROUTE_SLACK_FLOOR = 30
TOP_ROUTED_HOLD_MARGIN = 8
# Sign-off read setup 10 ps below the layout tool on top-route-9, and the west port's paths are the closest, so the
# routed repair aimed 20 ps high. Sign-off now reads the routed report's figure exactly (22.3 ps on both, run
# revb-top-3), and the target is 25 ps at SS, so the routed repair aims 30 ps high.
TOP_ROUTED_SETUP_MARGIN = 30
# Once the trunk is routed, each slab pin's chain of pads may lose one pad or gain up to two, and one pad of a chain
# may take another flavour (flow/top/clock_trim.tcl).
TOP_TRIM_PAD_CELL = BUFx2_ASAP7_75t_L

top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/route.stamp: STAMP_FILES = $(TOP_FUNC_SDC) constraints/$(TOP).shift.sdc flow/top/corners.tcl flow/top/port_reference.tcl \
  flow/top/route.tcl flow/top/route_repair.tcl flow/top/clock_trim.tcl $(wildcard tools/top_place.tcl tools/top_route.tcl)
$(TOP_BUILD)/route.stamp: STAMP_VARIABLES = TOP_TRIM_PAD_CELL TOP_HOLD_CELLS TOP_ROUTE_ADJUSTMENT TOP_ROUTE_SLACK_FLOOR TOP_ROUTED_HOLD_MARGIN TOP_ROUTED_SETUP_MARGIN \
  TOP_SETUP_MARGIN TOP_HOLD_MARGIN SLAB_VIEW_DIR $(KIT_SETTINGS)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/route.stamp
	ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_SLACK_FLOOR=$(TOP_ROUTE_SLACK_FLOOR) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
	ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) \
	$(TOP_STAGE_LAYOUT) flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1 || (tail -30 $(TOP_BUILD)/route.log; exit 1)
	grep -E '^global route|DRT-0199|Total wire length' $(TOP_BUILD)/route.log
	ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
	ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) ROUTED_DB=$(TOP_BUILD)/5_2_detailed.odb TRIM_PAD_CELL=$(TOP_TRIM_PAD_CELL) \
	TRIM_SPEF=$(TOP_BUILD)/5_2_detailed.spef TRIM_REPORT=$(TOP_BUILD)/reports/clock_trim.rpt \
	REPAIR_SPEF=$(TOP_BUILD)/5_3_trimmed.spef REPAIRED_DB=$(TOP_BUILD)/5_route \
	$(TOP_STAGE_LAYOUT) flow/top/route_repair.tcl > $(TOP_BUILD)/route_repair.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/route_repair.log; exit 1)
	cat $(TOP_BUILD)/reports/clock_trim.rpt

# FILL, FINAL DATABASE AND GDS
# The GDS takes in the slab's layout that its sign-off reads, so its cell is no longer empty.
SLAB_GDS = $(SLAB_BUILD)/eco/$(SLAB).gds

top-final: $(TOP_BUILD)/final.gds doc/images/drr_top_routed.png

$(TOP_BUILD)/final.stamp: STAMP_FILES = flow/top/final.tcl
$(TOP_BUILD)/final.stamp: STAMP_VARIABLES = SLAB_LEF SLAB_GDS $(KIT_SETTINGS)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/5_route.odb $(SLAB_GDS) $(TOP_BUILD)/final.stamp
	SLAB_LEF=$(SLAB_LEF) SLAB_GDS=$(SLAB_GDS) $(TOP_STAGE_LAYOUT) flow/top/final.tcl > $(TOP_BUILD)/final.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/final.log; exit 1)

$(TOP_BUILD)/routed_image.stamp: STAMP_FILES = flow/top/image.tcl
$(TOP_BUILD)/routed_image.stamp: STAMP_VARIABLES = SLAB_LEF $(KIT_SETTINGS)

doc/images/drr_top_routed.png: $(TOP_BUILD)/final.gds $(TOP_BUILD)/routed_image.stamp
	mkdir -p $(@D)
	rm -f $@
	IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_FILE=$@ SLAB_LEF=$(SLAB_LEF) $(IMAGE) flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  && test -s $@ || (tail -30 $(TOP_BUILD)/image.log; exit 1)

# TIMING OF THE ROUTED TOP
# Each mode in its own session, with every corner and extracted wires.
TOP_ROUTED_REPORTS = $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/$(mode).routed.rpt)
TOP_ROUTED_SPEFS = $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/final.$(mode).spef)

top-timing: $(TOP_ROUTED_REPORTS)
	cat $(TOP_ROUTED_REPORTS)

$(TOP_BUILD)/report.stamp: STAMP_FILES = $(TOP_SDC) $(SDC_HELPER) flow/top/corners.tcl flow/top/report.tcl flow/top/electrical.tcl flow/top/port_reference.tcl
$(TOP_BUILD)/report.stamp: STAMP_VARIABLES = TOP_MODES SLAB_VIEW_DIR $(KIT_SETTINGS)

$(TOP_ROUTED_REPORTS) $(TOP_ROUTED_SPEFS) &: $(TOP_BUILD)/final.gds $(TOP_BUILD)/report.stamp
	$(foreach mode,$(TOP_MODES),MODE=$(mode) $(TOP_STAGE_LAYOUT) flow/top/report.tcl > $(TOP_BUILD)/report.$(mode).log 2>&1 || exit 1;)

# HOLD BUFFERS BY PATH
top-hold-report: $(TOP_BUILD)/reports/hold_buffers.rpt
	cat $<

$(TOP_BUILD)/reports/hold_buffers.rpt: $(TOP_BUILD)/final.gds $(TOP_ROUTED_SPEFS) flow/top/hold_report.tcl
	HOLD_DB=$(TOP_BUILD)/final.odb HOLD_SPEF=$(TOP_BUILD)/final.func.spef SLAB_VIEW_DIR=$(SLAB_VIEW_DIR) HOLD_REPORT=$@ \
	  $(LAYOUT) flow/top/hold_report.tcl > $(TOP_BUILD)/hold_report.log 2>&1 || (tail -20 $(TOP_BUILD)/hold_report.log; exit 1)

# CLOCK TREE REPORT
# The trunk, the roots and the pads of the routed top with extracted wires, one corner a session, joined with the
# routed wires of the DEF.
TREE_CORNERS = SS TT FF
TREE_DIR = $(TOP_BUILD)/reports/tree

top-tree-report: $(TOP_BUILD)/reports/tree.rpt
	cat $<

$(TOP_BUILD)/reports/tree.rpt: $(TOP_BUILD)/final.gds $(TOP_ROUTED_SPEFS) flow/top/tree_report.tcl flow/top/tree_table.py
	rm -rf $(TREE_DIR)
	mkdir -p $(TREE_DIR)
	for corner in $(TREE_CORNERS); do \
	  CORNER=$$corner TREE_DB=$(TOP_BUILD)/final.odb TREE_SPEF=$(TOP_BUILD)/final.func.spef SLAB_VIEW_DIR=$(SLAB_VIEW_DIR) \
	    TREE_DIR=$(TREE_DIR) $(LAYOUT) flow/top/tree_report.tcl > $(TREE_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(TREE_DIR)/$$corner.log; exit 1; }; \
	done
	python3 flow/top/tree_table.py --tables $(TREE_DIR) --def $(TOP_BUILD)/final.def --views $(SLAB_VIEW_DIR) \
	  --corners $(TREE_CORNERS) --out $@

# SIGN-OFF
# Drc is most of the run, and it takes twelve jobs in about 75 minutes (top-signoff-5).
TOP_SIGNOFF_JOBS = 12

top-signoff: $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -j $(TOP_SIGNOFF_JOBS) --record

# STAMPED OUTPUTS
STAGE_OUTPUTS += $(TOP_OWN_VIEWS) $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/2_pdn.odb \
  $(TOP_BUILD)/3_place.odb $(TOP_PLACE_REPORTS) doc/images/drr_top_placed.png $(TOP_BUILD)/4_cts.odb \
  $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/final.gds doc/images/drr_top_routed.png $(TOP_ROUTED_REPORTS) $(TOP_ROUTED_SPEFS)
