# RELEASE 1.4 ECO
# Release 1.1's patches, release 1.2's and then those of this folder change a copy of the RTL
# and the testbench. Release 1.3 changed no source, so this copy is release 1.3's RTL with the
# macro CE pins held low in test mode, and release 1.2's bench with a test-mode window.
ECO_SRC      := build/eco14/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/1.2/*.patch)) $(sort $(wildcard eco/1.4/*.patch))
ECO_SOURCES  := rtl tb tests model

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# PATCHED SOURCES
build/eco14/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(ECO_SOURCES) -type f | sort) $(ECO_PATCHES) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/patched: build/eco14/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 tests/cases/generate.py > generate.log
	touch $@

$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/patched ;

# SIGN-OFF INPUTS
# The sign-off reads release 1.4's patched copy and its resynthesized netlist, which the
# layout stages do not need, so finish builds them too.
finish: $(SYNTH_NETLIST)

# START
# Release 1.3's final database, built in its own folder by make with ECO=1.3.
ECO_START        := build/eco13/flow/6_final.odb
ECO_CHAIN_RECORD := $(R)/scan_chains.txt
export ECO_START ECO_CHAIN_RECORD

$(ECO_START): FORCE
	$(MAKE) --no-print-directory ECO=1.3 build/eco13/flow/6_final.gds

# ECO STAGES
# The edit rewires the spares in the database. The router then works in a scratch copy read
# from the edited DEF, where every other net is held, and its wiring is spliced into that DEF,
# from which the final database is read. No stage places, repairs or resizes a cell.
$(R)/eco_1_edit.inputs: $(COMMON) flow/eco_ce_edit.tcl flow/eco_ce_settings.tcl flow/spare_settings.tcl \
                        flow/eco_netlist.tcl $(ECO_START)
$(R)/eco_2_route.inputs: $(COMMON) flow/eco_ce_route.tcl flow/eco_ce_settings.tcl flow/spare_settings.tcl \
                         $(R)/eco_1_edit.odb
$(R)/6_final.inputs: $(COMMON) flow/splice_routes.py flow/eco_ce_final.tcl flow/eco_ce_settings.tcl \
                     flow/spare_settings.tcl flow/eco_netlist.tcl flow/extract.tcl flow/report.tcl \
                     scripts/merge_gds.py $(R)/eco_2_route.def

$(R)/eco_1_edit.odb: $(R)/eco_1_edit.inputs
	$(call stage,eco_ce_edit,eco_1_edit)

$(R)/eco_2_route.def: $(R)/eco_2_route.inputs
	$(call stage,eco_ce_route,eco_2_route)

$(R)/6_final.odb: $(R)/6_final.inputs
	python3 flow/splice_routes.py $(R)/eco_1_edit.def $(R)/eco_2_route.def $(R)/eco_ce_nets.txt \
	  $(R)/eco_3_splice.def > $(R)/logs/eco_3_splice.log || { cat $(R)/logs/eco_3_splice.log; exit 1; }
	$(call stage,eco_ce_final,6_final)
	$(call extraction,6_final)

# SPARES USED
# The spare report reads release 1.3's plan and accepts exactly these spares as wired.
SPARE_PLAN := build/eco13/flow/spare_plan.tsv
SPARE_USED := spare_00_and2_0 spare_00_inv_0 spare_01_and2_0 spare_01_inv_1 spare_02_and2_0 spare_02_inv_0 \
              spare_03_and2_0 spare_03_inv_0 spare_04_and2_0 spare_04_inv_1 spare_05_and2_0 spare_05_inv_1
export SPARE_PLAN SPARE_USED

# END OF A SCAN TEST
# The bench loads the APB slave and the register file as a last scan load could leave them,
# ends the test with the core and APB resets and reads back every word it wrote before.
.PHONY: end-sequence-check
end-sequence-check: $(ECO_SRC)/patched
	$(call run_unit_bench,$(ECO_SRC),tests/scan/end_sequence/files.f,end_sequence.log,END SEQUENCE PASS)
