# RELEASE 1.3 ECO
# Spare cells in the fill of release 1.2's routed database, which make builds as before. The RTL
# does not change: release 1.3 takes release 1.2's patched copy and netlist as they are.
ECO_START        := build/eco12/flow/6_final.odb
ECO_CHAIN_RECORD := $(R)/scan_chains.txt
export ECO_START ECO_CHAIN_RECORD

.PHONY: eco-src
eco-src:
	$(MAKE) --no-print-directory ECO=1.2 eco-src

build/eco12/src/patched: FORCE
	$(MAKE) --no-print-directory ECO=1.2 eco-src

$(filter build/eco12/src/%,$(RTL_FILES)): build/eco12/src/patched ;

# START
$(ECO_START): FORCE
	$(MAKE) --no-print-directory ECO=1.2 build/eco12/flow/6_final.gds

# ECO STAGE
$(R)/6_final.inputs: $(COMMON) flow/eco_spare_cells.tcl flow/spare_settings.tcl flow/eco_netlist.tcl flow/extract.tcl flow/report.tcl \
                     scripts/merge_gds.py $(ECO_START)

$(R)/6_final.odb: $(R)/6_final.inputs
	$(call stage,eco_spare_cells,6_final)
	$(call extraction,6_final)
