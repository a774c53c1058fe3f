# CONTINUOUS INTEGRATION
# Every step runs even after an earlier one fails, and the last line counts them.
.PHONY: ci ci-model ci-slab-function ci-top-function ci-slab-layout ci-top-layout ci-checks

ci-model:
	python3 -m pytest -q model

ci-slab-function:
	signoff run signoff/drr_slab.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

ci-top-function:
	signoff run signoff/drr_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# The slab's flow through placement stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or
# an open supply. The equivalence check then proves the placed netlist against the RTL.
ci-slab-layout: slab-place check-floorplan slab-equiv slab-early

ci-top-layout: top-place top-early

ci-checks: check-slvt check-scan check-reset

CI_STEPS = ci-model ci-slab-function ci-top-function ci-slab-layout ci-top-layout ci-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
