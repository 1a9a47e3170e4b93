# THRESHOLD FLAVOURS
# The layout is placed, clocked and routed with LVT and SLVT cells. Its leakage recovery then
# swaps cells with slack to RVT, so that stage and every session that reads the layout after it
# read the RVT views too.
FLOW_VT_FLAVOURS := L SL R
EARLY_FLAVOURS := FLOW_VT_FLAVOURS="L SL"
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

# BENCH COPY
# The testbench, its reference model and its vectors stay as release 1.0 had them, and the
# patches in eco/ bring them to the current RTL in release order. make applies them to a copy
# in build/src, whose vector generator then writes the vectors from the patched model. The
# unit benches run in the copy too, since their file lists name the RTL from the root.
BENCH_SRC     := build/src
BENCH_PATCHES := eco/bench.patch eco/1.4/bench.patch eco/2.0/bench.patch
BENCH_SOURCES := rtl tb tests model

.PHONY: bench-src context-bench end-sequence-check
bench-src: $(BENCH_SRC)/patched

build/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(BENCH_SOURCES) -type f | sort) $(BENCH_PATCHES) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(BENCH_SRC)/patched: build/src.inputs
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r $(BENCH_SOURCES) $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SRC) < $$patch || exit 1; done
	cd $(BENCH_SRC) && python3 tests/cases/generate.py > generate.log
	touch $@

$(filter $(BENCH_SRC)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')): $(BENCH_SRC)/patched ;

# The sign-off reads the bench copy and the synthesized netlist, which the layout stages do
# not need, so finish builds both.
finish: $(BENCH_SRC)/patched $(SYNTH_NETLIST)

# The context manager's own bench checks the reset values of the burst copy, which the
# ports cannot show.
context-bench: $(BENCH_SRC)/patched
	$(call run_unit_bench,$(BENCH_SRC),tests/unit/context/files.f,context_bench.log,CONTEXT BENCH PASS)

# The end of a scan test as the specification orders it: the bench loads the APB slave and the
# register file as a last scan load could leave them, ends the test with the core and APB
# resets and reads back every word it wrote before.
end-sequence-check: $(BENCH_SRC)/patched
	$(call run_unit_bench,$(BENCH_SRC),tests/scan/end_sequence/files.f,end_sequence.log,END SEQUENCE PASS)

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

# LAYOUT STAGES
# After routing, the fill goes in, cells with slack are swapped to RVT, and the spare cells
# take part of the fill. Each of the last three is extracted, since the next one times it.
$(R)/1_floorplan.inputs: $(COMMON) flow/floorplan.tcl flow/scan.tcl $(FLOW_NETLIST)
$(R)/2_pdn.inputs: $(COMMON) flow/pdn.tcl $(R)/1_floorplan.odb
$(R)/3_place.inputs: $(COMMON) flow/place.tcl flow/scan.tcl $(R)/2_pdn.odb
$(R)/4_cts.inputs: $(COMMON) flow/cts.tcl $(R)/3_place.odb
$(R)/5_route.inputs: $(COMMON) flow/route.tcl $(R)/4_cts.odb
$(R)/5_1_fill.inputs: $(COMMON) flow/fill.tcl flow/extract.tcl flow/report.tcl $(R)/5_route.odb
$(R)/5_2_leakage.inputs: $(COMMON) flow/leakage_recovery.tcl flow/extract.tcl flow/report.tcl $(R)/5_1_fill.odb
$(R)/6_final.inputs: $(COMMON) flow/spare_cells.tcl flow/spare_settings.tcl flow/eco_netlist.tcl \
                     flow/extract.tcl flow/report.tcl scripts/merge_gds.py $(R)/5_2_leakage.odb

$(R)/1_floorplan.odb: $(R)/1_floorplan.inputs
	$(call stage,floorplan,1_floorplan,$(EARLY_FLAVOURS))

$(R)/2_pdn.odb: $(R)/2_pdn.inputs
	$(call stage,pdn,2_pdn,$(EARLY_FLAVOURS))

$(R)/3_place.odb: $(R)/3_place.inputs
	$(call stage,place,3_place,$(EARLY_FLAVOURS))

$(R)/4_cts.odb: $(R)/4_cts.inputs
	$(call stage,cts,4_cts,$(EARLY_FLAVOURS))

$(R)/5_route.odb: $(R)/5_route.inputs
	$(call stage,route,5_route,$(EARLY_FLAVOURS))

$(R)/5_1_fill.odb: $(R)/5_1_fill.inputs
	$(call stage,fill,5_1_fill,$(EARLY_FLAVOURS))
	$(call extraction,5_1_fill)

$(R)/5_2_leakage.odb: $(R)/5_2_leakage.inputs
	$(call stage,leakage_recovery,5_2_leakage)
	$(call extraction,5_2_leakage)

$(R)/6_final.odb: $(R)/6_final.inputs
	$(call stage,spare_cells,6_final)
	$(call extraction,6_final)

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
CHECK_STAGES ?= 1_floorplan 3_place 6_final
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
# The spare report reads the layout and the cluster plan that the spare stage wrote beside it.
# A report that finds a fault is still written and printed.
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

# The picture marks the spare cells, which are those that the last stage added.
LAYOUT_DEF ?= $(R)/6_final.def
LAYOUT_PNG ?= doc/figures/layout.png
LAYOUT_START_DEF ?= $(R)/5_2_leakage.def
LAYOUT_ECO_LABEL ?= spare cell
LAYOUT_MARK_CELLS ?=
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
