# ============================================================================
# eco_place.tcl : clock leaves, scan chains and places of new cells
# ============================================================================

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set reach  [expr {round(100.0 * $dbu)}]
set window [expr {round(15.0 * $dbu)}]

proc is_fill {inst} {
  return [string match sg13g2_fill* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Targets of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the pins that it connects to, found
# in a few rounds, since new cells connect to each other. A target over a
# macro moves to the macro's nearest edge.
set targets {}
dict for {name flag} $added_cells {
  dict set targets $name [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : [mean_point [dict values $anchors]]}]
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name place} $targets {
    set points {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$inst getName] eq $name || [string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        if {[dict exists $targets [$inst getName]]} {
          lappend points [dict get $targets [$inst getName]]
        } else {
          lappend points [location $inst]
        }
      }
    }
    if {[llength $points]} {
      dict set targets $name [mean_point $points]
    }
  }
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set margin [expr {round(3.0 * $dbu)}]
dict for {name place} $targets {
  lassign $place x y
  foreach box $macros {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  dict set targets $name [list $x $y]
}

# ----------------------------------------------------------------------------
# Dead cells for new logic
# ----------------------------------------------------------------------------

# A new logic cell may move onto a dead cell that is at least as wide,
# within 60 um of its target, or 120 um for a dead cell of its own master:
# the dead cell keeps its name and place and takes the new master, so the
# change adds fewer cells. The dead cells left over go.
set reuse_reach [expr {round(60.0 * $dbu)}]
set reused 0
set remastered 0
set options {}
foreach name [dict keys $targets] {
  if {[dict exists $anchors $name]} continue
  set master [[$block findInst $name] getMaster]
  lassign [dict get $targets $name] x y
  set found {}
  dict for {dead dead_master} $dead_cells {
    set dead_inst [$block findInst $dead]
    if {[[$dead_inst getMaster] getWidth] < [$master getWidth]} continue
    lassign [location $dead_inst] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y) + ($dead_master eq [$master getName] ? 0 : $reuse_reach)}]
    if {$distance <= 2 * $reuse_reach} {
      lappend found [list $distance $dead]
    }
  }
  if {[llength $found]} {
    dict set options $name [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
  }
}

# Nearest pairs are taken first, then a new cell without a dead cell may take
# one from another cell that can move to a further one, so that as many new
# cells as possible land on dead cells.
proc take_dead {name visited_name} {
  upvar 1 $visited_name visited
  global options host_of
  foreach dead [dict get $options $name] {
    if {[dict exists $visited $dead]} continue
    dict set visited $dead 1
    if {![info exists host_of($dead)] || [take_dead $host_of($dead) visited]} {
      set host_of($dead) $name
      return 1
    }
  }
  return 0
}

array unset host_of
set pairs {}
dict for {name deads} $options {
  lassign [dict get $targets $name] x y
  foreach dead $deads {
    lassign [location [$block findInst $dead]] dx dy
    lappend pairs [list [expr {abs($dx - $x) + abs($dy - $y)}] $name $dead]
  }
}
set placed {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name dead
  if {[dict exists $placed $name] || [info exists host_of($dead)]} continue
  set host_of($dead) $name
  dict set placed $name 1
}
dict for {name deads} $options {
  if {[dict exists $placed $name]} continue
  set visited {}
  take_dead $name visited
}
set hosts {}
foreach dead [array names host_of] {
  dict set hosts $host_of($dead) $dead
}

foreach name [lsort [dict keys $hosts]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set chosen [dict get $hosts $name]
  set host [$block findInst $chosen]
  if {[[$host getMaster] getName] ne [$master getName]} {
    lassign [$host getLocation] hx hy
    set orient [$host getOrient]
    set status [$host getPlacementStatus]
    odb::dbInst_destroy $host
    set host [odb::dbInst_create $block $master $chosen]
    $host setOrient $orient
    $host setLocation $hx $hy
    $host setPlacementStatus $status
    incr remastered
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    [$host findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  dict unset targets $name
  dict unset added_cells $name
  dict unset dead_cells $chosen
  incr reused
}
dict for {name master} $dead_cells {
  odb::dbInst_destroy [$block findInst $name]
}
puts "eco_place: $reused new cells on dead cells ($remastered with a new master), [dict size $dead_cells] dead cells removed"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# An added register joins the nearest existing leaf of its own clock that
# keeps at most 8 sinks, within 100 um. No clock buffer is added or moved.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set leaves {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_class [[[$driver getInst] getMaster] getName]] ni {buffer inverter}} continue
    dict set leaves [$net getName] [$driver getInst]
  }
}

