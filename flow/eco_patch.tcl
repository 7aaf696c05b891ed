# ============================================================================
# eco_patch.tcl : revision B logic patched into the routed netlist
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

read_functions $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_block old
read_dump new $::env(ECO_DUMP)
new_view old old
new_view new new

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set old_registers {}
foreach inst [array names old_master] {
  if {[cell_class $old_master($inst)] eq "flop"} {
    dict set old_registers [register_name $inst] $inst
  }
}
set new_registers {}
set added_registers {}
foreach inst [lsort [array names new_master]] {
  if {[cell_class $new_master($inst)] ne "flop"} continue
  dict set new_registers [register_name $inst] $inst
  if {![dict exists $old_registers [register_name $inst]]} {
    lappend added_registers $inst
  }
}
set removed_registers [lmap name [dict keys $old_registers] {
  expr {[dict exists $new_registers $name] ? [continue] : $name}
}]
if {[llength $removed_registers]} {
  error "eco_patch: registers missing from the new netlist: [lrange $removed_registers 0 9]"
}
puts "eco_patch: [llength $added_registers] registers added"

# The idle view holds the added registers at their reset value. The guard of
# revision B is idle then, so the idle function of a changed net is the base
# function of the net that it replaces.
new_view idle new
set added_outputs {}
foreach inst $added_registers {
  foreach {pin net} $new_pins($inst) {
    if {![is_output $new_master($inst) $pin]} continue
    hold_net idle $net [expr {$pin eq "Q_N" ? $pattern_mask : 0}]
    lappend added_outputs $net
  }
}
set dependent [fanout_nets new $added_outputs]
set added_nets {}
foreach net $added_outputs {
  dict set added_nets $net 1
}

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

# An endpoint has changed if its new cone reaches an added register, or if
# its function differs on the patterns.
set old_ends [endpoints old]
set new_ends [endpoints new]
set changed_ends {}
set changed_pins {}
dict for {name place} $new_ends {
  if {![dict exists $old_ends $name]} continue
  set new_net [lindex $place 2]
  lassign [dict get $old_ends $name] inst pin old_net
  if {[dict exists $dependent $new_net] || [net_value new $new_net] != [net_value old $old_net]} {
    dict set changed_ends $name [list $inst $pin $old_net $new_net]
    dict set changed_pins [list $inst $pin] $new_net
  }
}
puts "eco_patch: [dict size $changed_ends] endpoints changed"

# ----------------------------------------------------------------------------
# Patterns on which the change shows
# ----------------------------------------------------------------------------

# The guard acts only while an arbiter sees no higher request, which random
# patterns seldom give. The changed endpoints of each unit (the first two
# levels of their names) and those at the ports get profiles of leaf
# densities on which they differ from the idle design: one for each module
# of added registers, with those registers set and the others clear, so that
# each way in which the guard acts shows, and one for the endpoints that
# these did not reach. Each profile gives a segment of patterns, and a second
# one with the added registers drawn freely, so that guards of several
# modules meet.
set groups {}
dict for {name place} $changed_ends {
  set new_net [lindex $place 3]
  if {![dict exists $dependent $new_net]} continue
  set group [expr {[lindex $name 0] eq "port" ? "ports" : [join [lrange [split [lindex $name 1] .] 0 1] .]}]
  dict lappend groups $group $new_net
}
set idle_outputs {}
foreach net $added_outputs {
  dict set idle_outputs $net [net_value idle $net]
}

