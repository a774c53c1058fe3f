# ECO 1: the steep ray flag, as a functional ECO on the routed top of release 1.2. The frozen sources stay as they
# are; the patches in eco/eco1 are applied to copies in the build folder.
ECO_DIR = eco/$(ECO)
ECO_TOP = $(TOP)_$(ECO)
ECO_PATCHES = $(foreach part,rtl model tests tb cases,$(wildcard $(ECO_DIR)/$(part).patch))
ECO_FROZEN_SOURCES = $(shell git ls-files rtl model tb tests design.json designs 2>/dev/null || find rtl model tb tests designs design.json -type f)

.PHONY: eco-sources eco-synth

# PATCHED COPIES
eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/sources.stamp: STAMP_FILES = $(ECO_FROZEN_SOURCES) $(ECO_PATCHES) $(wildcard $(ECO_DIR)/bench.txt) flow/eco/design_json.py
$(ECO_SRC)/sources.stamp: STAMP_VARIABLES = ECO_PATCHES

$(ECO_SRC)/design.json: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl model tb tests designs design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC).new < $$patch || exit 1; done
	python3 flow/eco/design_json.py --design design.json --prefix $(ECO_SRC) --plusargs $(ECO_DIR)/bench.txt \
	  --out $(ECO_SRC).new/design.json
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name sources.stamp -exec rm -rf {} +
	mv $(ECO_SRC).new/* $(ECO_SRC)/ && rmdir $(ECO_SRC).new

# The patched top's sources, as the frozen top's list names them
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# PATCHED SYNTHESIS
# The patched top is synthesized with the frozen top's settings. Its netlist is the reference of the ECO.
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

$(ECO_BUILD)/synth/synth.stamp: STAMP_FILES = constraints/$(TOP).synth.sdc $(TOP_FUNC_SDC) tools/synth.tcl
$(ECO_BUILD)/synth/synth.stamp: STAMP_VARIABLES = SLAB_LIB $(KIT_SETTINGS)

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_SRC)/design.json $(SLAB_LIB) $(ECO_BUILD)/synth/synth.stamp
	mkdir -p $(@D)
	DESIGN_TOP=$(TOP) RTL_FILES="$(ECO_TOP_RTL)" LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(SLAB_LIB)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_SDC=constraints/$(TOP).synth.sdc SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	tail -5 $(@D)/synth.log

STAGE_OUTPUTS += $(ECO_SRC)/design.json $(ECO_BUILD)/synth/$(TOP).v

# CONES
# The patched top's netlist against the frozen one, by function, gives the new cells and their connections.
ECO_CONES = $(ECO_BUILD)/cones

.PHONY: eco-cones eco-cones-selftest eco-layout eco-final eco-timing eco-tree-report eco-hold-report eco-signoff

eco-cones: $(ECO_CONES)/cones.done
	cat $(ECO_CONES)/cones.rpt

$(ECO_CONES)/cones.stamp: STAMP_FILES = flow/eco/cone_diff.py
$(ECO_CONES)/cones.stamp: STAMP_VARIABLES = SLAB_LEF $(KIT_SETTINGS)

# The patch is replaced only when its content changes, and the ECO stage stamps its content, so an unchanged patch
# reruns nothing after it.
$(ECO_CONES)/cones.done: $(TOP_BUILD)/synth/$(TOP).v $(ECO_BUILD)/synth/$(TOP).v $(SLAB_LEF) $(ECO_CONES)/cones.stamp
	python3 flow/eco/cone_diff.py --base $(TOP_BUILD)/synth/$(TOP).v --patched $(ECO_BUILD)/synth/$(TOP).v \
	  --lef $(CELL_LEFS) $(SLAB_LEF) --liberty $(SS_LIBS) --json $(ECO_CONES)/patch.json --tcl $(ECO_CONES)/patch.tcl.next \
	  --report $(ECO_CONES)/cones.rpt > $(ECO_CONES)/cones.log 2>&1 || (tail -20 $(ECO_CONES)/cones.log; exit 1)
	cmp -s $(ECO_CONES)/patch.tcl.next $(ECO_CONES)/patch.tcl && rm $(ECO_CONES)/patch.tcl.next \
	  || mv $(ECO_CONES)/patch.tcl.next $(ECO_CONES)/patch.tcl
	touch $@

# SEEN TO FAIL
# A copy of the patched netlist in which a matched gate differs from its frozen twin at one value of sixteen register
# outputs, which the random patterns miss. The cones must stop on the proof of that match.
ECO_CONES_SELFTEST = $(ECO_CONES)/selftest

eco-cones-selftest: $(ECO_CONES)/cones.done flow/eco/cone_diff_cases.py
	mkdir -p $(ECO_CONES_SELFTEST)
	python3 flow/eco/cone_diff_cases.py --netlist $(ECO_BUILD)/synth/$(TOP).v --report $(ECO_CONES)/cones.rpt \
	  --out $(ECO_CONES_SELFTEST)/planted.v
	if python3 flow/eco/cone_diff.py --base $(TOP_BUILD)/synth/$(TOP).v --patched $(ECO_CONES_SELFTEST)/planted.v \
	  --lef $(CELL_LEFS) $(SLAB_LEF) --liberty $(SS_LIBS) --json $(ECO_CONES_SELFTEST)/patch.json \
	  --tcl $(ECO_CONES_SELFTEST)/patch.tcl --report $(ECO_CONES_SELFTEST)/cones.rpt > $(ECO_CONES_SELFTEST)/cones.log 2>&1; then \
	  echo "cone selftest: FAIL, the planted difference was matched"; exit 1; \
	fi
	grep -q '^matched logic not proved: .* differs$$' $(ECO_CONES_SELFTEST)/cones.log \
	  || { echo "cone selftest: FAIL, the cones stopped for another reason"; tail -3 $(ECO_CONES_SELFTEST)/cones.log; exit 1; }
	echo "cone selftest: PASS, $$(tail -1 $(ECO_CONES_SELFTEST)/cones.log)"

# START PARASITICS
# Sign-off extracts the frozen top's routed database, and the ECO times the frozen nets with those parasitics.
ECO_START_SIGNOFF = $(ECO_BUILD)/start_signoff

$(ECO_START_SIGNOFF)/parasitics/SS.spef: $(TOP_BUILD)/final.gds
	mkdir -p $(ECO_BUILD)
	$(SIGNOFF) run signoff/$(TOP).toml --only parasitics -j $(THREADS) --out $(ECO_START_SIGNOFF) > $(ECO_BUILD)/start_signoff.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/start_signoff.log; exit 1)
	test -s $(ECO_START_SIGNOFF)/parasitics/TT.spef -a -s $(ECO_START_SIGNOFF)/parasitics/FF.spef -a -s $@

# ECO ON THE ROUTED TOP
# Nets that span more than this many um keep their wires, whatever the ECO needs (the spine's stage-to-stage buses
# span a slab pitch).
ECO_HELD_LENGTH = 60

eco-layout: $(ECO_BUILD)/5_route.odb

$(ECO_BUILD)/layout.stamp: STAMP_FILES = $(ECO_CONES)/patch.tcl $(TOP_FUNC_SDC) flow/top/corners.tcl flow/top/port_reference.tcl flow/eco/eco.tcl \
  flow/eco/apply.tcl flow/eco/place.tcl flow/eco/scan.tcl flow/eco/hold_wires.tcl $(wildcard tools/top_place.tcl)
$(ECO_BUILD)/layout.stamp: STAMP_VARIABLES = ECO_HELD_LENGTH TOP_ROUTE_ADJUSTMENT TOP_SETUP_MARGIN TOP_ROUTED_HOLD_MARGIN \
  TOP_HOLD_CELLS SLAB_VIEW_DIR $(KIT_SETTINGS)

$(ECO_BUILD)/layout.stamp: | $(ECO_CONES)/cones.done

$(ECO_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.odb $(ECO_START_SIGNOFF)/parasitics/SS.spef $(ECO_BUILD)/layout.stamp
	ECO_START_DB=$(TOP_BUILD)/5_route.odb ECO_BUILD=$(ECO_BUILD) ECO_PATCH_TCL=$(ECO_CONES)/patch.tcl \
	START_SPEF_DIR=$(ECO_START_SIGNOFF)/parasitics HELD_LENGTH=$(ECO_HELD_LENGTH) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) \
	HOLD_CELLS="$(TOP_HOLD_CELLS)" SLAB_VIEW_DIR=$(SLAB_VIEW_DIR) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) $(LAYOUT) flow/eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/eco.log; exit 1)
	grep '^eco: [a-z]* *[STF][STF] \|cells added' $(ECO_BUILD)/eco.log

# FILL, FINAL DATABASE AND GDS, as the frozen top's final stage does them
eco-final: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.stamp: STAMP_FILES = flow/top/final.tcl flow/eco/final.tcl
$(ECO_BUILD)/final.stamp: STAMP_VARIABLES = SLAB_LEF SLAB_GDS $(KIT_SETTINGS)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/5_route.odb $(SLAB_GDS) $(ECO_BUILD)/final.stamp
	ECO_BUILD=$(ECO_BUILD) SLAB_LEF=$(SLAB_LEF) SLAB_GDS=$(SLAB_GDS) $(TOP_STAGE_LAYOUT) flow/eco/final.tcl \
	  > $(ECO_BUILD)/final.log 2>&1 || (tail -30 $(ECO_BUILD)/final.log; exit 1)

# TIMING OF THE ECO'D TOP
ECO_ROUTED_REPORTS = $(foreach mode,$(TOP_MODES),$(ECO_BUILD)/reports/$(mode).routed.rpt)
ECO_ROUTED_SPEFS = $(foreach mode,$(TOP_MODES),$(ECO_BUILD)/final.$(mode).spef)

eco-timing: $(ECO_ROUTED_REPORTS)
	cat $(ECO_ROUTED_REPORTS)

$(ECO_BUILD)/report.stamp: STAMP_FILES = $(TOP_SDC) $(SDC_HELPER) flow/top/corners.tcl flow/top/report.tcl flow/top/electrical.tcl \
  flow/top/port_reference.tcl flow/eco/report.tcl
$(ECO_BUILD)/report.stamp: STAMP_VARIABLES = TOP_MODES SLAB_VIEW_DIR $(KIT_SETTINGS)

$(ECO_ROUTED_REPORTS) $(ECO_ROUTED_SPEFS) &: $(ECO_BUILD)/final.gds $(ECO_BUILD)/report.stamp
	$(foreach mode,$(TOP_MODES),ECO_BUILD=$(ECO_BUILD) MODE=$(mode) $(TOP_STAGE_LAYOUT) flow/eco/report.tcl \
	  > $(ECO_BUILD)/report.$(mode).log 2>&1 || exit 1;)

# CLOCK TREE AND HOLD BUFFERS OF THE ECO'D TOP
eco-tree-report: $(ECO_BUILD)/reports/tree.rpt
	cat $<

$(ECO_BUILD)/reports/tree.rpt: $(ECO_BUILD)/final.gds $(ECO_ROUTED_SPEFS) flow/top/tree_report.tcl flow/top/tree_table.py
	rm -rf $(ECO_BUILD)/reports/tree
	mkdir -p $(ECO_BUILD)/reports/tree
	for corner in $(TREE_CORNERS); do \
	  CORNER=$$corner TREE_DB=$(ECO_BUILD)/final.odb TREE_SPEF=$(ECO_BUILD)/final.func.spef SLAB_VIEW_DIR=$(SLAB_VIEW_DIR) \
	    TREE_DIR=$(ECO_BUILD)/reports/tree $(LAYOUT) flow/top/tree_report.tcl > $(ECO_BUILD)/reports/tree/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/reports/tree/$$corner.log; exit 1; }; \
	done
	python3 flow/top/tree_table.py --tables $(ECO_BUILD)/reports/tree --def $(ECO_BUILD)/final.def --views $(SLAB_VIEW_DIR) \
	  --corners $(TREE_CORNERS) --out $@

eco-hold-report: $(ECO_BUILD)/reports/hold_buffers.rpt
	cat $<

$(ECO_BUILD)/reports/hold_buffers.rpt: $(ECO_BUILD)/final.gds $(ECO_ROUTED_SPEFS) flow/top/hold_report.tcl
	HOLD_DB=$(ECO_BUILD)/final.odb HOLD_SPEF=$(ECO_BUILD)/final.func.spef SLAB_VIEW_DIR=$(SLAB_VIEW_DIR) HOLD_REPORT=$@ \
	  $(LAYOUT) flow/top/hold_report.tcl > $(ECO_BUILD)/hold_report.log 2>&1 || (tail -20 $(ECO_BUILD)/hold_report.log; exit 1)

# SIGN-OFF OF THE ECO'D TOP
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth/$(TOP).v
	$(SIGNOFF) run signoff/$(ECO_TOP).toml -j $(TOP_SIGNOFF_JOBS) --record

STAGE_OUTPUTS += $(ECO_CONES)/cones.done $(ECO_BUILD)/5_route.odb $(ECO_BUILD)/final.gds $(ECO_ROUTED_REPORTS) $(ECO_ROUTED_SPEFS)

# OWN CHECKS OF THE ECO'D TOP
# The frozen top's checks, run on the ECO'd top with the 1.2 slab, each into a folder of its own.
.PHONY: eco-flat-timing eco-slab-hold eco-scan-enable-timing eco-equiv eco-checks base-figures base-figures-selftest

eco-flat-timing: $(ECO_ROUTED_SPEFS)
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO_BUILD)/flat FLAT_TOP_SPEF=$(ECO_BUILD)/final.func.spef \
	  FLAT_NETLISTS="TOP_NETLIST=$(ECO_BUILD)/final.v SLAB_NETLIST=$(SLAB_BUILD)/eco/$(SLAB).v"

eco-slab-hold: $(ECO_ROUTED_SPEFS)
	$(MAKE) --no-print-directory maps-slab-hold MAPS_TOP_BUILD=$(ECO_BUILD) MAPS_BUILD=$(ECO_BUILD)/maps

eco-scan-enable-timing: $(ECO_ROUTED_SPEFS)
	$(MAKE) --no-print-directory scan-enable-timing SCAN_EN_TOP_BUILD=$(ECO_BUILD) SCAN_EN_BUILD=$(ECO_BUILD)/scan_enable

# The ECO'd netlist against the patched RTL, with scan_en at 0
eco-equiv: slab-equiv-final $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth/$(TOP).v
	EQUIV_UNREAD_PINS="$(TOP_EQUIV_UNREAD)" EQUIV_OBSERVE="$(TOP_EQUIV_OBSERVE)" \
	$(EQUIV_RUN) $(TOP) $(EQUIV_BUILD)/$(ECO) $(ECO_BUILD)/final.v $(ECO_BUILD)/synth/stages scan_out "$(SS_LIBS) $(SLAB_LIB)" \
	  $(ECO_TOP_RTL)

ECO_OWN_CHECKS = check-scan check-reset check-slvt

eco-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory CHECK_STAGE=eco $$check || { echo "FAILED $$check on the ECO'd top"; status=1; }; \
	done; \
	exit $$status

# SAME BASE
# The base build's sign-off figures of both levels against those of the release 1.2 build (run clean-6), copied from
# the run table at that release.
BASE_FIGURES = runs/reports/signoff_clean6.csv

base-figures:
	python3 flow/eco/base_figures.py --expected $(BASE_FIGURES) --report $(SLAB)=$(SLAB_BUILD)/signoff/report.json \
	  $(TOP)=build/signoff/$(TOP)/report.json --out build/base_figures.txt

base-figures-selftest: flow/eco/base_figures.py flow/expect_failure.py
	mkdir -p build/selftest/base_figures
	sed 's/^$(TOP),setup_slack_ns,.*/$(TOP),setup_slack_ns,0.0300/' $(BASE_FIGURES) > build/selftest/base_figures/changed.csv
	grep -q '^$(TOP),setup_slack_ns,0.0300$$' build/selftest/base_figures/changed.csv
	python3 -c "import csv, json; rows = [row for row in csv.DictReader(open('$(BASE_FIGURES)')) if row['name'] == '$(TOP)']; \
	  json.dump({'verdict': 'PASS', 'figures': {row['figure']: float(row['value']) for row in rows}}, \
	  open('build/selftest/base_figures/report.json', 'w'))"
	python3 flow/eco/base_figures.py --expected $(BASE_FIGURES) --report $(TOP)=build/selftest/base_figures/report.json \
	  --out build/selftest/base_figures/same.txt
	python3 flow/expect_failure.py --name base_figures_changed --reason '^FAIL $(TOP): setup_slack_ns 0.03211 against 0.0300$$' \
	  --log build/selftest/base_figures/changed.log -- python3 flow/eco/base_figures.py \
	  --expected build/selftest/base_figures/changed.csv --report $(TOP)=build/selftest/base_figures/report.json \
	  --out build/selftest/base_figures/changed.txt

