.PHONY: handoff handoff-sdc-check handoff-liberty-check handoff-lef-check handoff-selftest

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
HANDOFF_TOP_BUILD = $(TOP_BUILD)
HANDOFF_DB_$(TOP) = $(HANDOFF_TOP_BUILD)/final.odb
HANDOFF_DB_$(SLAB) = $(SLAB_BUILD)/eco/$(SLAB).odb
HANDOFF_DONE_$(TOP) = $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_BUILD)/final.func.spef
HANDOFF_DONE_$(SLAB) = $(SLAB_BUILD)/eco/$(SLAB).gds $(SLAB_BUILD)/views/clock_latency.txt
source_spef = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_BUILD)/final.func.spef,$(SLAB_BUILD)/views/$(SLAB)_$(2).spef)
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

$(HANDOFF_TOP)/$(TOP).gds $(HANDOFF_TOP)/$(TOP).v: $(HANDOFF_TOP)/$(TOP)%: $(HANDOFF_TOP_BUILD)/final% \
  $(HANDOFF_TOP_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP)_%.spef: $(HANDOFF_TOP_BUILD)/final.func.spef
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
# written from the functional constraints without their driving cells, which it would count into every arc, and
# with scan_en free, so that one model a corner holds the port paths of every mode, as the slab's views do.
HANDOFF_MODEL = $(HANDOFF)/model
HANDOFF_PIN_ONLY_LAYERS = M9
HANDOFF_MODEL_FREE = scan_en
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP)/$(TOP).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP)_$(corner).lib)

$(HANDOFF)/views.stamp: STAMP_FILES = $(TOP_FUNC_SDC) flow/slab/strict_sdc.tcl flow/handoff/load.tcl \
  flow/handoff/views.tcl flow/handoff/abstract.tcl
$(HANDOFF)/views.stamp: STAMP_VARIABLES = HANDOFF_TOP_BUILD HANDOFF_CORNERS HANDOFF_PIN_ONLY_LAYERS HANDOFF_MODEL_FREE \
  $(KIT_SETTINGS)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_DONE_$(TOP)) $(HANDOFF_DONE_$(SLAB)) $(HANDOFF)/views.stamp
	mkdir -p $(HANDOFF_MODEL) $(HANDOFF_TOP) $(HANDOFF_LOG)
	grep -v '^set_driving_cell' constraints/$(TOP).common.sdc > $(HANDOFF_MODEL)/$(TOP).common.sdc
	grep -vx 'set_case_analysis 0 \[get_ports $(HANDOFF_MODEL_FREE)\]' constraints/$(TOP).func.sdc \
	  | sed 's#constraints/$(TOP).common.sdc#$(HANDOFF_MODEL)/$(TOP).common.sdc#' > $(HANDOFF_MODEL)/$(TOP).func.sdc
	! grep -q '^set_case_analysis.*$(HANDOFF_MODEL_FREE)' $(HANDOFF_MODEL)/$(TOP).func.sdc
	grep -q '^source $(HANDOFF_MODEL)/$(TOP).common.sdc$$' $(HANDOFF_MODEL)/$(TOP).func.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(TOP),$$corner,flow/handoff/views.tcl,$(HANDOFF_LOG)/$(TOP).views.$$corner.log,\
	    DESIGN=$(HANDOFF_DB_$(TOP)) BLOCK_LIBS="$(call source_blocks,$(TOP),$$corner)" \
	    MODEL_SDC=$(HANDOFF_MODEL)/$(TOP).func.sdc SPEF=$(HANDOFF_TOP_BUILD)/final.func.spef HANDOFF_DIR=$(HANDOFF_TOP) \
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
$(HANDOFF)/sdc.stamp: STAMP_VARIABLES = HANDOFF_TOP_BUILD HANDOFF_MODES HANDOFF_CORNERS $(KIT_SETTINGS)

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

# SPARE MAPS
# Every spare's instance, cell, group and place, as the spare check writes them from each level's routed DEF.
HANDOFF_SPARE_MAPS = $(HANDOFF_TOP)/$(TOP)_spares.csv $(HANDOFF_SLAB)/$(SLAB)_spares.csv

