# Tools of the flow: synthesis, layout, equivalence and pictures
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
VIEWER := openroad

THREADS ?= 4
# Synthesis and layout repeat exactly only at a fixed thread count, so each level pins its own (FLOW_THREADS,
# set by level in the Makefile); THREADS serves sign-off, the checks and equivalence.
FLOW_THREADS ?= $(THREADS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow-corner Liberty, RVT first so that it sets the time unit
SLOW_LIBS_RVT := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
SLOW_LIBS_LVT := $(subst _RVT_,_LVT_,$(SLOW_LIBS_RVT))
SLOW_LIBS_SLVT := $(subst _RVT_,_SLVT_,$(SLOW_LIBS_RVT))
SLOW_LIBS := $(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(SLOW_LIBS_SLVT)
SRAM_LIBS := $(LIB_DIR)/fakeram7_256x34.lib $(LIB_DIR)/fakeram7_2048x39.lib $(LIB_DIR)/fakeram_256x64.lib

# Flops with Q only (DFFHQx4, DFFLQx4) have no scan twin. SLVT is kept for the clock tree, and the
# platform's thin cells (x1p, xp) are barred as in its own flow. Of the clock gates only the RVT ICGx1 is
# free, as the gate of clock gating; the tree stage sizes each gate up.
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* DFFLQN* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L \
                  DLL* DHL* *_SL *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_GATE_CELL ?= ICGx1_ASAP7_75t_R
SYNTH_GATE_MIN_BITS ?= 4
SYNTH_GATE_MAX_BITS ?= 24
SYNTH_GATE_EXCEPT ?= u_clocking.* u_regs.* *sync* *toggle* u_ingest.capture* u_ingest.skid* u_merge.out_* u_merge.skid_*
SYNTH_EFFORT ?= medium

export SYNTH_LIBS = $(SLOW_LIBS)
export SYNTH_MACRO_LIBS = $(SRAM_LIBS) $(PLL_LIB)
export SYNTH_DONT_USE SYNTH_GATE_CELL SYNTH_GATE_MIN_BITS SYNTH_GATE_MAX_BITS SYNTH_GATE_EXCEPT
export SYNTH_EFFORT
export SYNTH_THREADS = $(FLOW_THREADS)
export TMPDIR = /tmp

# synthesis: $(call run_synthesis,top,sdc,outdir,rtl files)
define run_synthesis
	mkdir -p $(3)
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_RTL="$(4)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	  $(SYNTHESIS) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-041|FLOW-042|PROOF-001" $(3)/synth.log || true
endef

# one layout stage: $(call run_layout,script,log)
define run_layout
	$(LAYOUT) -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# picture of a DEF: $(call run_picture,script,log)
define run_picture
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# equivalence of a netlist against the RTL: $(call run_equivalence,top,netlist,stages,outdir,rtl files)
define run_equivalence
	SLOW_LIBS="$(SLOW_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" PLL_LIB="$(PLL_LIB)" THREADS=$(THREADS) \
	  tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
endef

# The same check on a netlist with one gate changed must find a difference:
# $(call run_equivalence_selftest,top,netlist,stages,outdir,rtl files)
define run_equivalence_selftest
	mkdir -p $(4)
	python3 tests/netlist_mutant.py --port reg_ack $(2) $(4)/mutant.v
	SLOW_LIBS="$(SLOW_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" PLL_LIB="$(PLL_LIB)" THREADS=$(THREADS) \
	  EQUIVALENCE_EXPECT=difference tools/equivalence.sh $(1) $(4)/mutant.v $(3) $(4) $(5)
endef

# simulator hook of the unit benches
SIMULATE := tools/simulate
export SIMULATE
