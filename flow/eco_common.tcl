# ============================================================================
# eco_common.tcl : procedures shared by the ECO stage's steps
# ============================================================================

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set window [expr {round(15.0 * $dbu)}]

proc cell_class {master} {
  switch -regexp -- $master {
    {^RM_IHPSG13_}                 { return macro }
    {^sg13g2_s?df}                 { return flop }
    {gcp}                          { return gate }
    {^sg13g2_tiehi}                { return high }
    {^sg13g2_tielo}                { return low }
    {^sg13g2_(buf|dlygate)}        { return buffer }
    {^sg13g2_inv_}                 { return inverter }
    {^sg13g2_(antenna|fill|decap)} { return physical }
    default                        { return logic }
  }
}

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc is_fill {inst} {
  return [string match sg13g2_fill* [[$inst getMaster] getName]]
}

# Fill beside each target makes room, more where targets crowd. Every other
# cell is locked while the new cells are legalized, so that no start cell
# moves, and fill that no new cell covers is put back as it was. A cell that
# still lands over 20 um from its target gets a wider window and a second
# try. Returns the fill cells taken out for good and the largest move.
proc remove_fill {x y reach_x reach_y removed_name} {
  upvar 1 $removed_name removed
  global fill_rows
  dict for {row fills} $fill_rows {
    if {abs($row - $y) > $reach_y} continue
    set kept {}
    foreach inst $fills {
      set box [$inst getBBox]
      if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x} {
        lappend kept $inst
        continue
      }
      lassign [$inst getLocation] fx fy
      dict set removed [$inst getName] [list [[$inst getMaster] getName] $fx $fy [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
    dict set fill_rows $row $kept
  }
}

proc set_at_target {inst place} {
  lassign $place x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc place_cells {targets} {
  global fill_rows window dbu
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set fill_rows {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      dict lappend fill_rows [[$inst getBBox] yMin] $inst
    }
  }
  set removed {}
  dict for {name place} $targets {
    lassign $place x y
    set crowd 0
    dict for {other spot} $targets {
      lassign $spot ox oy
      if {abs($ox - $x) < $window && abs($oy - $y) < 8 * $dbu} {
        incr crowd
      }
    }
    remove_fill $x $y [expr {$window * max(1, ($crowd + 2) / 3)}] [expr {8 * $dbu}] removed
  }

  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $targets [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIXED LOCKED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {name place} $targets {
    set_at_target [$block findInst $name] $place
  }
  global_connect
  detailed_placement

  set far {}
  dict for {name place} $targets {
    lassign $place x y
    lassign [location [$block findInst $name]] px py
    if {abs($px - $x) + abs($py - $y) > 20 * $dbu} {
      dict set far $name $place
    }
  }
  if {[dict size $far]} {
    dict for {name place} $far {
      lassign $place x y
      remove_fill $x $y [expr {60 * $dbu}] [expr {20 * $dbu}] removed
      set_at_target [$block findInst $name] $place
    }
    detailed_placement
  }
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }

  set restored 0
  dict for {name entry} $removed {
    lassign $entry master fx fy orient status
    set fill [odb::dbInst_create $block [$db findMaster $master] $name]
    $fill setOrient $orient
    $fill setLocation $fx $fy
    set fill_box [$fill getBBox]
    set clash 0
    foreach cell [dict keys $targets] {
      set cell_box [[$block findInst $cell] getBBox]
      if {[$cell_box xMin] < [$fill_box xMax] && [$fill_box xMin] < [$cell_box xMax]
          && [$cell_box yMin] < [$fill_box yMax] && [$fill_box yMin] < [$cell_box yMax]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      odb::dbInst_destroy $fill
      continue
    }
    $fill setPlacementStatus $status
    dict unset removed $name
    incr restored
  }
  global_connect

  set moved 0
  dict for {name place} $targets {
    lassign $place x y
    lassign [location [$block findInst $name]] px py
    set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
  }
  return [list [dict size $removed] $restored $moved]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $iterm
        } elseif {[cell_class [[$inst getMaster] getName]] in {buffer inverter}} {
          set output [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Clock gates between a clock net and its port
proc clock_gates {net} {
  set gates {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set gated [string match *gcp* [[$inst getMaster] getName]]
    if {$gated} {
      lappend gates [$inst getName]
    }
    set net [[$inst findITerm [expr {$gated ? "CLK" : "A"}]] getNet]
  }
  return $gates
}