$(HANDOFF_SPARE_MAPS) &: $(HANDOFF_DONE_$(TOP)) $(HANDOFF_DONE_$(SLAB)) flow/check_spares.py
	$(MAKE) --no-print-directory check-spares CHECK_STAGE=final
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_SLAB)
	cp $(CHECKS_BUILD)/final/spares_$(TOP).csv $(HANDOFF_TOP)/$(TOP)_spares.csv
	cp $(CHECKS_BUILD)/final/spares_$(SLAB).csv $(HANDOFF_SLAB)/$(SLAB)_spares.csv

# README
# Each folder names its level's revision, lists its files and says which cells its GDS leaves empty, read from the
# GDS itself.
HANDOFF_RELEASE = 1.4
HANDOFF_REVISION_$(TOP) = release $(HANDOFF_RELEASE), layout revision B, with the slab of the same release
HANDOFF_REVISION_$(SLAB) = release $(HANDOFF_RELEASE), layout revision B
HANDOFF_FILES_$(TOP) = $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_$(TOP)) $(HANDOFF_TOP)/$(TOP)_spares.csv
HANDOFF_FILES_$(SLAB) = $(HANDOFF_SLAB_ROUTED) $(HANDOFF_SLAB_VIEWS) $(HANDOFF_SDC_$(SLAB)) $(HANDOFF_SLAB)/$(SLAB)_spares.csv
HANDOFF_VIEWS = $(HANDOFF_FILES_$(TOP)) $(HANDOFF_FILES_$(SLAB))

$(HANDOFF)/readme.stamp: STAMP_FILES = flow/handoff/readme.py
$(HANDOFF)/readme.stamp: STAMP_VARIABLES = $(foreach level,$(HANDOFF_LEVELS),HANDOFF_REVISION_$(level))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/README: $(HANDOFF_FILES_$(level)) $(HANDOFF)/readme.stamp))
$(HANDOFF)/%/README:
	python3 flow/handoff/readme.py --level $* --folder $(@D) --revision "$(HANDOFF_REVISION_$*)"

handoff: $(HANDOFF_MAPS) $(HANDOFF_VIEWS) $(HANDOFF_TOP)/README $(HANDOFF_SLAB)/README
	@ls -l $(HANDOFF_TOP) $(HANDOFF_SLAB)

# STAND-ALONE CONSTRAINTS CHECK
# Each file is timed on the handed-off netlist and parasitics and must give every endpoint and port the slack that
# the project's constraints give on the routed database, within 0.1 ps, with the same endpoints timed.
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_SDC_TOLERANCE = 0.1
SDC_CHECK = $(HANDOFF_CHECK)/sdc

# sdc_check(level, mode, corner, stand-alone file, folder)
define sdc_check
{ $(call handoff_session,$(1),$(3),flow/handoff/timing.tcl,$(5)/$(1).$(2).$(3).original.log,\
    DESIGN=$(HANDOFF_DB_$(1)) BLOCK_LIBS="$(call source_blocks,$(1),$(3))" SDC=constraints/$(1).$(2).sdc \
    SDC_ROLE=original SPEF=$(call source_spef,$(1),$(3)) SUMMARY=$(5)/$(1).$(2).$(3).original.txt) \
  && $(call handoff_session,$(1),$(3),flow/handoff/timing.tcl,$(5)/$(1).$(2).$(3).standalone.log,\
    DESIGN=$(HANDOFF)/$(1)/$(1).v BLOCK_LIBS="$(call handoff_blocks,$(1),$(3))" SDC=$(4) SDC_ROLE=standalone \
    SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SUMMARY=$(5)/$(1).$(2).$(3).standalone.txt) \
  && python3 flow/handoff/check_sdc.py --name "$(1) $(2) $(3)" --sdc $(4) \
    --original $(5)/$(1).$(2).$(3).original.txt --standalone $(5)/$(1).$(2).$(3).standalone.txt \
    --tolerance $(HANDOFF_SDC_TOLERANCE); }
endef

handoff-sdc-check: $(HANDOFF_VIEWS) flow/handoff/timing.tcl flow/handoff/check_sdc.py
	@mkdir -p $(SDC_CHECK)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call sdc_check,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc,$(SDC_CHECK)) \
	  || status=1;))) \
	exit $$status

