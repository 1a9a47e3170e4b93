# LATER RELEASES
# With ECO set, make works on a later release's layout. ECO=1 (or 1.1) is release 1.1, an ECO on
# release 1.0's routed database built in build/eco from the patches in eco/. ECO=1.2 is release
# 1.2, an ECO on release 1.1's routed database built in build/eco12 from the patches in eco/1.2/
# applied after release 1.1's. ECO=1.3 is release 1.3, spare cells added to release 1.2's routed
# database in build/eco13, with release 1.2's RTL and netlist. ECO=1.4 is release 1.4, a metal
# ECO on release 1.3's layout in build/eco14, whose RTL is release 1.2's with the patches in
# eco/1.4/ applied after. Each earlier release is built as before.
ECO ?=
FLOW_VT_FLAVOURS := L SL
ifeq ($(ECO),1.2)
FLOW_RESULTS := build/eco12/flow
DESIGN_JSON  := eco/1.2/design.json
SYNTH_DIR    := build/eco12/synth
VIEWS_DIR    := views/1.2
FLOW_VT_FLAVOURS := L SL R
else ifeq ($(ECO),1.3)
FLOW_RESULTS := build/eco13/flow
DESIGN_JSON  := eco/1.2/design.json
SYNTH_DIR    := build/eco12/synth
VIEWS_DIR    := views/1.3
FLOW_VT_FLAVOURS := L SL R
else ifeq ($(ECO),1.4)
FLOW_RESULTS := build/eco14/flow
DESIGN_JSON  := eco/1.4/design.json
SYNTH_DIR    := build/eco14/synth
VIEWS_DIR    := views/1.4
FLOW_VT_FLAVOURS := L SL R
else ifneq ($(ECO),)
FLOW_RESULTS := build/eco/flow
DESIGN_JSON  := eco/design.json
SYNTH_DIR    := build/eco/synth
VIEWS_DIR    := views/1.1
endif
export FLOW_VT_FLAVOURS

FLOW_RESULTS ?= build/flow
VIEWS_DIR    ?= views

include tools/tools.mk
include tools/checks.mk
include .ci/ci.mk
include signoff/signoff.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_NETLIST ?= build/synth/kilauea_upt.v
FLOW_SDC     ?= constraints/flow.sdc
FLOW_THREADS ?= 8
PYTHON_EXE   ?= python3

export PLATFORM_DIR FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_THREADS

R := $(FLOW_RESULTS)
COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)

.PHONY: floorplan pdn place cts route finish views flow eco check-floorplan check-views path-report clock-report vt-mix picture clean-flow FORCE

flow: views
floorplan: $(R)/1_floorplan.odb
pdn: $(R)/2_pdn.odb
place: $(R)/3_place.odb
cts: $(R)/4_cts.odb
route: $(R)/5_route.odb
finish: $(R)/6_final.gds
views: $(R)/views/kilauea_upt.lef $(R)/views/kilauea_upt_func.sdc $(R)/views/kilauea_upt_shift.sdc
eco: $(R)/7_eco.odb

FORCE:

# INPUT STAMPS
# A stage reruns when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when one differs, so make sees a new date only then. The makes that make
# signoff runs side by side hash the same stamps of earlier releases, so each writes its hashes
# to a file of its own, named by its shell's process.
$(R)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R)/views.inputs: $(COMMON) flow/views.tcl $(R)/6_final.odb

# STAGES
# A stage is run as stage,log name and, where a script takes them, environment settings.
define stage
	@mkdir -p $(R)/logs
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); \
	if $(3) $(PNR) -exit flow/$(1).tcl > $(R)/logs/$(2).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -25 $(R)/logs/$(2).log; echo "$(1): failed, see $(R)/logs/$(2).log"; exit 1; \
	fi
endef

