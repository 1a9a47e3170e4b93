# SIGN-OFF
# A clean checkout builds release 1.0 to GDS and its views, then releases 1.1, 1.2 and 1.3, each
# as an ECO on the layout of the one before. The sign-off command and the project's own checks
# run on each layout in turn, and the spare-cell report on each layout that holds spares. Every
# step runs even after a failure, and the last line counts them. Each release is
# release:ECO:results.
SIGNOFF_STEPS := signoff-run scan-check reset-check clock-report gray-report check-views vt-mix check-floorplan
SIGNOFF_RELEASES := 1.0::build/flow 1.1:1:build/eco/flow 1.2:1.2:build/eco12/flow 1.3:1.3:build/eco13/flow
SPARE_RELEASES := 1.3

.PHONY: signoff signoff-run gray-report model

signoff:
	@passed=0; failed=0; \
	for release in $(SIGNOFF_RELEASES); do \
	  results=$${release##*:}; eco=$$(echo $$release | cut -d: -f2); \
	  echo "== release $${release%%:*}: layout and views"; \
	  if ! $(MAKE) --no-print-directory finish views ECO=$$eco; then \
	    failed=$$((failed + 1)); echo "== release $${release%%:*}: build failed"; continue; \
	  fi; \
	  steps="$(SIGNOFF_STEPS)"; \
	  case " $(SPARE_RELEASES) " in *" $${release%%:*} "*) steps="$$steps spare-report";; esac; \
	  for step in $$steps; do \
	    echo "== release $${release%%:*}: $$step"; \
	    if $(MAKE) --no-print-directory $$step ECO=$$eco SCAN_NETLIST=$$results/6_final.v RESET_NETLIST=$$results/6_final.v; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); echo "== release $${release%%:*}: $$step failed"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A release is signed off with SIGNOFF_FLAGS=--release, which applies the release bars.
SIGNOFF_FLAGS ?=

SIGNOFF_CONFIG := signoff/kilauea_upt$(if $(ECO),$(if $(filter 1.2 1.3,$(ECO)),_$(ECO),_eco)).toml

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j 8

# The Gray-bus report reads the parasitics that the flow extracted from the final layout, at both
# corners, so that it never falls back to the placement's wire estimate. It goes with the views.
gray-report: $(FLOW_RESULTS)/6_final.ss.spef $(FLOW_RESULTS)/6_final.ff.spef
	mkdir -p $(FLOW_RESULTS)/views
	GRAY_DEF=$(FLOW_RESULTS)/6_final.def GRAY_SPEF_SS=$(FLOW_RESULTS)/6_final.ss.spef GRAY_SPEF_FF=$(FLOW_RESULTS)/6_final.ff.spef \
	  GRAY_REPORT=$(FLOW_RESULTS)/views/gray_bus_report.txt openroad -exit -threads 4 scripts/gray_bus_report.tcl
	cat $(FLOW_RESULTS)/views/gray_bus_report.txt

# The two Murphi models of the context store run outside CI.
model:
	formal/run_models.sh