# FLAG MUTANTS
# Each mutant of the lines that the RTL patch adds, against the patched bench: run steep first, the other runs only
# for a survivor there.
ECO_FLAG_MUTANTS = $(ECO_BUILD)/flag_mutants
FLAG_MUTANTS = python3 flow/eco/flag_mutants.py --source $(ECO_SRC) --patch $(ECO_DIR)/rtl.patch \
  --simulate "$(BENCH_SIMULATE)" --program simulation/bench --jobs $(THREADS)

.PHONY: eco-flag-mutants eco-flag-mutants-selftest eco-image

eco-flag-mutants: $(ECO_SRC)/design.json
	$(FLAG_MUTANTS) --first +test=steep --work $(ECO_FLAG_MUTANTS)

# SEEN TO FAIL
# The frozen run workload alone has no steep ray, so the mutants that clear the flag must survive it.
eco-flag-mutants-selftest: $(ECO_SRC)/design.json flow/expect_failure.py
	mkdir -p $(ECO_FLAG_MUTANTS)/selftest
	python3 flow/expect_failure.py --name flag_mutants_workload_only --reason '^FAIL [0-9]+ of [0-9]+ mutants survived: ' \
	  --log $(ECO_FLAG_MUTANTS)/selftest/check.log -- $(FLAG_MUTANTS) --runs +test=workload \
	  --work $(ECO_FLAG_MUTANTS)/selftest

# PICTURE OF THE EAST END
# The ECO's cells in red among the frozen cells of the path scale, the FIFO and the output unit.
eco-image: doc/images/drr_top_eco1_east.png

doc/images/drr_top_eco1_east.png: $(ECO_BUILD)/final.gds flow/eco/east_map.py
	python3 flow/eco/east_map.py --def $(ECO_BUILD)/final.def --lef $(CELL_LEFS) $(SLAB_LEF) \
	  --cells $(ECO_BUILD)/reports/eco_cells.rpt --area 1030 0 1200 28 --scale 8 --out $@
