.PHONY: maps maps-budgets maps-pins maps-scan maps-bist maps-clock maps-slab-hold

# MAPS FOR INTEGRATION
# Written from the routed top, the slab after its ECO round and its views. Nothing here rebuilds a layout stage.
MAPS_BUILD = build/maps
MAPS_MODES = func mbist shift
MAPS_CORNERS = SS TT FF
MAPS_SETUP_CORNER = SS
MAPS_HOLD_CORNER = FF
MAPS_TOP_BUILD = $(TOP_BUILD)
MAPS_TOP_NETLIST = $(MAPS_TOP_BUILD)/final.v
MAPS_RTL = rtl
MAPS_SLAB_NETLIST = $(SLAB_BUILD)/eco/$(SLAB).v
MAPS_VIEWS = $(SLAB_BUILD)/views

maps: maps-budgets maps-pins maps-scan maps-bist maps-clock maps-slab-hold

# maps_session(name, script, folder, log, settings): one session of the layout tool, timed, that stops the target
# only at the end
define maps_session
start=$$(date +%s); \
$(5) $(LAYOUT) $(2) > $(3)/$(4).log 2>&1 \
  || { echo "maps: $(1) failed, see $(3)/$(4).log"; status=1; }; \
echo "maps: $(1) took $$(($$(date +%s) - start)) s"
endef

# PARTITION BUDGETS
# Each level's constraints are read behind its built tree and written back with every delay resolved. The slab is
# timed alone on its own wires, the top with the slab's models. The boundary slack comes from flat timing, setup at
# the slow corner and hold at the fast one.
MAPS_BUDGETS = $(MAPS_BUILD)/budgets
MAPS_BOUNDARY = $(MAPS_BUILD)/boundary

maps-budgets:
	rm -rf $(MAPS_BUDGETS) $(MAPS_BOUNDARY)
	mkdir -p $(MAPS_BUDGETS) $(MAPS_BOUNDARY)
	@status=0; \
	for mode in $(MAPS_MODES); do \
	  for corner in $(MAPS_CORNERS); do \
	    $(call maps_session,slab budgets $$mode $$corner,flow/maps/budgets.tcl,$(MAPS_BUDGETS),$(SLAB).$$mode.$$corner,\
	      LEVEL=$(SLAB) MODE=$$mode CORNER=$$corner NETLIST=$(MAPS_SLAB_NETLIST) \
	      SPEF=$(MAPS_VIEWS)/$(SLAB)_$$corner.spef SLAB_VIEW_DIR=$(MAPS_VIEWS) BUDGET_DIR=$(MAPS_BUDGETS)); \
	    $(call maps_session,top budgets $$mode $$corner,flow/maps/budgets.tcl,$(MAPS_BUDGETS),$(TOP).$$mode.$$corner,\
	      LEVEL=$(TOP) MODE=$$mode CORNER=$$corner NETLIST=$(MAPS_TOP_NETLIST) \
	      SPEF=$(MAPS_TOP_BUILD)/final.$$mode.spef SLAB_VIEW_DIR=$(MAPS_VIEWS) BUDGET_DIR=$(MAPS_BUDGETS)); \
	  done; \
	  for corner in $(MAPS_SETUP_CORNER) $(MAPS_HOLD_CORNER); do \
	    $(call maps_session,boundary $$mode $$corner,flow/maps/boundary.tcl,$(MAPS_BOUNDARY),$$mode.$$corner,\
	      MODE=$$mode CORNER=$$corner BOUNDARY_SDC=constraints/$(TOP).$$mode.sdc BOUNDARY_DIR=$(MAPS_BOUNDARY) \
	      TOP_NETLIST=$(MAPS_TOP_NETLIST) SLAB_NETLIST=$(MAPS_SLAB_NETLIST) \
	      TOP_SPEF=$(MAPS_TOP_BUILD)/final.$$mode.spef SLAB_SPEF=$(MAPS_VIEWS)/$(SLAB)_$$corner.spef); \
	  done; \
	done; \
	python3 flow/maps/budget_table.py --budgets $(MAPS_BUDGETS) --boundary $(MAPS_BOUNDARY) \
	  --netlist $(MAPS_SLAB_NETLIST) $(MAPS_TOP_NETLIST) --modes $(MAPS_MODES) --corners $(MAPS_CORNERS) \
	  --setup-corner $(MAPS_SETUP_CORNER) --hold-corner $(MAPS_HOLD_CORNER) --out $(MAPS_BUILD) || status=1; \
	exit $$status

