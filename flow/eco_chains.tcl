# ============================================================================
# eco_chains.tcl : used spare flops into the scan chains and clock tree
# ============================================================================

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
puts "eco_chains: chain lengths before [lmap {chain flops} $chains { llength $flops }]"

# A used spare flop goes into a chain of the register clock that has a flop
# within 300 um, after that flop, so that the chain's ends and its other
# links stay as they were. Shift runs at 20 MHz, so the longer link costs
# nothing. Its scan pins leave their tie net. The place ahead of a flop
# whose leaf the spare can join comes first, since the ECO adds no delay
# cell: ahead of a flop on another leaf, the link from a spare missed hold
# by 16 to 39 ps at the fast corner. Then the shortest chain and the nearest
# flop win.
set scan_reach [expr {round(300.0 * $dbu)}]
set chain_next {}
foreach flop $used_flops {
  set name [$flop getName]
  set clock $register_clock
  lassign [location $flop] x y
  set best ""
  dict for {chain flops} $chains {
    if {[clock_root [[[lindex $flops 0] findITerm CLK] getNet]] ne $clock} continue
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      lassign [location [lindex $flops $index]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance > $scan_reach} continue
      set joinable [near_free_leaf [[[lindex $flops [expr {$index + 1}]] findITerm CLK] getNet] $x $y]
      set score [list [expr {!$joinable}] [llength $flops] $distance]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0]
          || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])
          || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] == [lindex $best 1]
              && [lindex $score 2] < [lindex $best 2])} {
        set best $score
        set place [list $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "eco_chains: no scan flop of its clock within 300 um of $name"
  }
  lassign $place chain index
  set flops  [dict get $chains $chain]
  set before [lindex $flops $index]
  set after  [lindex $flops [expr {$index + 1}]]
  set link   [[$after findITerm SCD] getNet]
  set enable [[$before findITerm SCE] getNet]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$flop findITerm Q] getNet]
  spare_pin $flop SCD [$link getName]
  spare_pin $flop SCE [$enable getName]
  foreach net [list $link $enable [[$flop findITerm Q] getNet]] {
    dict set touched_nets [$net getName] 1
  }
  dict set chains $chain [linsert $flops [expr {$index + 1}] $flop]
  dict set chain_next $name $after
  if {[dict exists $chain_next [$before getName]]} {
    dict set chain_next [$before getName] $flop
  }
  puts "eco_chains: $name in chain $chain between [$before getName] and [$after getName]"
}
puts "eco_chains: chain lengths after [lmap {chain flops} $chains { llength $flops }]"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A used flop joins the leaf of the flop that follows it in its chain where
# that leaf keeps at most 7 sinks and its buffer lies within 100 um, so that
# the new scan link has no clock skew. Otherwise it joins the nearest leaf
# within 100 um that keeps at most 7 sinks, or 8 where none within reach has
# room for a seventh. No clock buffer is added or moved.

# A flop whose chain successor is another used spare goes last, once that
# spare has its leaf.
set order [lsort -command {apply {{a b} {
  set used [lmap flop $::used_flops { $flop getName }]
  expr {([[dict get $::chain_next [$a getName]] getName] in $used) - ([[dict get $::chain_next [$b getName]] getName] in $used)}
}}} $used_flops]
foreach flop $order {
  set name [$flop getName]
  lassign [location $flop] x y
  set best ""
  set next_leaf [[[dict get $chain_next $name] findITerm CLK] getNet]
  if {$next_leaf ne "NULL" && [usable_leaf [$next_leaf getName]] && [leaf_sinks $next_leaf] < 7} {
    lassign [location [dict get $leaves [$next_leaf getName]]] bx by
    if {hypot($bx - $x, $by - $y) <= $leaf_reach} {
      set best [expr {hypot($bx - $x, $by - $y)}]
      set chosen [$next_leaf getName]
    }
  }
  foreach limit {7 8} {
    if {$best ne ""} break
    dict for {net buffer} $leaves {
      if {[leaf_sinks [$block findNet $net]] >= $limit} continue
      lassign [location $buffer] bx by
      set distance [expr {hypot($bx - $x, $by - $y)}]
      if {$distance > $leaf_reach || ($best ne "" && $distance >= $best) || ![usable_leaf $net]} continue
      set best $distance
      set chosen $net
    }
  }
  if {$best eq ""} {
    error "eco_chains: no register leaf with a free sink within 100 um of $name"
  }
  spare_pin $flop CLK $chosen
  puts [format "eco_chains: %s on leaf %s%s, %d sinks, %.1f um from its buffer" $name $chosen \
    [expr {$chosen eq [$next_leaf getName] ? " of the next flop in its chain" : ""}] \
    [leaf_sinks [$block findNet $chosen]] [expr {$best / $dbu}]]
}
