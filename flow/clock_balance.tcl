# ============================================================================
# clock_balance.tcl : clock stages sized on the routed slow corner
# ============================================================================

# The tree builder balances on placement estimates at nominal capacitance.
# At the slow corner's extraction the routed tree reaches its registers 71
# to 241 ps later than that estimate, register by register, as the error
# grows with each long wire on the way (run skew-5). This step times the
# detailed routes as the sign-off command's slow corner reads them and moves
# the register and SRAM clock pins outside a window of the target width
# into it, by sizing clock buffers and inverters one drive step at a time.
# The sized cells are legalised and their nets routed again inside their
# global routes, and the round repeats on the new routes. A clock net sent through global routing
# again took another path and came out up to 40 ps slower than the timer
# had estimated, while one routed inside its old guides kept its delay
# within 1 ps.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

read_db $::env(STAGE_DB)
set_thread_count $::env(REPAIR_THREADS)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree and timing
# ----------------------------------------------------------------------------

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Stages and register clock pins under clk_px, each with the stage above it
proc walk {} {
  global block parent below stages registers leaf_of
  set parent {}
  set below {}
  set leaf_of {}
  set stages {}
  set registers {}
  set queue [list [list [[$block findBTerm clk_px] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net above
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        set pin "$name/[[$iterm getMTerm] getName]"
        lappend registers $pin
        dict set leaf_of $pin $above
        dict lappend below $above $pin
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && ![string match *gcp* $master]} {
        lappend registers "$name/CLK"
        dict set leaf_of "$name/CLK" $above
        dict lappend below $above "$name/CLK"
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL"} continue
      dict set parent $name $above
      dict lappend below $above $name
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        lappend stages $name
      }
      lappend queue [list $out $name]
    }
  }
}

# Register clock pins in a stage's subtree
proc subtree {name} {
  global below parent
  set found {}
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    if {![dict exists $below $item]} continue
    foreach child [dict get $below $item] {
      if {[dict exists $parent $child]} {
        lappend queue $child
      } else {
        lappend found $child
      }
    }
  }
  return $found
}

proc arrival {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc arrivals {} {
  global registers times
  set times {}
  foreach pin $registers {
    dict set times $pin [arrival $pin]
  }
}

proc bounds {} {
  global times
  set values [lsort -real [dict values $times]]
  return [list [lindex $values 0] [lindex $values end]]
}

# Time outside the window [low, high], summed over the pins
proc excess {pins low high} {
  global times
  set sum 0.0
  foreach pin $pins {
    set time [dict get $times $pin]
    set sum [expr {$sum + max(0.0, $time - $high) + max(0.0, $low - $time)}]
  }
  return $sum
}

# Leaves in the thread and bank-port areas keep drive 2 at least, for the
# two flops that revision B may add to each.
proc smallest {name} {
  foreach pin [subtree $name] {
    if {[regexp {^u_union_find\.(g_thread|g_bank)\\\[} $pin]} {
      return 2
    }
  }
  return 1
}

proc step {name direction} {
  set master [get_property [get_cells $name] ref_name]
  regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family drive
  set next [expr {$direction > 0 ? $drive * 2 : $drive / 2}]
  if {$next > 16 || $next < [smallest $name]} {
    return ""
  }
  return ${family}_$next
}

proc slew_ok {name limit} {
  set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_property $load slew_max_rise] > $limit || [get_property $load slew_max_fall] > $limit} {
      return 0
    }
  }
  return 1
}

proc resize {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
}

# ----------------------------------------------------------------------------
# Rounds of sizing and routing
# ----------------------------------------------------------------------------

set target     $::env(CLOCK_BALANCE_SKEW)
set rounds     3
set scope_limit 1500
set slew_limit 0.30

