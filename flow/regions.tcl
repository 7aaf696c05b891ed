# ============================================================================
# regions.tcl : pass-through stages held beside their pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Each stage stays within reach of its pin column, so that the bus crosses
# the block once, register to register, whatever the die's width. Both clock
# gates stay in the west region beside the clock pin. At the root of its
# branch the east stage's gate lets the tree builder run one trunk to the
# east registers. Placed among them it made a gated branch 2 mm from the
# pin, against which the builder delayed the whole tree (skew 153 ps and
# insertion 1.74 ns, against 107 ps and 1.58 ns with the gate in the west,
# run route-3). With PASSTHRU_GATES_WITH_STAGES set to 1 each gate is held
# with its own stage instead, so that no gated branch crosses the block and
# the ungated tree reaches the east column (run skew-6).
set reach [expr {round(110.0 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]

proc pin_span {pattern} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
  }
  if {$low eq ""} {
    error "regions: no pin matches $pattern"
  }
  return [list $low $high]
}

proc hold_stage {name x1 x2 span margin pattern} {
  set block [ord::get_db_block]
  lassign $span y1 y2
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 [expr {$y1 - $margin}] $x2 [expr {$y2 + $margin}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "regions: no cell of $name found"
  }
  puts "regions: $count cells held in $name"
}

# ----------------------------------------------------------------------------
# West stage and east stage
# ----------------------------------------------------------------------------

set west_cells {^u_passthru\.(first_|u_gate_first\.|u_gate_second\.)}
set east_cells {^u_passthru\.pt_out_}
if {[info exists ::env(PASSTHRU_GATES_WITH_STAGES)] && $::env(PASSTHRU_GATES_WITH_STAGES)} {
  set west_cells {^u_passthru\.(first_|u_gate_first\.)}
  set east_cells {^u_passthru\.(pt_out_|u_gate_second\.)}
}

hold_stage passthru_west [$core xMin] [expr {[$core xMin] + $reach}] [pin_span pt_in_*] $margin $west_cells
hold_stage passthru_east [expr {[$core xMax] - $reach}] [$core xMax] [pin_span pt_out_*] $margin $east_cells
