# SIGN-OFF
# A clean checkout builds release 1.0 to GDS and its views, then releases 1.1 to 1.4, each as an
# ECO on the layout of the one before. Once a release is built, the sign-off command and the
# project's own checks run on it beside the next build, and the spare-cell report on each
# layout that holds spares. Every step runs even after a failure, and the last line counts
# them. Each release is release:ECO:results.
SIGNOFF_CHECKS := scan-check reset-check clock-report gray-report check-views vt-mix check-floorplan
SIGNOFF_RELEASES := 1.0::build/flow 1.1:1:build/eco/flow 1.2:1.2:build/eco12/flow 1.3:1.3:build/eco13/flow \
                    1.4:1.4:build/eco14/flow
SPARE_RELEASES := 1.3 1.4

# THREADS
# The builds keep the flow's eight threads. The first sign-off slot runs beside them from the
# first layout on, and the second takes their threads once the last layout is built, so that
# no more than 14 threads are asked for at a time. A sign-off at -j 8 took up to 19 GB and one
# at -j 4 should take about 16 GB, which leaves room for the checks on a 47 GB machine. The own
# checks run one at a time, in release order.
SIGNOFF_BUILD_THREADS := 8
SIGNOFF_SLOT1_JOBS := 4
SIGNOFF_SLOT2_JOBS := 8
SIGNOFF_CHECK_THREADS := 2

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

SIGNOFF_CONFIG := signoff/kilauea_upt$(if $(ECO),$(if $(filter 1.2 1.3 1.4,$(ECO)),_$(ECO),_eco)).toml

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# The Gray-bus report reads the parasitics that the flow extracted from the final layout, at both
# corners, so that it never falls back to the placement's wire estimate. It goes with the views.
GRAY_THREADS ?= 4

gray-report: $(FLOW_RESULTS)/6_final.ss.spef $(FLOW_RESULTS)/6_final.ff.spef
	mkdir -p $(FLOW_RESULTS)/views
	GRAY_DEF=$(FLOW_RESULTS)/6_final.def GRAY_SPEF_SS=$(FLOW_RESULTS)/6_final.ss.spef GRAY_SPEF_FF=$(FLOW_RESULTS)/6_final.ff.spef \
	  GRAY_REPORT=$(FLOW_RESULTS)/views/gray_bus_report.txt openroad -exit -threads $(GRAY_THREADS) scripts/gray_bus_report.tcl
	cat $(FLOW_RESULTS)/views/gray_bus_report.txt

# The two Murphi models of the context store run outside CI.
model:
	formal/run_models.sh
