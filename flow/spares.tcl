# ============================================================================
# spares.tcl : spare cells for metal-only changes
# ============================================================================

# The flow sources this file inside a procedure, so its state lives in a
# namespace of its own.
namespace eval spares {

  foreach var {block db dbu core macros macro_halo edge_margin site_rows tie_loads spare_count tie_count counts planned} {
    variable $var
  }

  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  # ----------------------------------------------------------------------------
  # Plan
  # ----------------------------------------------------------------------------

  # Cells of each area, by master. The guard area gets twice what revision B's
  # guard maps onto, the units' clusters what a fix of their logic would take,
  # and the grid a few of each master everywhere else.
  set guard_plan {
    sg13g2_and2_1 72  sg13g2_nor2b_1 56  sg13g2_a22oi_1 48  sg13g2_nand3b_1 40
    sg13g2_a21oi_1 32 sg13g2_inv_1 24    sg13g2_nand2_1 24  sg13g2_nor2_1 24
    sg13g2_or2_1 16   sg13g2_nand2b_1 12 sg13g2_o21ai_1 12  sg13g2_mux2_1 8
    sg13g2_buf_2 48   sg13g2_buf_4 24    sg13g2_sdfrbp_1 16 sg13g2_antennanp 24
  }
  set unit_plan {
    sg13g2_inv_1 2    sg13g2_nand2_1 2   sg13g2_nor2_1 2    sg13g2_and2_1 2
    sg13g2_or2_1 2    sg13g2_nand2b_1 2  sg13g2_nor2b_1 3   sg13g2_nand3_1 2
    sg13g2_nor3_1 2   sg13g2_a21oi_1 1   sg13g2_o21ai_1 1   sg13g2_a22oi_1 1
    sg13g2_mux2_1 1   sg13g2_buf_2 1     sg13g2_buf_4 1     sg13g2_sdfrbp_1 2
    sg13g2_tiehi 1    sg13g2_tielo 1     sg13g2_antennanp 2
  }
  set grid_plan {
    sg13g2_inv_1 1    sg13g2_nand2_1 1   sg13g2_nor2_1 1    sg13g2_and2_1 1
    sg13g2_or2_1 1    sg13g2_nor2b_1 1   sg13g2_a21oi_1 1   sg13g2_o21ai_1 1
    sg13g2_a22oi_1 1  sg13g2_mux2_1 1    sg13g2_buf_2 1     sg13g2_buf_4 1
    sg13g2_sdfrbp_1 1 sg13g2_antennanp 1
  }

  # Each bank's priority chain takes a cluster of what revision B's guard of
  # one bank maps onto, with buffers for its long nets
  set chain_plan {
    sg13g2_and2_1 4   sg13g2_nor2b_1 4   sg13g2_a22oi_1 3   sg13g2_nand3b_1 3
    sg13g2_a21oi_1 2  sg13g2_nor2_1 2    sg13g2_nand2_1 2   sg13g2_inv_1 2
    sg13g2_or2_1 2    sg13g2_nand2b_1 2  sg13g2_o21ai_1 1
    sg13g2_buf_2 4    sg13g2_buf_4 2
  }

  # Register patterns that place each unit's cluster
  set units {
    regs   {u_regs.*}
    loader {u_loader.*}
    sorter {u_sorter.*}
    output {u_output.*}
  }

  set guard_pitch [expr {round(50.0 * $dbu)}]
  set guard_reach [expr {round(150.0 * $dbu)}]
  set grid_pitch  [expr {round(200.0 * $dbu)}]
  set macro_halo  [expr {round(12.0 * $dbu)}]
  set edge_margin [expr {round(125.0 * $dbu)}]
  set tie_loads   8

