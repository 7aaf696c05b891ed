# ============================================================================
# clock_targets.tcl : clock tree targets of the 125 MHz grade
# ============================================================================

# clk_px tree (ns)
set max_insertion    1.70
set max_skew         0.150

# Leaf fanout (sinks) and reach of a free leaf slot (um)
set max_leaf         8
set max_leaf_ported  6
set slot_reach       100.0

# SRAM clock pin against the mean of its capture registers (ns), by master.
# A negative offset is an SRAM clock earlier than its registers. The sort
# memory's read needs its clock about 0.59 ns ahead of its registers' mean
# on the routed tree, so the window starts at 0.65 ns.
set sram_window {
  RM_IHPSG13_1P_512x32_c2_bm_bist   {-0.100 0.100}
  RM_IHPSG13_1P_1024x64_c2_bm_bist  {-1.000 -0.650}
  RM_IHPSG13_2P_256x16_c2_bm_bist   {-0.100 0.100}
}