# MODEL CHECK
# Every port's setup and hold constraint and clock-to-output delay of each level's model against its handed-off
# netlist and parasitics, in every mode at every corner. The top's netlist reads the slab's handed-off views. A mode's
# port constraints give its period and hold scan_en where the project's do, and at the top in mbist the netlist also
# gets the mbist_active register's case analysis. The model's tables are read between their index points, which was
# seen to cost up to about 1 ps, so 5 ps leaves room for that and still finds an arc that misses a single cell.
HANDOFF_LIBERTY_TOLERANCE = 5
HANDOFF_HELD_func = scan_en
HANDOFF_HELD_mbist = scan_en
HANDOFF_HELD_shift =
HANDOFF_NETLIST_SDC_$(TOP)_mbist = flow/handoff/mbist_register.sdc
HANDOFF_PORTS_SDC = flow/handoff/ports.common.sdc $(foreach mode,$(HANDOFF_MODES),flow/handoff/ports.$(mode).sdc) \
  flow/handoff/mbist_register.sdc
handoff_model = $(HANDOFF)/$(1)/$(1)_$(2).lib

# liberty_check(level, mode, corner, model, folder)
define liberty_check
{ $(call handoff_session,$(1),$(3),flow/handoff/ports.tcl,$(5)/$(1).$(2).$(3).netlist.log,\
    PORTS_ROLE=reference MODE=$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v BLOCK_LIBS="$(call handoff_blocks,$(1),$(3))" \
    NETLIST_SDC="$(HANDOFF_NETLIST_SDC_$(1)_$(2))" SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
    FIGURES=$(5)/$(1).$(2).$(3).netlist.txt) \
  && $(call handoff_session,$(1),$(3),flow/handoff/ports.tcl,$(5)/$(1).$(2).$(3).model.log,\
    PORTS_ROLE=model MODE=$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v MODEL_LIB=$(4) FIGURES=$(5)/$(1).$(2).$(3).model.txt) \
  && python3 flow/handoff/check_liberty.py --name "$(1) $(2) $(3)" --model $(5)/$(1).$(2).$(3).model.txt \
    --reference $(5)/$(1).$(2).$(3).netlist.txt --tolerance $(HANDOFF_LIBERTY_TOLERANCE) \
    $(if $(HANDOFF_HELD_$(2)),--constant $(HANDOFF_HELD_$(2))); }
endef

handoff-liberty-check: $(HANDOFF_VIEWS) flow/handoff/ports.tcl $(HANDOFF_PORTS_SDC) flow/handoff/check_liberty.py
	@mkdir -p $(HANDOFF_CHECK)/liberty
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call liberty_check,$(level),$(mode),$(corner),$(call handoff_model,$(level),$(corner)),$(HANDOFF_CHECK)/liberty) \
	  || status=1;))) \
	exit $$status

# TOP'S ABSTRACT CHECK
# The abstract is read into a new database with the kit's LEFs and placed alone on an empty die. Its pins must match
# the routed DEF by name, direction, layer and shape, the supplies must lie on the top layer alone, and every lower
# routing layer must be blocked.
HANDOFF_OBSTRUCTION_LAYERS = M1 M2 M3 M4 M5 M6 M7

# lef_check(abstract, folder)
define lef_check
{ $(call handoff_session,$(TOP),SS,flow/handoff/lef.tcl,$(2)/lef.log,ABSTRACT=$(1) DUMP=$(2)/lef.txt) \
  && python3 flow/handoff/check_lef.py --level $(TOP) --dump $(2)/lef.txt --def $(HANDOFF_TOP_BUILD)/final.def \
    --supply-layer $(HANDOFF_PIN_ONLY_LAYERS) --obstruction-layers $(HANDOFF_OBSTRUCTION_LAYERS); }
endef

# SAME PINS AS RELEASE 1.3
# Size, pin names, layers and shapes of each level's abstract against the pin list written from release 1.3's
# abstracts, which the spare cells must not change.
HANDOFF_PIN_LISTS = flow/handoff/pins
pin_compare = python3 flow/handoff/pin_list.py compare --macro $(1) --abstract $(2) --list $(HANDOFF_PIN_LISTS)/$(1)_1_3.csv

handoff-lef-check: $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_SLAB)/$(SLAB).lef $(HANDOFF_TOP_BUILD)/final.gds flow/handoff/lef.tcl \
  flow/handoff/check_lef.py flow/handoff/pin_list.py
	@mkdir -p $(HANDOFF_CHECK)/lef
	@status=0; \
	$(call lef_check,$<,$(HANDOFF_CHECK)/lef) || status=1; \
	$(call pin_compare,$(TOP),$<) || status=1; \
	$(call pin_compare,$(SLAB),$(HANDOFF_SLAB)/$(SLAB).lef) || status=1; \
	exit $$status

