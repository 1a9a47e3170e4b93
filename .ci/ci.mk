# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them. The steps call
# make again with this file named, so that the top Makefile may include it or not.
ifndef CI_STEPS

CI_DIR := build/ci
CI_FIRST_STEPS := ci-src
CI_PARALLEL_STEPS := ci-function ci-place
CI_LAST_STEPS := ci-context ci-reset ci-end-sequence ci-equivalence ci-early ci-floorplan ci-scan
CI_STEPS := $(CI_FIRST_STEPS) $(CI_PARALLEL_STEPS) $(CI_LAST_STEPS)
CI_MAKE := $(MAKE) --no-print-directory -f Makefile -f .ci/ci.mk

# The layout runs in a folder of its own, so that CI leaves the working flow alone.
CI_FLOW := $(CI_DIR)/flow

.PHONY: ci $(CI_STEPS)

# The function step and the placement run side by side, each with its own log, once the bench
# copy is built, at 14 threads in all.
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

# The bench, its model and its vectors are the patched copy that make bench-src writes.
ci-src:
	$(CI_MAKE) bench-src

ci-function:
	signoff run signoff/kilauea_upt.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j 8

ci-place:
	$(CI_MAKE) place FLOW_RESULTS=$(CI_FLOW) FLOW_THREADS=6

ci-context:
	$(CI_MAKE) context-bench

ci-reset:
	$(CI_MAKE) reset-check-rtl

ci-end-sequence:
	$(CI_MAKE) end-sequence-check

ci-equivalence:
	$(CI_MAKE) equivalence-placed PLACED_NETLIST=$(CI_FLOW)/3_place.v

ci-early:
	signoff run signoff/kilauea_upt.toml --early $(CI_FLOW)/3_place.def --out $(CI_DIR)/early -j 4

ci-floorplan:
	$(CI_MAKE) check-floorplan FLOW_RESULTS=$(CI_FLOW) CHECK_STAGES="1_floorplan 3_place"

ci-scan:
	$(CI_MAKE) scan-check SCAN_NETLIST=$(CI_FLOW)/3_place.v

endif
