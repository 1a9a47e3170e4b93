# The including Makefile keeps its own default goal.
including_goal := $(.DEFAULT_GOAL)

# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
PNR ?= laypnr

# SOURCES
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ASAP7_NLDM := /opt/orfs/flow/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
              $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
              $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram7_256x32.lib

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_NETLIST := $(SYNTH_DIR)/kilauea_upt.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes, not their dates: the stamp holds their
# hashes and is rewritten only when one differs.
$(SYNTH_DIR)/synth.inputs: tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc) SYNTH_STAMP_FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out SYNTH_STAMP_FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: SYNTH_STAMP_FORCE
SYNTH_STAMP_FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) RTL_FILES="$(RTL_FILES)" \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
EQ_THREADS ?= 4
EQ_WALL ?= 1800

# The layout's repair brings SLVT cells, so the jobs read both flavours.
comma := ,
EQ_LIBS := $(SYNTH_LIBS) $(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
EQ_LIBERTY := $(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS)))

# eqcheck refuses inputs behind a symbolic link or in its own folder, so each job runs in the
# real folder with copies of its inputs one level below.
define run_eqcheck
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/reference.v
	cp $(2).boxes $(1)/in/reference.v.boxes
	cp $(3) $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@LIBERTY@|$(EQ_LIBERTY)|' -e 's|@CANDIDATE@|$(4)|' -e 's|@WALL@|$(EQ_WALL)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	  tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

.PHONY: equivalence equivalence-placed

equivalence: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(SYNTH_DIR)/eq,$(SYNTH_DIR)/reference.v,$(SYNTH_NETLIST),)

# The placed netlist has stitched chains: the scan outputs come off both designs, and the
# scan enable is held low, so that only the functional mode is compared.
PLACED_NETLIST ?= build/flow/3_place.v
PLACED_EQ_DIR = $(dir $(PLACED_NETLIST))eq

equivalence-placed: $(PLACED_NETLIST)
	mkdir -p $(PLACED_EQ_DIR)
	$(GATESYN) ref --top kilauea_upt $(addprefix --lib ,$(EQ_LIBS)) --ignore-assertions --remove-port scan_out \
	  -o $(PLACED_EQ_DIR)/reference.v $(RTL_FILES)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); text = re.sub(r",\s*scan_out\b", "", text, count=1); \
	  text = re.sub(r"\boutput(\s*\[12:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text); open(sys.argv[2], "w").write(text)' \
	  $(PLACED_NETLIST) $(PLACED_EQ_DIR)/netlist.v
	$(call run_eqcheck,$(PLACED_EQ_DIR)/job,$(PLACED_EQ_DIR)/reference.v,$(PLACED_EQ_DIR)/netlist.v,constants: {scan_en: 0})

# SIMULATION
# The testbench and its models, after the RTL, as design.json lists them, with packages first.
SIM_DIR := build/sim
SIM_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))'))
SIM_FILES := $(RTL_FILES) $(filter %_pkg.sv,$(BENCH_FILES)) $(filter-out %_pkg.sv,$(BENCH_FILES))
SIM_TEST ?= workload
SIM_SEED ?= 1

.PHONY: sim

sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) +test=$(SIM_TEST)

.DEFAULT_GOAL := $(including_goal)