set clusters {}
foreach inst $added_registers {
  dict lappend clusters [string range [register_name $inst] 0 [string last . [register_name $inst]]] [register_name $inst]
}
set segments $pattern_segments
dict for {group nets} $groups {
  set left [lsort -unique $nets]
  set rounds [dict keys $clusters]
  lappend rounds ""
  foreach cluster $rounds {
    set fixed {}
    if {$cluster ne ""} {
      dict for {name members} $clusters {
        foreach member $members {
          dict set fixed [list register $member Q] [expr {$name eq $cluster ? 63.0 / 64 : 1.0 / 64}]
        }
      }
    } elseif {![llength $left]} {
      break
    }
    set name "$group $cluster"
    lassign [shape_profile new [expr {$cluster eq "" ? $left : [lsort -unique $nets]}] $idle_outputs $dependent $fixed 256 14] \
      pattern_profile($name) shown reached
    if {![llength $reached]} continue
    lappend segments [list 512 profile $name]
    set free $pattern_profile($name)
    foreach member [concat {*}[dict values $clusters]] {
      dict set free [list register $member Q] 0.5
    }
    set free_name "$name free"
    set pattern_profile($free_name) $free
    lappend segments [list 512 profile $free_name]
    set left [lmap net $left { expr {$net in $reached ? [continue] : $net} }]
  }
  puts [format "eco_patch: %s has %d changed endpoint nets, %d not shown by its profiles" $group [llength [lsort -unique $nets]] [llength $left]]
}
# Counterexamples of an earlier equivalence check of the ECO, each a segment
# of patterns with its registers held, so that a wrong guess there shows.
proc cube_register {name bit} {
  global new_registers
  set base [string map {\[ \\[ \] \\]} $name]
  if {[dict exists $new_registers "$base\\\[$bit\\\]"]} {
    return "$base\\\[$bit\\\]"
  }
  if {$bit == 0 && [dict exists $new_registers $base]} {
    return $base
  }
  set inner 0
  foreach register [dict keys $new_registers] {
    if {[string first "$base\\\[" $register] == 0 && [regexp {\\\[(\d+)\\\]$} $register -> index] && [regexp {\\\]\\\[} $register]} {
      set inner [expr {max($inner, $index + 1)}]
    }
  }
  if {$inner} {
    set register "$base\\\[[expr {$bit / $inner}]\\\]\\\[[expr {$bit % $inner}]\\\]"
    if {[dict exists $new_registers $register]} {
      return $register
    }
  }
  return ""
}

if {[info exists ::env(ECO_CUBES)] && [file exists $::env(ECO_CUBES)]} {
  set channel [open $::env(ECO_CUBES)]
  set cubes 0
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set profile {}
    foreach entry $line {
      lassign $entry name bit value
      set register [cube_register $name $bit]
      if {$register ne ""} {
        dict set profile [list register $register Q] [expr {double($value)}]
      }
    }
    set pattern_profile(cube$cubes) $profile
    lappend segments [list 64 profile cube$cubes]
    incr cubes
  }
  close $channel
  puts "eco_patch: $cubes counterexamples of earlier checks"
}
set_patterns $segments
foreach view {old new idle} {
  new_view $view [set ${view}_netlist]
}
foreach inst $added_registers {
  foreach {pin net} $new_pins($inst) {
    if {[is_output $new_master($inst) $pin]} {
      hold_net idle $net [expr {$pin eq "Q_N" ? $pattern_mask : 0}]
    }
  }
}

# ----------------------------------------------------------------------------
# Regions of the routed netlist
# ----------------------------------------------------------------------------

# Cells that feed an unchanged endpoint, a scan pin or a scan output are
# protected and never rewired. The rest of the fan-in of the changed
# endpoints is the changed region, whose cells may be rewired or removed.
set sink_nets {}
foreach inst [array names old_master] {
  if {[cell_class $old_master($inst)] ni {flop gate macro}} continue
  foreach {pin net} [input_pins old $inst] {
    if {![dict exists $changed_pins [list $inst $pin]]} {
      lappend sink_nets $net
    }
  }
}
foreach name [array names old_ports] {
  lassign $old_ports($name) direction net
  if {$direction eq "OUTPUT" && ![dict exists $changed_pins [list port $name]]} {
    lappend sink_nets $net
  }
}
set protected [fanin_cells old $sink_nets]
set changed_region {}
set changed_nets [lmap place [dict values $changed_ends] { lindex $place 2 }]
foreach inst [dict keys [fanin_cells old $changed_nets]] {
  if {![dict exists $protected $inst]} {
    dict set changed_region $inst 1
  }
}
puts "eco_patch: [dict size $changed_region] cells in the changed region"

# Loads of a net that a rewiring may move: pins of changed-region cells and
# changed endpoints.
proc movable_loads {net} {
  global old_loads changed_region changed_pins
  set found {}
  if {![info exists old_loads($net)]} {
    return $found
  }
  foreach load $old_loads($net) {
    if {[dict exists $changed_region [lindex $load 0]] || [dict exists $changed_pins $load]} {
      lappend found $load
    }
  }
  return $found
}

# Nets of the routed netlist by signature, for nets that logic drives and
# that have a movable load.
array unset counterparts
foreach net [array names old_driver] {
  set inst [lindex $old_driver($net) 0]
  if {$inst eq "port" || [cell_class $old_master($inst)] ni {logic buffer inverter}} continue
  if {![llength [movable_loads $net]]} continue
  lappend counterparts([value_key [net_value old $net]]) $net
}

# ----------------------------------------------------------------------------
# Patch points
# ----------------------------------------------------------------------------

