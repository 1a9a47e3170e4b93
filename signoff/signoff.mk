# SIGN-OFF
# A clean checkout is built to GDS and its views, then the sign-off command and the project's own
# checks run on that layout. Every step runs even after a failure, and the last line counts them.
SIGNOFF_STEPS := signoff-run scan-check reset-check clock-report gray-report check-views vt-mix check-floorplan

.PHONY: signoff signoff-run gray-report model

signoff: finish views
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=build/flow/6_final.v RESET_NETLIST=build/flow/6_final.v; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "== $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A release is signed off with SIGNOFF_FLAGS=--release, which applies the release bars.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/kilauea_upt.toml $(SIGNOFF_FLAGS) -j 8

# The Gray-bus report reads the parasitics that the flow extracted from the final layout, at both
# corners, so that it never falls back to the placement's wire estimate. It goes with the views.
gray-report: build/flow/6_final.ss.spef build/flow/6_final.ff.spef
	mkdir -p build/flow/views
	GRAY_DEF=build/flow/6_final.def GRAY_SPEF_SS=build/flow/6_final.ss.spef GRAY_SPEF_FF=build/flow/6_final.ff.spef \
	  GRAY_REPORT=build/flow/views/gray_bus_report.txt openroad -exit -threads 4 scripts/gray_bus_report.tcl
	cat build/flow/views/gray_bus_report.txt

# The two Murphi models of the context store run outside CI.
model:
	formal/run_models.sh
