SLAB = drr_slab
SLAB_BUILD = build/$(SLAB)
SLAB_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(SLAB).json'))['files']))")
SLAB_SDC = constraints/$(SLAB).func.sdc constraints/$(SLAB).mbist.sdc constraints/$(SLAB).shift.sdc constraints/$(SLAB).common.sdc
SLAB_FUNC_SDC = constraints/$(SLAB).func.sdc constraints/$(SLAB).common.sdc $(SDC_HELPER)

.PHONY: slab-synth slab-floorplan slab-scan slab-place slab-equiv slab-early slab-image check-floorplan

# SYNTHESIS
slab-synth: $(SLAB_BUILD)/synth/$(SLAB).v

$(SLAB_BUILD)/synth/synth.stamp: STAMP_FILES = $(SLAB_RTL) $(SLAB_FUNC_SDC) tools/synth.tcl
$(SLAB_BUILD)/synth/synth.stamp: STAMP_VARIABLES = $(KIT_SETTINGS)

$(SLAB_BUILD)/synth/$(SLAB).v: $(SLAB_BUILD)/synth/synth.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) RTL_FILES="$(SLAB_RTL)" LIB_FILES="$(SS_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_SDC=constraints/$(SLAB).func.sdc SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	tail -5 $(@D)/synth.log

# FLOORPLAN
# Outline, macros, keep-outs, taps, power grid and pins. The core starts at 53% utilization, and each facing pair of
# macros shares a pin channel of 5 um.
SLAB_UTILIZATION = 0.53
SLAB_CHANNEL = 5.0
SLAB_HALO_ROWS = 2

slab-floorplan: $(SLAB_BUILD)/floorplan/$(SLAB).odb

$(SLAB_BUILD)/floorplan/floorplan.stamp: STAMP_FILES = $(SLAB_FUNC_SDC) flow/slab/setup.tcl flow/slab/strict_sdc.tcl \
  flow/slab/floorplan.tcl flow/slab/pdn.tcl flow/slab/pins.tcl flow/slab/checks.tcl
$(SLAB_BUILD)/floorplan/floorplan.stamp: STAMP_VARIABLES = SLAB_UTILIZATION SLAB_CHANNEL SLAB_HALO_ROWS $(KIT_SETTINGS)

$(SLAB_BUILD)/floorplan/$(SLAB).odb: $(SLAB_BUILD)/synth/$(SLAB).v $(SLAB_BUILD)/floorplan/floorplan.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	CORE_UTILIZATION=$(SLAB_UTILIZATION) MACRO_CHANNEL=$(SLAB_CHANNEL) MACRO_HALO_ROWS=$(SLAB_HALO_ROWS) \
	$(LAYOUT) -log $(@D)/floorplan.log flow/slab/floorplan.tcl > /dev/null || (tail -20 $(@D)/floorplan.log; exit 1)

# SCAN SWAP
slab-scan: $(SLAB_BUILD)/scan/$(SLAB).odb

$(SLAB_BUILD)/scan/scan.stamp: STAMP_FILES = $(SLAB_FUNC_SDC) flow/slab/open.tcl flow/slab/strict_sdc.tcl \
  flow/slab/scan.tcl flow/scan_swap.tcl
$(SLAB_BUILD)/scan/scan.stamp: STAMP_VARIABLES = $(KIT_SETTINGS)

$(SLAB_BUILD)/scan/$(SLAB).odb: $(SLAB_BUILD)/floorplan/$(SLAB).odb $(SLAB_BUILD)/scan/scan.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc SCAN_ENABLE=scan_en \
	$(LAYOUT) -log $(@D)/scan.log flow/slab/scan.tcl > /dev/null || (tail -20 $(@D)/scan.log; exit 1)

# GLOBAL PLACEMENT, SCAN CHAINS AND DETAILED PLACEMENT
SLAB_MODES = func mbist shift
SCAN_PORTS = $(foreach chain,0 1 2 3 4 5 6 7,$(1)[$(chain)])

slab-place: $(SLAB_BUILD)/place/timing.txt

# The logic fills a sixth of the band between the macro rows. At a target density of 0.6 it gathers in the middle of
# the band, with 6% less wire than at 0.35 and the same congestion at the mouths of the pin channels.
SLAB_DENSITY = 0.6

$(SLAB_BUILD)/place/place.stamp: STAMP_FILES = $(SLAB_FUNC_SDC) flow/slab/open.tcl flow/slab/strict_sdc.tcl \
  flow/slab/place.tcl flow/slab/checks.tcl flow/scan_stitch.tcl flow/spares.tcl
