# Comal-MXU build

DESIGN := comal_mxu
BUILD := build

# level that the layout targets build, set on the command line: comal_mxu (release 1.0), comal_mxu_dense
# (release 1.1), comal_mxu_lp (release 1.2), comal_mxu_1100 (release 1.3), the mask revisions comal_mxu_a0
# and comal_mxu_a1 (release 1.4), the base revision comal_mxu_b0 (release 1.5), or its metal-only revision
# comal_mxu_b1
FROZEN_LEVELS := comal_mxu comal_mxu_dense
RELEASED_LEVELS := $(FROZEN_LEVELS) comal_mxu_lp comal_mxu_1100
LEVELS := $(RELEASED_LEVELS) comal_mxu_a0 comal_mxu_a1 comal_mxu_b0 comal_mxu_b1
LEVEL := $(DESIGN)
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is not one of $(LEVELS))
endif

# The frozen levels share the netlist of design.json. The low-power level and the speed grade have design
# files of their own, whose defines select their changes, and each is synthesized into its own folder.
OWN_NETLIST_LEVELS := comal_mxu_lp comal_mxu_1100 comal_mxu_a0 comal_mxu_a1 comal_mxu_b0 comal_mxu_b1
ifneq ($(filter $(LEVEL),$(OWN_NETLIST_LEVELS)),)
DESIGN_FILE := designs/$(LEVEL).json
SYNTH_LEVEL := $(LEVEL)
POWER_IDLE_BLOCK_LIMIT_MW := 4.0
else
DESIGN_FILE := design.json
SYNTH_LEVEL := $(DESIGN)
endif
LEVEL_DIR := $(BUILD)/$(LEVEL)
SETTINGS := flow/$(LEVEL)/config.tcl

# settings files that a level's own settings read first, and the view whose pins it copies
PARENT_SETTINGS_comal_mxu_lp := flow/comal_mxu_dense/config.tcl
PARENT_SETTINGS_comal_mxu_1100 := flow/comal_mxu_dense/config.tcl flow/comal_mxu_lp/config.tcl
PARENT_SETTINGS_comal_mxu_a0 := $(PARENT_SETTINGS_comal_mxu_1100) flow/comal_mxu_1100/config.tcl
PARENT_SETTINGS_comal_mxu_a1 := $(PARENT_SETTINGS_comal_mxu_a0) flow/comal_mxu_a0/config.tcl
PARENT_SETTINGS_comal_mxu_b0 := $(PARENT_SETTINGS_comal_mxu_a0) flow/comal_mxu_a0/config.tcl
PARENT_SETTINGS_comal_mxu_b1 := $(PARENT_SETTINGS_comal_mxu_b0) flow/comal_mxu_b0/config.tcl
PARENT_SETTINGS := $(PARENT_SETTINGS_$(LEVEL))
PIN_REFERENCE := $(if $(filter comal_mxu,$(LEVEL)),views/comal_mxu.lef,$(if $(filter comal_mxu_dense comal_mxu_lp comal_mxu_1100 \
  comal_mxu_a0 comal_mxu_a1 comal_mxu_b0 comal_mxu_b1,$(LEVEL)),views/comal_mxu_dense.lef))
THREADS := 8
# The flow installation, which synthesis and the layout scripts read from the environment
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SYNTH_DIR := $(BUILD)/$(SYNTH_LEVEL)/synth
LAYOUT_DIR := $(LEVEL_DIR)/layout
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
# The speed grade has constraints of its own at its faster core clock, which the mask revisions share, and
# shift mode is shared by those levels. The base revision B0 has its own in both modes, which name its A banks,
# and its metal-only revision B1 reads them too.
SPEED_LEVELS := comal_mxu_1100 comal_mxu_a0 comal_mxu_a1
B0_CONSTRAINT_LEVELS := comal_mxu_b0 comal_mxu_b1
CONSTRAINT_STEM := $(if $(filter $(SPEED_LEVELS),$(LEVEL)),$(DESIGN)_1100,$(if $(filter $(B0_CONSTRAINT_LEVELS),$(LEVEL)),comal_mxu_b0,$(DESIGN)))
SDC := sdc/$(CONSTRAINT_STEM).sdc
SDC_FUNC := sdc/$(CONSTRAINT_STEM)_func.sdc
SDC_SHIFT := sdc/$(if $(filter $(B0_CONSTRAINT_LEVELS),$(LEVEL)),comal_mxu_b0,$(DESIGN))_shift.sdc
SYNTH_SDC := $(SDC)
LIMITS := signoff/$(LEVEL).limits.toml

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-floorplan picture readme-picture cts route eco eco-trial final handoff views ci \
  corner-power netlist-hashes netlist-check \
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

