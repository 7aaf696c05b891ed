# ============================================================================
# eco_chains.tcl : used spare flops spliced into the scan chains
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

# A used spare flop goes into the shortest chain of its clock that has a
# flop within 300 um, after the nearest such flop, so that the chain's ends
# and its other links stay as they were. Shift runs at 20 MHz, so the longer
# link costs nothing, and the chains stay within one flop of each other.
# Its scan pins leave their tie net.
set scan_reach [expr {round(300.0 * $dbu)}]
foreach flop $used_flops {
  set name [$flop getName]
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  lassign [location $flop] x y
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
  puts "eco_chains: $name in chain $chain between [$before getName] and [$after getName]"
}
puts "eco_chains: chain lengths after [lmap {chain flops} $chains { llength $flops }]"
