# SIGN-OFF
# A clean checkout builds the layout to GDS and its views. The sign-off command and the
# project's own checks then run on it side by side, the spare-cell report included. Every step
# runs even after a failure, and the last line counts them. A release is release:ECO:results,
# and the scheduler also takes several, each built on the one before.
SIGNOFF_CHECKS := scan-check reset-check clock-report gray-report crossing-order check-views vt-mix check-floorplan
SIGNOFF_RELEASES := 2.0::build/flow
SPARE_RELEASES := 2.0

# THREADS
# The build takes the flow's eight threads. The first sign-off slot waits for the layout and
# then runs at -j 8, which took up to 19 GB, beside the own checks at four threads each, one
# at a time. The second slot finds nothing left to claim.
SIGNOFF_BUILD_THREADS := 8
SIGNOFF_SLOT1_JOBS := 8
SIGNOFF_SLOT2_JOBS := 8
SIGNOFF_CHECK_THREADS := 4

# Each step writes its own log under SIGNOFF_LOGS, and schedule.log there holds the start and
# end of every step.
SIGNOFF_LOGS := build/schedule
SIGNOFF_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff signoff-run gray-report model

signoff:
	@SIGNOFF_RELEASES="$(SIGNOFF_RELEASES)" SPARE_RELEASES="$(SPARE_RELEASES)" SIGNOFF_CHECKS="$(SIGNOFF_CHECKS)" \
	  SIGNOFF_BUILD_THREADS=$(SIGNOFF_BUILD_THREADS) SIGNOFF_SLOT1_JOBS=$(SIGNOFF_SLOT1_JOBS) \
	  SIGNOFF_SLOT2_JOBS=$(SIGNOFF_SLOT2_JOBS) SIGNOFF_CHECK_THREADS=$(SIGNOFF_CHECK_THREADS) \
	  SIGNOFF_LOGS=$(SIGNOFF_LOGS) SIGNOFF_MAKE="$(SIGNOFF_MAKE)" sh scripts/signoff_schedule.sh

# A release is signed off with SIGNOFF_FLAGS=--release, which applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

SIGNOFF_CONFIG := signoff/kilauea_upt.toml

signoff-run: bench-src
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# The Gray-bus report reads the parasitics that the flow extracted from the final layout, at both
# corners, so that it never falls back to the placement's wire estimate. It goes with the views.
GRAY_THREADS ?= 4

gray-report: $(FLOW_RESULTS)/6_final.ss.spef $(FLOW_RESULTS)/6_final.ff.spef
	mkdir -p $(FLOW_RESULTS)/views
	GRAY_DEF=$(FLOW_RESULTS)/6_final.def GRAY_SPEF_SS=$(FLOW_RESULTS)/6_final.ss.spef GRAY_SPEF_FF=$(FLOW_RESULTS)/6_final.ff.spef \
	  GRAY_REPORT=$(FLOW_RESULTS)/views/gray_bus_report.txt openroad -exit -threads $(GRAY_THREADS) scripts/gray_bus_report.tcl
	cat $(FLOW_RESULTS)/views/gray_bus_report.txt

# The ordered crossings of the specification, with the margin of each pair on the final layout,
# one corner a session. A pair without margin, or without a path, fails the report.
CROSSING_THREADS ?= 4
.PHONY: crossing-order

crossing-order: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.ss.spef $(FLOW_RESULTS)/6_final.ff.spef
	@mkdir -p $(FLOW_RESULTS)/views $(FLOW_RESULTS)/logs
	@rm -f $(FLOW_RESULTS)/views/crossing_order_report.txt $(FLOW_RESULTS)/crossing_order_*.txt
	@status=0; for corner in ss ff; do \
	  FLOW_CORNERS=$$corner CROSSING_ORDER_REPORT=$(FLOW_RESULTS)/crossing_order_$$corner.txt \
	    $(PNR) -exit -threads $(CROSSING_THREADS) scripts/crossing_order_report.tcl \
	    > $(FLOW_RESULTS)/logs/crossing_order_$$corner.log 2>&1 || status=1; \
	  if [ -s $(FLOW_RESULTS)/crossing_order_$$corner.txt ]; then \
	    cat $(FLOW_RESULTS)/crossing_order_$$corner.txt >> $(FLOW_RESULTS)/views/crossing_order_report.txt; \
	  else \
	    status=1; echo "crossing order report at $$corner failed to run" >> $(FLOW_RESULTS)/views/crossing_order_report.txt; \
	    tail -5 $(FLOW_RESULTS)/logs/crossing_order_$$corner.log; \
	  fi; \
	done; \
	grep -E "^(ss|ff) " $(FLOW_RESULTS)/views/crossing_order_report.txt; \
	echo "crossing order $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# The two Murphi models of the context store run outside CI.
model:
	formal/run_models.sh
