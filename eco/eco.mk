# RELEASE 1.1 ECO
# The patches change a copy of the RTL, the testbench, its vectors and the reference model. The
# ECO script then edits release 1.0's routed database, which make builds as before, and the
# ECO's own repair step finishes it. The result takes the names of a final layout, so that the
# views, the clock report and the own checks run on it unchanged.
ECO_SRC      := build/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := rtl tb tests model
ECO_START    := build/flow/6_final.odb
ECO_NETLIST  := $(SYNTH_DIR)/kilauea_upt.v
ECO_CHAIN_RECORD := $(R)/scan_chains.txt
export ECO_START ECO_NETLIST ECO_CHAIN_RECORD

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# PATCHED SOURCES
# The copy is made again whenever a source or a patch changes its content. The vectors of the
# copy are written by its own generator, from the patched reference model.
build/eco/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(ECO_SOURCES) -type f | sort) $(ECO_PATCHES) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/patched: build/eco/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 tests/cases/generate.py > generate.log
	touch $@

$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/patched ;

# START
# Release 1.0's final database, built in its own folder by make without ECO.
$(ECO_START): FORCE
	$(MAKE) --no-print-directory ECO= FLOW_RESULTS=build/flow build/flow/6_final.gds

# ECO STAGES
$(R)/eco_1_edit.inputs: $(COMMON) flow/eco_burst_config.tcl flow/eco_netlist.tcl flow/scan.tcl \
                        flow/extract.tcl flow/report.tcl $(ECO_START) $(ECO_NETLIST)
$(R)/6_final.inputs: $(COMMON) flow/eco_repair.tcl flow/eco_netlist.tcl flow/extract.tcl flow/report.tcl \
                     scripts/merge_gds.py $(R)/eco_1_edit.odb

$(R)/eco_1_edit.odb: $(R)/eco_1_edit.inputs
	$(call stage,eco_burst_config,eco_1_edit)
	$(call extraction,eco_1_edit)

$(R)/6_final.odb: $(R)/6_final.inputs
	$(call stage,eco_repair,6_final)
	$(call extraction,6_final)

# CONTEXT UNIT BENCH
# The copy's reset values cannot be seen at the ports, so the top-level bench would pass a
# wrong one. The context manager's own bench checks them, on the patched copy.
.PHONY: context-bench
context-bench: $(ECO_SRC)/patched
	$(call run_unit_bench,$(ECO_SRC),tests/unit/context/files.f,context_bench.log,CONTEXT BENCH PASS)
