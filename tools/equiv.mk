# Equivalence

EQUIV_DIR ?= $(LEVEL_DIR)/equiv
EQUIV_CLOCKS ?= clk hclk
EQUIV_BUDGET ?= 3600
EQUIV_LAYOUT_NETLIST ?=
EQUIV_ARGS = --top $(SYNTH_TOP) $(addprefix --define ,$(SYNTH_DEFINES)) $(addprefix --macro ,$(SYNTH_MACROS)) --hints $(SYNTH_DIR)/stages --budget $(EQUIV_BUDGET) $(addprefix --clock ,$(EQUIV_CLOCKS))

.PHONY: equiv equiv-synth equiv-layout
equiv: equiv-synth
equiv-synth: $(EQUIV_DIR)/synth/equivalent
equiv-layout: $(EQUIV_DIR)/layout/equivalent

# synthesized netlist
$(EQUIV_DIR)/synth/equivalent: $(SYNTH_NETLIST) tools/equiv.py tools/equiv.mk
	@python3 tools/equiv.py $(EQUIV_ARGS) --netlist $(SYNTH_NETLIST) --work $(EQUIV_DIR)/synth $(SYNTH_RTL)
	@touch $@

# placed netlist with scan
# Scan enable is held low, so the scan flops load their data inputs, and the chain outputs are taken off both
# designs. The layout may add SLVT cells in repair, and taps and fillers that have no function.
$(EQUIV_DIR)/layout/equivalent: $(EQUIV_LAYOUT_NETLIST) $(SYNTH_NETLIST) tools/equiv.py tools/equiv.mk
	@test -n "$(EQUIV_LAYOUT_NETLIST)" || { echo "equiv: FAIL, EQUIV_LAYOUT_NETLIST is not set"; exit 1; }
	@python3 tools/equiv.py $(EQUIV_ARGS) --netlist $(EQUIV_LAYOUT_NETLIST) --work $(EQUIV_DIR)/layout \
	  --hold scan_en=0 --remove-output scan_out --flavour LVT --flavour SLVT \
	  --ignore-cell 'TAPCELL*' --ignore-cell 'FILLER*' --ignore-cell 'DECAP*' $(SYNTH_RTL)
	@touch $@
