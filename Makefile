# edec: synthesis, layout through placement, and the checks that CI runs
include tools/tools.mk

TOP := edec

# Levels: edec has three lanes and edec4 four, from the same RTL. Each level has its own design file, flow
# settings, sign-off configuration, build folder and views; edec keeps the folders of its releases.
LEVEL ?= edec
# thread count of synthesis and layout: the one that made the level's released layout
ifeq ($(LEVEL),edec)
FLOW_THREADS := 4
BUILD := build/flow
BACKEND := build/backend
DESIGN_JSON := design.json
FLOW_SETTINGS := flow/settings.tcl
else
FLOW_THREADS := 6
BUILD := build/$(LEVEL)/flow
BACKEND := build/$(LEVEL)/backend
DESIGN_JSON := designs/$(LEVEL).json
FLOW_SETTINGS := flow/settings_$(LEVEL).tcl
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
LEVEL_VIEWS := views/$(LEVEL)

# RTL in the order of the design description, else the package first
RTL_FILES ?= $(shell if [ -f $(DESIGN_JSON) ]; then python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'; \
               else ls rtl/edec_pkg.sv; ls rtl/*.sv | grep -v edec_pkg.sv; fi)
# the design file's defines, such as the lane count, as NAME=VALUE
RTL_DEFINES ?= $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; \
               print(" ".join(f"{k}={v}" for k, v in d.items()))')
PLL_LEF ?= views/edec_pll/edec_pll.lef
PLL_LIB ?= views/edec_pll/edec_pll_ss.lib
FUNC_SDC := constraints/edec_func.sdc
SHIFT_SDC := constraints/edec_shift.sdc

SYNTH_NETLIST := $(BUILD)/synth/edec.v
FLOORPLAN_DB := $(BUILD)/floorplan.odb
SCAN_DB := $(BUILD)/scan_swap.odb
GRID_DB := $(BUILD)/grid.odb
PLACE_DB := $(BUILD)/place.odb
PLACED_DEF := $(BUILD)/placed.def
PLACED_NETLIST := $(BUILD)/placed.v

export BUILD PLL_LEF PLL_LIB FUNC_SDC SHIFT_SDC PLATFORM_DIR FLOW_SETTINGS DESIGN_JSON RTL_DEFINES LEVEL
export SLOW_LIBS SRAM_LIBS THREADS

.PHONY: all synth floorplan place early check-constraints check-flow check-floorplan equivalence equivalence-selftest picture clean
all: place check-constraints check-flow check-floorplan equivalence

# content stamps
# A stage depends on a stamp of its own sources, never on the sources' dates: a fresh checkout dates every
# file anew while build/ keeps its results. A stamp holds the sources' hashes and is rewritten only when they
# change, so a stage reruns only when its inputs' content changed. Stages further down depend on the
# results in build/, whose dates move only when a stage really reruns.
STAMPS := $(BUILD)/stamps
stamp = $(STAMPS)/$(1).sha256
.PHONY: FORCE
FORCE:
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sources of $* changed"; fi

SOURCES_synth := $(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
SOURCES_floorplan := flow/floorplan.tcl $(sort flow/settings.tcl $(FLOW_SETTINGS)) flow/read_design.tcl $(PLL_LEF) $(PLL_LIB)
SOURCES_scan_swap := flow/scan_swap.tcl $(sort flow/settings.tcl $(FLOW_SETTINGS)) flow/read_design.tcl
SOURCES_grid := flow/grid.tcl $(sort flow/settings.tcl $(FLOW_SETTINGS)) flow/read_design.tcl
SOURCES_place := flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/checks.tcl $(sort flow/settings.tcl $(FLOW_SETTINGS)) flow/read_design.tcl $(FUNC_SDC)
SOURCES_picture := flow/picture.tcl

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call stamp,synth)
	$(call run_synthesis,$(TOP),$(FUNC_SDC),$(BUILD)/synth,$(RTL_FILES))

floorplan: $(GRID_DB)
$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(call stamp,floorplan)
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)
$(SCAN_DB): $(FLOORPLAN_DB) $(call stamp,scan_swap)
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/scan_swap.log)
$(GRID_DB): $(SCAN_DB) $(call stamp,grid)
	$(call run_layout,flow/grid.tcl,$(BUILD)/grid.log)