# PARASITICS
# The router's own extraction reads about 10% more wire capacitance than OpenROAD's from the same
# rules, which is what sign-off runs. Each finished stage is therefore extracted by OpenROAD from
# its DEF and then timed by the router on those parasitics.
define extraction
	@echo "$(1) extraction: started $$(date +%T)"
	@EXTRACT_STAGE=$(1) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(R)/logs/$(1)_extract.log 2>&1 \
	  || { tail -25 $(R)/logs/$(1)_extract.log; echo "$(1) extraction: failed, see $(R)/logs/$(1)_extract.log"; exit 1; }
	@EXTRACT_STAGE=$(1) $(PNR) -exit flow/report.tcl > $(R)/logs/$(1)_report.log 2>&1 \
	  || { tail -25 $(R)/logs/$(1)_report.log; echo "$(1) report: failed, see $(R)/logs/$(1)_report.log"; exit 1; }
	@grep -E "^(worst slack|tns)" $(R)/logs/$(1)_report.log
endef

# RELEASE 1.0 STAGES
ifeq ($(ECO),)
$(R)/1_floorplan.inputs: $(COMMON) flow/floorplan.tcl flow/scan.tcl $(FLOW_NETLIST)
$(R)/2_pdn.inputs: $(COMMON) flow/pdn.tcl $(R)/1_floorplan.odb
$(R)/3_place.inputs: $(COMMON) flow/place.tcl flow/scan.tcl $(R)/2_pdn.odb
$(R)/4_cts.inputs: $(COMMON) flow/cts.tcl $(R)/3_place.odb
$(R)/5_route.inputs: $(COMMON) flow/route.tcl $(R)/4_cts.odb
$(R)/6_final.inputs: $(COMMON) flow/finish.tcl flow/extract.tcl flow/report.tcl scripts/merge_gds.py $(R)/5_route.odb

$(R)/1_floorplan.odb: $(R)/1_floorplan.inputs
	$(call stage,floorplan,1_floorplan)

$(R)/2_pdn.odb: $(R)/2_pdn.inputs
	$(call stage,pdn,2_pdn)

$(R)/3_place.odb: $(R)/3_place.inputs
	$(call stage,place,3_place)

$(R)/4_cts.odb: $(R)/4_cts.inputs
	$(call stage,cts,4_cts)

$(R)/5_route.odb: $(R)/5_route.inputs
	$(call stage,route,5_route)

$(R)/6_final.odb: $(R)/6_final.inputs
	$(call stage,finish,6_final)
	$(call extraction,6_final)
else ifeq ($(ECO),1.2)
include eco/1.2/eco.mk
else ifeq ($(ECO),1.3)
include eco/1.3/eco.mk
else ifeq ($(ECO),1.4)
include eco/1.4/eco.mk
else
include eco/eco.mk
endif

$(R)/6_final.gds: $(R)/6_final.odb
	$(PYTHON_EXE) scripts/merge_gds.py $(R)/6_final.def $@

# VIEWS
# Each timing model is written in a session of its own: with several corners loaded, the fast
# model takes the slow corner's clock-to-output. Older models are removed first, so that none
# of another name is left for the sign-off to compare.
VIEW_MODELS := func_ss func_tt func_ff shift_ss shift_ff
VIEW_FILES := kilauea_upt.lef $(foreach model,$(VIEW_MODELS),kilauea_upt_$(model).lib) \
              kilauea_upt_func.sdc kilauea_upt_shift.sdc

