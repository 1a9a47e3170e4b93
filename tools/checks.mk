# The including Makefile keeps its own default goal.
checks_including_goal := $(.DEFAULT_GOAL)

POPPY ?= poppy
CHECK_SEED ?= 1
CHECK_THREADS ?= 2

# MODELS
# The kit models carry RVT names alone, so each run writes an LVT and SLVT copy under build/.
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
CHECK_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# SCAN SHIFT
# The default netlist is remade by the placement when it is stale. A netlist given on the
# command line is taken as it is.
SCAN_NETLIST ?= build/flow/3_place.v
SCAN_DIR := $(dir $(SCAN_NETLIST))scan
SCAN_STAGE := $(if $(filter file,$(origin SCAN_NETLIST)),$(SCAN_NETLIST:.v=.odb))

# The stitching record is read beside the netlist unless SCAN_RECORD names it, and the check
# fails without one.
SCAN_RECORD ?=

.PHONY: scan-check reset-check reset-check-rtl reset-check-netlist

scan-check: $(SCAN_STAGE) $(SCAN_NETLIST) tests/scan/scan_chains.py tests/scan/cell_models.py tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/scan_chains_pkg.sv $(SCAN_DIR)/scan_check.rpt
	@start=$$(date +%s); status=0; \
	python3 tests/scan/cell_models.py $(SCAN_DIR)/cells.v > /dev/null || exit 1; \
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --models $(SCAN_DIR)/cells.v $(MACRO_MODELS) \
	  $(if $(SCAN_RECORD),--record $(SCAN_RECORD)) \
	  --package $(SCAN_DIR)/scan_chains_pkg.sv --report $(SCAN_DIR)/trace.rpt > /dev/null || status=1; \
	printf '%s\n' $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains_pkg.sv \
	  tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f; \
	$(POPPY) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify --seed $(CHECK_SEED) \
	  --threads $(CHECK_THREADS) > $(SCAN_DIR)/shift.log 2>&1 || status=1; \
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log || status=1; \
	{ cat $(SCAN_DIR)/trace.rpt 2> /dev/null || echo "trace failed to run"; echo; \
	  grep -E "^chain|SCAN SHIFT|ERROR" $(SCAN_DIR)/shift.log || echo "shift simulation failed to run"; \
	  echo; echo "scan check $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	} > $(SCAN_DIR)/scan_check.rpt; \
	cat $(SCAN_DIR)/scan_check.rpt; exit $$status

# RESET
# The RTL runs with the project's models of the kit cells it instantiates, a netlist with
# the kit's own models. The default netlist is the newest that the flow has written.
RESET_DIR := $(FLOW_RESULTS)/reset
RESET_NETLIST ?= $(or $(shell ls -t build/flow/[3-7]_*.v 2> /dev/null | head -1),build/flow/3_place.v)

# After its four-state run the RTL runs in two states from each of these starts, and every
# trace of the control outputs must equal the first. In four states an X reset or an X
# condition takes the else branch, so a register without a reset can still look known.
RESET_STARTS ?= 0 1 random:$(CHECK_SEED)

reset-check: reset-check-rtl reset-check-netlist

define run_reset_check
	@mkdir -p $(RESET_DIR)/$(1)
	@rm -f $(RESET_DIR)/$(1).rpt $(RESET_DIR)/$(1)/start_* $(RESET_DIR)/$(1)/starts.txt
	@start=$$(date +%s); status=0; \
	printf '%s\n' $(2) tests/reset/reset_check_tb.sv > $(RESET_DIR)/$(1)/files.f; \
	$(POPPY) sim -f $(RESET_DIR)/$(1)/files.f --top reset_check_tb $(3) --seed $(CHECK_SEED) \
	  --threads $(CHECK_THREADS) > $(RESET_DIR)/$(1)/sim.log 2>&1 || status=1; \
	grep -q "^RESET CHECK PASS" $(RESET_DIR)/$(1)/sim.log || status=1; \
	$(if $(5),$(call compare_reset_starts,$(1),$(3),$(5))) \
	{ echo "design $(4)"; echo; \
	  grep -E "core cycles|unknown control|APB read|RESET CHECK|ERROR" $(RESET_DIR)/$(1)/sim.log \
	    || echo "reset simulation failed to run"; \
	  cat $(RESET_DIR)/$(1)/starts.txt 2> /dev/null; \
	  echo; echo "reset check $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	} > $(RESET_DIR)/$(1).rpt; \
	cat $(RESET_DIR)/$(1).rpt; exit $$status
endef

# TWO-STATE STARTS
# Every run must pass on its own as well, since a read without pready still shows there.
define compare_reset_starts
	{ echo; first=; differ=0; \
	for state in $(3); do \
	  run=$(RESET_DIR)/$(1)/start_$$(echo $$state | tr : _); \
	  $(POPPY) sim -f $(RESET_DIR)/$(1)/files.f --top reset_check_tb $(2) --seed $(CHECK_SEED) \
	    --threads $(CHECK_THREADS) --two-state=$$state --two-state-module kilauea_upt +trace=$$run.trace \
	    > $$run.log 2>&1 || status=1; \
	  if ! grep -q "^RESET CHECK PASS" $$run.log; then \
	    status=1; differ=$$((differ + 1)); echo "start $$state: two-state run failed, see $$run.log"; \
	  elif [ -z "$$first" ]; then \
	    first=$$state; reference=$$run.trace; \
	    echo "start $$state: $$(wc -l < $$run.trace) core edges traced in two states"; \
	  elif cmp -s $$reference $$run.trace; then \
	    echo "start $$state: control outputs as from start $$first"; \
	  else \
	    status=1; differ=$$((differ + 1)); line=$$(cmp $$reference $$run.trace | sed -n 's/.*line //p'); \
	    echo "start $$state: control outputs differ from start $$first, first on this edge:"; \
	    echo "  start $$first: $$(sed -n "$${line}p" $$reference)"; \
	    echo "  start $$state: $$(sed -n "$${line}p" $$run.trace)"; \
	  fi; \
	done; \
	if [ $$differ = 0 ]; then echo "START STATES PASS: control outputs alike from all $(words $(3)) starts"; \
	else echo "START STATES FAIL: $$differ of $(words $(3)) two-state runs differ or failed"; fi; \
	} > $(RESET_DIR)/$(1)/starts.txt;
endef

# The RTL starts every reset synchronizer asserted, as the kit stages are at power-up, so that a
# register without a reset stays X while the reset is held. The netlist needs no such start,
# because its gates carry the X of a reset that has not settled.
reset-check-rtl: $(DESIGN_JSON) $(CHECK_RTL_FILES) tb/models/upt_kit_cells.v tests/reset/reset_sync_start.sv tests/reset/reset_check_tb.sv
	$(call run_reset_check,rtl,$(CHECK_RTL_FILES) $(MACRO_MODELS) tb/models/upt_kit_cells.v tests/reset/reset_sync_start.sv,,RTL of design.json,$(RESET_STARTS))

reset-check-netlist: $(RESET_NETLIST) tests/scan/cell_models.py tests/reset/reset_check_tb.sv
	@mkdir -p $(RESET_DIR)/netlist
	@python3 tests/scan/cell_models.py $(RESET_DIR)/netlist/cells.v > /dev/null
	$(call run_reset_check,netlist,$(RESET_DIR)/netlist/cells.v $(MACRO_MODELS) $(RESET_NETLIST),-nospecify,$(RESET_NETLIST))

# UNIT BENCHES
# A unit bench runs in the folder given, from its file list, and passes only with its exit code
# 0 and its pass line in the log.
define run_unit_bench
	@cd $(1) && $(POPPY) sim -f $(2) --top tb --seed $(CHECK_SEED) --threads $(CHECK_THREADS) > $(3) 2>&1; \
	  status=$$?; tail -2 $(3); \
	  test $$status -eq 0 && grep -q "^$(4)" $(3)
endef

.DEFAULT_GOAL := $(checks_including_goal)