# A changed net of the new netlist whose idle function a routed net carries
# becomes a patch point, unless the rewired routed logic computes it already
# or does so once one input of the routed cell is gated with an earlier patch
# point. A patch point is built from the new netlist and takes over those
# loads of the routed net whose own output then comes out as the new
# netlist has it. These choices are judged on the patterns, and the
# equivalence check of each round's netlist proves them.

array unset rewired
array unset gated
array unset rewired_memo
array unset reach_memo
set patch_points {}
set covered      {}
set frozen       {}

array unset idle_nets
foreach net [array names new_driver] {
  lappend idle_nets([value_key [net_value idle $net]]) $net
}

proc patched_source {net} {
  global new_driver new_master
  while {[info exists new_driver($net)]} {
    set inst [lindex $new_driver($net) 0]
    if {$inst eq "port" || [cell_class $new_master($inst)] ne "buffer"} break
    set net [input_net new $inst]
  }
  return $net
}

proc patch_value {patch inverted} {
  set value [net_value new $patch]
  return [expr {$inverted ? ~$value & $::pattern_mask : $value}]
}

proc pin_value {inst pin net} {
  global rewired gated
  if {[info exists rewired([list $inst $pin])]} {
    return [patch_value {*}$rewired([list $inst $pin])]
  }
  if {[info exists gated([list $inst $pin])]} {
    lassign $gated([list $inst $pin]) operation patch inverted
    return [gate_value $operation [rewired_value $net] [patch_value $patch $inverted]]
  }
  return [rewired_value $net]
}

proc gate_value {operation a b} {
  return [expr {$operation eq "and" ? $a & $b : $a | $b}]
}

# A candidate's cell may come out right once one of its inputs is ANDed or
# ORed with a patch point that came before: a request that the guard masks
# enters the routed logic in several places, and only some of them match a
# net of the new netlist. Returns {pin operation patch inverted} or "".
proc input_gate {candidate expected} {
  global old_driver old_master changed_region frozen rewired gated patch_points
  lassign $old_driver($candidate) inst out_pin
  if {![dict exists $changed_region $inst] || [dict exists $frozen $inst]} {
    return ""
  }
  set values {}
  foreach {pin net} [input_pins old $inst] {
    dict set values $pin [pin_value $inst $pin $net]
  }
  foreach {pin net} [input_pins old $inst] {
    if {[info exists rewired([list $inst $pin])] || [info exists gated([list $inst $pin])]} continue
    set base [dict get $values $pin]
    foreach patch [dict keys $patch_points] {
      foreach inverted {0 1} {
        set mask [patch_value $patch $inverted]
        foreach operation {and or} {
          set value [gate_value $operation $base $mask]
          if {$value == $base} continue
          if {[cell_value $old_master($inst) $out_pin [dict replace $values $pin $value]] == $expected} {
            return [list $pin $operation $patch $inverted]
          }
        }
      }
    }
  }
  return ""
}

proc rewired_value {net} {
  global rewired_memo old_driver changed_region
  if {[info exists rewired_memo($net)]} {
    return $rewired_memo($net)
  }
  set inst [expr {[info exists old_driver($net)] ? [lindex $old_driver($net) 0] : "port"}]
  if {$inst eq "port" || ![dict exists $changed_region $inst]} {
    return [set rewired_memo($net) [net_value old $net]]
  }
  return [set rewired_memo($net) [cell_output $inst [lindex $old_driver($net) 1] {}]]
}

proc cell_output {inst output pin_values} {
  global old_master
  set inputs {}
  foreach {pin net_in} [input_pins old $inst] {
    if {[dict exists $pin_values $pin]} {
      dict set inputs $pin [dict get $pin_values $pin]
    } else {
      dict set inputs $pin [pin_value $inst $pin $net_in]
    }
  }
  return [cell_value $old_master($inst) $output $inputs]
}

proc pin_reaches {inst pin net} {
  global rewired gated
  return [expr {[info exists rewired([list $inst $pin])] || [info exists gated([list $inst $pin])] || [rewired_reaches $net]}]
}

proc rewired_reaches {net} {
  global reach_memo old_driver changed_region
  if {[info exists reach_memo($net)]} {
    return $reach_memo($net)
  }
  set reach_memo($net) 0
  set inst [expr {[info exists old_driver($net)] ? [lindex $old_driver($net) 0] : "port"}]
  if {$inst ne "port" && [dict exists $changed_region $inst]} {
    foreach {pin net_in} [input_pins old $inst] {
      if {[pin_reaches $inst $pin $net_in]} {
        return [set reach_memo($net) 1]
      }
    }
  }
  return 0
}

