# ============================================================================
# eco.tcl : revision B on the routed base's spare cells
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

read_db $::env(ECO_BASE_DB)
set_thread_count $::env(ECO_THREADS)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_sdc $::env(ECO_BASE_SDC)
source $platform/setRC.tcl
source $::env(ECO_FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The global router follows every edit from here on, so that only the
# changed nets are routed again.
source $::env(ECO_FLOW_DIR)/layers.tcl
source $::env(ECO_FLOW_DIR)/grt_layers.tcl
global_route -start_incremental

# The spares and moved pins come from the point search, which wrote them as
# commands. No cell is added, removed, moved or resized.
source $::env(ECO_FLOW_DIR)/eco_common.tcl
source $::env(ECO_EDITS)
puts "eco: [dict size $used_spares] spares used, [llength $used_flops] of them registers"
source $::env(ECO_FLOW_DIR)/eco_clocks.tcl
source $::env(ECO_FLOW_DIR)/eco_chains.tcl

source $::env(ECO_FLOW_DIR)/eco_route.tcl
write_db $::env(ECO_OUT_DB)
