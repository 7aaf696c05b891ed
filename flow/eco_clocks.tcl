# ============================================================================
# eco_clocks.tcl : clock leaves that used spare flops may join
# ============================================================================

# Leaves behind the engine's phase gate, or one of its copies, alone.
# Revision B's loss counts run on the engine clock, which runs in every
# cycle that a thread can lose. Leaves behind a thread's, a slot's or a
# table entry's gate stop while their registers hold, the free tree runs
# outside the phase for nothing, and SRAM clock leaves are left out so that
# the macros' clock arrival stays as it was.
proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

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

set register_clock [clock_root [[[$block findInst [lindex [lmap inst [$block getInsts] { expr {[string match *.wait_count* [$inst getName]] ? [$inst getName] : [continue]} }] 0]] findITerm CLK] getNet]]
set leaf_reach [expr {round(100.0 * $dbu)}]
set engine_gate u_gate_engine.u_cell
proc usable_leaf {net} {
  global register_clock leaves block engine_gate
  return [expr {[dict exists $leaves $net] && [clock_root [$block findNet $net]] eq $register_clock
                && [lmap gate [clock_gates [$block findNet $net]] { regsub {_copy_\d+$} $gate {} }] eq [list $engine_gate]}]
}

# A leaf that a flop at a place can join with at most 7 sinks
proc near_free_leaf {net x y} {
  global leaves leaf_reach block
  if {$net eq "NULL" || ![usable_leaf [$net getName]] || [leaf_sinks $net] >= 7} {
    return 0
  }
  lassign [location [dict get $leaves [$net getName]]] bx by
  return [expr {hypot($bx - $x, $by - $y) <= $leaf_reach}]
}