$(R)/views/kilauea_upt.lef: $(R)/views.inputs
	@mkdir -p $(R)/views $(R)/logs
	@rm -f $(R)/views/*.lib
	@for model in $(VIEW_MODELS); do \
	  echo "views: $$model"; \
	  VIEWS_MODE=$${model%_*} FLOW_CORNERS=$${model#*_} $(PNR) -exit flow/views.tcl > $(R)/logs/views_$$model.log 2>&1 \
	    || { tail -25 $(R)/logs/views_$$model.log; exit 1; }; \
	done

# The interface constraints carry the mean insertion of each clock from the clock report.
$(R)/views/kilauea_upt_%.sdc: scripts/interface_constraints.tcl $(wildcard constraints/*.sdc) \
                              $(R)/views/clock_ss.rpt $(R)/views/clock_ff.rpt
	tclsh scripts/interface_constraints.tcl $* $(R)/views/clock_insertion_ss.tsv $(R)/views/clock_insertion_ff.tsv > $@.new
	mv $@.new $@

# The views folder of the repository holds what the top needs of a release. Netlist, parasitics
# and reports stay in the build.
.PHONY: views-commit
views-commit: views
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(R)/views/,$(VIEW_FILES)) $(VIEWS_DIR)/

# An ECO round repairs timing on the extracted final layout and writes 7_eco beside it.
$(R)/7_eco.inputs: $(COMMON) flow/eco.tcl flow/extract.tcl flow/report.tcl $(R)/6_final.odb
$(R)/7_eco.odb: $(R)/7_eco.inputs
	$(call stage,eco,7_eco)
	$(call extraction,7_eco)

# CHECKS AND PICTURES
CHECK_STAGES ?= $(if $(ECO),6_final,1_floorplan 3_place)
check-floorplan: $(foreach stage,$(CHECK_STAGES),$(R)/$(stage).odb)
	for stage in $(CHECK_STAGES); do CHECK_STAGE=$$stage $(PNR) -exit scripts/check_floorplan.tcl || exit 1; done

# The clock report of the final layout goes with the views. A clock over its limits still gets its
# report there, so that the views can be written, and fails clock-report instead.
$(R)/views/clock_%.rpt: $(R)/6_final.odb scripts/clock_report.tcl
	@mkdir -p $(@D) $(R)/logs
	@rm -f $(R)/clock_$*.rpt
	@FLOW_CORNERS=$* REPORT_STAGE=6_final $(PNR) -exit scripts/clock_report.tcl > $(R)/logs/clock_$*.log 2>&1 \
	  || test -s $(R)/clock_$*.rpt || { tail -15 $(R)/logs/clock_$*.log; exit 1; }
	cp $(R)/clock_$*.rpt $(R)/clock_insertion_$*.tsv $(@D)/

REPORT_STAGE ?= 6_final
ifeq ($(REPORT_STAGE),6_final)
clock-report: $(R)/views/clock_ss.rpt $(R)/views/clock_ff.rpt
	@cat $^
	@! grep -q " over " $^
else
clock-report: $(R)/$(REPORT_STAGE).odb
	for corner in ss ff; do \
	  FLOW_CORNERS=$$corner REPORT_STAGE=$(REPORT_STAGE) $(PNR) -exit scripts/clock_report.tcl > $(R)/logs/clock_$$corner.log 2>&1 \
	    || { tail -15 $(R)/logs/clock_$$corner.log; exit 1; }; \
	  cat $(R)/clock_$$corner.rpt; \
	done
endif

# SPARE CELLS
# The spare report reads the layout and the cluster plan that the ECO wrote beside it. A report
# that finds a fault is still written and printed.
SPARE_STAGE ?= 6_final
.PHONY: spare-report
spare-report: $(R)/$(SPARE_STAGE).odb scripts/spare_report.tcl
	@mkdir -p $(R)/logs
	@rm -f $(R)/spare_report.txt
	@SPARE_STAGE=$(SPARE_STAGE) $(PNR) -exit scripts/spare_report.tcl > $(R)/logs/spare_report.log 2>&1; status=$$?; \
	  if [ -s $(R)/spare_report.txt ]; then cat $(R)/spare_report.txt; else tail -15 $(R)/logs/spare_report.log; status=1; fi; \
	  exit $$status

# MACRO ENABLE PINS
# Setup and hold on each macro's CE pin in both modes, one mode and corner a session. The
# report gives setup at SS and hold at FF.
CE_SESSIONS := func:ss func:ff shift:ss shift:ff
.PHONY: ce-report
ce-report: $(R)/6_final.odb scripts/ce_pin_report.tcl
	@mkdir -p $(R)/logs
	@rm -f $(R)/ce_pin_report.txt
	@for session in $(CE_SESSIONS); do \
	  name=$$(echo $$session | tr : _); \
	  CE_MODE=$${session%:*} FLOW_CORNERS=$${session#*:} FLOW_THREADS=2 $(PNR) -exit scripts/ce_pin_report.tcl \
	    > $(R)/logs/ce_pins_$$name.log 2>&1 || { tail -15 $(R)/logs/ce_pins_$$name.log; exit 1; }; \
	done
	@{ printf "%-6s %-3s %-7s %10s %10s  %s\n" mode pvt macro "setup ps" "hold ps" driver; \
	  for session in $(CE_SESSIONS); do cat $(R)/ce_pins_$$(echo $$session | tr : _).txt; done; } > $(R)/ce_pin_report.txt
	@cat $(R)/ce_pin_report.txt

# Each timing model against the routed block: a few ports' arcs in the model and the same paths
# timed on the block with its parasitics.
check-views: views
	@status=0; CHECK_VIEWS_WORK=$(R)/check_views sta -no_init -exit -threads 2 scripts/check_views.tcl > $(R)/views/check_views.txt 2>&1 || status=1; \
	  cat $(R)/views/check_views.txt; exit $$status

# WORST PATHS
# One session for each mode and corner: setup at SS, hold at FF.
PATH_SESSIONS := func:ss func:ff shift:ss shift:ff

path-report: $(R)/6_final.odb
	@mkdir -p $(R)/logs
	@for session in $(PATH_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  PATH_MODE=$$mode FLOW_CORNERS=$$corner $(PNR) -exit scripts/path_report.tcl > $(R)/logs/paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -15 $(R)/logs/paths_$${mode}_$$corner.log; exit 1; }; \
	done
	cat $(foreach session,$(PATH_SESSIONS),$(R)/path_report_$(subst :,_,$(session)).txt) > $(R)/path_report.txt

vt-mix: $(R)/6_final.odb
	$(PYTHON_EXE) scripts/vt_mix.py $(R)/6_final.def

# A later release's picture marks the cells that its ECO added to the release before.
# Release 1.3's added cells are its spares. Release 1.4 adds none and marks the spares it uses.
RELEASE := $(if $(ECO),$(if $(filter 1.2 1.3 1.4,$(ECO)),$(ECO),1.1),1.0)
LAYOUT_DEF ?= $(R)/6_final.def
LAYOUT_PNG ?= doc/figures/layout$(if $(ECO),_$(RELEASE)).png
LAYOUT_START_DEF ?= $(if $(filter-out 1.4,$(ECO)),$(if $(filter 1.3,$(ECO)),build/eco12/flow,$(if $(filter 1.2,$(ECO)),build/eco/flow,build/flow))/6_final.def)
LAYOUT_ECO_LABEL ?= $(if $(filter 1.4,$(ECO)),spare used by the fix,$(if $(filter 1.3,$(ECO)),spare cell,ECO cell))
LAYOUT_MARK_CELLS ?= $(if $(filter 1.4,$(ECO)),$(SPARE_USED))
picture:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(LAYOUT_PNG) LAYOUT_START_DEF=$(LAYOUT_START_DEF) LAYOUT_ECO_LABEL="$(LAYOUT_ECO_LABEL)" \
	  LAYOUT_MARK_CELLS="$(LAYOUT_MARK_CELLS)" $(PYTHON_EXE) scripts/layout_picture.py

clean-flow:
	rm -rf $(R)

# A study of what a spare costs a path: spare buffers put in series with gates at several
# distances from their cluster, on a scratch copy of the session. Outside make signoff.
.PHONY: spare-probe
spare-probe: $(R)/6_final.odb
	@mkdir -p $(R)/logs
	FLOW_CORNERS=ss $(PNR) -exit scripts/spare_probe.tcl > $(R)/logs/spare_probe.log 2>&1 || { tail -15 $(R)/logs/spare_probe.log; exit 1; }
	grep -E "^(endpoints|probe) " $(R)/logs/spare_probe.log | tee $(R)/spare_probe.txt | grep -q "^probe "