# The revision comal_mxu_a1 is an ECO on the frozen design: its RTL, model and tests are copies of the
# frozen ones with the patch in eco/ applied, below the build folder, where its design file lists them.
# The copy is made again whenever the patch or a frozen file changes in content.
ECO_LEVEL := comal_mxu_a1
ECO_PATCH := eco/$(ECO_LEVEL).patch
ECO_SOURCE_DIR := $(BUILD)/$(ECO_LEVEL)/source
ECO_SOURCE_FOLDERS := rtl model tb tests
ECO_SOURCE_INPUTS := $(ECO_PATCH) $(sort $(shell find $(ECO_SOURCE_FOLDERS) -type f -not -name '*.pyc'))
.PHONY: eco-source

eco-source: $(ECO_SOURCE_DIR)/applied

$(ECO_SOURCE_DIR).inputs: $(ECO_SOURCE_INPUTS) FORCE | $(BUILD)
	$(call input_stamp,$(ECO_SOURCE_INPUTS))

$(ECO_SOURCE_DIR)/applied: $(ECO_SOURCE_DIR).inputs
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(ECO_SOURCE_FOLDERS) $(ECO_SOURCE_DIR)/
	patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	touch $@

# the patched copies that the revision's design file lists
$(filter $(ECO_SOURCE_DIR)/%,$(SYNTH_RTL)): $(ECO_SOURCE_DIR)/applied

# The metal-only revision comal_mxu_b1 changes B0, whose sources are A1's patched copy, so its copy is
# A1's with B1's patch applied on top. B0 and A1 keep their copy as it is.
B1_LEVEL := comal_mxu_b1
B1_PATCH := eco/$(B1_LEVEL).patch
B1_SOURCE_DIR := $(BUILD)/$(B1_LEVEL)/source
.PHONY: b1-source

b1-source: $(B1_SOURCE_DIR)/applied

$(B1_SOURCE_DIR).inputs: $(ECO_SOURCE_INPUTS) $(B1_PATCH) FORCE | $(BUILD)
	$(call input_stamp,$(ECO_SOURCE_INPUTS) $(B1_PATCH))

$(B1_SOURCE_DIR)/applied: $(B1_SOURCE_DIR).inputs $(ECO_SOURCE_DIR)/applied
	rm -rf $(B1_SOURCE_DIR)
	mkdir -p $(B1_SOURCE_DIR)
	cp -r $(addprefix $(ECO_SOURCE_DIR)/,$(ECO_SOURCE_FOLDERS)) $(B1_SOURCE_DIR)/
	patch --quiet --forward --no-backup-if-mismatch -p1 -d $(B1_SOURCE_DIR) < $(B1_PATCH)
	touch $@

$(filter $(B1_SOURCE_DIR)/%,$(SYNTH_RTL)): $(B1_SOURCE_DIR)/applied

ifeq ($(LEVEL),$(B1_LEVEL))
eco-source: b1-source
endif

# levels made by a metal-only change of a base level's final layout, each one's base and the masks that it
# may change
METAL_LEVELS := comal_mxu_a1 comal_mxu_b1
METAL_BASE_comal_mxu_a1 := comal_mxu_a0
METAL_BASE_comal_mxu_b1 := comal_mxu_b0
MASK_ALLOWANCE_comal_mxu_a1 := M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_ALLOWANCE_comal_mxu_b1 := M2 M3 M4 M5 V1 V2 V3 V4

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

final: eco $(addprefix $(FINAL_DIR)/$(LEVEL),.def .v .lef .gds .png) \
  $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(LEVEL)_$(corner).lib $(FINAL_DIR)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(MODES),$(FINAL_DIR)/$(LEVEL)_$(mode).sdc)

# The metal and via layers whose masks a metal-only revision changes against the base revision's GDS,
# which must leave every base layer and every mask outside the revision's allowance as it is
CHANGED_MASKS := $(FINAL_DIR)/changed_masks.txt
.PHONY: changed-masks

changed-masks: $(CHANGED_MASKS)

$(CHANGED_MASKS): $(FINAL_DIR)/$(LEVEL).gds $(BUILD)/$(METAL_BASE_LEVEL)/final/$(METAL_BASE_LEVEL).gds FORCE \
  scripts/changed_masks.py
	python3 scripts/changed_masks.py $(BUILD)/$(METAL_BASE_LEVEL)/final/$(METAL_BASE_LEVEL).gds $(FINAL_DIR)/$(LEVEL).gds \
	  --technology $(STREAM_TECHNOLOGY) --allowed $(MASK_ALLOWANCE_$(LEVEL)) --threads 4 --out $@.new
	mv -f $@.new $@

