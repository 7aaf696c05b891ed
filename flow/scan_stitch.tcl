# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# Chains 0 to 6 take the clk_px flops and chain 7 the clk_cfg flops. Each
# chain is a run of a snake through 60 um bands of the core, so neighbours in
# a chain are neighbours on the die.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set band  [expr {round(60.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Follows the clock pin back through buffers and clock gates to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set domains {clk_px {} clk_cfg {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $root [list $row $key $inst]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch: no net on port $name"
  }
  return [$bterm getNet]
}

# The scan output is tied low in the RTL. Its tie cell goes, and whatever it
# drove (the port or a port buffer) moves to the last flop's output.
proc drive_scan_out {name q_net} {
  set block [ord::get_db_block]
  set net [port_net $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: $name is not driven by a tie cell"
  }
  odb::dbInst_destroy [$driver getInst]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $q_net
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $q_net
  }
  odb::dbNet_destroy $net
}

proc stitch {chain flops} {
  # The chain ends on a flop with a live reset that is no synchronizer's
  # first stage, so scan_out is known after reset in functional mode and
  # never samples a foreign clock's signal.
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $flops $index]
    if {[regexp {\.meta\y} [$candidate getName]]} {
      continue
    }
    set reset_driver [[[$candidate findITerm RESET_B] getNet] getFirstOutput]
    if {$reset_driver ne "NULL" && [string match sg13g2_tiehi* [[[$reset_driver getInst] getMaster] getName]]} {
      continue
    }
    set flops [concat [lreplace $flops $index $index] [list $candidate]]
    break
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  drive_scan_out "scan_out\[$chain\]" $previous
  puts "scan_stitch: chain $chain holds [llength $flops] flops"
}

proc snake_order {entries} {
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }
}
set px_flops  [snake_order [dict get $domains clk_px]]
set cfg_flops [snake_order [dict get $domains clk_cfg]]

set length [expr {([llength $px_flops] + 6) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  stitch $chain [lrange $px_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch 7 $cfg_flops
