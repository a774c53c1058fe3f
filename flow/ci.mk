# CONTINUOUS INTEGRATION
# Every step runs even after an earlier one fails, and the last line counts them.
.PHONY: ci ci-model ci-slab-function ci-top-function ci-slab-layout ci-top-layout ci-checks check-top-floorplan

ci-model:
	python3 -m pytest -q model

ci-slab-function:
	signoff run signoff/drr_slab.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

ci-top-function:
	signoff run signoff/drr_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# The slab's flow through placement stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or
# an open supply. The equivalence check then proves the placed netlist against the RTL.
ci-slab-layout: slab-place check-floorplan slab-equiv slab-early

ci-top-layout: top-place check-top-floorplan top-early

# A clean checkout's CI run has only the placed layouts, and every own check is also seen to fail on a bad input.
ci-checks:
	$(MAKE) --no-print-directory check-slvt check-scan check-reset check-spares check-selftest \
	  spares-selftest pins-selftest mbist-drop-selftest base-figures-selftest CHECK_STAGE=place

CI_STEPS = ci-model ci-slab-function ci-top-function ci-slab-layout ci-top-layout ci-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# TOP FLOORPLAN
# Row, channels, corridors, spine, port edges and layers of the placed top.
TOP_FLOORPLAN_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLAB_LEF)

check-top-floorplan: $(TOP_BUILD)/3_place.odb flow/check_top_floorplan.py flow/check_floorplan.py signoff/pending
	python3 flow/check_top_floorplan.py --def $(TOP_BUILD)/3_place.def --lef $(TOP_FLOORPLAN_LEFS) --block $(SLAB) \
	  --count 8 --channel-max 12 --corridor 8 12 --limits signoff/$(TOP).limits.toml \
	  --flow-script flow/top/floorplan.tcl --pending signoff/pending

# FULL SIGN-OFF
# Every level from its RTL to GDS, the slab's ECO round included, each level's whole sign-off run, flat timing, the
# paths from scan_en and the project's own checks, the spare cells' among them. The slab's sign-off runs while the top is laid out, since the top
# needs only the slab's views. Every step runs after a failure too, and the summary lists the verdicts and the steps
# that failed. It runs outside CI, and its failures are the next work.
SIGNOFF_SUMMARY = build/signoff_summary.txt
OWN_CHECKS = check-floorplan check-top-floorplan check-scan check-reset check-slvt check-spares check-pins slab-equiv-final \
  top-equiv

# DROP IN MBIST
# Sign-off's whole run judges power and drop in func. Its power and drop checks run once more in mbist at each level,
# through the configuration's power mode and workload variables, each into a folder of its own. The slab's workload is
# its bench's March test and the top's its MBIST test. A failed or missing check fails the step.
MBIST_DROP_SUMMARY = build/mbist_drop.txt

.PHONY: mbist-drop
mbist-drop:
	@mkdir -p build; status=0; \
	$(SIGNOFF) run signoff/$(SLAB).toml --only power,ir -D power_mode=mbist -D power_run=test=march -j $(THREADS) \
	  --out $(SLAB_BUILD)/signoff_mbist > build/slab_mbist_drop.log 2>&1 || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml --only power,ir -D power_mode=mbist -D power_run=test=mbist -j $(THREADS) \
	  --out $(TOP_BUILD)/signoff_mbist > build/top_mbist_drop.log 2>&1 || status=1; \
	tail -n 12 build/slab_mbist_drop.log build/top_mbist_drop.log; \
	python3 flow/mbist_drop.py --report $(SLAB)=$(SLAB_BUILD)/signoff_mbist/report.json \
	  $(TOP)=$(TOP_BUILD)/signoff_mbist/report.json --out $(MBIST_DROP_SUMMARY) || status=1; \
	exit $$status

# POWER SPLIT
# Sign-off's power in func at each level, split from its instance table into the macros' own views, the power added
# for each macro, the clock network, the spare cells and the logic. The top counts each slab as one macro.
POWER_SPLIT = build/power_split.txt

power-split:
	python3 flow/power_split.py --level $(SLAB) $(SLAB_BUILD)/signoff fakeram_256x64 1.5 \
	  --level $(TOP) build/signoff/$(TOP) $(SLAB) 0 --block $(TOP) $(SLAB) 8 $(SLAB_BUILD)/signoff --out $(POWER_SPLIT)