ifneq ($(filter $(LEVEL),$(METAL_LEVELS)),)
checks: changed-masks
endif

# Metal of other nets inside the clock tree's non-default spacing on the final layout, pin tapers excepted.
# A1's 20 places stand as its known weakness, so the check belongs to B1's checks alone.
.PHONY: clock-spacing

clock-spacing: $(FINAL_DIR)/$(LEVEL).def scripts/clock_rule_spacing.py
	python3 scripts/clock_rule_spacing.py --def $< --lef $(STREAM_LEFS) --out $(FINAL_DIR)/clock_spacing.rpt

ifeq ($(LEVEL),$(B1_LEVEL))
checks: clock-spacing
endif

# equivalence of the placed netlist with the RTL
EQUIV_LAYOUT_NETLIST ?= $(LAYOUT_DIR)/place.v
include tools/equiv.mk

# scan shift, four-state reset and Vt share checks
include tools/checks.mk
include tools/power.mk

# hand-off views for chip integration, in one folder with a list of each file, its rule and the commit
HANDOFF_DIR := $(LEVEL_DIR)/handoff
HANDOFF_FILES := $(addprefix $(FINAL_DIR)/$(LEVEL),.gds=final .lef=final .v=final) \
  $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(LEVEL)_$(corner).lib=final \
    $(FINAL_DIR)/$(LEVEL)_$(corner).spef=final) \
  $(foreach mode,$(MODES),$(FINAL_DIR)/$(LEVEL)_$(mode).sdc=final) \
  $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload)/power.rpt=power-check) \
  $(POWER_DIR)/power_ratios.rpt=power-check

handoff: final power-check scripts/handoff.py
	python3 scripts/handoff.py --out $(HANDOFF_DIR) --design $(LEVEL) $(HANDOFF_FILES)

# committed text views (LEF, Liberty, SDC), rewritten from the hand-off folder
views: final power-check scripts/handoff.py
	python3 scripts/handoff.py --out $(HANDOFF_DIR) --design $(LEVEL) --views views $(HANDOFF_FILES)

# power of the sustained workload at each corner from the hand-off folder, for the integration notes
corner-power: handoff scripts/corner_power.tcl
	LEVEL=$(LEVEL) POWER_OUT=$(LEVEL_DIR)/power/corners openroad -no_init -no_splash -exit scripts/corner_power.tcl

# integration checks, the README's test command
ci:
	bash scripts/ci.sh

# The released levels are frozen, so a fresh synthesis must give each released netlist again, byte for byte.
# Run netlist-hashes only for a new release, and commit the file that it writes.
RELEASED_NETLIST_HASHES := designs/released_netlists.sha256
released_netlist = $(BUILD)/$(if $(filter $(1),$(OWN_NETLIST_LEVELS)),$(1),$(DESIGN))/synth/$(DESIGN).v
# A1's netlist is its patched copy's, and B0's and B1's are held from their releases on.
RELEASED_NETLISTS := $(foreach level,$(RELEASED_LEVELS) comal_mxu_a1 comal_mxu_b0 comal_mxu_b1,$(level)=$(call released_netlist,$(level)))

# write the reference hashes from fresh netlists
netlist-hashes: synth-levels scripts/netlist_hashes.py
	python3 scripts/netlist_hashes.py write --reference $(RELEASED_NETLIST_HASHES) $(RELEASED_NETLISTS)

# Compare each fresh netlist with its reference hash. The base revision keeps the speed grade's netlist.
SAME_NETLISTS := $(call released_netlist,comal_mxu_a0)=$(call released_netlist,comal_mxu_1100)

netlist-check: synth-levels scripts/netlist_hashes.py
	python3 scripts/netlist_hashes.py check --reference $(RELEASED_NETLIST_HASHES) \
	  $(addprefix --same ,$(SAME_NETLISTS)) $(RELEASED_NETLISTS)

# pictures for the README and the documents: the placed cells of each level by unit, and release 1.0's
# routed block
FLOORPLAN_LEFS := $(call config_value,$$tech_lef $$cell_lefs $$macro_lefs)

readme-picture: doc/floorplan.png doc/floorplan_dense.png doc/floorplan_lp.png doc/floorplan_1100.png \
  doc/floorplan_a0.png doc/floorplan_a1.png doc/floorplan_b0.png doc/floorplan_b1.png doc/layout.png

# floorplan pictures by unit, committed with these rules as their generator
doc/floorplan.png: $(BUILD)/comal_mxu/final/comal_mxu.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) --output $@

doc/floorplan_dense.png: $(BUILD)/comal_mxu_dense/final/comal_mxu_dense.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) --output $@