proc lookup {table view value} {
  upvar #0 $table entries
  set key [value_key $value]
  if {![info exists entries($key)]} {
    return {}
  }
  return [lmap net $entries($key) { expr {[net_value $view $net] == $value ? $net : [continue]} }]
}

proc fits {idle value} {
  foreach net [lookup idle_nets idle $idle] {
    if {$value == [net_value new $net]} {
      return 1
    }
  }
  return 0
}

proc takes_patch {load patch inverted} {
  global changed_pins old_pins
  lassign $load inst pin
  if {[dict exists $changed_pins $load]} {
    if {$inst eq "port"} {
      return 1
    }
    set expected [net_value new [dict get $changed_pins $load]]
    set net [dict get $old_pins($inst) $pin]
    return [expr {[patch_value $patch $inverted] == $expected || [pin_value $inst $pin $net] != $expected}]
  }
  set output [lindex [output_nets old $inst] 0]
  set output_pin [lindex [lmap {name net} $old_pins($inst) { expr {$net eq $output ? $name : [continue]} }] 0]
  set idle [net_value old $output]
  set with [cell_output $inst $output_pin [list $pin [patch_value $patch $inverted]]]
  set without [cell_output $inst $output_pin {}]
  return [expr {[fits $idle $with] || ![fits $idle $without]}]
}

# Changed nets go in the order of their routed candidates, so that the
# routed logic in front of a candidate is rewired before it is judged.
set order {}
foreach net [dict keys $dependent] {
  if {![info exists new_driver($net)]} continue
  set inst [lindex $new_driver($net) 0]
  if {$inst eq "port" || [cell_class $new_master($inst)] ni {logic inverter}} continue
  set idle [net_value idle $net]
  if {![is_telling $idle]} continue
  set candidates {}
  foreach {value inverted} [list $idle 0 [expr {~$idle & $pattern_mask}] 1] {
    foreach candidate [lookup counterparts old $value] {
      lappend candidates [list $candidate $inverted]
    }
  }
  if {![llength $candidates]} continue
  set level [tcl::mathfunc::min {*}[lmap entry $candidates { net_level old [lindex $entry 0] }]]
  lappend order [list $net $level [net_level new $net] $candidates]
}
set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]
foreach entry $order {
  lassign $entry net level patched_level candidates
  set value [net_value new $net]
  set uncovered {}
  set served {}
  foreach entry $candidates {
    lassign $entry candidate inverted
    set expected [expr {$inverted ? ~$value & $pattern_mask : $value}]
    if {[rewired_value $candidate] == $expected && ($expected == [net_value old $candidate] || [rewired_reaches $candidate])} {
      lappend served $entry
      continue
    }
    set gate [input_gate $candidate $expected]
    if {$gate ne ""} {
      lassign $gate pin operation patch patch_inverted
      set gated([list [lindex $old_driver($candidate) 0] $pin]) [list $operation $patch $patch_inverted]
      array unset rewired_memo
      array unset reach_memo
      lappend served $entry
    } else {
      lappend uncovered $entry
    }
  }
  if {![llength $uncovered]} {
    set choice [lindex $served 0]
    dict set covered $net $choice
    dict for {cell flag} [fanin_cells old [list [lindex $choice 0]]] {
      if {[dict exists $changed_region $cell]} {
        dict set frozen $cell 1
      }
    }
    continue
  }

  set names [lmap entry $candidates { lindex $entry 0 }]
  set moved 0
  foreach entry $uncovered {
    lassign $entry candidate inverted
    set driver [lindex $old_driver($candidate) 0]
    if {[cell_class $old_master($driver)] eq "buffer" && [dict exists $changed_region $driver]
        && [input_net old $driver] in $names} continue
    foreach load [movable_loads $candidate] {
      if {[dict exists $frozen [lindex $load 0]] || ![takes_patch $load $net $inverted]} continue
      set rewired($load) [list $net $inverted]
      incr moved
    }
  }
  if {$moved} {
    dict set patch_points $net $uncovered
    array unset rewired_memo
    array unset reach_memo
  }
}
puts "eco_patch: [dict size $patch_points] patch points, [array size gated] gated inputs, [dict size $covered] changed nets computed by routed logic"

