# ECO SCRIPTS
# The stages in flow/eco/ take a functional ECO onto a routed top: patched copies of the sources, their synthesis,
# the changed cones, the ECO on the routed database with sign-off's parasitics, fill and GDS. ECO 1 used them in
# release 1.3 and is in the sources since revision B, so no ECO is built here now; `git checkout v1.3` builds
# release 1.3 with its ECO. The self-test below needs no patch and stays in CI.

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
