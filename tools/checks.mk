# Scan, reset, Vt and clock skew checks

SIMULATOR := poppy
CHECK_THREADS := 4
CHECK_SEED ?= 1
CHECKS_DIR ?= $(LEVEL_DIR)/checks
PROJECT_MODELS := $(sort $(wildcard tb/models/*.sv sim/*.sv))
CHECK_LEFS = $(call config_value,$$cell_lefs $$macro_lefs)

.PHONY: checks scan-check xprop-check reset-check vt-check skew-check
checks: scan-check xprop-check reset-check vt-check skew-check

# Run the simulator with a log, and pass only on exit 0 and the bench's PASS line
# $(1) check name, $(2) log file, $(3) arguments
define simulate
@echo "$(1): simulating, log $(2)"
	@status=0; \
	  $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) $(3) \
	  > $(2) 2>&1 || status=$$?; \
	  grep -E '^($(1): |ERROR)' $(2) || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(1): PASS' $(2); then \
	    grep -q '^$(1): ' $(2) || tail -n 15 $(2); \
	    echo "$(1): FAIL, simulator exit $$status"; exit 1; fi
endef

# scan shift through every chain of a layout netlist, with the kit's cell models
# The kit's RVT models are renamed to the flavours that the netlist uses; the project's
# models replace the SRAMs and the clock gate.
SCAN_NETLIST ?= $(FINAL_DIR)/$(LEVEL).v
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_CHAINS = $(call config_value,$$scan_chains)
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_FLAVOURS := L SL

# Flop outputs switch 20 ps after the clock (the models count in ns), behind any clock-tree branch.
CELL_OUTPUT_DELAY := 0.02

scan-check: $(SCAN_NETLIST) scripts/scan_chains.py scripts/cell_models.py tests/scan/scan_shift_tb.sv $(PROJECT_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --lef $(CHECK_LEFS) --chains $(SCAN_CHAINS) \
	  --table $(SCAN_DIR)/chains.txt
	python3 scripts/cell_models.py --models $(CELL_MODELS) $(addprefix --flavour ,$(CELL_FLAVOURS)) \
	  --own $(PROJECT_MODELS) --output-delay $(CELL_OUTPUT_DELAY) --output $(SCAN_DIR)/cells.v
	$(call simulate,scan_shift,$(SCAN_DIR)/scan_shift.log,-nospecify --timescale 1ns/1ps --top scan_shift_tb \
	  $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(PROJECT_MODELS) tests/scan/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.txt)

# four-state run of the RTL from an unknown start through both resets
XPROP_RTL ?= $(SYNTH_RTL)
XPROP_DEFINES ?= $(SYNTH_DEFINES)
XPROP_DIR ?= $(CHECKS_DIR)/xprop

xprop-check: $(XPROP_RTL) tests/xprop/reset_xprop_tb.sv $(PROJECT_MODELS)
	@test -n "$(XPROP_RTL)" || { echo "reset_xprop: FAIL, no RTL files in $(DESIGN_FILE)"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	$(call simulate,reset_xprop,$(XPROP_DIR)/reset_xprop.log,--top reset_xprop_tb $(addprefix -D ,$(XPROP_DEFINES)) \
	  $(XPROP_RTL) $(PROJECT_MODELS) tests/xprop/reset_xprop_tb.sv)

# reset corners of the RTL at the level's clock periods, each run in a log of its own
# A run named TEST starts in four states, TEST.SEED from a random two-state draw of that seed. The
# power-up runs need the two-state start, because the clock-gate model turns an unknown enable into
# an edge. A failed assertion ends a run at once, so that no PASS line follows it.
RESET_RTL ?= $(SYNTH_RTL)
RESET_DEFINES ?= $(SYNTH_DEFINES)
RESET_DIR ?= $(CHECKS_DIR)/resets
RESET_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
RESET_RUNS ?= $(addprefix power_up.,$(RESET_SEEDS)) power_up_forced.1 desc_in_reset desc_in_reset.1 \
  core_reset_a core_reset_a.1 core_reset_b core_reset_b.1
design_clock_period = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_FILE)"))["clocks"] if c["port"] == "$(1)"))' 2>/dev/null)
RESET_CORE_PERIOD ?= $(call design_clock_period,clk)
RESET_FABRIC_PERIOD ?= $(call design_clock_period,hclk)

reset-check: $(RESET_RTL) tests/resets/comal_reset_tb.sv $(PROJECT_MODELS)
	@test -n "$(RESET_RTL)" || { echo "reset_corner: FAIL, no RTL files in $(DESIGN_FILE)"; exit 1; }
	@test -n "$(RESET_CORE_PERIOD)" -a -n "$(RESET_FABRIC_PERIOD)" \
	  || { echo "reset_corner: FAIL, no clk or hclk period in $(DESIGN_FILE)"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@echo "reset_corner: $(words $(RESET_RUNS)) runs, clk $(RESET_CORE_PERIOD) ns, hclk $(RESET_FABRIC_PERIOD) ns, logs in $(RESET_DIR)"
	@failed=""; \
	for run in $(RESET_RUNS); do \
	  name=$${run%%.*}; seed=$(CHECK_SEED); start=""; log=$(RESET_DIR)/$$run.log; \
	  case $$run in *.*) seed=$${run#*.}; start="--two-state=random:$$seed --two-state-module comal_mxu";; esac; \
	  status=0; \
	  $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) \
	    --stop-after-errors 1 $$start --top comal_reset_tb $(addprefix -D ,$(RESET_DEFINES)) $(RESET_RTL) \
	    $(PROJECT_MODELS) tests/resets/comal_reset_tb.sv +test=$$name +seed=$$seed \
	    +period_ns=$(RESET_CORE_PERIOD) +fabric_period_ns=$(RESET_FABRIC_PERIOD) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^reset_corner: PASS' $$log; then \
	    echo "reset_corner: $$run: PASS"; \
	  else \
	    failed="$$failed $$run"; \
	    grep -E '^reset_corner: FAIL' $$log | head -n 5 || true; \
	    grep -E -A 1 '^ERROR' $$log | head -n 4 || true; \
	    grep -E '^reset_corner: [0-9.]+ ns: case [0-9]+:' $$log | tail -n 1 || true; \
	    grep -q '^reset_corner: ' $$log || tail -n 15 $$log; \
	    echo "reset_corner: $$run: FAIL, simulator exit $$status, log $$log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset_corner: FAIL in$$failed"; exit 1; fi; \
	echo "reset_corner: PASS, $(words $(RESET_RUNS)) runs"

# SLVT share and core utilization of the final layout
VT_DEF ?= $(FINAL_DIR)/$(LEVEL).def
VT_FLAVOURS := LVT=_ASAP7_75t_L SLVT=_ASAP7_75t_SL

vt-check: $(VT_DEF) scripts/vt_share.py
	python3 scripts/vt_share.py --def $(VT_DEF) --lef $(CHECK_LEFS) $(addprefix --flavour ,$(VT_FLAVOURS))

# core clock skew of the final layout at every corner, each in a session of its own with its parasitics
# SKEW_LIMIT on the command line tightens the specification's limit in flow/comal_mxu/config.tcl, only to show
# the check failing; it is not taken from the environment.
SKEW_DEF ?= $(FINAL_DIR)/$(LEVEL).def
SKEW_SPEF_STEM ?= $(FINAL_DIR)/$(LEVEL)
SKEW_SDC ?= $(SDC_FUNC)
SKEW_DIR ?= $(CHECKS_DIR)/skew
SKEW_LIMIT :=
SKEW_CORNERS := slow typical fast

skew-check: $(SKEW_DEF) $(foreach corner,$(SKEW_CORNERS),$(SKEW_SPEF_STEM)_$(corner).spef) $(SKEW_SDC) \
  $(LAYOUT_SCRIPTS) flow/comal_mxu/skew.tcl
	@mkdir -p $(SKEW_DIR)
	@rm -f $(SKEW_DIR)/skew.rpt $(SKEW_DIR)/skew_*.rpt
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  echo "skew: $$corner corner, log $(SKEW_DIR)/skew_$$corner.log"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LEVEL=$(LEVEL) SKEW_CORNER=$$corner SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF_STEM)_$$corner.spef \
	    SKEW_SDC=$(SKEW_SDC) SKEW_LIMIT=$(SKEW_LIMIT) SKEW_REPORT=$(SKEW_DIR)/skew_$$corner.rpt \
	    $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit flow/comal_mxu/skew.tcl > $(SKEW_DIR)/skew_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(skew: |Error)' $(SKEW_DIR)/skew_$$corner.log || tail -n 5 $(SKEW_DIR)/skew_$$corner.log; \
	  cat $(SKEW_DIR)/skew_$$corner.rpt >> $(SKEW_DIR)/skew.rpt 2>/dev/null \
	    || echo "$$corner corner: no result, see skew_$$corner.log" >> $(SKEW_DIR)/skew.rpt; \
	done; \
	echo "skew: report $(SKEW_DIR)/skew.rpt"; \
	if [ $$status -ne 0 ]; then echo "skew: FAIL"; exit 1; fi; \
	echo "skew: PASS at every corner"
