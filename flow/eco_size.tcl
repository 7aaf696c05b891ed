# ============================================================================
# eco_size.tcl : setup sizing of the ECO on extracted wires
# ============================================================================

# The sign-off slow corner prices wires about 12 % above the extraction
# rules. The new paths carry weak cells on long nets, where that share cost
# up to 0.7 ns against the global-route estimate, so setup is sized again
# on the routed wires, scaled to the slow corner. Cells are only resized,
# so no cell is added.
set size_factor  1.12
set size_margin  0.3
set size_spef    $::env(ECO_REPORTS)/eco_nominal.spef
set slow_spef    $::env(ECO_REPORTS)/eco_slow.spef

define_process_corner -ext_model_index 0 X

proc read_slow_parasitics {} {
  global size_factor size_spef slow_spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $size_spef
  puts [exec python3 $::env(ECO_FLOW_DIR)/scale_spef.py $size_spef $slow_spef $size_factor]
  read_spef $slow_spef
}

# Rerouting the nets of resized cells gives them new wires, so sizing
# repeats on a fresh extraction until setup has the margin that repair aims
# at, or three rounds are spent. The sign-off command read setup 0.13 ns
# below this figure in run eco-3.
proc size_round {} {
  global block size_margin drc_report

  # Room for larger cells

  # Repair resizes a cell in place only where the sites beside it are free, so
  # all fill comes out and goes back afterwards wherever no cell now stands.
  set fill_cells {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      lassign [$inst getLocation] fx fy
      dict set fill_cells [$inst getName] [list [[$inst getMaster] getName] $fx $fy [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }

  # Sizing

  # The clock tree, the macros and every net keep their place, so repair may
  # only change cell sizes and swap like pins.
  set masters {}
  set statuses {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"
        || [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
    }
  }

  global_route -start_incremental
  set_opt_config -area_per_period 30
  repair_timing -setup -sequence size,swap -skip_last_gasp -skip_cell_moves -setup_margin $size_margin

  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set resized $name [location $inst]
    } elseif {[$inst getPlacementStatus] ni {FIXED LOCKED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  set size_moved 0
  dict for {name place} $resized {
    if {[location [$block findInst $name]] ne $place} {
      incr size_moved
      puts "eco_size: $name moved from $place to [location [$block findInst $name]]"
    }
  }

  # Fill back and reroute

  set boxes [lmap name [dict keys $resized] { [$block findInst $name] getBBox }]
  set fill_back 0
  set db [ord::get_db]
  dict for {name entry} $fill_cells {
    lassign $entry master fx fy orient status
    set fill [odb::dbInst_create $block [$db findMaster $master] $name]
    $fill setOrient $orient
    $fill setLocation $fx $fy
    set fill_box [$fill getBBox]
    set clash 0
    foreach box $boxes {
      if {[$box xMin] < [$fill_box xMax] && [$fill_box xMin] < [$box xMax]
          && [$box yMin] < [$fill_box yMax] && [$fill_box yMin] < [$box yMax]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      odb::dbInst_destroy $fill
      continue
    }
    $fill setPlacementStatus $status
    incr fill_back
  }
  global_connect

  set size_nets 0
  dict for {name place} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr size_nets
      }
    }
  }
  global_route -end_incremental
  puts [format "eco_size: %d cells resized, %d of them moved, %d nets rerouted, %d of %d fill cells put back" \
    [dict size $resized] $size_moved $size_nets $fill_back [dict size $fill_cells]]

  if {[dict size $resized]} {
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas
      detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
    }
  }
}

for {set round 1} {$round <= 3} {incr round} {
  read_slow_parasitics
  puts [format "eco_size: round %d, setup %.3f ns, hold %.3f ns" $round [worst_slack -max] [worst_slack -min]]
  if {[worst_slack -max] >= $size_margin} break
  size_round
}
if {$round > 3} {
  read_slow_parasitics
  puts [format "eco_size: after 3 rounds, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}
