# edec after placement: clock tree, routing, finishing, ECO, hand-off views and the project's own layout checks
# Included by the Makefile after tools/tools.mk; the stages read $(BUILD)/place.odb and write $(BACKEND).

FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
PLL_LIB_SLOW ?= views/edec_pll/edec_pll_ss.lib
PLL_LIB_FAST ?= views/edec_pll/edec_pll_ff.lib
PLL_LIB_TYPICAL ?= views/edec_pll/edec_pll_tt.lib
export BACKEND FAST_LIBS PLL_LIB_SLOW PLL_LIB_FAST

BACKEND_READ := flow/read_corners.tcl $(sort flow/settings.tcl $(FLOW_SETTINGS))
CTS_DB := $(BACKEND)/cts.odb
HOLD_SHIFT_DB := $(BACKEND)/hold_shift.odb
ROUTE_DB := $(BACKEND)/route.odb
FINAL_DB := $(BACKEND)/final.odb
FINAL_DEF := $(BACKEND)/final.def
ECO_FUNC := $(BACKEND)/eco_func
ECO_SHIFT := $(BACKEND)/eco_shift
# The hand-off is the layout after the ECO rounds and leakage recovery: its database, DEF, GDS, netlist and
# parasitics.
HANDOFF := $(BACKEND)/eco
HANDOFF_DB := $(HANDOFF).odb
HANDOFF_DEF := $(HANDOFF).def
HANDOFF_GDS := $(HANDOFF).gds

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram7_256x34 fakeram7_2048x39 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
             $(PLL_LEF)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts hold-shift route finish gds eco views signoff backend-checks check-clock check-slvt check-leakage check-keepout check-ir check-outline check-outline-selftest check-gate-copies check-gate-copies-selftest check-selftest check-floorplan-routed check-sram-gates check-sram-gates-selftest check-spares check-spares-selftest

# sources of each stage, stamped by content as in the Makefile
SOURCES_cts := flow/cts.tcl $(BACKEND_READ) $(FUNC_SDC) $(PLL_LIB_SLOW) $(PLL_LIB_FAST)
SOURCES_hold_shift := flow/hold_shift.tcl $(BACKEND_READ) $(SHIFT_SDC) $(PLL_LIB_SLOW) $(PLL_LIB_FAST)
SOURCES_route := flow/route.tcl $(BACKEND_READ) $(FUNC_SDC) $(PLL_LIB_SLOW) $(PLL_LIB_FAST)
SOURCES_finish := flow/finish.tcl $(BACKEND_READ) $(FUNC_SDC) $(PLL_LIB_SLOW) $(PLL_LIB_FAST)
SOURCES_gds := flow/merge_gds.py $(PLL_LEF)
SOURCES_eco := flow/eco.tcl $(BACKEND_READ) $(FUNC_SDC) $(SHIFT_SDC)
SOURCES_leakage := flow/leakage.tcl flow/clock_network.tcl $(BACKEND_READ) $(FUNC_SDC) $(SHIFT_SDC) \
                   $(PLL_LIB_SLOW) $(PLL_LIB_FAST)

cts: $(CTS_DB)
$(CTS_DB) $(BACKEND)/cts.def &: $(PLACE_DB) $(call stamp,cts)
	mkdir -p $(BACKEND)
	$(call run_layout,flow/cts.tcl,$(BACKEND)/cts.log)

hold-shift: $(HOLD_SHIFT_DB)
$(HOLD_SHIFT_DB): $(CTS_DB) $(call stamp,hold_shift)
	$(call run_layout,flow/hold_shift.tcl,$(BACKEND)/hold_shift.log)

route: $(ROUTE_DB)
$(ROUTE_DB): $(HOLD_SHIFT_DB) $(call stamp,route)
	$(call run_layout,flow/route.tcl,$(BACKEND)/route.log)

finish: $(FINAL_DB)
$(FINAL_DB) $(FINAL_DEF) $(BACKEND)/final.v $(BACKEND)/final_slow.spef $(BACKEND)/final_fast.spef &: $(ROUTE_DB) $(call stamp,finish)
	$(call run_layout,flow/finish.tcl,$(BACKEND)/finish.log)