$(SLAB_BUILD)/place/place.stamp: STAMP_VARIABLES = SLAB_DENSITY SPARE_MIX $(KIT_SETTINGS)

$(SLAB_BUILD)/place/$(SLAB).odb: $(SLAB_BUILD)/scan/$(SLAB).odb $(SLAB_BUILD)/place/place.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc PLACE_DENSITY=$(SLAB_DENSITY) \
	SCAN_CHAINS=8 SCAN_INPUTS="$(call SCAN_PORTS,scan_in)" SCAN_OUTPUTS="$(call SCAN_PORTS,scan_out)" SCAN_CLOCK=clk \
	SCAN_LOCKUP=DLLx1_ASAP7_75t_R SCAN_LOCKUP_ON=1 SCAN_MAP=$(@D)/scan_chains.map SPARE_CLOCK_NET=clk \
	$(LAYOUT) -log $(@D)/place.log flow/slab/place.tcl > /dev/null || (tail -20 $(@D)/place.log; exit 1)

$(SLAB_BUILD)/place/timing.stamp: STAMP_FILES = $(SLAB_SDC) $(SDC_HELPER) flow/slab/open.tcl flow/slab/strict_sdc.tcl \
  flow/slab/checks.tcl flow/slab/timing.tcl
$(SLAB_BUILD)/place/timing.stamp: STAMP_VARIABLES = SLAB_MODES $(KIT_SETTINGS)

$(SLAB_BUILD)/place/timing.txt: $(SLAB_BUILD)/place/$(SLAB).odb $(SLAB_BUILD)/place/timing.stamp
	rm -f $@
	for corner in SS TT FF; do for mode in $(SLAB_MODES); do \
	  DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).$$mode.sdc MODE=$$mode CORNER=$$corner \
	  $(LAYOUT) -log $(@D)/timing_$${mode}_$$corner.log flow/slab/timing.tcl > /dev/null \
	    || (tail -20 $(@D)/timing_$${mode}_$$corner.log; exit 1) || exit 1; \
	  grep '^timing ' $(@D)/timing_$${mode}_$$corner.log >> $@; \
	done; done
	cat $@

# EQUIVALENCE
# The placed netlist against the RTL, with scan held off and the scan outputs left out of both.
slab-equiv: $(SLAB_BUILD)/place/$(SLAB).odb
	$(EQUIVALENCE) $(SLAB) $(SLAB_BUILD)/equiv $(SLAB_BUILD)/place/$(SLAB).v $(SLAB_BUILD)/synth/stages scan_out \
	  "$(SS_LIBS) $(MACRO_LIBS)" $(SLAB_RTL)

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed slab
slab-early: $(SLAB_BUILD)/place/$(SLAB).odb
	$(SIGNOFF) run signoff/$(SLAB).toml --early $(SLAB_BUILD)/place/$(SLAB).def

# PICTURE
slab-image: doc/images/$(SLAB)_placed.png

$(SLAB_BUILD)/place/image.stamp: STAMP_FILES = flow/slab/image.tcl
$(SLAB_BUILD)/place/image.stamp: STAMP_VARIABLES = $(KIT_SETTINGS)

doc/images/$(SLAB)_placed.png: $(SLAB_BUILD)/place/$(SLAB).odb $(SLAB_BUILD)/place/image.stamp
	mkdir -p $(@D)
	STAGE_IN=$(SLAB_BUILD)/place/$(SLAB).def IMAGE_WIDTH=800 IMAGE_FILE=$@ \
	$(IMAGE) flow/slab/image.tcl > $(SLAB_BUILD)/place/image.log 2>&1 || (tail -20 $(SLAB_BUILD)/place/image.log; exit 1)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(SLAB_BUILD)/place/$(SLAB).odb flow/check_floorplan.py
	python3 flow/check_floorplan.py --def $(SLAB_BUILD)/place/$(SLAB).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --chains $(SLAB_BUILD)/place/scan_chains.map --limits signoff/$(SLAB).limits.toml \
	  --flow-script flow/slab/floorplan.tcl --utilization $(SLAB_UTILIZATION) --channel $(SLAB_CHANNEL) --halo-rows $(SLAB_HALO_ROWS)

# STAMPED OUTPUTS
STAGE_OUTPUTS += $(SLAB_BUILD)/synth/$(SLAB).v $(SLAB_BUILD)/floorplan/$(SLAB).odb $(SLAB_BUILD)/scan/$(SLAB).odb \
  $(SLAB_BUILD)/place/$(SLAB).odb $(SLAB_BUILD)/place/timing.txt doc/images/$(SLAB)_placed.png
