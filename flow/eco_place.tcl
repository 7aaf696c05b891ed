# ============================================================================
# eco_place.tcl : clock leaves, scan chains and places of new cells
# ============================================================================

set reach [expr {round(100.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Targets of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the pins that it connects to,
# found in a few rounds, since new cells connect to each other. Nets of more
# than 16 pins are left out, so that reset and clock nets do not pull. A
# target over a macro moves to the macro's nearest edge.
set targets {}
set start {}
foreach name [dict keys $added_cells] {
  set points {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![dict exists $added_cells [$inst getName]] && [$inst isPlaced]} {
        lappend points [location $inst]
      }
    }
  }
  lappend start {*}$points
  dict set targets $name $points
}
set center [mean_point $start]
dict for {name points} $targets {
  dict set targets $name [expr {[llength $points] ? [mean_point $points] : $center}]
}
# A few rounds move each cell that is not fixed to the mean place of its
# neighbours, new ones at their present targets.
proc settle {targets fixed} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 20} {incr round} {
    dict for {name place} $targets {
      if {[dict exists $fixed $name]} continue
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
  return $targets
}
set targets [settle $targets {}]

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set margin [expr {round(3.0 * $dbu)}]
proc off_macros {targets} {
  global macros margin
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
  return $targets
}
set targets [off_macros $targets]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# An added register joins the nearest leaf of the free-running register
# tree within 100 um that keeps at most 7 sinks, or 8 where none within
# reach has room for a seventh. Leaves behind a clock gate and SRAM clock
# leaves are left out, the latter so that the macros' clock arrival stays as
# it was. No clock buffer is added or moved. The register then goes within
# 8 um of its leaf buffer, on the way to its logic: placed at its logic,
# 35 um from the buffer, such a register had the latest clock arrival of the
# block and raised the register skew by over 20 ps. The new logic keeps
# the places found above, beside the arbitration logic that it joins.
set leaves {}
set sram_leaves {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock]} {
      dict set sram_leaves [$net getName] 1
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_class [[[$driver getInst] getMaster] getName]] ni {buffer inverter}} continue
    dict set leaves [$net getName] [$driver getInst]
  }
}
foreach net [dict keys $sram_leaves] {
  dict unset leaves $net
}

set anchors {}
set register_clock [clock_root [[[$block findInst [lindex [lmap inst [$block getInsts] { expr {[string match *.wait_count* [$inst getName]] ? [$inst getName] : [continue]} }] 0]] findITerm CLK] getNet]]
set pull [expr {round(8.0 * $dbu)}]
foreach flop $added_flops {
  set name [$flop getName]
  lassign [dict get $targets $name] x y
  set best ""
  foreach limit {7 8} {
    dict for {net buffer} $leaves {
      if {[sink_count [$block findNet $net]] >= $limit} continue
      lassign [location $buffer] bx by
      set distance [expr {hypot($bx - $x, $by - $y)}]
      if {$distance > $reach || ($best ne "" && $distance >= $best)} continue
      if {[clock_root [$block findNet $net]] ne $register_clock || [llength [clock_gates [$block findNet $net]]]} continue
      set best $distance
      set chosen $net
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "eco_place: no register leaf with a free sink within 100 um of $name"
  }
  [$flop findITerm CLK] connect [$block findNet $chosen]
  dict set touched_nets $chosen 1
  dict set anchors $name 1
  lassign [location [dict get $leaves $chosen]] bx by
  if {$best > $pull} {
    set share [expr {$pull / $best}]
    dict set targets $name [list [expr {round($bx + ($x - $bx) * $share)}] [expr {round($by + ($y - $by) * $share)}]]
  }
  puts [format "eco_place: %s on leaf %s, %d sinks, %.1f um from its buffer before the move, %.1f after" \
    $name $chosen [sink_count [$block findNet $chosen]] [expr {$best / $dbu}] [expr {min($best, $pull) / $dbu}]]
}
set targets [off_macros $targets]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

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
# Placement
# ----------------------------------------------------------------------------

lassign [place_cells $targets] fill_out fill_back moved
puts [format "eco_place: %d cells placed, %d fill cells taken out, %d put back, largest move %.1f um" \
  [dict size $targets] $fill_out $fill_back [expr {$moved / double($dbu)}]]
check_placement -verbose
