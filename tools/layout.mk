# Layout tool invocations

LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad
STREAM_TOOL := klayout
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_SCRIPTS := $(wildcard flow/lib/*.tcl) $(sort flow/comal_mxu/config.tcl $(PARENT_SETTINGS) $(SETTINGS)) flow/comal_mxu/setup.tcl \
  $(LAYOUT_HOOKS)

# Read a value from the layout settings
config_value = $(shell echo 'source $(SETTINGS); puts [concat $(1)]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# platform files that the settings name
PLATFORM_FILES := $(shell echo 'source $(SETTINGS); \
  puts [concat $$tech_lef $$cell_lefs $$macro_lefs $$slow_libs $$fast_libs $$typical_libs $$track_script \
    $$rc_script $$extraction_rules]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# Write a stamp of the inputs' contents, replaced only when they change, so that a
# stage reruns on new contents and never on new dates alone
define input_stamp
	@mkdir -p $(@D)
	@{ $(LAYOUT_TOOL) --version; echo "threads $(THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): changed"; fi
endef

LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LEVEL=$(LEVEL) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# the layout's constraints; the shift mode's file is read by the ECO and the hand-off views alone
CONSTRAINTS := $(sort $(SDC) $(SDC_FUNC))
SDC_SHIFT ?= sdc/$(DESIGN)_shift.sdc

# timing corners: setup is repaired at the first, hold at the second
CORNERS := slow fast
VIEW_CORNERS := slow fast typical

ifeq ($(filter $(LEVEL),$(METAL_LEVELS)),)
# floorplan, taps, scan flops, power grid and pins
FLOORPLAN_INPUTS := $(NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) \
  flow/comal_mxu/floorplan.tcl flow/comal_mxu/scan.tcl flow/comal_mxu/pdn.tcl $(PIN_REFERENCE)

$(LAYOUT_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE | $(BUILD)
	$(call input_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(LAYOUT_ENV) LAYOUT_SDC=$(SDC) LAYOUT_NETLIST=$(NETLIST) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/floorplan.log flow/comal_mxu/floorplan.tcl

# global placement, scan chains, repair and legal placement
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) \
  flow/comal_mxu/place.tcl flow/comal_mxu/scan.tcl

$(LAYOUT_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call input_stamp,$(PLACE_INPUTS))

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.inputs
	$(LAYOUT_ENV) LAYOUT_SDC=$(SDC) LAYOUT_DATABASE=$(LAYOUT_DIR)/floorplan.odb \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/place.log flow/comal_mxu/place.tcl

# placed timing in functional mode at the slow corner
TIMING_INPUTS := $(LAYOUT_DIR)/place.odb $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) flow/comal_mxu/timing.tcl

$(LAYOUT_DIR)/timing.inputs: $(TIMING_INPUTS) FORCE
	$(call input_stamp,$(TIMING_INPUTS))

$(LAYOUT_DIR)/place_func.rpt: $(LAYOUT_DIR)/timing.inputs
	$(LAYOUT_ENV) LAYOUT_SDC=$(SDC_FUNC) LAYOUT_DATABASE=$(LAYOUT_DIR)/place.odb LAYOUT_REPORT=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/place_func.log flow/comal_mxu/timing.tcl

# floorplan and scan targets on the placed design
CHECK_INPUTS := $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(NETLIST) scripts/check_floorplan.py $(LAYOUT_SCRIPTS) \
  $(LIMITS)

$(LAYOUT_DIR)/check.inputs: $(CHECK_INPUTS) FORCE
	$(call input_stamp,$(CHECK_INPUTS))

$(LAYOUT_DIR)/place.check: $(LAYOUT_DIR)/check.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/place.def \
	  --netlist $(NETLIST) --level $(LEVEL) --config $(SETTINGS) --limits $(LIMITS) | tee $@.new
	mv -f $@.new $@

# picture of the placement
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/comal_mxu/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LEVEL=$(LEVEL) PICTURE_DEF=$(LAYOUT_DIR)/place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -no_splash -gui -exit -log $(LAYOUT_DIR)/picture.log flow/comal_mxu/picture.tcl
	test -s $@

# clock tree, with setup and hold repair
CTS_INPUTS := $(LAYOUT_DIR)/place.odb $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) flow/comal_mxu/cts.tcl

$(LAYOUT_DIR)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call input_stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.inputs
	$(LAYOUT_ENV) LAYOUT_CORNERS="$(CORNERS)" LAYOUT_SDC=$(SDC) LAYOUT_DATABASE=$(LAYOUT_DIR)/place.odb \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/cts.log flow/comal_mxu/cts.tcl

# global route, repair, detailed route, fillers and the router's check
ROUTE_INPUTS := $(LAYOUT_DIR)/cts.odb $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) flow/comal_mxu/route.tcl

$(LAYOUT_DIR)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call input_stamp,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.inputs
	$(LAYOUT_ENV) LAYOUT_CORNERS="$(CORNERS)" LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC) \
	  LAYOUT_DATABASE=$(LAYOUT_DIR)/cts.odb \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/route.log flow/comal_mxu/route.tcl

# ECO on the routed block: both modes at both corners, repair by sizing and buffering, incremental route
ECO_INPUTS := $(LAYOUT_DIR)/route.odb $(CONSTRAINTS) $(SDC_SHIFT) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) \
  flow/comal_mxu/eco.tcl

$(LAYOUT_DIR)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call input_stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.inputs
	$(LAYOUT_ENV) LAYOUT_CORNERS="$(CORNERS)" LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC_FUNC) LAYOUT_MODE=func \
	  ECO_SHIFT_SDC=$(SDC_SHIFT) LAYOUT_DATABASE=$(LAYOUT_DIR)/route.odb ECO_DATABASE=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/eco.log flow/comal_mxu/eco.tcl

# Trial of the ECO stage on a copy of the routed block with hold buffers taken out of its closest hold paths
ECO_TRIAL_DIR := $(LEVEL_DIR)/eco_trial

eco-trial: $(LAYOUT_DIR)/route.odb tests/eco/plant_hold_violation.tcl flow/comal_mxu/eco.tcl
	@mkdir -p $(ECO_TRIAL_DIR)
	$(LAYOUT_ENV) LAYOUT_DIR=$(ECO_TRIAL_DIR) LAYOUT_CORNERS=fast LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC_FUNC) \
	  LAYOUT_DATABASE=$(LAYOUT_DIR)/route.odb PLANTED_DATABASE=$(ECO_TRIAL_DIR)/planted.odb \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_TRIAL_DIR)/plant.log tests/eco/plant_hold_violation.tcl
	$(LAYOUT_ENV) LAYOUT_DIR=$(ECO_TRIAL_DIR) LAYOUT_CORNERS="$(CORNERS)" LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC_FUNC) \
	  LAYOUT_MODE=func ECO_SHIFT_SDC=$(SDC_SHIFT) LAYOUT_DATABASE=$(ECO_TRIAL_DIR)/planted.odb \
	  ECO_DATABASE=$(ECO_TRIAL_DIR)/eco.odb \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_TRIAL_DIR)/eco.log flow/comal_mxu/eco.tcl

# Trial of the ECO stage's putting back on a copy of the routed block, with an insertion that leaves the
# first load of each buffer on its old net. It needs a level whose settings put hold buffers back (B0),
# and passes only when the stage stops with its error.
ECO_PUT_BACK_TRIAL_DIR := $(LEVEL_DIR)/eco_put_back_trial
.PHONY: eco-put-back-trial

eco-put-back-trial: $(LAYOUT_DIR)/route.odb tests/eco/plant_unwired_put_back.tcl flow/comal_mxu/eco.tcl \
  $(LAYOUT_HOOKS)
	@mkdir -p $(ECO_PUT_BACK_TRIAL_DIR)
	if $(LAYOUT_ENV) LAYOUT_DIR=$(ECO_PUT_BACK_TRIAL_DIR) LAYOUT_HOOKS=tests/eco/plant_unwired_put_back.tcl \
	  TRIAL_BASE_HOOKS=$(LAYOUT_HOOKS) LAYOUT_CORNERS="$(CORNERS)" LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC_FUNC) \
	  LAYOUT_MODE=func ECO_SHIFT_SDC=$(SDC_SHIFT) LAYOUT_DATABASE=$(LAYOUT_DIR)/route.odb \
	  ECO_DATABASE=$(ECO_PUT_BACK_TRIAL_DIR)/eco.odb \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_PUT_BACK_TRIAL_DIR)/eco.log flow/comal_mxu/eco.tcl; \
	then echo "eco-put-back-trial: the ECO stage passed with the fault planted"; exit 1; fi
	grep 'eco: the buffer put back for .* drives none of its loads' $(ECO_PUT_BACK_TRIAL_DIR)/eco.log

else
# The metal-only revision starts from the base revision's final routed database. Its netlist patch
# joins spare cells to the design, a scratch session from the patched DEF routes only the touched nets
# while every other net is held as special wiring, their wiring is spliced into the patched DEF, and the
# spliced layout is checked and timed. No cell is added, removed, moved or resized.
METAL_BASE_LEVEL := $(METAL_BASE_$(LEVEL))
METAL_BASE_DATABASE := $(BUILD)/$(METAL_BASE_LEVEL)/layout/eco.odb
METAL_BASE_DEF := $(BUILD)/$(METAL_BASE_LEVEL)/final/$(METAL_BASE_LEVEL).def
METAL_PATCH := eco/$(LEVEL).tcl

# netlist patch on the base revision's database
PATCH_INPUTS := $(METAL_BASE_DATABASE) $(METAL_PATCH) $(NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES)

$(LAYOUT_DIR)/patch.inputs: $(PATCH_INPUTS) FORCE | $(BUILD)
	$(call input_stamp,$(PATCH_INPUTS))

$(LAYOUT_DIR)/patch.def: $(LAYOUT_DIR)/patch.inputs
	$(LAYOUT_ENV) LAYOUT_SDC=$(SDC_FUNC) LAYOUT_DATABASE=$(METAL_BASE_DATABASE) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/patch.log $(METAL_PATCH)

$(LAYOUT_DIR)/patch_nets.txt $(LAYOUT_DIR)/patch.v: $(LAYOUT_DIR)/patch.def

# Where the settings keep old wiring, each touched net loses only the wiring that led to the pins that
# it lost, a net that gains pins is routed as a branch from its kept wiring, and a new net is routed
# whole, clear of the clock rule's spacing. A warning of metal inside a non-default rule's spacing
# (DRT-9801) fails the stage that logs it, and its output is moved aside.
METAL_KEEP_WIRING := $(call config_value,[expr {[info exists metal_keep_wiring] && $$metal_keep_wiring}])
ifeq ($(METAL_KEEP_WIRING),1)
METAL_LAYERS := $(call config_value,$$metal_change_layers)
METAL_LEFS := $(call config_value,$$tech_lef $$cell_lefs $$macro_lefs)
METAL_WHOLE_NETS := $(call config_value,[expr {[info exists metal_whole_nets] ? $$metal_whole_nets : ""}])

define no_rule_spacing_warning
	@test -s $(1) || { echo "$(1) is missing"; exit 1; }
	@if grep -q 'DRT-9801' $(1); then grep 'DRT-9801' $(1); mv -f $(2) $(basename $(2))_faulty$(suffix $(2)); \
	  echo "$(notdir $(1)): FAIL, metal inside a non-default rule's spacing"; exit 1; fi
endef

# touched nets' old wiring pruned back from their lost pins, each one's route and the clock rule wires
$(LAYOUT_DIR)/metal_kept.def: $(LAYOUT_DIR)/patch.def $(LAYOUT_DIR)/patch_nets.txt $(METAL_BASE_DEF) $(METAL_LEFS) \
  scripts/splice_def.py scripts/metal_wiring.py
	python3 scripts/splice_def.py prune --patched $(LAYOUT_DIR)/patch.def --original $(METAL_BASE_DEF) \
	  --touched $(LAYOUT_DIR)/patch_nets.txt --lef $(METAL_LEFS) --layers $(METAL_LAYERS) --out $@.new \
	  --plan $(LAYOUT_DIR)/metal_plan.txt --rule-wires $(LAYOUT_DIR)/metal_rule_wires.txt \
	  --whole-nets '$(METAL_WHOLE_NETS)'
	mv -f $@.new $@

$(LAYOUT_DIR)/metal_plan.txt $(LAYOUT_DIR)/metal_rule_wires.txt: $(LAYOUT_DIR)/metal_kept.def

# route of the touched nets in a scratch session
METAL_ROUTE_INPUTS := $(LAYOUT_DIR)/metal_kept.def $(LAYOUT_DIR)/patch_nets.txt $(LAYOUT_DIR)/metal_plan.txt \
  $(LAYOUT_DIR)/metal_rule_wires.txt $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) flow/comal_mxu/metal_setup.tcl \
  flow/comal_mxu/metal_route.tcl

$(LAYOUT_DIR)/metal_route.inputs: $(METAL_ROUTE_INPUTS) FORCE
	$(call input_stamp,$(METAL_ROUTE_INPUTS))

$(LAYOUT_DIR)/metal_routed.def: $(LAYOUT_DIR)/metal_route.inputs
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/metal_kept.def METAL_TOUCHED_NETS=$(LAYOUT_DIR)/patch_nets.txt \
	  METAL_PLAN=$(LAYOUT_DIR)/metal_plan.txt METAL_RULE_WIRES=$(LAYOUT_DIR)/metal_rule_wires.txt METAL_ROUTED_DEF=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/metal_route.log flow/comal_mxu/metal_route.tcl
	$(call no_rule_spacing_warning,$(LAYOUT_DIR)/metal_route.log,$@)

# the touched nets' kept and new wiring spliced into the patched DEF, with the report of both
$(LAYOUT_DIR)/metal.def: $(LAYOUT_DIR)/metal_routed.def $(METAL_BASE_DEF) scripts/splice_def.py scripts/metal_wiring.py
	python3 scripts/splice_def.py splice --patched $(LAYOUT_DIR)/patch.def --routed $(LAYOUT_DIR)/metal_routed.def \
	  --touched $(LAYOUT_DIR)/patch_nets.txt --original $(METAL_BASE_DEF) --kept $(LAYOUT_DIR)/metal_kept.def \
	  --plan $(LAYOUT_DIR)/metal_plan.txt --rule-wires $(LAYOUT_DIR)/metal_rule_wires.txt --lef $(METAL_LEFS) \
	  --layers $(METAL_LAYERS) --report $(LAYOUT_DIR)/metal_wiring.rpt --out $@.new
	mv -f $@.new $@

$(LAYOUT_DIR)/metal_wiring.rpt: $(LAYOUT_DIR)/metal.def

# checks of the spliced layout
METAL_CHECK_INPUTS := $(LAYOUT_DIR)/metal.def $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) flow/comal_mxu/metal_setup.tcl \
  flow/comal_mxu/metal_check.tcl

$(LAYOUT_DIR)/metal_check.inputs: $(METAL_CHECK_INPUTS) FORCE
	$(call input_stamp,$(METAL_CHECK_INPUTS))

$(LAYOUT_DIR)/metal.odb: $(LAYOUT_DIR)/metal_check.inputs
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/metal.def METAL_DATABASE=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/metal_check.log flow/comal_mxu/metal_check.tcl
	$(call no_rule_spacing_warning,$(LAYOUT_DIR)/metal_check.log,$@)

else
# route of the touched nets in a scratch session
METAL_ROUTE_INPUTS := $(LAYOUT_DIR)/patch.def $(LAYOUT_DIR)/patch_nets.txt $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) \
  flow/comal_mxu/metal_setup.tcl flow/comal_mxu/metal_route.tcl

$(LAYOUT_DIR)/metal_route.inputs: $(METAL_ROUTE_INPUTS) FORCE
	$(call input_stamp,$(METAL_ROUTE_INPUTS))

$(LAYOUT_DIR)/metal_routed.def: $(LAYOUT_DIR)/metal_route.inputs
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/patch.def METAL_TOUCHED_NETS=$(LAYOUT_DIR)/patch_nets.txt \
	  METAL_ROUTED_DEF=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/metal_route.log flow/comal_mxu/metal_route.tcl

# the touched nets' wiring spliced into the patched DEF, every other net as the base revision has it
$(LAYOUT_DIR)/metal.def: $(LAYOUT_DIR)/metal_routed.def $(METAL_BASE_DEF) scripts/splice_def.py
	python3 scripts/splice_def.py splice --patched $(LAYOUT_DIR)/patch.def --routed $(LAYOUT_DIR)/metal_routed.def \
	  --touched $(LAYOUT_DIR)/patch_nets.txt --original $(METAL_BASE_DEF) --out $@

# checks of the spliced layout
METAL_CHECK_INPUTS := $(LAYOUT_DIR)/metal.def $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) flow/comal_mxu/metal_setup.tcl \
  flow/comal_mxu/metal_check.tcl

$(LAYOUT_DIR)/metal_check.inputs: $(METAL_CHECK_INPUTS) FORCE
	$(call input_stamp,$(METAL_CHECK_INPUTS))

$(LAYOUT_DIR)/metal.odb: $(LAYOUT_DIR)/metal_check.inputs
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/metal.def METAL_DATABASE=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/metal_check.log flow/comal_mxu/metal_check.tcl

endif

# timing of the spliced layout in both modes at both corners, which the hand-off views are written from
ECO_INPUTS := $(LAYOUT_DIR)/metal.odb $(CONSTRAINTS) $(SDC_SHIFT) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) \
  flow/comal_mxu/metal_eco.tcl

$(LAYOUT_DIR)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call input_stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.inputs
	$(LAYOUT_ENV) LAYOUT_CORNERS="$(CORNERS)" LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC_FUNC) LAYOUT_MODE=func \
	  ECO_SHIFT_SDC=$(SDC_SHIFT) LAYOUT_DATABASE=$(LAYOUT_DIR)/metal.odb ECO_DATABASE=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/eco.log flow/comal_mxu/metal_eco.tcl

endif

# Write functional timing of a stage at one corner, in a session of its own as sign-off reads it
define corner_timing
$(LAYOUT_DIR)/$(1)_$(2)_timing.inputs: $(LAYOUT_DIR)/$(1).odb $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) \
  flow/comal_mxu/timing.tcl FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^))

$(LAYOUT_DIR)/$(1)_func_$(2).rpt: $(LAYOUT_DIR)/$(1)_$(2)_timing.inputs
	$(LAYOUT_ENV) LAYOUT_CORNERS=$(2) LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC_FUNC) \
	  LAYOUT_DATABASE=$(LAYOUT_DIR)/$(1).odb LAYOUT_REPORT=$$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(LAYOUT_DIR)/$(1)_func_$(2).log flow/comal_mxu/timing.tcl
endef
$(foreach stage,cts route eco,$(foreach corner,$(CORNERS),$(eval $(call corner_timing,$(stage),$(corner)))))

# hand-off views of the routed block
FINAL_DIR := $(LEVEL_DIR)/final
FINAL_INPUTS := $(LAYOUT_DIR)/eco.odb $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(PLATFORM_FILES) flow/comal_mxu/final.tcl

$(FINAL_DIR)/final.inputs: $(FINAL_INPUTS) FORCE
	$(call input_stamp,$(FINAL_INPUTS))

$(FINAL_DIR)/$(LEVEL).def: $(FINAL_DIR)/final.inputs
	$(LAYOUT_ENV) LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(SDC_FUNC) LAYOUT_DATABASE=$(LAYOUT_DIR)/eco.odb \
	  FINAL_DIR=$(FINAL_DIR) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(FINAL_DIR)/final.log flow/comal_mxu/final.tcl

# the session writes these after the DEF
$(FINAL_DIR)/$(LEVEL).v $(FINAL_DIR)/$(LEVEL).lef $(FINAL_DIR)/final.odb: $(FINAL_DIR)/$(LEVEL).def

# The timing views come from constraints without the input drivers, since a timing model
# would count a driver's delay into every arc of its port.
$(FINAL_DIR)/views_func.sdc: $(SDC_FUNC) | $(BUILD)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Write the Liberty view and parasitics of one corner, in a session of its own
define corner_views
$(FINAL_DIR)/$(LEVEL)_$(1).lib: $(FINAL_DIR)/final.odb $(FINAL_DIR)/views_func.sdc $(LAYOUT_SCRIPTS) \
  $(PLATFORM_FILES) flow/comal_mxu/views.tcl
	$(LAYOUT_ENV) LAYOUT_CORNERS=$(1) LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(FINAL_DIR)/views_func.sdc \
	  LAYOUT_DATABASE=$(FINAL_DIR)/final.odb FINAL_DIR=$(FINAL_DIR) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(FINAL_DIR)/views_$(1).log flow/comal_mxu/views.tcl

$(FINAL_DIR)/$(LEVEL)_$(1).spef: $(FINAL_DIR)/$(LEVEL)_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# Write the constraints of one mode against the built tree
MODE_SDC_func := $(SDC_FUNC)
MODE_SDC_shift := $(SDC_SHIFT)

define mode_constraints
$(FINAL_DIR)/$(LEVEL)_$(1).sdc: $(FINAL_DIR)/final.odb $(MODE_SDC_$(1)) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) \
  flow/comal_mxu/constraints.tcl
	$(LAYOUT_ENV) LAYOUT_CORNERS="$(CORNERS)" LAYOUT_CLOCK_TREE=1 LAYOUT_SDC=$(MODE_SDC_$(1)) \
	  LAYOUT_DATABASE=$(FINAL_DIR)/final.odb LAYOUT_CONSTRAINTS=$$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(FINAL_DIR)/constraints_$(1).log flow/comal_mxu/constraints.tcl
endef
MODES := func shift
$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

# GDS: the cells' layouts merged into the routed DEF
STREAM_TECHNOLOGY := $(call config_value,$$layer_technology)
STREAM_LEFS := $(call config_value,$$tech_lef $$cell_lefs $$macro_lefs)
STREAM_LAYOUTS := $(call config_value,$$cell_layouts)
STREAM_EMPTY := $(call config_value,$$cells_without_layout)

$(FINAL_DIR)/$(LEVEL).gds: $(FINAL_DIR)/$(LEVEL).def flow/lib/stream_gds.py $(STREAM_TECHNOLOGY) $(STREAM_LEFS) \
  $(STREAM_LAYOUTS)
	$(STREAM_TOOL) -b -r flow/lib/stream_gds.py -rd design=$(DESIGN) -rd def_file=$< -rd gds_file=$@ \
	  -rd technology=$(STREAM_TECHNOLOGY) -rd lef_files="$(STREAM_LEFS)" -rd cell_layouts="$(STREAM_LAYOUTS)" \
	  -rd cells_without_layout='$(STREAM_EMPTY)' > $(FINAL_DIR)/stream.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/stream.log; exit 1; }
	tail -n 3 $(FINAL_DIR)/stream.log

# picture of the routed block
$(FINAL_DIR)/$(LEVEL).png: $(FINAL_DIR)/$(LEVEL).def flow/comal_mxu/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LEVEL=$(LEVEL) PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -no_splash -gui -exit -log $(FINAL_DIR)/picture.log flow/comal_mxu/picture.tcl
	test -s $@

# small picture of release 1.0's routed block for the README, committed with this rule as its generator
doc/layout.png: $(BUILD)/$(DESIGN)/final/$(DESIGN).def flow/comal_mxu/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -no_splash -gui -exit -log $(<D)/readme_picture.log flow/comal_mxu/picture.tcl
