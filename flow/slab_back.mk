.PHONY: slab-cts slab-route slab-final slab-eco slab-views slab-signoff slab-image-routed

# CLOCK TREE AND REPAIR
# The macros are aimed 30 ps ahead of the registers at SS. Hold is repaired with 10 ps in hand at every corner.
SLAB_MACRO_LEAD = 30
SLAB_SETUP_MARGIN = 10
SLAB_HOLD_MARGIN = 10

slab-cts: $(SLAB_BUILD)/cts/$(SLAB).odb

$(SLAB_BUILD)/cts/cts.stamp: STAMP_FILES = $(SLAB_SDC) $(SDC_HELPER) flow/slab/strict_sdc.tcl flow/slab/checks.tcl \
  flow/slab/cts.tcl flow/scan_enable_delay.tcl $(wildcard tools/slab_cts.tcl)
$(SLAB_BUILD)/cts/cts.stamp: STAMP_VARIABLES = SLAB_MACRO_LEAD SLAB_SETUP_MARGIN SLAB_HOLD_MARGIN SLAB_SCAN_ENABLE_CELL \
  SLAB_SCAN_ENABLE_MARGIN $(KIT_SETTINGS)

# The root of scan_en's buffers is delayed until every path from it meets hold by the margin in shift.
SLAB_SCAN_ENABLE_CELL = BUFx4f_ASAP7_75t_L
SLAB_SCAN_ENABLE_MARGIN = 25

$(SLAB_BUILD)/cts/$(SLAB).odb: $(SLAB_BUILD)/place/$(SLAB).odb $(SLAB_BUILD)/cts/cts.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	MACRO_LEAD=$(SLAB_MACRO_LEAD) SETUP_MARGIN=$(SLAB_SETUP_MARGIN) HOLD_MARGIN=$(SLAB_HOLD_MARGIN) \
	SCAN_ENABLE_CELL=$(SLAB_SCAN_ENABLE_CELL) SCAN_ENABLE_MARGIN=$(SLAB_SCAN_ENABLE_MARGIN) \
	$(LAYOUT) -log $(@D)/cts.log flow/slab/cts.tcl > /dev/null || (tail -20 $(@D)/cts.log; exit 1)
	grep -E '^(macro clock|clock|timing|worst|scan enable)' $(@D)/cts.log

# ROUTING
# Every routing layer keeps 30% of its tracks free in global routing. Detailed routing starts only within 10 ps of
# setup at SS.
SLAB_ROUTE_ADJUSTMENT = 0.3
SLAB_ROUTE_SLACK_FLOOR = 10

slab-route: $(SLAB_BUILD)/route/$(SLAB).odb

$(SLAB_BUILD)/route/route.stamp: STAMP_FILES = $(SLAB_SDC) $(SDC_HELPER) flow/slab/strict_sdc.tcl flow/slab/checks.tcl \
  flow/slab/route.tcl
$(SLAB_BUILD)/route/route.stamp: STAMP_VARIABLES = SLAB_ROUTE_ADJUSTMENT SLAB_ROUTE_SLACK_FLOOR SLAB_SETUP_MARGIN \
  SLAB_HOLD_MARGIN $(KIT_SETTINGS)

$(SLAB_BUILD)/route/$(SLAB).odb: $(SLAB_BUILD)/cts/$(SLAB).odb $(SLAB_BUILD)/route/route.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	ROUTE_ADJUSTMENT=$(SLAB_ROUTE_ADJUSTMENT) ROUTE_SLACK_FLOOR=$(SLAB_ROUTE_SLACK_FLOOR) \
	SETUP_MARGIN=$(SLAB_SETUP_MARGIN) HOLD_MARGIN=$(SLAB_HOLD_MARGIN) \
	$(LAYOUT) -log $(@D)/route.log flow/slab/route.tcl > /dev/null || (tail -20 $(@D)/route.log; exit 1)
	grep -E '^global route|DRT-0199|Total wire length' $(@D)/route.log

# FILL, FINAL DATABASE AND GDS
slab-final: $(SLAB_BUILD)/final/$(SLAB).gds

SLAB_FINISH_FILES = $(SLAB_FUNC_SDC) flow/slab/open.tcl flow/slab/strict_sdc.tcl flow/slab/checks.tcl \
  flow/slab/finish.tcl

$(SLAB_BUILD)/final/finish.stamp: STAMP_FILES = $(SLAB_FINISH_FILES)
$(SLAB_BUILD)/final/finish.stamp: STAMP_VARIABLES = $(KIT_SETTINGS)

$(SLAB_BUILD)/final/$(SLAB).gds: $(SLAB_BUILD)/route/$(SLAB).odb $(SLAB_BUILD)/final/finish.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	$(LAYOUT) -log $(@D)/finish.log flow/slab/finish.tcl > /dev/null || (tail -20 $(@D)/finish.log; exit 1)

# VIEWS FOR THE TOP
# LEF and one Liberty view a corner, each in its own session, from the layout after the ECO and the functional
# constraints without the driving cell. scan_en is left free there as well, so that one view a corner carries every
# port path of the three modes, scan_en's own setup and hold included.
SLAB_VIEW_CORNERS = SS TT FF
SLAB_VIEW_FREE = scan_en

slab-views: $(SLAB_BUILD)/views/clock_latency.txt

$(SLAB_BUILD)/views/views.stamp: STAMP_FILES = $(SLAB_FUNC_SDC) flow/slab/strict_sdc.tcl flow/slab/views.tcl
$(SLAB_BUILD)/views/views.stamp: STAMP_VARIABLES = SLAB_VIEW_CORNERS SLAB_VIEW_FREE $(KIT_SETTINGS)