gds: $(HANDOFF_GDS)
$(HANDOFF_GDS): $(HANDOFF_DEF) $(call stamp,gds)
	klayout -zz -r flow/merge_gds.py -rd design=$(HANDOFF_DEF) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" -rd black_boxes="fakeram* edec_pll" -rd out=$@ \
	  > $(BACKEND)/gds.log 2>&1 || { tail -20 $(BACKEND)/gds.log; exit 1; }

# ECO rounds on the routed layout, one mode a session, on the flow's own extraction: the functional round
# buffers the ports that repair left bare and the nets held by case analysis, the shift round repairs hold.
eco: $(HANDOFF_DB)
$(ECO_FUNC).odb $(ECO_FUNC)_slow.spef $(ECO_FUNC)_fast.spef &: $(FINAL_DB) $(call stamp,eco)
	ECO_MODE=func ECO_IN=$(FINAL_DB) ECO_OUT=$(ECO_FUNC) ECO_SPEF_SLOW=$(BACKEND)/final_slow.spef \
	  ECO_SPEF_FAST=$(BACKEND)/final_fast.spef $(call run_layout,flow/eco.tcl,$(BACKEND)/eco_func.log)
$(ECO_SHIFT).odb $(ECO_SHIFT)_slow.spef $(ECO_SHIFT)_fast.spef &: $(ECO_FUNC).odb $(call stamp,eco)
	ECO_MODE=shift ECO_IN=$(ECO_FUNC).odb ECO_OUT=$(ECO_SHIFT) ECO_SPEF_SLOW=$(ECO_FUNC)_slow.spef \
	  ECO_SPEF_FAST=$(ECO_FUNC)_fast.spef $(call run_layout,flow/eco.tcl,$(BACKEND)/eco_shift.log)

# Leakage recovery: data cells back to a higher threshold where setup allows, masters only, both modes timed
$(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF).v $(HANDOFF)_slow.spef $(HANDOFF)_fast.spef &: $(ECO_SHIFT).odb $(call stamp,leakage)
	LEAKAGE_IN=$(ECO_SHIFT).odb LEAKAGE_OUT=$(HANDOFF) LEAKAGE_SPEF_SLOW=$(ECO_SHIFT)_slow.spef \
	  LEAKAGE_SPEF_FAST=$(ECO_SHIFT)_fast.spef $(call run_layout,flow/leakage.tcl,$(BACKEND)/leakage.log)

# one session a corner for the timing models
views: $(HANDOFF_DB)
	@echo "views: slow, typical and fast sessions, logs in $(BACKEND)/views_*.log"
	@VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS) $(SRAM_LIBS) $(PLL_LIB_SLOW)" VIEW_DB=$(HANDOFF_DB) VIEW_SPEF=$(HANDOFF)_slow.spef \
	  $(call run_layout,flow/views.tcl,$(BACKEND)/views_slow.log)
	@VIEW_CORNER=typical VIEW_LIBS="$(TYPICAL_LIBS) $(SRAM_LIBS) $(PLL_LIB_TYPICAL)" VIEW_DB=$(HANDOFF_DB) VIEW_SPEF=$(HANDOFF)_slow.spef \
	  $(call run_layout,flow/views.tcl,$(BACKEND)/views_typical.log)
	@VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS) $(SRAM_LIBS) $(PLL_LIB_FAST)" VIEW_DB=$(HANDOFF_DB) VIEW_SPEF=$(HANDOFF)_fast.spef \
	  $(call run_layout,flow/views.tcl,$(BACKEND)/views_fast.log)
	cd $(BACKEND) && sha256sum $(notdir $(HANDOFF_DEF)) $(notdir $(HANDOFF_GDS)) > views/SHA256SUMS

# the hand-off DEF and GDS, whose sums the views carry
views: $(HANDOFF_GDS)