place: $(PLACED_DEF)
$(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(GRID_DB) $(call stamp,place)
	$(call run_layout,flow/place.tcl,$(BUILD)/place.log)

picture: doc/layout_placed.png
doc/layout_placed.png: $(PLACED_DEF) $(call stamp,picture)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_OUT=$@ PICTURE_WIDTH=440 $(call run_picture,flow/picture.tcl,$(BUILD)/picture.log)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-constraints: $(PLACE_DB)
	MODE_SDC=$(FUNC_SDC) $(call run_layout,flow/constraints.tcl,$(BUILD)/constraints_func.log)
	MODE_SDC=$(SHIFT_SDC) $(call run_layout,flow/constraints.tcl,$(BUILD)/constraints_shift.log)

# The flow's own stops, each fed a bad input made from the placed design
check-flow: $(PLACE_DB)
	$(call run_layout,tests/flow_rejects.tcl,$(BUILD)/flow_rejects.log)
	grep "rejected\|flow checks" $(BUILD)/flow_rejects.log

check-floorplan: $(PLACED_DEF)
	python3 checks/floorplan_check.py --def $(PLACED_DEF) --lef $(PLL_LEF) --settings $(FLOW_SETTINGS) \
	  --report $(BUILD)/floorplan_check.txt

equivalence: $(PLACED_NETLIST)
	$(call run_equivalence,$(TOP),$(PLACED_NETLIST),$(BUILD)/synth/stages,$(BUILD)/equivalence,$(RTL_FILES))

# the equivalence check on the placed netlist with the gate that drives reg_ack changed
equivalence-selftest: $(PLACED_NETLIST)
	$(call run_equivalence_selftest,$(TOP),$(PLACED_NETLIST),$(BUILD)/synth/stages,$(BUILD)/equivalence_selftest,$(RTL_FILES))

clean:
	rm -rf $(BUILD)

# clock tree, routing, finishing and hand-off views
-include flow/backend.mk
include checks/netlist_sims.mk

# unit benches of the RTL units
.PHONY: unit
unit:
	tests/unit/infra/run.sh
	tests/unit/bitreader/run.sh
	tests/unit/symdec/run.sh
	tests/unit/setup/run.sh
	tests/unit/lane/run.sh

# power of a sign-off run by part, unit and SRAM, the workload's SRAM and register activity on the
# RTL, and the budget of clock gating
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_REGISTERS ?= $(BUILD)/synth/registers.txt
POWER_NETLIST ?= $(BACKEND)/eco.v
POWER_SPLIT := $(if $(filter edec,$(LEVEL)),build/power_split,build/$(LEVEL)/power_split)
POWER_ACTIVITY := $(if $(filter edec,$(LEVEL)),build/power_activity,build/$(LEVEL)/power_activity)

.PHONY: power-split power-split-selftest
power-split:
	sh tools/power_activity.sh $(POWER_REGISTERS) $(POWER_ACTIVITY)
	mkdir -p $(POWER_SPLIT)
	POWER_DIR=$(POWER_RUN)/power SPLIT_DIR=$(POWER_SPLIT) \
	  openroad -no_splash -no_init -threads $(THREADS) -exit checks/power_split.tcl > $(POWER_SPLIT)/split.log 2>&1 \
	  && grep "SPLIT FINISHED" $(POWER_SPLIT)/split.log || { tail -20 $(POWER_SPLIT)/split.log; exit 1; }
	python3 checks/power_budget.py --split $(POWER_SPLIT) --activity $(POWER_ACTIVITY) --report $(POWER_RUN)/report.json \
	  --registers $(POWER_REGISTERS) --netlist $(POWER_NETLIST) --out $(POWER_SPLIT)/tables.rst

# The budget must refuse a split that has lost the third lane's instances.
power-split-selftest:
	mkdir -p $(POWER_SPLIT)/selftest
	grep -v '^g_lane\[2\]' $(POWER_SPLIT)/instances.tsv > $(POWER_SPLIT)/selftest/instances.tsv
	cp $(POWER_SPLIT)/clock_pins.tsv $(POWER_SPLIT)/selftest/
	python3 checks/power_budget.py --split $(POWER_SPLIT)/selftest --activity $(POWER_ACTIVITY) --report $(POWER_RUN)/report.json \
	  --registers $(POWER_REGISTERS) --netlist $(POWER_NETLIST) --out $(POWER_SPLIT)/selftest/tables.rst; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "power budget selftest: the bad split was refused"; \
	  else echo "power budget selftest: FAIL, exit $$status on a split without the third lane"; exit 1; fi
