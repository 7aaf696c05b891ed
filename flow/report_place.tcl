# ============================================================================
# report_place.tcl : timing and congestion of the placed block
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports  $::env(REPORT_DIR)

# Slow corner only, with the functional constraints (5% derates and 300 ps
# setup uncertainty) and wires estimated from placement.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(STAGE_DB)
read_sdc constraints/mru_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_wns -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/place_worst_ends.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance} -digits 3 > $reports/place_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 > $reports/place_hold_ends.rpt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layers.tcl]
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