# sign-off
# edec's released layout keeps the rows and rails of its outer rows half a rail past the die, so the outline
# check runs on the later levels only.
LEVEL_CHECKS := $(if $(filter edec,$(LEVEL)),,check-outline check-outline-selftest check-gate-copies check-gate-copies-selftest)
# SIGNOFF_ARGS passes options to the sign-off run, such as --release --record for a release.
SIGNOFF_ARGS ?=
# The whole run of the sign-off command on the final layout, then the project's own checks: clock insertion and
# skew at every corner, SLVT share, leakage, PLL keep-out, IR drop from the sign-off run's files, the floorplan
# and the spare groups. Every check runs even when one before it fails, and the target fails if any did.
signoff: $(HANDOFF_GDS) $(HANDOFF_DEF) $(PLACED_DEF) views
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) || status=1; \
	for check in check-selftest check-clock check-slvt check-leakage check-keepout check-ir check-floorplan check-floorplan-routed check-sram-gates check-sram-gates-selftest check-spares check-spares-selftest check-scan check-scan-selftest check-reset-x check-reset-x-selftest $(LEVEL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# project checks
# CHECK_DB and the parasitics default to the final layout; CHECK_DB=$(CTS_DB) CHECK_SPEF= reads the tree
# stage on placement estimates.
CHECK_DB ?= $(HANDOFF_DB)
CHECK_DEF ?= $(HANDOFF_DEF)
CHECK_SPEF_SLOW ?= $(HANDOFF)_slow.spef
CHECK_SPEF_FAST ?= $(HANDOFF)_fast.spef
CHECKS := $(BACKEND)/checks

backend-checks: check-selftest check-clock check-slvt check-leakage check-keepout check-ir

check-clock: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@echo "clock arrivals of $(CHECK_DB) at slow, typical and fast, logs in $(CHECKS)"
	@CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS) $(SRAM_LIBS) $(PLL_LIB_SLOW)" CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SLOW) \
	  CHECK_OUT=$(CHECKS)/arrivals_slow.tsv $(call run_layout,checks/clock_arrivals.tcl,$(CHECKS)/arrivals_slow.log)
	@CHECK_CORNER=typical CHECK_LIBS="$(TYPICAL_LIBS) $(SRAM_LIBS) $(PLL_LIB_TYPICAL)" CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SLOW) \
	  CHECK_OUT=$(CHECKS)/arrivals_typical.tsv $(call run_layout,checks/clock_arrivals.tcl,$(CHECKS)/arrivals_typical.log)
	@CHECK_CORNER=fast CHECK_LIBS="$(FAST_LIBS) $(SRAM_LIBS) $(PLL_LIB_FAST)" CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_FAST) \
	  CHECK_OUT=$(CHECKS)/arrivals_fast.tsv $(call run_layout,checks/clock_arrivals.tcl,$(CHECKS)/arrivals_fast.log)
	python3 checks/clock_tree.py --corners slow,typical,fast --report $(CHECKS)/clock_tree.txt \
	  $(CHECKS)/arrivals_slow.tsv $(CHECKS)/arrivals_typical.tsv $(CHECKS)/arrivals_fast.tsv
	for corner in slow typical fast; do \
	  python3 checks/clock_groups.py $(CHECKS)/arrivals_$$corner.tsv > $(CHECKS)/clock_groups_$$corner.txt || exit 1; \
	done

check-slvt: $(CHECK_DEF)
	mkdir -p $(CHECKS)
	python3 checks/slvt_share.py --def $(CHECK_DEF) --lef $(CELL_LEFS) --report $(CHECKS)/slvt_share.txt