set pin_fixes {}
dict for {name place} $changed_ends {
  lassign $place inst pin old_net new_net
  if {[pin_value $inst $pin $old_net] != [net_value new $new_net]} {
    dict set pin_fixes [list $inst $pin] $new_net
  }
}
puts "eco_patch: [dict size $pin_fixes] endpoints take their new net at the pin"

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Routed nets that can stand for an unchanged new net, by signature: the
# outputs of registers, ports, macros and protected logic. Clock and constant
# nets are left out, and a new constant gets a tie cell of its own.
array unset stable_nets
foreach net [array names old_driver] {
  set inst [lindex $old_driver($net) 0]
  if {$inst ne "port"} {
    if {[dict exists $changed_region $inst] || [cell_class $old_master($inst)] in {high low gate}} continue
  }
  if {[[$block findNet $net] getSigType] eq "CLOCK"} continue
  lappend stable_nets([value_key [net_value old $net]]) $net
}

# Changed-region nets that no rewired or gated pin reaches keep their routed
# function, so they stand for unchanged new nets as well.
array unset quiet_nets
foreach net [array names old_driver] {
  set inst [lindex $old_driver($net) 0]
  if {$inst eq "port" || ![dict exists $changed_region $inst] || [rewired_reaches $net]} continue
  if {[cell_class $old_master($inst)] ni {logic buffer inverter}} continue
  lappend quiet_nets([value_key [net_value old $net]]) $net
}

# Added registers take scan flops with both outputs, so that new logic that
# reads a register inverted takes Q_N and needs no inverter.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set added_cells {}
set touched_nets {}
set cell_count 0

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {load} {
  lassign $load inst pin
  set block [ord::get_db_block]
  if {$inst eq "port"} {
    return [location [lindex [[$block findBTerm $pin] getBPins] 0]]
  }
  return [location [$block findInst $inst]]
}

proc net_distance {net near} {
  set best ""
  lassign $near x y
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    lassign [location [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? 1e12 : $best}]
}

proc connect {load net} {
  global touched_nets
  set block [ord::get_db_block]
  lassign $load inst pin
  if {$inst eq "port"} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $inst] findITerm $pin]
  }
  if {[$term getNet] ne "NULL"} {
    dict set touched_nets [[$term getNet] getName] 1
    $term disconnect
  }
  $term connect [$block findNet $net]
  dict set touched_nets $net 1
}

proc new_cell {master} {
  global cell_count added_cells
  set block [ord::get_db_block]
  set name "eco_cell_$cell_count"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "eco_net_$cell_count"]
  incr cell_count
  dict set added_cells $name 1
  return [list $inst $net]
}

proc inverter {net} {
  global inverted_nets
  if {![info exists inverted_nets($net)]} {
    lassign [new_cell sg13g2_inv_1] cell output
    [$cell findITerm Y] connect $output
    connect [list [$cell getName] A] $net
    set inverted_nets($net) [$output getName]
  }
  return $inverted_nets($net)
}

# Routed net that carries a new net's function, built from the new netlist
# where no routed net carries it. NEAR picks among equal nets.
proc realize {net near} {
  global flop_of realized added_nets new_driver new_master patch_points covered dependent stable_nets
  set source [patched_source $net]
  if {[info exists realized($source)]} {
    return $realized($source)
  }
  if {[dict exists $added_nets $source]} {
    return [set realized($source) $source]
  }
  if {[dict exists $covered $source]} {
    lassign [dict get $covered $source] candidate inverted
    if {!$inverted} {
      return [set realized($source) $candidate]
    }
    return [set realized($source) [inverter $candidate]]
  }

  set value [net_value new $source]
  if {![dict exists $patch_points $source] && ![dict exists $dependent $source]} {
    set leaf [expr {[leaf_of new $source] ne ""}]
    set candidates [lookup stable_nets old $value]
    if {![llength $candidates] && !$leaf} {
      set candidates [lookup quiet_nets old $value]
    }
    if {[llength $candidates] && ($leaf || [is_telling $value])} {
      set best ""
      foreach candidate $candidates {
        set distance [net_distance $candidate $near]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set realized($source) $candidate
        }
      }
      return $realized($source)
    }
    if {$leaf} {
      error "eco_patch: no routed net carries $source"
    }
  }

  lassign $new_driver($source) inst pin
  if {[cell_class $new_master($inst)] eq "inverter"} {
    set register_output [patched_source [input_net new $inst]]
    if {[dict exists $added_nets $register_output] && [info exists flop_of($register_output)]} {
      set flop [[ord::get_db_block] findInst $flop_of($register_output)]
      set complement [[$flop findITerm Q_N] getNet]
      if {$complement eq "NULL"} {
        set complement [odb::dbNet_create [ord::get_db_block] "eco_net_[$flop getId]_n"]
        [$flop findITerm Q_N] connect $complement
        dict set ::touched_nets [$complement getName] 1
      }
      return [set realized($source) [$complement getName]]
    }
  }
  lassign [new_cell $new_master($inst)] cell output
  [$cell findITerm $pin] connect $output
  set realized($source) [$output getName]
  foreach {input net_in} [input_pins new $inst] {
    connect [list [$cell getName] $input] [realize $net_in $near]
  }
  return $realized($source)
}

