.PHONY: handoff

# HAND-OFF VIEWS
# One folder a level, built from the routed databases and the slab's views.
HANDOFF = build/handoff
HANDOFF_LEVELS = $(TOP) $(SLAB)
HANDOFF_MODES = func mbist shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_TOP = $(HANDOFF)/$(TOP)
HANDOFF_SLAB = $(HANDOFF)/$(SLAB)
HANDOFF_LOG = $(HANDOFF)/log

# The maps join the hand-off once flow/maps.mk is included ahead of this file.
HANDOFF_MAPS ?= $(if $(filter flow/maps.mk,$(MAKEFILE_LIST)),maps)

# SOURCES
# Extraction has one rule file on ASAP7, so the top's parasitics of any mode serve every corner.
HANDOFF_DB_$(TOP) = $(TOP_BUILD)/final.odb
HANDOFF_DB_$(SLAB) = $(SLAB_BUILD)/eco/$(SLAB).odb
HANDOFF_DONE_$(TOP) = $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.func.spef
HANDOFF_DONE_$(SLAB) = $(SLAB_BUILD)/eco/$(SLAB).gds $(SLAB_BUILD)/views/clock_latency.txt
source_spef = $(if $(filter $(TOP),$(1)),$(TOP_BUILD)/final.func.spef,$(SLAB_BUILD)/views/$(SLAB)_$(2).spef)
source_blocks = $(if $(filter $(TOP),$(1)),$(SLAB_BUILD)/views/$(SLAB)_$(2).lib,$(MACRO_LIBS))
handoff_blocks = $(if $(filter $(TOP),$(1)),$(HANDOFF_SLAB)/$(SLAB)_$(2).lib,$(MACRO_LIBS))

# handoff_session(level, corner, script, log, settings): one timing session of one corner
handoff_session = LEVEL=$(1) CORNER=$(2) $(5) $(LAYOUT) $(3) > $(4) 2>&1 \
  || { echo "hand-off: $(1) $(2) session of $(3) failed, see $(4)"; tail -5 $(4); false; }

# COPIES
HANDOFF_TOP_COPIES = $(HANDOFF_TOP)/$(TOP).gds $(HANDOFF_TOP)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP)_$(corner).spef)
HANDOFF_SLAB_ROUTED = $(addprefix $(HANDOFF_SLAB)/,$(SLAB).gds $(SLAB).v $(SLAB).pg.v)
HANDOFF_SLAB_VIEWS = $(addprefix $(HANDOFF_SLAB)/,$(SLAB).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLAB)_$(corner).lib $(SLAB)_$(corner).spef))

$(HANDOFF_TOP)/$(TOP).gds $(HANDOFF_TOP)/$(TOP).v: $(HANDOFF_TOP)/$(TOP)%: $(TOP_BUILD)/final% $(TOP_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP)_%.spef: $(TOP_BUILD)/final.func.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLAB_ROUTED): $(HANDOFF_SLAB)/%: $(SLAB_BUILD)/eco/% $(SLAB_BUILD)/eco/$(SLAB).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLAB_VIEWS): $(HANDOFF_SLAB)/%: $(SLAB_BUILD)/views/%
	mkdir -p $(@D)
	cp $< $@

# TOP'S MODEL, ABSTRACT AND NETLIST WITH SUPPLIES
# One corner a session, since with several loaded the fast model takes the slow corner's delays. The model is
# written from the functional constraints without their driving cells, which it would count into every arc.
HANDOFF_MODEL = $(HANDOFF)/model
HANDOFF_PIN_ONLY_LAYERS = M9
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP)/$(TOP).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP)_$(corner).lib)

$(HANDOFF)/views.stamp: STAMP_FILES = $(TOP_FUNC_SDC) flow/slab/strict_sdc.tcl flow/handoff/load.tcl \
  flow/handoff/views.tcl