# SEEN TO FAIL
# Each check runs once on a bad copy of a view and must fail with the line given: a model with one setup arc 20 ps
# late, a model without its scan_en arcs (checked in shift), stand-alone constraints with one input budget 1 ps late,
# with a line that sources sign-off's SDC library again and with the SRAM's derates lost, abstracts with one pin
# on another layer and one pin missing, and an abstract with one pin moved 0.108 um against release 1.3's pin list.
HANDOFF_SELFTEST = $(HANDOFF)/selftest
BAD_VIEW = python3 flow/handoff/bad_views.py
EXPECT = python3 flow/expect_failure.py

handoff-selftest: $(HANDOFF_VIEWS) flow/handoff/bad_views.py flow/expect_failure.py flow/handoff/timing.tcl \
  flow/handoff/check_sdc.py flow/handoff/ports.tcl $(HANDOFF_PORTS_SDC) flow/handoff/check_liberty.py \
  flow/handoff/lef.tcl flow/handoff/check_lef.py flow/handoff/pin_list.py
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	$(BAD_VIEW) liberty-shift --pin 's_axis_tdata[7]' --timing-type setup_rising --delta 20 \
	  --source $(HANDOFF_TOP)/$(TOP)_SS.lib --out $(HANDOFF_SELFTEST)/late_arc/$(TOP)_SS.lib
	$(BAD_VIEW) liberty-drop --pin scan_en \
	  --source $(HANDOFF_TOP)/$(TOP)_SS.lib --out $(HANDOFF_SELFTEST)/no_scan_en/$(TOP)_SS.lib
	$(BAD_VIEW) sdc-budget --port 's_axis_tdata[7]' --side max --delta 1 \
	  --source $(HANDOFF_TOP)/$(TOP).func.SS.sdc --out $(HANDOFF_SELFTEST)/budget/$(TOP).func.SS.sdc
	$(BAD_VIEW) sdc-source --file $(SDC_HELPER) \
	  --source $(HANDOFF_SLAB)/$(SLAB).func.SS.sdc --out $(HANDOFF_SELFTEST)/helper/$(SLAB).func.SS.sdc
	mkdir -p $(HANDOFF_SELFTEST)/derate
	grep -v 'set_timing_derate .*fakeram_256x64' $(HANDOFF_SLAB)/$(SLAB).func.SS.sdc \
	  > $(HANDOFF_SELFTEST)/derate/$(SLAB).func.SS.sdc
	! cmp -s $(HANDOFF_SLAB)/$(SLAB).func.SS.sdc $(HANDOFF_SELFTEST)/derate/$(SLAB).func.SS.sdc
	$(BAD_VIEW) lef-layer --pin 'm_axis_tdata[5]' --layer M3 \
	  --source $(HANDOFF_TOP)/$(TOP).lef --out $(HANDOFF_SELFTEST)/layer/$(TOP).lef
	$(BAD_VIEW) lef-remove --pin 'scan_in[2]' \
	  --source $(HANDOFF_TOP)/$(TOP).lef --out $(HANDOFF_SELFTEST)/missing/$(TOP).lef
	$(BAD_VIEW) lef-shift --pin 's_axis_tdata[7]' --dx 0.108 \
	  --source $(HANDOFF_TOP)/$(TOP).lef --out $(HANDOFF_SELFTEST)/moved/$(TOP).lef
	status=0; \
	$(EXPECT) --name late_arc --reason 's_axis_tdata\[7\] setup .* \+20\.00 ps, beyond' \
	  --log $(HANDOFF_SELFTEST)/late_arc.log -- \
	  sh -c '$(call liberty_check,$(TOP),func,SS,$(HANDOFF_SELFTEST)/late_arc/$(TOP)_SS.lib,$(HANDOFF_SELFTEST)/late_arc)' \
	  || status=1; \
	$(EXPECT) --name no_scan_en --reason 'scan_en has no setup arc in the model' \
	  --log $(HANDOFF_SELFTEST)/no_scan_en.log -- \
	  sh -c '$(call liberty_check,$(TOP),shift,SS,$(HANDOFF_SELFTEST)/no_scan_en/$(TOP)_SS.lib,$(HANDOFF_SELFTEST)/no_scan_en)' \
	  || status=1; \
	$(EXPECT) --name budget --reason 'port s_axis_tdata\[7\] setup slack' --log $(HANDOFF_SELFTEST)/budget.log -- \
	  sh -c '$(call sdc_check,$(TOP),func,SS,$(HANDOFF_SELFTEST)/budget/$(TOP).func.SS.sdc,$(HANDOFF_SELFTEST)/budget)' \
	  || status=1; \
	$(EXPECT) --name helper --reason 'line 4 sources another file' --log $(HANDOFF_SELFTEST)/helper.log -- \
	  sh -c '$(call sdc_check,$(SLAB),func,SS,$(HANDOFF_SELFTEST)/helper/$(SLAB).func.SS.sdc,$(HANDOFF_SELFTEST)/helper)' \
	  || status=1; \
	$(EXPECT) --name derate --reason 'endpoint g_bank.*u_bank.read_word.* hold slack' \
	  --log $(HANDOFF_SELFTEST)/derate.log -- \
	  sh -c '$(call sdc_check,$(SLAB),func,SS,$(HANDOFF_SELFTEST)/derate/$(SLAB).func.SS.sdc,$(HANDOFF_SELFTEST)/derate)' \
	  || status=1; \
	$(EXPECT) --name layer --reason 'pin m_axis_tdata\[5\] is on M3 in the abstract and on M[0-9]' \
	  --log $(HANDOFF_SELFTEST)/layer.log -- \
	  sh -c '$(call lef_check,$(HANDOFF_SELFTEST)/layer/$(TOP).lef,$(HANDOFF_SELFTEST)/layer)' || status=1; \
	$(EXPECT) --name missing --reason 'pin scan_in\[2\] of the routed DEF is missing from the abstract' \
	  --log $(HANDOFF_SELFTEST)/missing.log -- \
	  sh -c '$(call lef_check,$(HANDOFF_SELFTEST)/missing/$(TOP).lef,$(HANDOFF_SELFTEST)/missing)' || status=1; \
	$(EXPECT) --name moved --reason '^FAIL $(TOP): pin s_axis_tdata\[7\] shape 1 is ' \
	  --log $(HANDOFF_SELFTEST)/moved.log -- \
	  $(call pin_compare,$(TOP),$(HANDOFF_SELFTEST)/moved/$(TOP).lef) || status=1; \
	if [ $$status -eq 0 ]; then echo "HANDOFF SELFTEST PASS: every bad view failed its check"; \
	else echo "HANDOFF SELFTEST FAIL"; fi; \
	exit $$status

