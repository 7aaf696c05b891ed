# ============================================================================
# check_clock_tree.tcl : clock tree against its targets, one corner
# ============================================================================
#
# ROUTED_DEF=build/flow/orfs/results/ihp-sg13g2/mru/base/5_route.def \
# RCX_RULES=build/flow/reports/rcx_slow.rules \
#   openroad -no_init -exit scripts/check_clock_tree.tcl
#
# FUNC_SDC and CLOCK_TARGETS name other constraints and targets. CORNER
# (slow unless set, typ or fast) picks the libraries, and RCX_RULES must
# then be that corner's rules.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc      [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mru_func.sdc"}]
set targets  [expr {[info exists ::env(CLOCK_TARGETS)] ? $::env(CLOCK_TARGETS) : "flow/clock_targets.tcl"}]

# Targets
source $targets
foreach name {max_insertion max_skew max_leaf max_leaf_ported slot_reach sram_window} {
  if {![info exists $name]} {
    error "check_clock_tree: $targets sets no $name"
  }
}
puts "clock targets $targets: insertion [format %.2f $max_insertion] ns, register skew [format %.0f [expr {1000 * $max_skew}]] ps"

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  error "check_clock_tree: no corner $corner"
}
lassign [dict get $libraries $corner] cell_corner sram_corner
puts "clock corner: $corner"

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$master.lef
  read_liberty $sram/lib/${master}_${sram_corner}.lib
}
read_def $::env(ROUTED_DEF)

set ::clock_tree_built 1
read_sdc $sdc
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

# The wires are extracted as the sign-off command reads them at the corner,
# with the slow copy of the kit's rules (capacitance times 1.12), the rules
# as they are at the typical corner or the fast copy (times 0.88), and the
# technology LEF's via resistance. On the nominal rules the register skew of
# run release-7 read 141 ps against the sign-off command's 173 ps.
if {$routed} {
  if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
    error "check_clock_tree: RCX_RULES names no readable rules of the $corner corner"
  }
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
  puts "clock extraction: $::env(RCX_RULES), constraints $sdc"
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
# The 5% derates then cancel, and on run release-7 every register's figure
# equalled the sign-off command's own arrival for it.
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
  set sram_times {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
      set time [arrival [get_pins [pin_name $iterm]]]
      if {$time ne ""} {
        lappend sram_times $time
      }
    }
  }
  set all_times [lsort -real [concat [lmap entry $times { lindex $entry 0 }] $sram_times]]
  puts [format "clock clk_px: with %d SRAM clock pins, insertion %.3f to %.3f ns, spread %.0f ps (not judged)" \
    [llength $sram_times] [lindex $all_times 0] [lindex $all_times end] \
    [expr {1000 * ([lindex $all_times end] - [lindex $all_times 0])}]]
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
# run on the engine clock, so only leaves behind the engine's phase gate, or
# one of its copies, alone count.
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
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend spare_flops [centre $inst]
    }
  }
  set reach [expr {$slot_reach * $dbu}]
  set free 0
  set reachable 0
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_root $net] ne "clk_px"} continue
    if {[lmap gate [gates_above $net] { regsub {_copy_\d+$} $gate {} }] ne [list $engine_gate]} continue
    lassign [centre [$driver getInst]] leaf_x leaf_y
    lassign $box x1 y1 x2 y2
    if {$leaf_x < $x1 || $leaf_x > $x2 || $leaf_y < $y1 || $leaf_y > $y2} continue
    set sinks [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]]
    incr free [expr {max(0, $max_leaf - $sinks)}]
    foreach spot $spare_flops {
      lassign $spot spare_x spare_y
      if {hypot($spare_x - $leaf_x, $spare_y - $leaf_y) <= $reach} {
        incr reachable [expr {max(0, $max_leaf - $sinks)}]
        break
      }
    }
  }
  puts [format "slots: %d free engine-clock leaf slots in the guard area (%.0f, %.0f) to (%.0f, %.0f) um, %d needed" \
    $free {*}[lmap value $box { expr {$value / $dbu} }] $needed]
  puts [format "slots: %d of them on leaves within %.0f um of one of %d spare flops" $reachable $slot_reach [llength $spare_flops]]
  if {$free < $needed} {
    fault "the guard area has $free free engine-clock leaf slots, $needed needed"
  }
  if {$reachable < $needed} {
    fault [format "%d free engine-clock leaf slots lie within %.0f um of a spare flop, %d needed" $reachable $slot_reach $needed]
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

set offsets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set master [[$macro getMaster] getName]
  if {![dict exists $sram_window $master]} {
    fault "$targets gives no SRAM offset window for $master"
    continue
  }
  lassign [dict get $sram_window $master] low high
  set times {}
  foreach iterm [capture_registers $macro] {
    set time [arrival [get_pins [pin_name $iterm]]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    set time [arrival [get_pins [pin_name $iterm]]]
    if {$time eq "" || ![llength $times]} {
      fault "[pin_name $iterm] has no clock or no capture registers"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$time - $mean}]
    lappend offsets $offset
    puts [format "sram %s: %.3f ns, %+.0f ps from the mean of %d capture registers, window %+.0f to %+.0f ps" \
      [pin_name $iterm] $time [expr {1000 * $offset}] [llength $times] [expr {1000 * $low}] [expr {1000 * $high}]]
    if {$offset < $low || $offset > $high} {
      fault [format "%s is %+.0f ps from its capture registers, outside %+.0f to %+.0f ps" \
        [pin_name $iterm] [expr {1000 * $offset}] [expr {1000 * $low}] [expr {1000 * $high}]]
    }
  }
}
if {![llength $offsets]} {
  fault "no SRAM clock pin measured"
} else {
  set offsets [lsort -real $offsets]
  puts [format "sram offsets: %d clock pins, %+.0f to %+.0f ps" [llength $offsets] \
    [expr {1000 * [lindex $offsets 0]}] [expr {1000 * [lindex $offsets end]}]]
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
