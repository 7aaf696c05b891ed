# ============================================================================
# check_eco_clocks.tcl : new flops only on existing clock leaves
# ============================================================================
#
# BASE_DEF=build/eco/base/6_final.def ECO_DEF=build/eco/flow/6_final.def \
#   openroad -no_init -exit scripts/check_eco_clocks.tcl

source [file join [file dirname [info script]] eco_layouts.tcl]

set clocks   {clk_px clk_cfg}
set max_leaf 8

proc is_clock_gate {inst} {
  return [string match *gcp* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return "none"
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Walks each clock from its port through buffers, inverters and clock gates
# down to the register and macro clock pins. Gives the tree's cells with
# master, place and orientation, its nets with driver and sink count, and
# the net of every register's clock pin.
proc clock_tree {block} {
  global clocks
  set cells {}
  set nets {}
  set pending {}
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] [list [driver $net] [sink_count $net]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
      lassign [$inst getLocation] x y
      dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    dict set registers [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list $cells $nets $registers]
}

lassign [clock_tree $base] base_cells base_nets base_registers
lassign [clock_tree $eco]  eco_cells  eco_nets  eco_registers
if {[dict size $base_cells] == 0 || [dict size $base_registers] == 0} {
  fault "the base layout holds no clock tree or no registers"
}

# ----------------------------------------------------------------------------
# Clock buffers and clock gates
# ----------------------------------------------------------------------------

dict for {name cell} $base_cells {
  lassign $cell master x y orient
  if {![dict exists $eco_cells $name]} {
    fault "clock cell $name ($master) is no longer in the clock tree"
    continue
  }
  lassign [dict get $eco_cells $name] new_master new_x new_y new_orient
  if {$new_master ne $master} {
    fault "clock cell $name was resized from $master to $new_master"
  }
  if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    fault "clock cell $name moved from [point $x $y] $orient to [point $new_x $new_y] $new_orient"
  }
}
dict for {name cell} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lassign $cell master x y
    fault "clock cell $name ($master) at [point $x $y] is new"
  }
}

# ----------------------------------------------------------------------------
# Registers and their leaves
# ----------------------------------------------------------------------------

set added {}
set removed 0
# A spare flop waits with its clock on a tie net (spare_tie_*), so one that
# revision B put on a leaf is judged like a new register.
set spares_clocked {}
dict for {name net} $base_registers {
  if {![dict exists $eco_registers $name]} {
    incr removed
  } elseif {[string match spare_tie_* $net] && [dict get $eco_registers $name] ne $net} {
    lappend spares_clocked $name
  } elseif {[dict get $eco_registers $name] ne $net} {
    fault "register $name moved from clock net $net to [dict get $eco_registers $name]"
  }
}
dict for {name net} $eco_registers {
  if {[dict exists $base_registers $name] && $name ni $spares_clocked} continue
  if {![dict exists $eco_nets $net]} {
    fault "new register $name is clocked by $net, which no clock reaches"
    continue
  }
  if {![dict exists $base_nets $net]} {
    fault "new register $name is clocked by $net, which is not a clock net of the base"
    continue
  }
  set was [lindex [dict get $base_nets $net] 0]
  set now [lindex [dict get $eco_nets $net] 0]
  if {$now ne $was} {
    fault "new register $name is on $net, now driven by $now instead of $was"
    continue
  }
  dict lappend added $net $name
}
dict for {net names} $added {
  lassign [dict get $base_nets $net] driver before
  puts "leaf $net ($driver): $before sinks, [sink_count [$eco findNet $net]] with [join $names {, }]"
}

# ----------------------------------------------------------------------------
# Fanout of every clock net
# ----------------------------------------------------------------------------

set largest 0
dict for {net entry} $eco_nets {
  set sinks [lindex $entry 1]
  set largest [expr {max($largest, $sinks)}]
  if {$sinks > $max_leaf} {
    fault "clock net $net drives $sinks pins, over the Liberty limit of $max_leaf"
  }
}

set new_count [llength [concat {*}[dict values $added]]]
verdict check_eco_clocks [join [list \
  "$new_count new or used spare registers on [dict size $added] base leaves" \
  "$removed base registers removed" \
  "[dict size $base_cells] clock cells unchanged" \
  "largest clock net $largest of $max_leaf"] {, }]
