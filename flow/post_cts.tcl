# ============================================================================
# post_cts.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The stages between clk_px and its first branch carry every clock pin, so
# their delay adds to the insertion of all of them alike. Balanced without
# regard to timing, the builder can leave a small drive there, such as an
# inverter of drive 4 on 1,117 um of wire (run compact-3). With
# CLOCK_TRUNK_SIZING set to 1 those stages take the largest drive of their
# kind, which shortens the insertion and leaves the skew as it was.
if {[info exists ::env(CLOCK_TRUNK_SIZING)] && $::env(CLOCK_TRUNK_SIZING)} {
  set trunk_net [[[ord::get_db_block] findBTerm clk_px] getNet]
  while {1} {
    set loads {}
    foreach iterm [$trunk_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set stage [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$stage getMaster] getName] -> kind]} break
    set strongest [[ord::get_db] findMaster sg13g2_${kind}_16]
    if {[$stage getMaster] ne $strongest} {
      puts "post_cts: trunk stage [$stage getName] [[$stage getMaster] getName] to sg13g2_${kind}_16"
      $stage swapMaster $strongest
    }
    set trunk_net "NULL"
    foreach iterm [$stage getITerms] {
      if {[$iterm isOutputSignal]} {
        set trunk_net [$iterm getNet]
      }
    }
    if {$trunk_net eq "NULL"} break
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Registers that take an SRAM's read data, found within six levels of cells
# of its output pins.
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
          dict set found [$inst getName] $inst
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

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      incr count
    }
  }
  return $count
}

# True where no clock gate stands between the net and the clock port.
proc ungated {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 0
}

# Clock arrival at a pin, midway between early and late.
proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Drivers of register clock pins with no clock gate above them.
proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  set found {}
  foreach leaf [dict values $leaves] {
    set input [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if {$input ne "" && [$input getNet] ne "NULL" && [ungated [$input getNet]]} {
      lappend found $leaf
    }
  }
  return $found
}

# Each SRAM gets a leaf buffer of its own, a copy of the leaf buffer that
# clocks most of its capture registers and driven from the same net, so that
# both leaves see the same stage delay. A leaf of its own keeps the register
# leaves at their planned sink count.
proc input_net {inst} {
  return [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
}

proc first_sink {inst} {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  return [lindex [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }] 0]
}

# First clock gate above a clock net, or empty.
proc gate_above {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [input_net $inst]
  }
  return ""
}

# Clock buffers of every level under clk_px with no clock gate above them
proc ungated_buffers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set root [input_net $inst]
    for {set depth 0} {$depth < 32 && $root ne "NULL" && ![llength [$root getBTerms]]} {incr depth} {
      set above [$root getFirstOutput]
      set root [expr {$above eq "NULL" || [string match *gcp* [[[$above getInst] getMaster] getName]] ? "NULL" : [input_net [$above getInst]]}]
    }
    if {$root ne "NULL" && [[lindex [$root getBTerms] 0] getName] eq "clk_px"} {
      lappend found $inst
    }
  }
  return $found
}