  # ----------------------------------------------------------------------------
  # Queries
  # ----------------------------------------------------------------------------

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      error "spares: no register matches $pattern"
    }
    return $found
  }

  proc percentile {values share} {
    set values [lsort -integer $values]
    return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  proc free_point {x y} {
    foreach var {macros macro_halo core edge_margin} { variable $var }
    if {$x < [$core xMin] + $edge_margin || $x > [$core xMax] - $edge_margin
        || $y < [$core yMin] + $macro_halo || $y > [$core yMax] - $macro_halo} {
      return 0
    }
    foreach box $macros {
      if {$x > [$box xMin] - $macro_halo && $x < [$box xMax] + $macro_halo
          && $y > [$box yMin] - $macro_halo && $y < [$box yMax] + $macro_halo} {
        return 0
      }
    }
    return 1
  }

  # The guard area spans the find threads' state, address and trail-count
  # registers, from which every bank's requests and bank selects come, and
  # reaches 150 um further on each side, where the priority chains lie.
  set xs {}
  set ys {}
  foreach pattern {u_union_find.g_thread*.u_thread.state* u_union_find.g_thread*.u_thread.address*
                   u_union_find.g_thread*.u_thread.trail_count*} {
    foreach inst [registers $pattern] {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set guard_box [list [expr {[percentile $xs 0.1] - $guard_reach}] [expr {[percentile $ys 0.1] - $guard_reach}] \
                      [expr {[percentile $xs 0.9] + $guard_reach}] [expr {[percentile $ys 0.9] + $guard_reach}]]
  lassign $guard_box gx1 gy1 gx2 gy2
  puts [format "spares: guard area %.1f %.1f %.1f %.1f um" \
    [expr {$gx1 / double($dbu)}] [expr {$gy1 / double($dbu)}] [expr {$gx2 / double($dbu)}] [expr {$gy2 / double($dbu)}]]

  # ----------------------------------------------------------------------------
  # Sites
  # ----------------------------------------------------------------------------

  # Guard sites on a 50 um grid over the guard area, in a snake, so that the
  # cells dealt out in turn lie close to each other
  set guard_sites {}
  set row 0
  for {set y [expr {$gy1 + $guard_pitch / 2}]} {$y < $gy2} {incr y $guard_pitch} {
    set line {}
    for {set x [expr {$gx1 + $guard_pitch / 2}]} {$x < $gx2} {incr x $guard_pitch} {
      if {[free_point $x $y]} {
        lappend line [list $x $y]
      }
    }
    if {$row % 2} {
      set line [lreverse $line]
    }
    lappend guard_sites {*}$line
    incr row
  }

  # Grid sites on a 200 um grid over the rest of the core
  set grid_sites {}
  for {set y [expr {[$core yMin] + $grid_pitch / 2}]} {$y < [$core yMax]} {incr y $grid_pitch} {
    for {set x [expr {[$core xMin] + $grid_pitch / 2}]} {$x < [$core xMax]} {incr x $grid_pitch} {
      if {$x > $gx1 && $x < $gx2 && $y > $gy1 && $y < $gy2} continue
      if {[free_point $x $y]} {
        lappend grid_sites [list $x $y]
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Cells
  # ----------------------------------------------------------------------------

  # Cells of a plan in an order that spreads each master evenly
  proc dealt {plan} {
    set keyed {}
    dict for {master count} $plan {
      for {set index 0} {$index < $count} {incr index} {
        lappend keyed [list [expr {($index + 0.5) / $count}] $master]
      }
    }
    return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  }

  set site_rows [$block getRows]
  proc row_of {y} {
    foreach var {site_rows} { variable $var }
    set best ""
    foreach row $site_rows {
      set box [$row getBBox]
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set found $row
      }
    }
    return $found
  }

  set spare_count 0
  set tie_count 0
  set counts {}
  set planned {}

  # Each cluster's cells stand side by side in the row nearest its site, and
  # legalization moves them into the free sites nearby. Their inputs, the
  # flops' clocks and resets among them, go to tie cells of the cluster, at
  # most eight pins each. A spare flop on the clock tree would have cost clock
  # power and changed the tree that the builder balanced, so revision B
  # joins a used flop to a leaf instead.
  proc place_cluster {name site masters} {
    foreach var {block db tie_loads spare_count tie_count counts planned} { variable $var }
    lassign $site x y
    set row [row_of $y]
    set row_y [[$row getBBox] yMin]
    set width 0
    foreach master $masters {
      incr width [[$db findMaster $master] getWidth]
    }
    set left [expr {$x - $width / 2}]
    set cells {}
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block [$db findMaster $master] [format "spare_%s_%s_%d" $name [string map {sg13g2_ ""} $master] $index]]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      dict set planned [$inst getName] [list $left $row_y]
      incr left [[$inst getMaster] getWidth]
      lappend cells $inst
      dict incr counts $master
      incr spare_count
      incr index
    }

    set pins {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        lappend pins $iterm
      }
    }
    for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] [format "spare_tie_%s_%d" $name [expr {$first / $tie_loads}]]]
      $tie setOrient [$row getOrient]
      $tie setLocation $left $row_y
      $tie setPlacementStatus PLACED
      dict set planned [$tie getName] [list $left $row_y]
      incr left [[$tie getMaster] getWidth]
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
      incr tie_count
    }

    # Kept from repair and from the removal of unloaded cells
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
  }

  proc deal_sites {area plan sites} {
    set masters [dealt $plan]
    set clusters {}
    set index 0
    foreach master $masters {
      dict lappend clusters [expr {$index % [llength $sites]}] $master
      incr index
    }
    dict for {site cells} $clusters {
      place_cluster "${area}$site" [lindex $sites $site] $cells
    }
  }

  deal_sites g $guard_plan $guard_sites
  set grid_cells [dealt $grid_plan]
  set index 0
  foreach site $grid_sites {
    place_cluster "r$index" $site [lrange [concat $grid_cells $grid_cells] [expr {$index % [llength $grid_cells]}] \
      [expr {$index % [llength $grid_cells] + 3}]]
    incr index
  }
  foreach {unit pattern} $units {
    set xs {}
    set ys {}
    foreach inst [registers $pattern] {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
    place_cluster $unit [list [percentile $xs 0.5] [percentile $ys 0.5]] [dealt $unit_plan]
  }

  # A bank's chain lies wherever placement put the logic between the threads
  # and the bank's read and write requests, so its cluster stands at the
  # median of the logic within four cells ahead of those registers.
  for {set bank 0} {$bank < 8} {incr bank} {
    set nets {}
    foreach inst [registers "u_union_find.g_bank?\\\[$bank?\\\].u_port.*_pending*"] {
      lappend nets [[$inst findITerm D] getNet]
    }
    set xs {}
    set ys {}
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]] || [string match sg13g2_s*df* [[$inst getMaster] getName]]} continue
        dict set seen [$inst getName] 1
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set nets $next
    }
    if {![llength $xs]} {
      error "spares: no logic ahead of bank $bank's pending registers"
    }
    place_cluster "c$bank" [list [percentile $xs 0.5] [percentile $ys 0.5]] [dealt $chain_plan]
  }

  # Legalization moves the spares alone, so that the placement and the clock
  # tree stay as they were built.
  set statuses {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  set largest 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lassign [dict get $planned [$inst getName]] px py
    set largest [expr {max($largest, abs($x - $px) + abs($y - $py))}]
  }
  puts [format "spares: largest move in legalization %.1f um" [expr {$largest / double($dbu)}]]

  puts "spares: [llength $guard_sites] guard sites, [llength $grid_sites] grid sites, [expr {[llength $units] / 2}] unit clusters, 8 chain clusters"
  puts "spares: $spare_count spare cells and $tie_count tie cells placed"
  dict for {master count} [lsort -stride 2 -index 0 $counts] {
    puts [format "spares: %-18s %4d" $master $count]
  }
}