# Added registers first, since their cones may read their own outputs.
set added_flops {}
foreach inst $added_registers {
  set master [dict get $twins $new_master($inst)]
  set flop [odb::dbInst_create $block [$db findMaster $master] $inst]
  dict set added_cells $inst 1
  lappend added_flops $flop
  foreach {pin net} $new_pins($inst) {
    if {![is_output $new_master($inst) $pin]} continue
    set output [$block findNet $net]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block $net]
    }
    [$flop findITerm $pin] connect $output
    dict set touched_nets $net 1
    if {$pin eq "Q"} {
      set flop_of($net) $inst
    }
  }
}

# Patch points take over the movable loads of the routed nets that they
# replace.
set moves {}
foreach load [array names rewired] {
  dict lappend moves $rewired($load) $load
}

# Cells that realize would build for a net, without building them
proc realize_cost {net limit} {
  global cost_seen
  array unset cost_seen
  return [cost_walk $net $limit]
}

proc cost_walk {net limit} {
  global cost_seen realized added_nets covered patch_points dependent new_driver inverted_nets
  set source [patched_source $net]
  if {[info exists realized($source)] || [dict exists $added_nets $source] || [info exists cost_seen($source)]} {
    return 0
  }
  set cost_seen($source) 1
  if {[dict exists $covered $source]} {
    lassign [dict get $covered $source] candidate inverted
    return [expr {$inverted && ![info exists inverted_nets($candidate)]}]
  }
  if {![dict exists $patch_points $source] && ![dict exists $dependent $source]} {
    set value [net_value new $source]
    set leaf [expr {[leaf_of new $source] ne ""}]
    set candidates [lookup stable_nets old $value]
    if {![llength $candidates] && !$leaf} {
      set candidates [lookup quiet_nets old $value]
    }
    if {[llength $candidates] && ($leaf || [is_telling $value])} {
      return 0
    }
    if {$leaf} {
      return $limit
    }
  }
  set cost 1
  foreach {input net_in} [input_pins new [lindex $new_driver($source) 0]] {
    incr cost [cost_walk $net_in [expr {$limit - $cost}]]
    if {$cost >= $limit} {
      return $limit
    }
  }
  return $cost
}

# Later rewiring may make a routed net carry a group's new value, so the
# group moves to that net, or to an inverter on one with the opposite value.
array unset shortcut
array unset rewired_nets
foreach inst [dict keys $changed_region] {
  foreach net [output_nets old $inst] {
    lappend rewired_nets([value_key [rewired_value $net]]) $net
  }
}
dict for {patch loads} $moves {
  lassign $patch net inverted
  set target [patch_value $net $inverted]
  set cells [lmap load $loads { lindex $load 0 }]
  foreach {value flip} [list $target 0 [expr {~$target & $pattern_mask}] 1] {
    if {$flip && [realize_cost $net 64] + $inverted <= 1} break
    set key [value_key $value]
    if {![info exists rewired_nets($key)]} continue
    foreach routed $rewired_nets($key) {
      if {[rewired_value $routed] != $value || [lindex $old_driver($routed) 0] in $cells} continue
      set upstream [fanin_cells old [list $routed]]
      if {[llength [lmap cell $cells { expr {[dict exists $upstream $cell] ? $cell : [continue]} }]]} continue
      set shortcut($patch) [list $routed $flip]
      break
    }
    if {[info exists shortcut($patch)]} break
  }
}
puts "eco_patch: [array size shortcut] patch groups move to routed nets that carry their new value"

