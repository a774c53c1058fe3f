.PHONY: slab-cts slab-route slab-final slab-eco slab-views slab-signoff

# CLOCK TREE AND REPAIR
# The macros are clocked 30 ps ahead of the registers. Hold is repaired with 10 ps in hand at every corner.
SLAB_MAX_SKEW = 20
SLAB_MACRO_LEAD = 30
SLAB_SETUP_MARGIN = 10
SLAB_HOLD_MARGIN = 10

slab-cts: $(SLAB_BUILD)/cts/$(SLAB).odb

$(SLAB_BUILD)/cts/$(SLAB).odb: $(SLAB_BUILD)/place/$(SLAB).odb $(SLAB_SDC) flow/slab/checks.tcl flow/slab/cts.tcl
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	CTS_MAX_SKEW=$(SLAB_MAX_SKEW) MACRO_LEAD=$(SLAB_MACRO_LEAD) SETUP_MARGIN=$(SLAB_SETUP_MARGIN) HOLD_MARGIN=$(SLAB_HOLD_MARGIN) \
	$(LAYOUT) -log $(@D)/cts.log flow/slab/cts.tcl > /dev/null || (tail -20 $(@D)/cts.log; exit 1)
	grep -E '^(macro clock|clock|timing|worst)' $(@D)/cts.log

# ROUTING
# Every routing layer keeps 30% of its tracks free in global routing. Detailed routing starts only within 10 ps of
# setup at SS.
SLAB_ROUTE_ADJUSTMENT = 0.3
SLAB_ROUTE_SLACK_FLOOR = 10

slab-route: $(SLAB_BUILD)/route/$(SLAB).odb

$(SLAB_BUILD)/route/$(SLAB).odb: $(SLAB_BUILD)/cts/$(SLAB).odb $(SLAB_SDC) flow/slab/checks.tcl flow/slab/route.tcl
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	ROUTE_ADJUSTMENT=$(SLAB_ROUTE_ADJUSTMENT) ROUTE_SLACK_FLOOR=$(SLAB_ROUTE_SLACK_FLOOR) \
	SETUP_MARGIN=$(SLAB_SETUP_MARGIN) HOLD_MARGIN=$(SLAB_HOLD_MARGIN) \
	$(LAYOUT) -log $(@D)/route.log flow/slab/route.tcl > /dev/null || (tail -20 $(@D)/route.log; exit 1)
	grep -E '^global route|DRT-0199|Total wire length' $(@D)/route.log

# FILL, FINAL DATABASE AND GDS
slab-final: $(SLAB_BUILD)/final/$(SLAB).gds

$(SLAB_BUILD)/final/$(SLAB).gds: $(SLAB_BUILD)/route/$(SLAB).odb $(SLAB_SDC) flow/slab/open.tcl flow/slab/checks.tcl \
  flow/slab/finish.tcl
	mkdir -p $(@D)
	DESIGN_TOP=$(SLAB) STAGE_IN=$< STAGE_DIR=$(@D) STAGE_SDC=constraints/$(SLAB).func.sdc \
	$(LAYOUT) -log $(@D)/finish.log flow/slab/finish.tcl > /dev/null || (tail -20 $(@D)/finish.log; exit 1)