doc/floorplan_lp.png: $(BUILD)/comal_mxu_lp/final/comal_mxu_lp.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) --output $@

doc/floorplan_1100.png: $(BUILD)/comal_mxu_1100/final/comal_mxu_1100.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) --output $@

# The mask revisions add their spare cells, and A1 its patched nets with the spares that the patch connects.
doc/floorplan_a0.png: $(BUILD)/comal_mxu_a0/final/comal_mxu_a0.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) --output $@

doc/floorplan_a1.png: $(BUILD)/comal_mxu_a1/final/comal_mxu_a1.def $(BUILD)/comal_mxu_a1/layout/patch_nets.txt \
  scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) --mark-nets $(word 2,$^) --output $@

# B0 has A banks of its own size, whose view the settings of B0 add.
doc/floorplan_b0.png: $(BUILD)/comal_mxu_b0/final/comal_mxu_b0.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef --output $@

# B1 draws B0's cells with the nets that its patch touched and the spares that it joins.
doc/floorplan_b1.png: $(BUILD)/comal_mxu_b1/final/comal_mxu_b1.def $(BUILD)/comal_mxu_b1/layout/patch_nets.txt \
  scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $< --lef $(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --mark-nets $(word 2,$^) --output $@

# Every result of the eight levels from a clean checkout, then the sign-off command on each level with the
# release bars, which plants the own checks' faults. The frozen levels share one netlist, so the netlists
# are synthesized first and then the frozen levels are built side by side. Their sign-off runs start
# together with the builds of the low-power level and the speed grade, whose sign-off runs start together
# with the builds of the base revision A0, then of the metal-only revision A1, which starts from A0's final
# layout, of the base revision B0, and of its metal-only revision B1. The revisions' sign-off runs come last,
# two at a time, because more than two sign-off runs at once exceed the machine's memory: A0 and A1 start
# together, B0 starts when the first of them ends and B1 when the next ends. Every sign-off run goes ahead
# even when another fails, and the log ends with each level's DEF hash from the run itself.
LATE_LEVELS := comal_mxu_lp comal_mxu_1100
REVISION_LEVELS := comal_mxu_a0 comal_mxu_a1 comal_mxu_b0 comal_mxu_b1
LEVEL_TARGETS := $(addprefix level-,$(LEVELS))
.PHONY: $(LEVEL_TARGETS) synth-levels

$(LEVEL_TARGETS): level-%:
	$(MAKE) LEVEL=$* handoff checks

synth-levels:
	$(MAKE) synth
	for level in $(OWN_NETLIST_LEVELS); do $(MAKE) LEVEL=$$level synth; done

# Start the sign-off runs of the levels named in $(1) in the background, adding their process numbers to pids
signoff_start = for level in $(1); do \
	  signoff run signoff/$$level.toml --release -j 6 > $(BUILD)/signoff_$$level.log 2>&1 & pids="$$pids $$!"; \
	done

signoff: synth-levels
	$(MAKE) -j 2 --output-sync=recurse $(addprefix level-,$(FROZEN_LEVELS))
	status=0; \
	pids=""; \
	$(call signoff_start,$(FROZEN_LEVELS)); \
	$(MAKE) -j 2 --output-sync=recurse $(addprefix level-,$(LATE_LEVELS)) > $(BUILD)/level_late.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(BUILD)/level_late.log; \
	pids=""; \
	$(call signoff_start,$(LATE_LEVELS)); \
	for level in $(REVISION_LEVELS); do \
	  $(MAKE) level-$$level >> $(BUILD)/level_revisions.log 2>&1 || status=1; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(BUILD)/level_revisions.log; \
	pids=""; \
	$(call signoff_start,comal_mxu_a0 comal_mxu_a1); \
	wait -n $$pids || status=1; \
	$(call signoff_start,comal_mxu_b0); \
	wait -n $$pids || status=1; \
	$(call signoff_start,comal_mxu_b1); \
	for pid in $$pids; do wait $$pid 2> /dev/null || true; done; \
	for level in $(LEVELS); do \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$level.log || status=1; \
	  cat $(BUILD)/signoff_$$level.log; \
	done; \
	echo "release layouts: SHA-256 of each level's final DEF, as signed off"; \
	for level in $(LEVELS); do \
	  sha256sum $(BUILD)/$$level/final/$$level.def || status=1; \
	done; \
	exit $$status

# A release compares its figures with runs/signoff.csv, which a run of its own renews after a change that
# moves them; commit the file after it. LEVEL names the level.
signoff-record: handoff checks
	signoff run signoff/$(LEVEL).toml --record -j 6
