# ============================================================================
# reserve.tcl : room beside the bank ports for revision B
# ============================================================================

# Revision B adds arbiter logic and flops beside the bank ports without moving
# them. Cells in the strip along each bank row's pin edge (130 um unless
# BANK_PORT_STRIP is set) are padded by one site a side in legalization, which
# keeps the strip under 60% density.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strip 130.0
if {[info exists ::env(BANK_PORT_STRIP)]} {
  set strip $::env(BANK_PORT_STRIP)
}
set strip [expr {round($strip * $dbu)}]

set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend regions [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
  } else {
    lappend regions [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
  }
}

set padded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      lappend padded [$inst getName]
      break
    }
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
puts "reserve: [llength $padded] cells in the bank-port strips padded"