# Leakage at TT and SS, one session a corner. With the activity of a sign-off run on the same netlist, the
# cells' input states are the workload's, as in sign-off's figure; LEAKAGE_ACTIVITY= leaves them to the timer.
LEAKAGE_ACTIVITY ?= $(wildcard $(SIGNOFF_OUT)/activity/activity.tcl)
LEAKAGE_SIGNOFF ?= $(wildcard $(SIGNOFF_OUT)/report.json)
# The bar at TT: release 1.0's figure for edec, and for edec4 the goal derived from its first full pass.
LEAKAGE_LIMIT_MW := $(if $(filter edec,$(LEVEL)),1.72,2.30)
check-leakage: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@echo "leakage of $(CHECK_DB) at typical and slow, logs in $(CHECKS)"
	@CHECK_LIBS="$(TYPICAL_LIBS) $(SRAM_LIBS) $(PLL_LIB_TYPICAL)" CHECK_DB=$(CHECK_DB) CHECK_ACTIVITY=$(LEAKAGE_ACTIVITY) \
	  CHECK_OUT=$(CHECKS)/leakage_typical.tsv $(call run_layout,checks/leakage.tcl,$(CHECKS)/leakage_typical.log)
	@CHECK_LIBS="$(SLOW_LIBS) $(SRAM_LIBS) $(PLL_LIB_SLOW)" CHECK_DB=$(CHECK_DB) CHECK_ACTIVITY=$(LEAKAGE_ACTIVITY) \
	  CHECK_OUT=$(CHECKS)/leakage_slow.tsv $(call run_layout,checks/leakage.tcl,$(CHECKS)/leakage_slow.log)
	python3 checks/leakage.py --limit-mw $(LEAKAGE_LIMIT_MW) --typical $(CHECKS)/leakage_typical.tsv --slow $(CHECKS)/leakage_slow.tsv \
	  $(if $(LEAKAGE_SIGNOFF),--signoff $(LEAKAGE_SIGNOFF)) --report $(CHECKS)/leakage.txt

check-keepout: $(CHECK_DEF)
	mkdir -p $(CHECKS)
	python3 checks/pll_keepout.py --def $(CHECK_DEF) --lef $(CELL_LEFS) --report $(CHECKS)/pll_keepout.txt

# the floorplan and scan check of the placed design, on the finished layout
check-floorplan-routed: $(HANDOFF_DEF)
	mkdir -p $(CHECKS)
	python3 checks/floorplan_check.py --def $(HANDOFF_DEF) --lef $(PLL_LEF) --settings $(FLOW_SETTINGS) \
	  --report $(CHECKS)/floorplan_check_routed.txt

# every SRAM clocked through its own wrapper's gate, on the hand-off netlist
check-sram-gates: $(HANDOFF).v
	mkdir -p $(CHECKS)
	python3 checks/sram_clock_gates.py --netlist $(HANDOFF).v --report $(CHECKS)/sram_clock_gates.txt

# the same check on a copy with one macro hung beside its gate must fail
check-sram-gates-selftest: $(HANDOFF).v
	python3 checks/sram_clock_gates.py --netlist $(HANDOFF).v --self-test

# spare groups on the hand-off layout: complete, wired to their own tie cells, in every region and within
# reach of all logic; the table of groups for the hand-off notes is written when the check passes
SPARE_TABLE := $(if $(filter edec,$(LEVEL)),doc/spare_groups.rst,doc/spare_groups_$(LEVEL).rst)
check-spares: $(HANDOFF_DEF)
	mkdir -p $(CHECKS)
	python3 checks/spare_cells.py --def $(HANDOFF_DEF) --lef $(PLL_LEF) --settings $(FLOW_SETTINGS) \
	  --report $(CHECKS)/spare_cells.txt --table $(SPARE_TABLE)

# the same check on a copy without the register port's spares must fail
check-spares-selftest: $(HANDOFF_DEF)
	python3 checks/spare_cells.py --def $(HANDOFF_DEF) --lef $(PLL_LEF) --settings $(FLOW_SETTINGS) --self-test --region u_regs

# every regional copy of a unit clock gate the same cell as its original, with inputs from the same sources,
# and a copy whose enable is moved fails
check-gate-copies: $(HANDOFF).v
	mkdir -p $(CHECKS)
	python3 checks/gate_copies.py --netlist $(HANDOFF).v --report $(CHECKS)/gate_copies.txt

check-gate-copies-selftest: $(HANDOFF).v
	python3 checks/gate_copies.py --netlist $(HANDOFF).v --self-test

# no shape of the hand-off GDS past the die outline, and a layout with one shape across the edge fails
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
check-outline: $(HANDOFF_GDS) $(HANDOFF_DEF)
	mkdir -p $(CHECKS)
	$(PYTHON_KLAYOUT) checks/die_outline.py --gds $(HANDOFF_GDS) --def $(HANDOFF_DEF) --report $(CHECKS)/die_outline.txt

check-outline-selftest:
	$(PYTHON_KLAYOUT) checks/die_outline.py --self-test

check-ir:
	mkdir -p $(CHECKS)
	python3 checks/ir_drop.py --ir $(SIGNOFF_OUT)/ir --report $(CHECKS)/ir_drop.txt

