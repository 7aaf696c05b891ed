# ============================================================================
# final_rules.tcl : slow-corner extraction rules, placement boxes dropped
# ============================================================================

# The kit's rules give nominal capacitance, and sign-off times the slow
# corner with 12% more. The final extraction takes a copy of the rules with
# every coupling and fringe value raised by that much, so that the flow's
# slack and the ECO stage read the routed wires as sign-off does. Fast-corner
# hold in the flow's own reports then also sees the larger capacitance.
source [file join [file dirname [info script]] parasitics.tcl]

set capacitance_scale 1.12
set kit_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set slow_rules $::env(RESULTS_DIR)/rcx_slow.rules

set input [open $kit_rules]
set output [open $slow_rules w]
set table ""
while {[gets $input line] >= 0} {
  if {[regexp {^Metal\s+\d+\s+(\w+)} $line -> kind]} {
    set table $kind
  }
  set words [regexp -all -inline {\S+} $line]
  if {$table ne "RESOVER" && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
    lassign $words distance coupling fringe resistance
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $capacitance_scale}] \
      [expr {$fringe * $capacitance_scale}] $resistance]
  }
  puts $output $line
}
close $input
close $output

set ::env(RCX_RULES) $slow_rules
puts "final_rules: capacitance x $capacitance_scale in $slow_rules"

# The boxes that held the thread wait counters through placement
# (flow/thread_regions.tcl) overlap where threads lie close, so the detailed
# placer left some counter cells outside their own box. They guide placement
# only and leave the final database.
foreach region [[ord::get_db_block] getRegions] {
  if {[string match thread_wait_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