# The summary passes a report whose checks passed and fails each bad one.
MBIST_DROP_SELFTEST = build/selftest/mbist_drop

.PHONY: mbist-drop-selftest
mbist-drop-selftest: flow/mbist_drop.py flow/mbist_drop_cases.py flow/expect_failure.py
	rm -rf $(MBIST_DROP_SELFTEST)
	python3 flow/mbist_drop_cases.py --out $(MBIST_DROP_SELFTEST)
	python3 flow/mbist_drop.py --report good=$(MBIST_DROP_SELFTEST)/good.json --out $(MBIST_DROP_SELFTEST)/good.txt
	python3 flow/expect_failure.py --name mbist_drop_ir_failed --reason '^FAIL bad ir fail' \
	  --log $(MBIST_DROP_SELFTEST)/ir_failed.log -- python3 flow/mbist_drop.py \
	  --report bad=$(MBIST_DROP_SELFTEST)/ir_failed.json --out $(MBIST_DROP_SELFTEST)/ir_failed.txt
	python3 flow/expect_failure.py --name mbist_drop_no_power --reason 'check power is missing' \
	  --log $(MBIST_DROP_SELFTEST)/no_power.log -- python3 flow/mbist_drop.py \
	  --report bad=$(MBIST_DROP_SELFTEST)/no_power.json --out $(MBIST_DROP_SELFTEST)/no_power.txt
	python3 flow/expect_failure.py --name mbist_drop_no_figure --reason 'figures ir_drop_pct are missing' \
	  --log $(MBIST_DROP_SELFTEST)/no_figure.log -- python3 flow/mbist_drop.py \
	  --report bad=$(MBIST_DROP_SELFTEST)/no_figure.json --out $(MBIST_DROP_SELFTEST)/no_figure.txt
	python3 flow/expect_failure.py --name mbist_drop_missing --reason 'missing report' \
	  --log $(MBIST_DROP_SELFTEST)/missing.log -- python3 flow/mbist_drop.py \
	  --report bad=$(MBIST_DROP_SELFTEST)/absent.json --out $(MBIST_DROP_SELFTEST)/missing.txt

.PHONY: signoff power-split
signoff:
	@mkdir -p build; start=$$(date +%s); failed=""; \
	commit="$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	step() { echo "== $$1 ($$(date +%H:%M:%S))"; shift; "$$@"; }; \
	step "slab layout" $(MAKE) --no-print-directory slab-eco slab-views || failed="$$failed slab-layout"; \
	( $(MAKE) --no-print-directory slab-signoff > build/slab_signoff.log 2>&1 ) & slab_run=$$!; \
	step "top layout" $(MAKE) --no-print-directory top-final top-timing top-hold-report top-tree-report || failed="$$failed top-layout"; \
	wait $$slab_run || failed="$$failed slab-signoff"; \
	tail -n 40 build/slab_signoff.log; \
	step "top sign-off" $(MAKE) --no-print-directory top-signoff > build/top_signoff.log 2>&1 || failed="$$failed top-signoff"; \
	tail -n 40 build/top_signoff.log; \
	step "mbist drop" $(MAKE) --no-print-directory mbist-drop || failed="$$failed mbist-drop"; \
	step "flat timing" $(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	step "slab pin hold" $(MAKE) --no-print-directory maps-slab-hold || failed="$$failed slab-pin-hold"; \
	step "power split" $(MAKE) --no-print-directory power-split || failed="$$failed power-split"; \
	step "scan enable timing" $(MAKE) --no-print-directory scan-enable-timing || failed="$$failed scan-enable-timing"; \
	for check in $(OWN_CHECKS); do \
	  step "$$check" $(MAKE) --no-print-directory CHECK_STAGE=final $$check || failed="$$failed $$check"; \
	done; \
	{ echo "commit $$commit"; \
	  echo "wall time $$(( ($$(date +%s) - start) / 60 )) min"; \
	  grep -h '^SIGNOFF' build/slab_signoff.log build/top_signoff.log; \
	  cat $(MBIST_DROP_SUMMARY) 2>/dev/null; \
	  cat $(FLAT_BUILD)/summary.txt 2>/dev/null; \
	  grep -h ' scan_en endpoints' $(SCAN_EN_BUILD)/summary.txt 2>/dev/null; \
	  cat $(POWER_SPLIT) 2>/dev/null; \
	  echo "failed steps:$${failed:- none}"; } | tee $(SIGNOFF_SUMMARY); \
	test -z "$$failed"