$(HANDOFF)/views.stamp: STAMP_VARIABLES = HANDOFF_CORNERS HANDOFF_PIN_ONLY_LAYERS $(KIT_SETTINGS)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_DONE_$(TOP)) $(HANDOFF_DONE_$(SLAB)) $(HANDOFF)/views.stamp
	mkdir -p $(HANDOFF_MODEL) $(HANDOFF_TOP) $(HANDOFF_LOG)
	grep -v '^set_driving_cell' constraints/$(TOP).common.sdc > $(HANDOFF_MODEL)/$(TOP).common.sdc
	sed 's#constraints/$(TOP).common.sdc#$(HANDOFF_MODEL)/$(TOP).common.sdc#' constraints/$(TOP).func.sdc \
	  > $(HANDOFF_MODEL)/$(TOP).func.sdc
	grep -q '^source $(HANDOFF_MODEL)/$(TOP).common.sdc$$' $(HANDOFF_MODEL)/$(TOP).func.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(TOP),$$corner,flow/handoff/views.tcl,$(HANDOFF_LOG)/$(TOP).views.$$corner.log,\
	    DESIGN=$(HANDOFF_DB_$(TOP)) BLOCK_LIBS="$(call source_blocks,$(TOP),$$corner)" \
	    MODEL_SDC=$(HANDOFF_MODEL)/$(TOP).func.sdc SPEF=$(TOP_BUILD)/final.func.spef HANDOFF_DIR=$(HANDOFF_TOP) \
	    PIN_ONLY_LAYERS="$(HANDOFF_PIN_ONLY_LAYERS)") || exit 1; \
	done

# STAND-ALONE CONSTRAINTS
# Each mode at each corner, since the budgets count from the mean clock arrival, which the file holds as a number.
HANDOFF_SDC_$(TOP) = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_TOP)/$(TOP).$(mode).$(corner).sdc))
HANDOFF_SDC_$(SLAB) = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SLAB)/$(SLAB).$(mode).$(corner).sdc))

$(HANDOFF)/sdc.stamp: STAMP_FILES = $(TOP_SDC) $(SLAB_SDC) $(SDC_HELPER) flow/slab/strict_sdc.tcl \
  flow/handoff/load.tcl flow/handoff/sdc.tcl
$(HANDOFF)/sdc.stamp: STAMP_VARIABLES = HANDOFF_MODES HANDOFF_CORNERS $(KIT_SETTINGS)

define handoff_sdc_rule
$$(HANDOFF_SDC_$(1)) &: $$(HANDOFF_DONE_$(1)) $$(HANDOFF_DONE_$(SLAB)) $$(HANDOFF)/sdc.stamp
	mkdir -p $$(HANDOFF)/$(1) $$(HANDOFF_LOG)
	for mode in $$(HANDOFF_MODES); do for corner in $$(HANDOFF_CORNERS); do \
	  $$(call handoff_session,$(1),$$$$corner,flow/handoff/sdc.tcl,$$(HANDOFF_LOG)/$(1).sdc.$$$$mode.$$$$corner.log,\
	    MODE=$$$$mode DESIGN=$$(HANDOFF_DB_$(1)) BLOCK_LIBS="$$(call source_blocks,$(1),$$$$corner)" \
	    SDC=constraints/$(1).$$$$mode.sdc SPEF=$$(call source_spef,$(1),$$$$corner) \
	    OUT=$$(HANDOFF)/$(1)/$(1).$$$$mode.$$$$corner.sdc) || exit 1; \
	done; done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_rule,$(level))))

# README
# Each folder lists its files and says which cells its GDS leaves empty, read from the GDS itself.
HANDOFF_FILES_$(TOP) = $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_$(TOP))
HANDOFF_FILES_$(SLAB) = $(HANDOFF_SLAB_ROUTED) $(HANDOFF_SLAB_VIEWS) $(HANDOFF_SDC_$(SLAB))
HANDOFF_VIEWS = $(HANDOFF_FILES_$(TOP)) $(HANDOFF_FILES_$(SLAB))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/README: $(HANDOFF_FILES_$(level)) flow/handoff/readme.py))
$(HANDOFF)/%/README:
	python3 flow/handoff/readme.py --level $* --folder $(@D)

handoff: $(HANDOFF_MAPS) $(HANDOFF_VIEWS) $(HANDOFF_TOP)/README $(HANDOFF_SLAB)/README
	@ls -l $(HANDOFF_TOP) $(HANDOFF_SLAB)

# STAMPED OUTPUTS
STAGE_OUTPUTS += $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_$(TOP)) $(HANDOFF_SDC_$(SLAB))