set leaf_of_flop {}
foreach flop $added_flops {
  set name [$flop getName]
  set clock [net_value new [dict get $new_pins($name) CLK]]
  lassign [dict get $targets $name] x y
  set best ""
  dict for {net buffer} $leaves {
    if {[net_value old $net] != $clock} continue
    if {[sink_count [$block findNet $net]] >= 8} continue
    lassign [location $buffer] bx by
    set distance [expr {hypot($bx - $x, $by - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best)} {
      set best $distance
      set chosen $net
    }
  }
  if {$best eq ""} {
    error "eco_place: no leaf of its clock with a free sink within 100 um of $name"
  }
  [$flop findITerm CLK] connect [$block findNet $chosen]
  dict set touched_nets $chosen 1
  dict set leaf_of_flop $name $chosen
  puts [format "eco_place: %s on leaf %s, %d sinks, %.1f um from its buffer" \
    $name $chosen [sink_count [$block findNet $chosen]] [expr {$best / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan pins that a net reaches through the buffers, inverters and delay
# cells that repair put on the scan path.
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

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  dict set chains $chain $flops
}
puts "eco_place: chain lengths before [lmap {chain flops} $chains { llength $flops }]"

# Clock port behind a clock net, through the tree and its clock gates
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

# An added register goes into the shortest chain of its clock that has a
# flop within 300 um, after the nearest such flop, so that the chain's ends
# and its other links stay as they were. Shift runs at 20 MHz, so the longer
# link costs nothing, and the chains stay within one flop of each other.
set scan_reach [expr {round(300.0 * $dbu)}]
foreach flop $added_flops {
  set name [$flop getName]
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  lassign [dict get $targets $name] x y
  set best ""
  dict for {chain flops} $chains {
    if {[clock_root [[[lindex $flops 0] findITerm CLK] getNet]] ne $clock} continue
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      lassign [location [lindex $flops $index]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance > $scan_reach} continue
      set score [list [llength $flops] $distance]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0]
          || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best $score
        set place [list $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "eco_place: no scan flop of its clock within 300 um of $name"
  }
  lassign $place chain index
  set flops [dict get $chains $chain]
  set before [lindex $flops $index]
  set after  [lindex $flops [expr {$index + 1}]]
  set link   [[$after findITerm SCD] getNet]
  set enable [[$before findITerm SCE] getNet]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link
  [$flop findITerm SCE] connect $enable
  foreach net [list $link $enable [[$flop findITerm Q] getNet]] {
    dict set touched_nets [$net getName] 1
  }
  dict set chains $chain [linsert $flops [expr {$index + 1}] $flop]
  puts "eco_place: $name in chain $chain between [$before getName] and [$after getName]"
}
puts "eco_place: chain lengths after [lmap {chain flops} $chains { llength $flops }]"
# ----------------------------------------------------------------------------
# Check of the patched netlist
# ----------------------------------------------------------------------------

# Every endpoint of the patched database must match the new netlist on the
# patterns, added registers included.
read_block patched
new_view patched patched
set loop [find_loop patched]
if {$loop ne ""} {
  error "eco_place: the patched netlist has a loop through $loop"
}
lassign [compare_endpoints patched new] mismatched missing extra
if {[llength $mismatched] || [llength $missing] || [llength $extra]} {
  puts "eco_place: mismatched [lrange $mismatched 0 9] missing [lrange $missing 0 9] extra [lrange $extra 0 9]"
  error "eco_place: the patched netlist differs from the new netlist"
}
puts "eco_place: [dict size [endpoints patched]] endpoints match the new netlist"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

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

lassign [place_cells $targets] fill_out fill_back moved
puts [format "eco_place: %d cells placed, %d fill cells taken out, %d put back, largest move %.1f um" \
  [dict size $targets] $fill_out $fill_back [expr {$moved / double($dbu)}]]
check_placement -verbose
