# ============================================================================
# hop_slack.tcl : setup slack of find-hop cycle 1 at the slow corner
# ============================================================================
#
# Cycle 1 of a find hop runs from a thread's address register through bank
# decode, arbitration and the address mux into a node macro. Revision B adds
# its starvation guard there, so the path must keep HOP_RESERVE_NS of slack.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set reserve  1.5
if {[info exists ::env(HOP_RESERVE_NS)]} {
  set reserve $::env(HOP_RESERVE_NS)
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(ROUTED_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Thread registers to node-macro inputs
# ----------------------------------------------------------------------------

set starts [get_cells -quiet {u_union_find.g_thread*u_thread*}]
set ends {}
foreach pin_name {A_ADDR* A_MEN A_WEN A_REN A_DIN* A_BM*} {
  foreach pin [get_pins -quiet u_union_find.g_bank*u_port.u_sram.u_macro/$pin_name] {
    lappend ends $pin
  }
}
if {[llength $starts] == 0 || [llength $ends] == 0} {
  puts "FAIL hop_slack: [llength $starts] thread cells and [llength $ends] macro pins found"
  exit 1
}

set path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
if {[llength $path] == 0} {
  puts "FAIL hop_slack: no timed path from a thread to a node macro"
  exit 1
}
set slack [get_property [lindex $path 0] slack]
report_checks -from $starts -to $ends -path_delay max -format full -digits 3
puts [format "hop_slack: cycle 1 worst setup slack %.3f ns, reserve %.2f ns" $slack $reserve]
if {$slack < $reserve} {
  puts "FAIL hop_slack: below the revision-B reserve"
  exit 1
}
puts "hop_slack: PASS"
