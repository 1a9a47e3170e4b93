# RELEASE 1.2 ECO
# Release 1.1's patches and then those of this folder change a copy of the RTL. The ECO edits
# release 1.1's routed database, which make builds as before: macro clock gates, the ECO's own
# repair, and a threshold swap that ends in the final layout.
ECO_SRC       := build/eco12/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/1.2/*.patch))
ECO_SOURCES   := rtl tb tests model
ECO_BASE_SRC  := build/eco/src
ECO_START     := build/eco/flow/6_final.odb
ECO_NETLIST   := $(SYNTH_DIR)/kilauea_upt.v
ECO_CHAIN_RECORD := $(R)/scan_chains.txt
export ECO_START ECO_NETLIST ECO_CHAIN_RECORD

.PHONY: eco-src bench-copy-check
eco-src: $(ECO_SRC)/patched

# PATCHED SOURCES
build/eco12/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(ECO_SOURCES) -type f | sort) $(ECO_PATCHES) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/patched: build/eco12/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 tests/cases/generate.py > generate.log
	$(MAKE) --no-print-directory bench-copy-check ECO=1.2
	touch $@

$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/patched ;

# BENCH COPY
# Release 1.2 runs release 1.1's bench, so that the power of the two compares. Its patches may
# change the RTL and the unit benches only: the copy's testbench, reference model and vectors
# must equal those of release 1.1's copy. The bytecode that the vector generator leaves beside
# the model carries each copy's own file dates, so it is left out.
BENCH_COPY_PARTS := tb model tests/cases

bench-copy-check:
	$(MAKE) --no-print-directory ECO=1 eco-src
	@status=0; \
	for part in $(BENCH_COPY_PARTS); do \
	  if diff -r -q --exclude=__pycache__ $(ECO_BASE_SRC)/$$part $(ECO_SRC)/$$part; then \
	    echo "bench copy: $$part equals release 1.1's"; \
	  else \
	    echo "bench copy: $$part differs from release 1.1's"; status=1; \
	  fi; \
	done; \
	exit $$status

# START
# Release 1.1's final database, built in its own folder by make with ECO=1.
$(ECO_START): FORCE
	$(MAKE) --no-print-directory ECO=1 build/eco/flow/6_final.gds

# ECO STAGES
$(R)/eco_1_edit.inputs: $(COMMON) flow/eco_macro_gates.tcl flow/eco_netlist.tcl flow/extract.tcl flow/report.tcl \
                        $(ECO_START) $(ECO_NETLIST)
$(R)/eco_2_repair.inputs: $(COMMON) flow/eco_repair.tcl flow/eco_netlist.tcl flow/extract.tcl flow/report.tcl \
                          $(R)/eco_1_edit.odb
$(R)/6_final.inputs: $(COMMON) flow/eco_vt_swap.tcl flow/extract.tcl flow/report.tcl scripts/merge_gds.py \
                     $(R)/eco_2_repair.odb

$(R)/eco_1_edit.odb: $(R)/eco_1_edit.inputs
	$(call stage,eco_macro_gates,eco_1_edit)
	$(call extraction,eco_1_edit)

$(R)/eco_2_repair.odb: $(R)/eco_2_repair.inputs
	$(call stage,eco_repair,eco_2_repair,ECO_REPAIR_FROM=eco_1_edit ECO_REPAIR_TO=eco_2_repair)
	$(call extraction,eco_2_repair)

$(R)/6_final.odb: $(R)/6_final.inputs
	$(call stage,eco_vt_swap,6_final,ECO_VT_FROM=eco_2_repair)
	$(call extraction,6_final)
