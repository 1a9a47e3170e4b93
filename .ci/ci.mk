# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them. The steps call
# make again with this file named, so that the top Makefile may include it or not.
ifndef CI_STEPS

CI_DIR := build/ci
CI_STEPS := ci-function ci-function-eco ci-context-eco ci-reset ci-reset-eco ci-place ci-equivalence ci-early ci-floorplan ci-scan
CI_MAKE := $(MAKE) --no-print-directory -f Makefile -f .ci/ci.mk

# The layout runs in a folder of its own, so that CI leaves the working flow alone.
CI_FLOW := $(CI_DIR)/flow

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(CI_MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/kilauea_upt.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j 4

# Release 1.1's RTL and bench are the patched copy that make ECO=1 eco-src writes.
ci-function-eco:
	$(CI_MAKE) eco-src ECO=1
	signoff run signoff/kilauea_upt_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_eco -j 4

ci-context-eco:
	$(CI_MAKE) context-bench ECO=1

ci-reset:
	$(CI_MAKE) reset-check-rtl

ci-reset-eco:
	$(CI_MAKE) reset-check-rtl ECO=1

ci-place:
	$(CI_MAKE) place FLOW_RESULTS=$(CI_FLOW)

ci-equivalence:
	$(CI_MAKE) equivalence-placed PLACED_NETLIST=$(CI_FLOW)/3_place.v

ci-early:
	signoff run signoff/kilauea_upt.toml --early $(CI_FLOW)/3_place.def --out $(CI_DIR)/early -j 4

ci-floorplan:
	$(CI_MAKE) check-floorplan FLOW_RESULTS=$(CI_FLOW)

ci-scan:
	$(CI_MAKE) scan-check SCAN_NETLIST=$(CI_FLOW)/3_place.v

endif