# Each check is seen to fail on a bad input of its own making, and to pass on a good one.
check-selftest:
	python3 checks/clock_tree.py --self-test
	python3 checks/slvt_share.py --self-test
	python3 checks/leakage.py --self-test
	python3 checks/pll_keepout.py --self-test
	python3 checks/ir_drop.py --self-test
	python3 checks/clock_groups.py --self-test

include flow/pictures.mk

# Setup slack of sign-off's 200 worst endpoints (func, SS) in the flow's own view at each stage: placement
# estimates after the tree, global-route estimates, and the flow's extraction after detailed routing and after
# the ECO rounds. The hand-off's netlist is also timed on placement and global-route estimates, which parts
# the estimates' own error from what repair changed. The path cells that repair put in or changed since
# placement are counted on the hand-off. Hold (func, FF) is compared on the extracted views only, where the
# ECO round repairs it.
CORRELATION := $(BACKEND)/correlation
CORRELATION_TITLE ?= Setup and hold correlation
CORRELATION_VIEWS_setup := tree:$(BACKEND)/cts_tree.odb:placement tree_repaired:$(CTS_DB):placement \
  global_route:$(BACKEND)/groute_plain.odb:global global_route_repaired:$(BACKEND)/groute.odb:global \
  detailed_route:$(FINAL_DB):extracted:$(BACKEND)/final hand_off:$(HANDOFF_DB):extracted:$(HANDOFF) \
  hand_off_placement:$(HANDOFF_DB):placement hand_off_global:$(HANDOFF_DB):global
CORRELATION_VIEWS_hold := detailed_route:$(FINAL_DB):extracted:$(BACKEND)/final hand_off:$(HANDOFF_DB):extracted:$(HANDOFF)
CORRELATION_CORNER_setup := SS
CORRELATION_CORNER_hold := FF
label_of = $(word 1,$(subst :, ,$(1)))
.PHONY: correlation correlation-setup correlation-hold
correlation: correlation-setup correlation-hold
correlation-setup correlation-hold: correlation-%:
	mkdir -p $(CORRELATION)/$*
	python3 flow/correlation.py pins --check $* --timing $(SIGNOFF_OUT)/timing/func/$(CORRELATION_CORNER_$*)/sta.tsv \
	  > $(CORRELATION)/$*/pins.txt
	CORR_DB=$(PLACE_DB) CORR_WIRES=masters CORR_OUT=$(CORRELATION)/$*/placed_masters.txt \
	  $(call run_layout,flow/correlation.tcl,$(CORRELATION)/$*/masters.log)
	@for view in $(CORRELATION_VIEWS_$*); do \
	  label=$$(echo $$view | cut -d: -f1); db=$$(echo $$view | cut -d: -f2); wires=$$(echo $$view | cut -d: -f3); \
	  spef=$$(echo $$view | cut -d: -f4); \
	  CORR_CHECK=$* CORR_DB=$$db CORR_WIRES=$$wires CORR_SPEF_SLOW=$${spef}_slow.spef CORR_SPEF_FAST=$${spef}_fast.spef \
	    CORR_PINS=$(CORRELATION)/$*/pins.txt CORR_PLACED=$(CORRELATION)/$*/placed_masters.txt \
	    CORR_OUT=$(CORRELATION)/$*/$$label.tsv \
	    $(LAYOUT) -threads $(THREADS) -exit flow/correlation.tcl > $(CORRELATION)/$*/$$label.log 2>&1 \
	    || { tail -20 $(CORRELATION)/$*/$$label.log; exit 1; }; \
	  grep "correlation:" $(CORRELATION)/$*/$$label.log; \
	done
	python3 flow/correlation.py table --check $* --timing $(SIGNOFF_OUT)/timing/func/$(CORRELATION_CORNER_$*)/sta.tsv \
	  --changed-by hand_off --title "$(CORRELATION_TITLE), $*" --out $(CORRELATION)/$*.rst \
	  $(foreach view,$(CORRELATION_VIEWS_$*),--view $(call label_of,$(view))=$(CORRELATION)/$*/$(call label_of,$(view)).tsv)