dict for {patch loads} $moves {
  lassign $patch net inverted
  set x 0
  set y 0
  foreach load $loads {
    lassign [pin_location $load] px py
    incr x $px
    incr y $py
  }
  set near [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  if {[info exists shortcut($patch)]} {
    lassign $shortcut($patch) routed flip
    set patch [expr {$flip ? [inverter $routed] : $routed}]
  } else {
    set patch [realize $net $near]
    if {$inverted} {
      set patch [inverter $patch]
    }
  }
  foreach load $loads {
    connect $load $patch
  }
}

# Gated inputs get an AND or OR cell with the patch point, shared by the
# pins that gate one net alike.
foreach load [array names gated] {
  lassign $gated($load) operation patch inverted
  lassign $load inst pin
  set net [dict get $old_pins($inst) $pin]
  if {![info exists gate_nets($net,$operation,$patch,$inverted)]} {
    set mask [realize $patch [pin_location $load]]
    if {$inverted} {
      set mask [inverter $mask]
    }
    lassign [new_cell [dict get {and sg13g2_and2_1 or sg13g2_or2_1} $operation]] cell output
    [$cell findITerm X] connect $output
    connect [list [$cell getName] A] $net
    connect [list [$cell getName] B] $mask
    set gate_nets($net,$operation,$patch,$inverted) [$output getName]
  }
  connect $load $gate_nets($net,$operation,$patch,$inverted)
}

dict for {load net} $pin_fixes {
  connect $load [realize $net [pin_location $load]]
}

# An added register's cone is built near the cells that its output feeds,
# or else near the register of its module that lies nearest the module's
# centre, since a module's registers may lie in several groups.
proc register_near {flop} {
  global old_registers added_cells
  set block [ord::get_db_block]
  set points {}
  foreach load [[[$flop findITerm Q] getNet] getITerms] {
    foreach iterm [[$load getInst] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {![dict exists $added_cells [[$other getInst] getName]]} {
          lappend points [location [$other getInst]]
        }
      }
    }
  }
  if {![llength $points]} {
    set scope [string range [register_name [$flop getName]] 0 [string last . [register_name [$flop getName]]]]
    foreach {name inst} $old_registers {
      if {[string first $scope $name] == 0} {
        lappend points [location [$block findInst $inst]]
      }
    }
    lassign [mean_point $points] x y
    set best ""
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $point
      }
    }
    return $chosen
  }
  return [mean_point $points]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set anchors {}
foreach flop $added_flops {
  set inst [$flop getName]
  set near [register_near $flop]
  dict set anchors $inst $near
  foreach {pin net} [input_pins new $inst] {
    if {$pin eq "CLK"} continue
    connect [list $inst $pin] [realize $net $near]
  }
}

# ----------------------------------------------------------------------------
# Loops and inverters
# ----------------------------------------------------------------------------

# A routed net that a group moved to may lie behind new logic built for
# another point, so a move that closes a loop gives way to the new
# netlist's cone.
proc on_loop {name} {
  set block [ord::get_db_block]
  set start [$block findInst $name]
  set nets [lmap iterm [$start getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $start} {
        return 1
      }
      if {[dict exists $seen [$inst getName]] || ![is_combinational [[$inst getMaster] getName]]} continue
      dict set seen [$inst getName] 1
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          lappend nets [$term getNet]
        }
      }
    }
  }
  return 0
}

set unlooped 0
set looping 1
while {$looping} {
  set looping 0
  foreach patch [array names shortcut] {
    set loads [dict get $moves $patch]
    set loop 0
    foreach load $loads {
      if {[lindex $load 0] ne "port" && [on_loop [lindex $load 0]]} {
        set loop 1
        break
      }
    }
    if {!$loop} continue
    lassign $patch net inverted
    set full [realize $net [mean_point [lmap load $loads { pin_location $load }]]]
    if {$inverted} {
      set full [inverter $full]
    }
    foreach load $loads {
      connect $load $full
    }
    unset shortcut($patch)
    incr unlooped
    set looping 1
  }
}

# An inverter behind a new gate that feeds nothing else goes into the gate's
# complement, two inverters in a row go, and an inverter that feeds only new
# two-input gates goes into their forms with an inverted input.
set complements {
  and2 nand2 nand2 and2 or2 nor2 nor2 or2 and3 nand3 nand3 and3 or3 nor3 nor3 or3
  and4 nand4 nand4 and4 or4 nor4 nor4 or4 a21o a21oi a21oi a21o xor2 xnor2 xnor2 xor2
}

# Form of a gate with an inverted signal on PIN: master, the pin that takes
# the signal and the pin that takes the gate's other input.
set absorbed {
  {and2 A} {nor2b A B_N}  {and2 B} {nor2b A B_N}
  {or2 A} {nand2b B A_N}  {or2 B} {nand2b B A_N}
  {nand2 A} {nand2b A_N B} {nand2 B} {nand2b A_N B}
  {nor2 A} {nor2b B_N A}  {nor2 B} {nor2b B_N A}
  {nor2b B_N} {nor2 B A}  {nor2b A} {and2 A B}
  {nand2b A_N} {nand2 A B} {nand2b B} {or2 B A}
}