# HOLD AT THE SLAB PINS
# Flat hold through every slab pin group, at each corner, in func: the worst group of each corner and kind of pin.
MAPS_SLAB_HOLD = $(MAPS_BUILD)/slab_hold
MAPS_SLAB_HOLD_CORNERS = SS FF

maps-slab-hold:
	rm -rf $(MAPS_SLAB_HOLD)
	mkdir -p $(MAPS_SLAB_HOLD)
	@status=0; \
	for corner in $(MAPS_SLAB_HOLD_CORNERS); do \
	  $(call maps_session,slab pin hold $$corner,flow/maps/boundary.tcl,$(MAPS_SLAB_HOLD),func.$$corner,\
	    MODE=func CORNER=$$corner BOUNDARY_CHECK=hold BOUNDARY_SDC=constraints/$(TOP).func.sdc \
	    BOUNDARY_DIR=$(MAPS_SLAB_HOLD) TOP_NETLIST=$(MAPS_TOP_NETLIST) SLAB_NETLIST=$(MAPS_SLAB_NETLIST) \
	    TOP_SPEF=$(MAPS_TOP_BUILD)/final.func.spef SLAB_SPEF=$(MAPS_VIEWS)/$(SLAB)_$$corner.spef); \
	done; \
	python3 flow/maps/slab_hold.py --boundary $(MAPS_SLAB_HOLD) --corners $(MAPS_SLAB_HOLD_CORNERS) \
	  --out $(MAPS_BUILD)/slab_hold.txt || status=1; \
	exit $$status

# PIN ORDER
maps-pins:
	mkdir -p $(MAPS_BUILD)
	python3 flow/maps/pins.py --def $(MAPS_TOP_BUILD)/final.def --out $(MAPS_BUILD)/pins_$(TOP).csv
	python3 flow/maps/pins.py --def $(SLAB_BUILD)/eco/$(SLAB).def --out $(MAPS_BUILD)/pins_$(SLAB).csv

# SCAN CHAINS
# The routed top's map, and the placed top's for the checks of a clean checkout.
SCAN_MAP = python3 flow/maps/scan_map.py --level $(TOP) --block $(SLAB) --cells $(CELL_MODELS) --models $(MACRO_MODEL)

maps-scan: $(MAPS_BUILD)/scan_chains.txt

$(MAPS_BUILD)/scan_chains.txt: $(MAPS_TOP_NETLIST) $(MAPS_SLAB_NETLIST) flow/maps/scan_map.py flow/check_scan.py
	$(SCAN_MAP) --netlist $(MAPS_TOP_NETLIST) $(MAPS_SLAB_NETLIST) --out $@

$(MAPS_BUILD)/place/scan_chains.txt: $(CHECKS_BUILD)/place/$(TOP).v $(SLAB_BUILD)/place/$(SLAB).v flow/maps/scan_map.py \
  flow/check_scan.py
	$(SCAN_MAP) --netlist $(CHECKS_BUILD)/place/$(TOP).v $(SLAB_BUILD)/place/$(SLAB).v --out $@

# MBIST
maps-bist:
	mkdir -p $(MAPS_BUILD)
	python3 flow/maps/bist_map.py --top-netlist $(MAPS_TOP_NETLIST) --slab-netlist $(MAPS_SLAB_NETLIST) \
	  --rtl $(MAPS_RTL) --figures runs/signoff.csv --out $(MAPS_BUILD)

# CLOCK BUDGET
# Insertion from the clk port to every top register and slab clock pin of the routed top, one corner a session.
MAPS_CLOCK = $(MAPS_BUILD)/clock

maps-clock:
	rm -rf $(MAPS_CLOCK)
	mkdir -p $(MAPS_CLOCK)
	@status=0; \
	for corner in $(MAPS_CORNERS); do \
	  $(call maps_session,clock $$corner,flow/maps/clock_budget.tcl,$(MAPS_CLOCK),$$corner,\
	    CORNER=$$corner TOP_NETLIST=$(MAPS_TOP_NETLIST) TOP_SPEF=$(MAPS_TOP_BUILD)/final.func.spef \
	    SLAB_VIEW_DIR=$(MAPS_VIEWS) CLOCK_DIR=$(MAPS_CLOCK)); \
	done; \
	python3 flow/maps/clock_table.py --pins $(MAPS_CLOCK) --views $(MAPS_VIEWS) --corners $(MAPS_CORNERS) \
	  --out $(MAPS_BUILD) || status=1; \
	exit $$status
