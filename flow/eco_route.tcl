# ============================================================================
# eco_route.tcl : routing, antennas and fill after the ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------

# Logic that the patch built and then left without loads, and start cells
# whose last loads it took, are removed together with the antenna diodes on
# their outputs. Sweeps repeat until none is left, since removing a cell can
# leave its drivers unloaded.
proc sweep_unloaded {} {
  global touched_nets added_cells
  set block [ord::get_db_block]
  set swept 0
  set sweeping 1
  while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [cell_class [[$inst getMaster] getName]] ni {logic buffer inverter}} continue
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
      if {![llength $outputs] || [tcl::mathop::+ 0 {*}[lmap net $outputs { live_loads $net }]]} continue
      foreach net $outputs {
        foreach iterm [$net getITerms] {
          if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set touched_nets [[$iterm getNet] getName] 1
        }
      }
      foreach net $outputs {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
      dict unset added_cells [$inst getName]
      odb::dbInst_destroy $inst
      incr swept
      set sweeping 1
    }
  }
  return $swept
}

puts "eco_route: [sweep_unloaded] cells without loads removed"

# ----------------------------------------------------------------------------
# Global route of the changed nets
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

# ----------------------------------------------------------------------------
# Timing repair of the new logic
# ----------------------------------------------------------------------------

# Every start cell and every net that the ECO left alone is untouched, so
# repair sizes and buffers the new logic alone. Start cells and new flops stay locked in place during repair,
# since it moves cells to make room otherwise, and a new flop must stay near
# its clock leaf. The cells that repair adds, sizes or moves are then
# legalized like the new cells, and counted.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set known {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set known $name [location $inst]
  if {[dict exists $added_cells $name] && ![dict exists $anchors $name]} continue
  dict set statuses $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED}} {
    $inst setPlacementStatus LOCKED
  }
  if {![dict exists $added_cells $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# Setup repair only sizes here, since logic that it rebuilds adds cells. The
# extracted wires of the new paths read slower than their global routes, so
# setup is sized once more after detailed routing.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -sequence size,swap -skip_last_gasp -skip_cell_moves -skip_placing_again -setup_margin 0.3
repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin 0.05

set repaired {}
set replace {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $known $name]} {
    dict set repaired $name 1
    dict set replace $name [location $inst]
  } elseif {[dict exists $added_cells $name]} {
    dict set replace $name [location $inst]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
puts "eco_route: [sweep_unloaded] cells without loads removed after repair"
foreach name [dict keys $replace] {
  if {[$block findInst $name] eq "NULL"} {
    dict unset replace $name
    dict unset repaired $name
  }
}
# Repair puts a buffer on the route that it estimates, which can lead far
# round the loads: one buffer of thread 3's request stood 180 um off the line
# from its driver to its loads, on cycle 1 of the find hop. The cells that
# repair added go to the mean place of the cells that they connect, as the
# new logic does.
if {[dict size $repaired]} {
  set settled [settle [dict filter $replace script {name place} { dict exists $repaired $name }] {}]
  set replace [dict merge $replace $settled]
}
lassign [place_cells $replace] fill_out fill_back moved
global_route -end_incremental
puts [format "eco_route: repair added %d cells, largest move %.1f um" [dict size $repaired] [expr {$moved / double($dbu)}]]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

source $::env(ECO_FLOW_DIR)/eco_size.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Only the rows where cells came or went have gaps, so only they are filled.
filler_placement -prefix ECO_FILL_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose
