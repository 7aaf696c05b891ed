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
# memory is hung on the tree 0.8 ns ahead of its registers.
set sram_window {
  RM_IHPSG13_1P_512x32_c2_bm_bist   {-0.100 0.100}
  RM_IHPSG13_1P_1024x64_c2_bm_bist  {-1.000 -0.600}
  RM_IHPSG13_2P_256x16_c2_bm_bist   {-0.100 0.100}
}
