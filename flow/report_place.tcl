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
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mru_func.sdc"}]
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

# ----------------------------------------------------------------------------
# Wait counters
# ----------------------------------------------------------------------------

# Distance from each thread's wait counter to the mean place of the thread's
# other registers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counters {}
set threads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_union_find\.g_thread\\\[(\d+)\\\]\.} [$inst getName] -> thread]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  set key [expr {[string match *.wait_count* [$inst getName]] ? "counters" : "threads"}]
  dict lappend $key $thread [$inst getLocation]
}
proc mean_place {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  return [list $x $y]
}
foreach thread [lsort -integer [dict keys $counters]] {
  lassign [mean_place [dict get $counters $thread]] counter_x counter_y
  lassign [mean_place [dict get $threads $thread]] thread_x thread_y
  set farthest 0.0
  foreach point [dict get $counters $thread] {
    set farthest [expr {max($farthest, hypot([lindex $point 0] - $thread_x, [lindex $point 1] - $thread_y))}]
  }
  puts [format "report_place: thread %d wait counter %.0f um from the thread's registers (farthest bit %.0f um)" $thread \
    [expr {hypot($counter_x - $thread_x, $counter_y - $thread_y) / $dbu}] [expr {$farthest / $dbu}]]
}
