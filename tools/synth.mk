# Synthesis

SYNTH_TOP ?= comal_mxu
DESIGN_FILE ?= design.json
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
SYNTH_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines", [])))' 2>/dev/null)
SYNTH_MACROS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))' 2>/dev/null)
SYNTH_SDC ?= sdc/comal_mxu.sdc
SYNTH_DIR ?= build/$(SYNTH_TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# netlist, reports and stages
# The stages folder guides the equivalence proofs of this netlist and of its layouts.
$(SYNTH_NETLIST): tools/synth.tcl tools/synth.mk $(SYNTH_SDC) $(wildcard sdc/*.sdc) $(SYNTH_RTL) $(DESIGN_FILE)
	@test -n "$(SYNTH_RTL)" || { echo "synth: no RTL files ($(DESIGN_FILE) or SYNTH_RTL)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "synth: $(SYNTH_TOP) from $(words $(SYNTH_RTL)) files$(if $(SYNTH_DEFINES), with $(SYNTH_DEFINES)), log $(SYNTH_DIR)/synth.log"
	@test -n "$(SYNTH_MACROS)" || { echo "synth: no macros listed in $(DESIGN_FILE)"; exit 1; }
	@SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_MACROS="$(SYNTH_MACROS)" gatesyn tools/synth.tcl $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synth: FAIL"; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) |FLOW-04[0-6]' $(SYNTH_DIR)/synth.log
	@test -s $@ || { echo "synth: FAIL, no netlist"; exit 1; }
	@echo "synth: wrote $@"
