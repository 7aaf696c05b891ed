# ============================================================================
# pins.tcl : block pins from the pin-order table
# ============================================================================

# PIN_ORDER names a level's own table.
set table [file join [file dirname [info script]] pin_order.tsv]
if {[info exists ::env(PIN_ORDER)]} {
  set table $::env(PIN_ORDER)
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_x1 [expr {[$die xMin] / double($dbu)}]
set die_y1 [expr {[$die yMin] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]

# Bus ranges such as name[0:7] run from the first index to the second.
proc expand_pins {words} {
  set names {}
  foreach word $words {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

set placed 0
set file [open $table]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set pins [expand_pins [lassign $line edge layer centre pitch]]
  set first [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  foreach name $pins {
    set along [expr {$first + $pitch * [incr slot($edge)] - $pitch}]
    if {$name eq "-"} continue
    switch $edge {
      west  { set location [list $die_x1 $along] }
      east  { set location [list $die_x2 $along] }
      south { set location [list $along $die_y1] }
      north { set location [list $along $die_y2] }
      default { error "[file tail $table]: unknown edge $edge" }
    }
    if {[get_ports -quiet $name] eq ""} {
      error "[file tail $table]: $name is no port of the block"
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
}
close $file

set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "[file tail $table] places $placed pins, but the block has $ports ports"
}
