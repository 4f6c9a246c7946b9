# Scan, reset, Vt and clock skew checks

SIMULATOR := poppy
CHECK_THREADS := 4
CHECK_SEED ?= 1
CHECKS_DIR ?= $(LEVEL_DIR)/checks
PROJECT_MODELS := $(sort $(wildcard tb/models/*.sv sim/*.sv))
CHECK_LEFS = $(call config_value,$$cell_lefs $$macro_lefs)

.PHONY: checks scan-check xprop-check vt-check skew-check
checks: scan-check xprop-check vt-check skew-check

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
