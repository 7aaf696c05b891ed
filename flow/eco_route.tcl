# ============================================================================
# eco_route.tcl : routing of the changed nets on the signal layers
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_route: $rerouted nets lose their wires"
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A metal-only change cannot add a diode. A net that still breaks the
# antenna rules takes the nearest free spare diode and is routed again.
proc violating_nets {report} {
  set found {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend found $name
    }
  }
  close $handle
  return [lsort -unique $found]
}

set antenna_report $::env(ECO_REPORTS)/eco_antennas.log
set diodes {}
foreach inst [$block getInsts] {
  if {[string match spare_*antennanp* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
    dict set diodes [$inst getName] [location $inst]
  }
}
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $antenna_report] == 0} break
  set nets [violating_nets $antenna_report]
  if {![llength $nets]} {
    error "eco_route: antenna violations without a net in $antenna_report"
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    set points [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [location [$iterm getInst]] : [continue]} }]
    lassign [mean_point $points] x y
    set best ""
    dict for {diode place} $diodes {
      lassign $place dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $diode
      }
    }
    if {$best eq ""} {
      error "eco_route: no free spare diode for $name"
    }
    set inst [$block findInst $chosen]
    $inst setDoNotTouch 0
    [$inst findITerm A] connect $net
    dict unset diodes $chosen
    dict set used_spares $chosen "antenna diode of $name"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts [format "eco_route: %s takes spare diode %s, %.1f um away" $name $chosen [expr {$best / double($dbu)}]]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
}
check_antennas -report_file $antenna_report
puts "eco_route: [dict size $used_spares] spares used after routing"