proc gate_kind {inst} {
  regexp {^sg13g2_(.*)_\d+$} [[$inst getMaster] getName] -> kind
  return $kind
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Rebuilds a new cell under its own name with another master and the given
# input nets, keeping its output net.
proc rebuild {name master inputs} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set output [[output_term $inst] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_${master}_1] $name]
  [output_term $inst] connect $output
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
}

proc drop_cell {inst} {
  global added_cells touched_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched_nets [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  dict unset added_cells [$inst getName]
  odb::dbInst_destroy $inst
}

set folded 0
set changing 1
while {$changing} {
  set changing 0
  foreach name [dict keys $added_cells] {
    set inverter [$block findInst $name]
    if {$inverter eq "NULL" || [gate_kind $inverter] ne "inv"} continue
    set input [pin_net $inverter A]
    set output [pin_net $inverter Y]
    if {[llength [$output getBTerms]] || [llength [$input getBTerms]]} continue
    set driver [$input getFirstOutput]
    set loads [signal_loads $output]

    if {$driver ne "NULL" && [dict exists $added_cells [[$driver getInst] getName]]} {
      set source [$driver getInst]
      if {[gate_kind $source] eq "inv"} {
        set origin [pin_net $source A]
        foreach load $loads {
          $load disconnect
          $load connect $origin
        }
        dict set touched_nets [$origin getName] 1
        drop_cell $inverter
        dict unset touched_nets [$output getName]
        odb::dbNet_destroy $output
        incr folded
        set changing 1
        continue
      }
      if {[dict exists $complements [gate_kind $source]] && [llength [signal_loads $input]] == 1} {
        set inputs {}
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
          }
        }
        drop_cell $inverter
        set source_name [$source getName]
        rebuild $source_name [dict get $complements [gate_kind $source]] $inputs
        set rebuilt [$block findInst $source_name]
        [output_term $rebuilt] disconnect
        [output_term $rebuilt] connect $output
        dict unset touched_nets [$input getName]
        odb::dbNet_destroy $input
        incr folded
        set changing 1
        continue
      }
    }

    set forms {}
    foreach load $loads {
      set inst [$load getInst]
      set key [list [gate_kind $inst] [[$load getMTerm] getName]]
      if {![dict exists $added_cells [$inst getName]] || ![dict exists $absorbed $key]} break
      set other ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $load} {
          set other [$iterm getNet]
        }
      }
      if {$other eq "NULL" || $other eq $output} break
      lappend forms [list [$inst getName] [dict get $absorbed $key] $other]
    }
    if {![llength $loads] || [llength $forms] != [llength $loads]} continue
    foreach form $forms {
      lassign $form cell rule other
      lassign $rule master signal_pin other_pin
      rebuild $cell $master [list $signal_pin $input $other_pin $other]
    }
    drop_cell $inverter
    dict unset touched_nets [$output getName]
    odb::dbNet_destroy $output
    incr folded
    set changing 1
  }
}

# New cells left without loads go.
set unused 0
set dropped 1
while {$dropped} {
  set dropped 0
  foreach name [dict keys $added_cells] {
    set inst [$block findInst $name]
    if {[cell_class [[$inst getMaster] getName]] eq "flop"} continue
    set output [[output_term $inst] getNet]
    if {$output ne "NULL" && ([llength [signal_loads $output]] || [llength [$output getBTerms]])} continue
    drop_cell $inst
    if {$output ne "NULL"} {
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
    incr unused
    set dropped 1
  }
}
puts "eco_patch: $unlooped moves on loops replaced, $folded inverters folded, $unused new cells without loads removed"
puts "eco_patch: [expr {[dict size $added_cells] - [llength $added_flops]}] logic cells built from the new netlist"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Changed-region cells whose outputs no longer drive anything are taken off
# their nets, and the antenna diodes on those nets go. The dead cells stay
# in place for the new logic to take over, and those left over go after
# placement.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set dead_cells {}
set removed_diodes 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach name [dict keys $changed_region] {
    if {[dict exists $dead_cells $name]} continue
    set inst [$block findInst $name]
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    if {[tcl::mathop::+ 0 {*}[lmap net $outputs { live_loads $net }]]} continue
    foreach net $outputs {
      foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {[string match sg13g2_antenna* [[$diode getMaster] getName]]} {
          odb::dbInst_destroy $diode
          incr removed_diodes
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
      }
    }
    foreach net $outputs {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
    dict set dead_cells $name [[$inst getMaster] getName]
    set sweeping 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
puts "eco_patch: [dict size $dead_cells] cells left dead, $removed_diodes antenna diodes removed"
