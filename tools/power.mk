# Power ratios: bench activity from the simulator, power from OpenROAD
# Include after tools/checks.mk, whose cell model settings serve here too.

POWER_SIMULATOR := poppy
POWER_TOOL ?= openroad
POWER_THREADS := 4
POWER_DIR ?= $(LEVEL_DIR)/power

# layout under test; without parasitics the power run estimates them from placement
POWER_NETLIST ?= $(FINAL_DIR)/$(LEVEL).v
POWER_DEF ?= $(FINAL_DIR)/$(LEVEL).def
POWER_SPEF ?= $(FINAL_DIR)/$(LEVEL)_typical.spef
POWER_SDC ?= $(SDC_FUNC)

ifndef CELL_MODELS
$(error tools/power.mk needs the cell model settings of tools/checks.mk)
endif

# bench, the project's models and the folder that the bench runs in
design_value = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_FILE)")); print($(1))')
POWER_MODELS ?= $(PROJECT_MODELS)
POWER_BENCH ?= $(filter-out $(wildcard tb/models/*.sv),$(call design_value," ".join(design["bench"]["files"])))
POWER_BENCH_TOP ?= $(call design_value,design["bench"]["top"])
POWER_BENCH_DIR ?= .
POWER_PERIOD_NS ?= $(call design_value,design["clocks"][0]["period_ns"])
POWER_SCOPE = $(POWER_BENCH_TOP).dut

# products a cycle at full rate: 8 rows of 5 columns
POWER_MACS_PER_CYCLE := 40

# workloads and the bench runs that give them
POWER_WORKLOADS := idle half full
POWER_TEST_idle := +test=idle
POWER_TEST_half := +test=half
POWER_TEST_full := +test=sustained

# The cells' registers start from one fixed random state, so registers that the window never
# writes hold values, not X, which would hide toggles and skew leakage.
POWER_SIM_FLAGS = --top $(POWER_BENCH_TOP) -nospecify -initreg random:1 --seed 1 --threads $(POWER_THREADS) \
  --build-threads $(POWER_THREADS) +period_ns=$(POWER_PERIOD_NS)
POWER_FILES = $(abspath $(POWER_DIR))/sim.f

.PHONY: power-check
power-check: $(POWER_DIR)/power.pass

# kit cell models in the netlist's flavours, the project's models in their place
$(POWER_DIR)/cells.v: scripts/cell_models.py $(CELL_MODELS) $(POWER_MODELS)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --models $(CELL_MODELS) $(addprefix --flavour ,$(CELL_FLAVOURS)) \
	  --own $(POWER_MODELS) --output-delay $(CELL_OUTPUT_DELAY) --output $@

# file list with absolute paths, since the bench runs in its own folder
$(POWER_DIR)/sim.f: $(POWER_DIR)/cells.v $(POWER_BENCH) $(POWER_MODELS) $(POWER_NETLIST) tools/power.mk
	@test -s "$(POWER_NETLIST)" || { echo "power: FAIL: no netlist $(POWER_NETLIST)"; exit 1; }
	@test -n "$(POWER_BENCH)" || { echo "power: FAIL: no bench files"; exit 1; }
	printf '%s\n' $(abspath $(POWER_BENCH) $(POWER_MODELS) $(POWER_NETLIST)) '-v $(abspath $<)' > $@

# Run one workload twice: complete, for its verdict and window, then once more up to the
# window's end, counting the activity of every net of the design from the window's start
define power_workload
$(POWER_DIR)/$(1)/run.log: $(POWER_DIR)/sim.f
	@mkdir -p $$(@D)
	@echo "power: $(1): complete bench run $(POWER_TEST_$(1)) on $(POWER_NETLIST)"
	cd $(POWER_BENCH_DIR) && $(POWER_SIMULATOR) sim -f $(POWER_FILES) $(POWER_SIM_FLAGS) $(POWER_TEST_$(1)) \
	  > $(abspath $(POWER_DIR))/$(1)/run.log.new 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$(1)/run.log.new; echo "power: FAIL: $(1) bench run failed"; exit 1; }
	mv -f $$@.new $$@

$(POWER_DIR)/$(1)/nets.saif: $(POWER_DIR)/$(1)/run.log scripts/power_ratio.py
	@rm -f $(POWER_DIR)/$(1)/window.status
	@read start end < <(python3 scripts/power_ratio.py window $$<) \
	  || { echo "power: FAIL: $(1) has no measurement window"; exit 1; }; \
	echo "power: $(1): windowed run from $$$$start ps to $$$$end ps"; \
	cd $(POWER_BENCH_DIR); \
	$(POWER_SIMULATOR) sim -f $(POWER_FILES) $(POWER_SIM_FLAGS) $(POWER_TEST_$(1)) \
	  --activity $(abspath $(POWER_DIR))/$(1)/nets.saif.new --activity-scope $(POWER_SCOPE) --activity-from $$$$start \
	  -timeout $$$$end --status $(abspath $(POWER_DIR))/$(1)/window.status --status-ended \
	  > $(abspath $(POWER_DIR))/$(1)/window.log 2>&1 || true; \
	cd $(CURDIR); \
	if ! grep -qx 'stopped 0' $(POWER_DIR)/$(1)/window.status 2>/dev/null \
	  || ! grep -qx "timeout $$$$end" $(POWER_DIR)/$(1)/window.status; then \
	  tail -n 20 $(POWER_DIR)/$(1)/window.log; \
	  echo "power: FAIL: $(1) windowed run did not reach the window's end cleanly"; exit 1; \
	fi
	mv -f $$@.new $$@

$(POWER_DIR)/$(1)/pins.saif: $(POWER_DIR)/$(1)/nets.saif $(POWER_NETLIST) scripts/power_ratio.py
	python3 scripts/power_ratio.py activity --netlist $(POWER_NETLIST) --saif $$< --scope $(POWER_SCOPE) \
	  --run-log $(POWER_DIR)/$(1)/run.log --window-log $(POWER_DIR)/$(1)/window.log --out $$@

$(POWER_DIR)/$(1)/figures.txt: $(POWER_DIR)/$(1)/pins.saif $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) \
  $(LAYOUT_SCRIPTS) flow/comal_mxu/power.tcl
	@echo "power: $(1): power of $(POWER_DEF) with $(or $(POWER_SPEF),parasitics estimated from placement)"
	@rm -f $$@
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LEVEL=$(LEVEL) POWER_DIR=$(POWER_DIR)/$(1) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	  POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$$< POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  $(POWER_TOOL) -no_init -no_splash -threads $(POWER_THREADS) -exit -log $(POWER_DIR)/$(1)/power.log \
	  flow/comal_mxu/power.tcl > /dev/null \
	  || { grep -v STA-1652 $(POWER_DIR)/$(1)/power.log | tail -n 20; echo "power: FAIL: $(1) power run failed"; exit 1; }
	@grep '^power:' $(POWER_DIR)/$(1)/power.log
	@test -s $$@ || { echo "power: FAIL: $(1) wrote no figures"; exit 1; }
endef
$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_workload,$(workload))))

# Ratios, groups and the verdict; the report stays when a ratio misses
$(POWER_DIR)/power.pass: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload)/figures.txt) \
  scripts/power_ratio.py
	@rm -f $@
	python3 scripts/power_ratio.py ratios --idle $(POWER_DIR)/idle --half $(POWER_DIR)/half --full $(POWER_DIR)/full \
	  --netlist $(POWER_NETLIST) --lef $(CHECK_LEFS) --scope $(POWER_SCOPE) --period-ns $(POWER_PERIOD_NS) \
	  --macs-per-cycle $(POWER_MACS_PER_CYCLE) $(if $(POWER_IDLE_BLOCK_LIMIT_MW),--idle-block-limit-mw $(POWER_IDLE_BLOCK_LIMIT_MW)) \
	  --out $(POWER_DIR)/power_ratios.rpt
	touch $@
