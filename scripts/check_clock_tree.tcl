# ============================================================================
# check_clock_tree.tcl : clock tree against its targets, slow corner
# ============================================================================
#
# ROUTED_DEF=build/flow/orfs/results/ihp-sg13g2/mru/base/5_route.def \
#   openroad -no_init -exit scripts/check_clock_tree.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Targets of the clock plan (ns, um, sinks)
set max_insertion    1.70
set max_skew         0.150
set max_sram_offset  0.100
set max_leaf         8
set max_leaf_ported  6
set slot_reach       100.0

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$master.lef
  read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
}
read_def $::env(ROUTED_DEF)

set ::clock_tree_built 1
read_sdc constraints/mru_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The timer sees the extracted wires only through a SPEF file. A design
# without wires is timed on wires estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
} else {
  puts "note: the DEF holds no wires, so they are estimated from placement"
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

# Arrival of a rising clock edge, midway between its early and late times.
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock port that a net descends from, through buffers, inverters and
# clock gates; empty if none.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [input_net $inst]
    }
  }
  return ""
}

proc gated {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [input_net $inst]
  }
  return 0
}

# Clock gates between a net and its clock port, nearest first.
proc gates_above {net} {
  set gates {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [input_net $inst]
    }
  }
  return $gates
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Registers, leaves and areas
# ----------------------------------------------------------------------------

set thread_count 0
set registers {}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[string match *gcp* [$master getName]]} continue
  set root [clock_root [$clock getNet]]
  dict lappend registers $root $clock
  dict set leaves [[$clock getNet] getName] [$clock getNet]
  if {[regexp {^u_union_find\.g_thread\\\[(\d+)\\\]} [$inst getName] -> thread]} {
    set thread_count [expr {max($thread_count, $thread + 1)}]
  }
}

proc in_ported_area {name} {
  return [regexp {^u_union_find\.(g_thread|g_bank)\\\[} $name]
}

# ----------------------------------------------------------------------------
# Insertion delay and register skew
# ----------------------------------------------------------------------------

foreach clock {clk_px clk_cfg} {
  set times {}
  foreach iterm [dict get $registers $clock] {
    set time [arrival [get_pins [pin_name $iterm]]]
    if {$time ne ""} {
      lappend times [list $time [pin_name $iterm]]
    }
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest first
  lassign [lindex $times end] latest last
  set skew [expr {$latest - $earliest}]
  puts [format "clock %s: %d registers, insertion %.3f to %.3f ns, skew %.0f ps" \
    $clock [llength $times] $earliest $latest [expr {1000 * $skew}]]
  puts "clock $clock: earliest $first, latest $last"
  if {$clock ne "clk_px"} continue
  if {$latest > $max_insertion} {
    fault [format "clk_px insertion delay %.3f ns is over %.2f ns" $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    fault [format "clk_px register skew %.0f ps is over %.0f ps" [expr {1000 * $skew}] [expr {1000 * $max_skew}]]
  }
}

# ----------------------------------------------------------------------------
# Fanout of every clock net and sinks of each leaf
# ----------------------------------------------------------------------------

set clock_nets {}
foreach clock {clk_px clk_cfg} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && ![string match *gcp* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set largest 0
set largest_ported 0
set histogram {}
dict for {name net} $clock_nets {
  set sinks [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]]
  set largest [expr {max($largest, $sinks)}]
  if {$sinks > $max_leaf} {
    fault "clock net $name drives $sinks pins, over $max_leaf"
  }
  if {![dict exists $leaves $name]} continue
  dict incr histogram $sinks
  set ported 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [in_ported_area [[$iterm getInst] getName]]} {
      set ported 1
    }
  }
  if {$ported} {
    set largest_ported [expr {max($largest_ported, $sinks)}]
    if {$sinks > $max_leaf_ported} {
      fault "leaf $name in the thread and bank-port area drives $sinks sinks, over $max_leaf_ported"
    }
  }
}
puts "leaf sinks: [join [lmap count [lsort -integer [dict keys $histogram]] { format "%d:%d" $count [dict get $histogram $count] }] { }]"
puts "leaf fanout: largest $largest, largest in the thread and bank-port area $largest_ported"

# ----------------------------------------------------------------------------
# Free leaf slots in the guard area
# ----------------------------------------------------------------------------

# Revision B's loss counts are spare flops in the guard area, the box of the
# find threads' registers (10th to 90th percentile) widened by 150 um. They
# run on the engine clock, so only leaves behind the engine's phase gate
# alone count.
set engine_gate u_gate_engine.u_cell
set needed [expr {2 * $thread_count}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  if {![regexp {^u_union_find\.g_thread\\\[\d+\\\]\.} [$inst getName]]} continue
  lassign [centre $inst] x y
  lappend xs $x
  lappend ys $y
}
if {![llength $xs]} {
  fault "no find-thread register found"
} else {
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low  [expr {int(0.1 * ([llength $xs] - 1))}]
  set high [expr {int(0.9 * ([llength $xs] - 1))}]
  set widen [expr {150.0 * $dbu}]
  set box [list [expr {[lindex $xs $low] - $widen}] [expr {[lindex $ys $low] - $widen}] \
                [expr {[lindex $xs $high] + $widen}] [expr {[lindex $ys $high] + $widen}]]
  set free 0
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_root $net] ne "clk_px" || [gates_above $net] ne [list $engine_gate]} continue
    lassign [centre [$driver getInst]] leaf_x leaf_y
    lassign $box x1 y1 x2 y2
    if {$leaf_x < $x1 || $leaf_x > $x2 || $leaf_y < $y1 || $leaf_y > $y2} continue
    set sinks [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]]
    incr free [expr {max(0, $max_leaf - $sinks)}]
  }
  puts [format "slots: %d free engine-clock leaf slots in the guard area (%.0f, %.0f) to (%.0f, %.0f) um, %d needed" \
    $free {*}[lmap value $box { expr {$value / $dbu} }] $needed]
  if {$free < $needed} {
    fault "the guard area has $free free engine-clock leaf slots, $needed needed"
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins against their capture registers
# ----------------------------------------------------------------------------

proc capture_registers {macro} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL" && ![string match *gcp* [[$inst getMaster] getName]]} {
          dict set found [$inst getName] [$inst findITerm CLK]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict values $found]
}

set srams 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set times {}
  foreach iterm [capture_registers $macro] {
    set time [arrival [get_pins [pin_name $iterm]]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    incr srams
    set time [arrival [get_pins [pin_name $iterm]]]
    if {$time eq "" || ![llength $times]} {
      fault "[pin_name $iterm] has no clock or no capture registers"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$time - $mean}]
    puts [format "sram %s: %.3f ns, %+.0f ps from the mean of %d capture registers" \
      [pin_name $iterm] $time [expr {1000 * $offset}] [llength $times]]
    if {abs($offset) > $max_sram_offset} {
      fault [format "%s is %+.0f ps from its capture registers" [pin_name $iterm] [expr {1000 * $offset}]]
    }
  }
}
if {$srams == 0} {
  fault "no SRAM clock pins found"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
  foreach text [lrange $faults 0 49] {
    puts "FAIL $text"
  }
  puts "check_clock_tree: [llength $faults] faults"
  exit 1
}
puts "check_clock_tree: PASS"
