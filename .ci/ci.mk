# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them. The steps call
# make again with this file named, so that the top Makefile may include it or not.
ifndef CI_STEPS

CI_DIR := build/ci
CI_FIRST_STEPS := ci-bench-copy-1.2 ci-src-1.4
CI_PARALLEL_STEPS := ci-function ci-function-eco ci-function-1.2 ci-function-1.4
CI_LAST_STEPS := ci-design-1.3 ci-context-eco ci-reset ci-reset-eco ci-reset-1.2 ci-reset-1.4 ci-end-sequence-1.4 ci-place ci-equivalence ci-early ci-floorplan ci-scan
CI_STEPS := $(CI_FIRST_STEPS) $(CI_PARALLEL_STEPS) $(CI_LAST_STEPS)
CI_MAKE := $(MAKE) --no-print-directory -f Makefile -f .ci/ci.mk

# The layout runs in a folder of its own, so that CI leaves the working flow alone.
CI_FLOW := $(CI_DIR)/flow

.PHONY: ci $(CI_STEPS)

# The releases' function steps run side by side, each with its own log, once the patched copies
# are built, at 14 threads in all.
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_FIRST_STEPS); do \
	  echo "== $$step"; \
	  if $(CI_MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(CI_PARALLEL_STEPS); do \
	  rm -f $(CI_DIR)/$$step.status; \
	  { $(CI_MAKE) $$step > $(CI_DIR)/$$step.log 2>&1; echo $$? > $(CI_DIR)/$$step.status; } & \
	done; \
	wait; \
	for step in $(CI_PARALLEL_STEPS); do \
	  echo "== $$step"; cat $(CI_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2> /dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(CI_LAST_STEPS); do \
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

# Release 1.2's copy is built after release 1.1's, and make fails where its testbench, model
# or vectors differ from release 1.1's copy.
ci-bench-copy-1.2:
	$(CI_MAKE) eco-src ECO=1.2
	$(CI_MAKE) bench-copy-check ECO=1.2

ci-function-1.2:
	signoff run signoff/kilauea_upt_1.2.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_1.2 -j 4

# Release 1.3 has release 1.2's RTL, bench and vectors, so its bench, coverage and mutant runs
# are those of ci-function-1.2. Its own configuration is checked against the lock and its design.
ci-design-1.3:
	signoff run signoff/kilauea_upt_1.3.toml --only lock,design --out $(CI_DIR)/design_1.3 -j 2

# Release 1.4's RTL and bench are its own patched copy, with the test-mode window in one run.
# The copy is built before the function steps start, since they run side by side.
ci-src-1.4:
	$(CI_MAKE) eco-src ECO=1.4

ci-function-1.4:
	signoff run signoff/kilauea_upt_1.4.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_1.4 -j 2

ci-context-eco:
	$(CI_MAKE) context-bench ECO=1

ci-reset:
	$(CI_MAKE) reset-check-rtl

ci-reset-eco:
	$(CI_MAKE) reset-check-rtl ECO=1

ci-reset-1.2:
	$(CI_MAKE) reset-check-rtl ECO=1.2

ci-reset-1.4:
	$(CI_MAKE) reset-check-rtl ECO=1.4

ci-end-sequence-1.4:
	$(CI_MAKE) end-sequence-check ECO=1.4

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
