# ============================================================================
# tools.mk : tool commands for synthesis, layout, equivalence and simulation
# ============================================================================

GATESYN = gatesyn
LAYPNR  = /usr/local/bin/laypnr
EQCHECK = eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,NUM_THREADS,FILE_LIST)
synthesize = FUNC_SDC=$(FUNC_SDC) $(GATESYN) tools/synth.tcl $(1) $(2) $(3)

# $(call count_cells,NETLIST,REPORT)
count_cells = $(GATESYN) counts --top mru \
  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --macro-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  -o $(2) $(1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow runs on the layout tool; its databases are read only by it.
LAYOUT_EXE = $(LAYPNR)

# $(call layout_script,SCRIPT)
layout_script = $(LAYPNR) -exit $(1)

# Options of the layout tool's own tree builder, which flow/config.mk adds to
# CTS_ARGS. Left to itself it trades skew for slack, and the registers behind
# clock gates came out up to 180 ps late once routed. Balanced without regard
# to timing and bounded at 70 ps, the routed tree met the 150 ps skew target
# within the 1.7 ns insertion target. With timing in view, a bound of 50 ps
# met the skew target but took insertion delay to 1.86 ns. With the engine's
# clock gates, the rule of double width and spacing on every level above the
# leaves took the routed skew from 190 to 165 ps.
export LAYOUT_CTS_OPTIONS = -max_skew 0.07 -no_timing -apply_ndr full

# Hook sourced by the flow ahead of the tree and of global routing, so that
# the layout tool estimates wires from the kit's extraction rules.
export ESTIMATE_TCL = $(abspath tools/estimate.tcl)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# $(call reference,OUT_FILE,FILE_LIST,NUM_THREADS)
reference = $(GATESYN) ref --top mru -G NUM_THREADS=$(3) --ignore-assertions \
  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out --findings $(1).found -o $(1) -f $(2)

# $(call prove,JOB_FILE)
prove = $(EQCHECK) --config $(1)

# $(call prove_job,TEMPLATE,JOB_FILE)
comma := ,
prove_job = sed -e '/^\#/d' -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" $(1) > $(2)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Netlists start from X with the kit's cell models. Their specify blocks hold
# only zero delays, so they are left out.
SIMULATE = poppy sim -nospecify --timescale 1ns/10ps --threads 4 --build-threads 4 --seed 1

# $(call simulate,TOP,LIBRARY_FILES,FILE_LISTS,FILES)
simulate = $(SIMULATE) --top $(1) $(foreach file,$(2),-v $(file)) $(foreach list,$(3),-f $(list)) $(4)
