# ============================================================================
# keepouts.tcl : routing and placement keep-outs around the macros
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# The macros' signal pins sit on one edge, which stays open for 1 um so that
# the router reaches them from outside.
set pin_margin [expr {round(1.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Routing: only Metal5 crosses a macro
# ----------------------------------------------------------------------------

# The macro's own obstructions already cover Metal1 to Metal3, and Metal4 but
# for its supply pins. Blockages make the rule explicit. On Metal4 they fill
# only the gaps between the supply pins, where the grid's vias land.
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  if {[$inst getOrient] eq "MX"} {
    set y2 [expr {$y2 - $pin_margin}]
  } else {
    set y1 [expr {$y1 + $pin_margin}]
  }
  foreach layer {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }

  set spans {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getName] eq "Metal4"} {
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  set left $x1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $left} {
      odb::dbObstruction_create $block [$tech findLayer Metal4] $left $y1 $low $y2
    }
    set left [expr {max($left, $high)}]
  }
  if {$left < $x2} {
    odb::dbObstruction_create $block [$tech findLayer Metal4] $left $y1 $x2 $y2
  }
}

# ----------------------------------------------------------------------------
# Placement: channels and bank-port strips
# ----------------------------------------------------------------------------

# Cells in the channels between banks (MACRO_CHANNEL wide) crowd the routes
# into the macro pins, so the channels are left to buffers by soft blockages.
set rows {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
dict for {row_y banks} $rows {
  set banks [lsort -integer -index 0 $banks]
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    set region [list [expr {[lindex $west 1] / double($dbu)}] [expr {$row_y / double($dbu)}] \
                     [expr {[lindex $east 0] / double($dbu)}] [expr {[lindex $west 2] / double($dbu)}]]
    create_blockage -region $region -soft
  }
}