# The LEF, Liberty and parasitics files take the date of the clock latency, which is written last, so that the top's
# stages that read them follow it, also in a dry run.
SLAB_VIEW_FILES = $(SLAB_BUILD)/views/$(SLAB).lef $(foreach corner,$(SLAB_VIEW_CORNERS),\
  $(SLAB_BUILD)/views/$(SLAB)_$(corner).lib $(SLAB_BUILD)/views/$(SLAB)_$(corner).spef)

$(SLAB_VIEW_FILES): $(SLAB_BUILD)/views/clock_latency.txt ;

$(SLAB_BUILD)/views/clock_latency.txt: $(SLAB_BUILD)/eco/$(SLAB).gds $(SLAB_BUILD)/views/views.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/$(SLAB).common.sdc > $(@D)/$(SLAB).common.sdc
	grep -vx 'set_case_analysis 0 \[get_ports $(SLAB_VIEW_FREE)\]' constraints/$(SLAB).func.sdc \
	  | sed 's#constraints/$(SLAB).common.sdc#$(@D)/$(SLAB).common.sdc#' > $(@D)/$(SLAB).func.sdc
	! grep -q '^set_case_analysis.*$(SLAB_VIEW_FREE)' $(@D)/$(SLAB).func.sdc
	grep -q '^source $(@D)/$(SLAB).common.sdc$$' $(@D)/$(SLAB).func.sdc
	rm -f $@
	for corner in $(SLAB_VIEW_CORNERS); do \
	  DESIGN_TOP=$(SLAB) STAGE_IN=$(SLAB_BUILD)/eco/$(SLAB).odb STAGE_DIR=$(@D) STAGE_SDC=$(@D)/$(SLAB).func.sdc CORNER=$$corner \
	  $(LAYOUT) -log $(@D)/views_$$corner.log flow/slab/views.tcl > /dev/null || (tail -20 $(@D)/views_$$corner.log; exit 1) || exit 1; \
	  cat $(@D)/clock_latency_$$corner.txt >> $@; \
	done
	touch -c -r $@ $(SLAB_VIEW_FILES)
	grep '^clock insertion' $(@D)/views_*.log

# ROUTED PICTURE
slab-image-routed: doc/images/$(SLAB)_routed.png

$(SLAB_BUILD)/route/image.stamp: STAMP_FILES = flow/slab/image.tcl
$(SLAB_BUILD)/route/image.stamp: STAMP_VARIABLES = $(KIT_SETTINGS)

doc/images/$(SLAB)_routed.png: $(SLAB_BUILD)/route/$(SLAB).odb $(SLAB_BUILD)/route/image.stamp
	mkdir -p $(@D)
	STAGE_IN=$(SLAB_BUILD)/route/$(SLAB).def IMAGE_WIDTH=800 IMAGE_FILE=$@ \
	$(IMAGE) flow/slab/image.tcl > $(SLAB_BUILD)/route/image.log 2>&1 || (tail -20 $(SLAB_BUILD)/route/image.log; exit 1)

# ECO
# One round of hold repair on the routed slab, timed on extracted wires, then fill and GDS as for the final layout.
SLAB_ECO_HOLD_MARGIN = 4

slab-eco: $(SLAB_BUILD)/eco/$(SLAB).gds

$(SLAB_BUILD)/eco/eco.stamp: STAMP_FILES = $(SLAB_SDC) $(SDC_HELPER) flow/slab/strict_sdc.tcl flow/slab/checks.tcl \
  flow/slab/eco.tcl
$(SLAB_BUILD)/eco/eco.stamp: STAMP_VARIABLES = SLAB_ECO_HOLD_MARGIN $(KIT_SETTINGS)

$(SLAB_BUILD)/eco/$(SLAB)_routed.odb: $(SLAB_BUILD)/final/$(SLAB).gds $(SLAB_BUILD)/eco/eco.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$(SLAB_BUILD)/final/$(SLAB).odb STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	HOLD_MARGIN=$(SLAB_ECO_HOLD_MARGIN) \
	$(LAYOUT) -log $(@D)/eco.log flow/slab/eco.tcl > /dev/null || (tail -20 $(@D)/eco.log; exit 1)
	grep -E '^eco|DRT-0199' $(@D)/eco.log

$(SLAB_BUILD)/eco/finish.stamp: STAMP_FILES = $(SLAB_FINISH_FILES)
$(SLAB_BUILD)/eco/finish.stamp: STAMP_VARIABLES = $(KIT_SETTINGS)

$(SLAB_BUILD)/eco/$(SLAB).gds: $(SLAB_BUILD)/eco/$(SLAB)_routed.odb $(SLAB_BUILD)/eco/finish.stamp
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	$(LAYOUT) -log $(@D)/finish.log flow/slab/finish.tcl > /dev/null || (tail -20 $(@D)/finish.log; exit 1)

# SIGN-OFF
slab-signoff:
	$(SIGNOFF) run signoff/$(SLAB).toml -j $(THREADS) --out $(SLAB_BUILD)/signoff --record

# STAMPED OUTPUTS
STAGE_OUTPUTS += $(SLAB_BUILD)/cts/$(SLAB).odb $(SLAB_BUILD)/route/$(SLAB).odb $(SLAB_BUILD)/final/$(SLAB).gds \
  $(SLAB_BUILD)/eco/$(SLAB)_routed.odb $(SLAB_BUILD)/eco/$(SLAB).gds $(SLAB_BUILD)/views/clock_latency.txt \
  $(SLAB_VIEW_FILES) doc/images/$(SLAB)_routed.png