set sized {}
for {set round 1} {1} {incr round} {
  extract
  walk
  arrivals
  lassign [bounds] low high
  set width [expr {$high - $low}]
  puts [format "clock_balance: round %d routed spread %.1f ps, %.3f to %.3f ns, %d register and SRAM clock pins" \
    $round [expr {1000 * $width}] $low $high [llength $registers]]
  set order [lsort -real -stride 2 -index 1 $times]
  puts "clock_balance: earliest [lindex $order 0], latest [lindex $order end-1]"
  if {$width <= $target || $round > $rounds} break

  # The window of the target width that leaves the least time outside it
  set values [lsort -real [dict values $times]]
  set best ""
  foreach top [lrange $values end-400 end] {
    set cost [excess $registers [expr {$top - $target}] $top]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $top]
    }
  }
  set window_high [lindex $best 1]
  set window_low  [expr {$window_high - $target}]
  puts [format "clock_balance: window %.3f to %.3f ns, %.1f ps outside" $window_low $window_high [expr {1000 * [lindex $best 0]}]]

  # Each pin outside the window, farthest first, tries the stages on its
  # path, and the step that takes most time out of the window below the
  # stage's parent is kept. Parents of over scope_limit pins are left as
  # built.
  set changed {}
  set original {}
  set outside [lsort -real -decreasing -index 0 [lmap pin $registers {
    set time [dict get $times $pin]
    expr {$time > $window_high ? [list [expr {$time - $window_high}] $pin 1] : \
          $time < $window_low ? [list [expr {$window_low - $time}] $pin -1] : [continue]}
  }]]
  foreach item $outside {
    lassign $item gap pin direction
    set time [dict get $times $pin]
    if {$time <= $window_high && $time >= $window_low} continue
    set path {}
    set stage [dict get $leaf_of $pin]
    while {$stage ne ""} {
      lappend path $stage
      set stage [dict get $parent $stage]
    }
    set best ""
    foreach stage $path {
      if {$stage ni $stages} continue
      set above [dict get $parent $stage]
      set scope [subtree $above]
      if {[llength $scope] > $scope_limit} break

      # The stage itself one step towards the window, or a stage beside it
      # one step the other way, which changes the load on the net they share
      set trials [list $stage $direction]
      foreach other [dict get $below $above] {
        if {$other ne $stage && $other in $stages} {
          lappend trials $other [expr {-$direction}]
        }
      }
      foreach {trial sense} $trials {
        set new [step $trial $sense]
        if {$new eq ""} continue
        set old [get_property [get_cells $trial] ref_name]
        set previous [excess $scope $window_low $window_high]
        set saved {}
        foreach pin $scope {
          dict set saved $pin [dict get $times $pin]
        }
        resize $trial $new
        foreach pin $scope {
          dict set times $pin [arrival $pin]
        }
        lassign [bounds] trial_low trial_high
        set gain [expr {$previous - [excess $scope $window_low $window_high]}]
        if {[slew_ok $trial $slew_limit] && $gain > 0.0005 && $trial_high - $trial_low <= $high - $low + 0.0005 \
            && ($best eq "" || $gain > [lindex $best 0])} {
          set best [list $gain $trial $old $new]
        }
        resize $trial $old
        set times [dict merge $times $saved]
      }
    }
    if {$best eq ""} continue
    lassign $best gain stage old new
    resize $stage $new
    foreach other [subtree [dict get $parent $stage]] {
      dict set times $other [arrival $other]
    }
    if {![dict exists $original $stage]} {
      dict set original $stage $old
    }
    dict set changed $stage $new
    lassign [bounds] low high
    puts [format "clock_balance: %s %s to %s, %.1f ps less outside, estimated spread %.1f ps" \
      $stage $old $new [expr {1000 * $gain}] [expr {1000 * ($high - $low)}]]
  }
  if {![dict size $changed]} break

  # Only the sized cells may move in legalisation.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock_balance: round $round sized [dict size $changed] stages, [dict size $touched] nets routed again"
  set sized [dict merge $sized $changed]
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPAIR_REPORTS)/clock_balance_drc.rpt -verbose 1
}

set antennas [check_antennas -report_file $::env(REPAIR_REPORTS)/clock_balance_antennas.log]
if {$antennas > 0} {
  error "clock_balance: $antennas antenna violations after routing again"
}
puts "clock_balance: [dict size $sized] clock stages sized"
write_db $::env(STAGE_DB)