# STAMPED OUTPUTS
STAGE_OUTPUTS += $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_$(TOP)) $(HANDOFF_SDC_$(SLAB))

# PINS OF BOTH LEVELS
# The slab's own abstract and the top's hand-off abstract against release 1.3's pin lists.
.PHONY: check-pins pins-selftest
check-pins: $(SLAB_BUILD)/views/$(SLAB).lef $(HANDOFF_TOP)/$(TOP).lef flow/handoff/pin_list.py
	@status=0; \
	$(call pin_compare,$(SLAB),$(SLAB_BUILD)/views/$(SLAB).lef) || status=1; \
	$(call pin_compare,$(TOP),$(HANDOFF_TOP)/$(TOP).lef) || status=1; \
	exit $$status

# SEEN TO FAIL
# An abstract written from each pin list passes, and a copy with one pin moved by 0.108 um fails. It needs no layout,
# so CI runs it.
PINS_SELFTEST = build/selftest/pins

pins-selftest: flow/handoff/pin_list.py flow/handoff/bad_views.py flow/expect_failure.py
	rm -rf $(PINS_SELFTEST)
	mkdir -p $(PINS_SELFTEST)
	for level in $(SLAB) $(TOP); do \
	  python3 flow/handoff/pin_list.py lef --macro $$level --list $(HANDOFF_PIN_LISTS)/$${level}_1_3.csv \
	    --out $(PINS_SELFTEST)/$$level.lef || exit 1; \
	  $(call pin_compare,$${level},$(PINS_SELFTEST)/$${level}.lef) || exit 1; \
	done
	$(BAD_VIEW) lef-shift --pin 'scan_in[2]' --dx 0.108 --source $(PINS_SELFTEST)/$(SLAB).lef \
	  --out $(PINS_SELFTEST)/moved/$(SLAB).lef
	$(EXPECT) --name pin_moved --reason '^FAIL $(SLAB): pin scan_in\[2\] shape 1 is ' --log $(PINS_SELFTEST)/moved.log -- \
	  $(call pin_compare,$(SLAB),$(PINS_SELFTEST)/moved/$(SLAB).lef)
