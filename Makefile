# Comal-MXU build

DESIGN := comal_mxu
BUILD := build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SYNTH_DIR := $(BUILD)/$(DESIGN)/synth
LAYOUT_DIR := $(BUILD)/$(DESIGN)/layout
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SDC := sdc/$(DESIGN).sdc
SDC_FUNC := sdc/$(DESIGN)_func.sdc
LIMITS := signoff/$(DESIGN).limits.toml

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-floorplan picture readme-picture cts route eco eco-trial final handoff views ci \
  signoff signoff-record FORCE

all: place

# build folder; a developer may make it a link into a cache by hand
$(BUILD):
	mkdir -p $(BUILD)

# synthesis
ifneq ($(wildcard tools/synth.mk),)
include tools/synth.mk
else
synth $(NETLIST):
	@echo "synthesis: tools/synth.mk is missing" >&2
	@exit 1
endif

# the build link comes before anything is written below it
$(NETLIST): | $(BUILD)

# floorplan, power grid, scan and placement
include tools/layout.mk

floorplan: $(LAYOUT_DIR)/floorplan.odb

place: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place_func.rpt check-floorplan

check-floorplan: $(LAYOUT_DIR)/place.check

picture: $(LAYOUT_DIR)/place.png

# clock tree, routing, ECO and the hand-off views, each with functional timing at both corners
cts: $(LAYOUT_DIR)/cts.odb $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/cts_func_$(corner).rpt)

route: $(LAYOUT_DIR)/route.odb $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/route_func_$(corner).rpt)

# ECO stage on the routed block, from which the hand-off views are written
eco: $(LAYOUT_DIR)/eco.odb $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/eco_func_$(corner).rpt)

final: eco $(addprefix $(FINAL_DIR)/$(DESIGN),.def .v .lef .gds .png) \
  $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).lib $(FINAL_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(MODES),$(FINAL_DIR)/$(DESIGN)_$(mode).sdc)

# equivalence of the placed netlist with the RTL
EQUIV_LAYOUT_NETLIST ?= $(LAYOUT_DIR)/place.v
include tools/equiv.mk

# scan shift, four-state reset and Vt share checks
include tools/checks.mk
include tools/power.mk

# hand-off views for chip integration, in one folder with a list of each file, its rule and the commit
HANDOFF_DIR := $(BUILD)/$(DESIGN)/handoff
HANDOFF_FILES := $(addprefix $(FINAL_DIR)/$(DESIGN),.gds=final .lef=final .v=final) \
  $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).lib=final \
    $(FINAL_DIR)/$(DESIGN)_$(corner).spef=final) \
  $(foreach mode,$(MODES),$(FINAL_DIR)/$(DESIGN)_$(mode).sdc=final) \
  $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload)/power.rpt=power-check) \
  $(POWER_DIR)/power_ratios.rpt=power-check

handoff: final power-check scripts/handoff.py
	python3 scripts/handoff.py --out $(HANDOFF_DIR) --design $(DESIGN) $(HANDOFF_FILES)

# committed text views (LEF, Liberty, SDC), rewritten from the hand-off folder
views: final power-check scripts/handoff.py
	python3 scripts/handoff.py --out $(HANDOFF_DIR) --design $(DESIGN) --views views $(HANDOFF_FILES)

# integration checks, the README's test command
ci:
	bash scripts/ci.sh

# pictures for the README: the placed cells by unit, and the routed block
FLOORPLAN_LEFS := $(call config_value,$$tech_lef $$cell_lefs $$macro_lefs)

readme-picture: doc/floorplan.png doc/layout.png

# floorplan picture by unit, committed with this rule as its generator
doc/floorplan.png: $(FINAL_DIR)/$(DESIGN).def scripts/unit_picture.py flow/comal_mxu/config.tcl
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) --output $@

# every result from a clean checkout, then the sign-off command with the release bars, which plants the own
# checks' faults, and the project's own checks
signoff: handoff checks
	signoff run signoff/$(DESIGN).toml --release -j 6

# A release compares its figures with runs/signoff.csv, which a run of its own renews after a change that
# moves them; commit the file after it.
signoff-record: handoff checks
	signoff run signoff/$(DESIGN).toml --record -j 6