# SRAM_CLOCK_LEAD lists macro masters whose clock must arrive that many ns
# ahead of their capture registers, for a read that takes more than the
# period (the 125 MHz grade's sort memory).
set sram_lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : {}}]
set sram_reach [expr {round(500.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set hung 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] eq "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue

  set registers [capture_registers $macro]
  set leaves {}
  foreach register $registers {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict incr leaves [[$driver getInst] getName]
    }
  }
  set source ""
  set master ""
  set beside ""
  set lead [expr {[dict exists $sram_lead [[$macro getMaster] getName]] ? [dict get $sram_lead [[$macro getMaster] getName]] : 0.0}]
  foreach {name count} [expr {$lead > 0.0 ? {} : [lsort -integer -decreasing -stride 2 -index 1 $leaves]}] {
    set leaf [$block findInst $name]
    set net [input_net $leaf]
    if {$net ne "NULL" && [sink_count $net] < 8 && [ungated $net]} {
      lassign [list $net [$leaf getMaster] $name] source master beside
      break
    }
  }

  # Capture registers behind clock gates leave an ungated leaf near the pin.
  # A buffer of drive 4 beside such a leaf, on its input net, drives the
  # wire to the pin. The leaves whose arrival, with about 0.5 ps a micron
  # for that wire, comes closest to the capture registers' are tried in
  # turn, and the one that the timer finds closest is kept.
  if {$source eq ""} {
    set times [lmap register $registers { clock_arrival [$register findITerm CLK] }]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead}]
    set box [[lindex $pins 0] getBBox]
    set candidates {}
    foreach leaf [expr {$lead > 0.0 ? [ungated_buffers] : [ungated_leaves]}] {
      set net [input_net $leaf]
      if {[sink_count $net] >= 8} continue
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$distance > $sram_reach} continue
      set wire [expr {0.0005 * $distance / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      lappend candidates [list [expr {abs([clock_arrival [first_sink $leaf]] + $wire - $target)}] $leaf]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
      set leaf [lindex $candidate 1]
      set trial [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] sram_clock_trial]
      set trial_net [odb::dbNet_create $block sram_clock_trial]
      [$trial findITerm A] connect [input_net $leaf]
      [$trial findITerm X] connect $trial_net
      [lindex $pins 0] connect $trial_net
      lassign [$leaf getLocation] x y
      $trial setLocation $x $y
      $trial setPlacementStatus PLACED
      estimate_parasitics -placement
      set gap [expr {abs([clock_arrival [lindex $pins 0]] - $target)}]
      [lindex $pins 0] disconnect
      odb::dbInst_destroy $trial
      odb::dbNet_destroy $trial_net
      if {$best eq "" || $gap < $best} {
        set best $gap
        lassign [list [input_net $leaf] [$db findMaster sg13g2_buf_4] [$leaf getName]] source master beside
      }
    }
  }

  # Failing that, the SRAM goes beside the clock gate above most of its
  # capture registers, on a buffer hung on the net that clocks the gate.
  if {$source eq ""} {
    set gates {}
    foreach register $registers {
      set gate [gate_above [[$register findITerm CLK] getNet]]
      if {$gate ne ""} {
        dict incr gates [$gate getName]
      }
    }
    foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $gates] {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      if {[sink_count $net] < 8 && [ungated $net]} {
        lassign [list $net [$db findMaster sg13g2_buf_4] $name] source master beside
        break
      }
    }
  }

  if {$source eq ""} {
    error "post_cts: no leaf with room for the clock of [$macro getName]"
  }

  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$hung"]
  set net [odb::dbNet_create $block "sram_clock_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  # The copy stands beside the cell that it copies, so that the net it
  # shares carries no long wire, which delayed the copied leaf's siblings.
  lassign [[$block findInst $beside] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$macro getName] clocked by [$buffer getName] beside $beside"
  if {$lead > 0.0} {
    estimate_parasitics -placement
    set times [lmap register $registers { clock_arrival [$register findITerm CLK] }]
    puts [format "post_cts: %s clock %.3f ns, capture registers %.3f ns, lead %.2f ns planned" [$macro getName] \
      [clock_arrival [lindex $pins 0]] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $lead]
  }
  incr hung
}

# ----------------------------------------------------------------------------
# Clock port loads
# ----------------------------------------------------------------------------

# On short trees the builder can hang every leaf buffer on the clock port,
# which then drives more pins than the Liberty fanout limit of 8 allows
# (clk_cfg with 13 leaves). The loads of such a port are split by height
# between root buffers of equal size.
foreach clock {clk_px clk_cfg} {
  set net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set pins [lmap load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lindex $load 1 }]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_8 \
      -buffer_name ${clock}_root_$group -net_name ${clock}_root_$group
  }
  puts "post_cts: $clock drove [llength $loads] pins, now $groups root buffers"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The scan chains are stitched after the port buffers were placed, so scan
# inputs reach the first flops directly, and a scan output shares the last
# flop's net with logic. Each such port gets a buffer of its own.
proc is_repeater {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|dlygate|antenna)} $master]
}

set port_master [$db findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] != 1} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {$input ? ![is_repeater $iterm] : ([$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]])} {
      set bare 1
    }
  }
  if {$input && [sink_count $net] == 0} continue
  if {!$bare} continue

  set buffer [odb::dbInst_create $block $port_master "port_buffer_$buffered"]
  set inner [odb::dbNet_create $block "port_net_$buffered"]
  if {$input} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "post_cts: $buffered ports buffered"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# The flow leaves the test ports free, so that scan shift paths get hold
# repair too. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares go into free sites once the tree and its repair are done, so
# that neither sees them.
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
