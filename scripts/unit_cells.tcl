# ============================================================================
# unit_cells.tcl : cells of each unit from a cell usage report
# ============================================================================
#
# tclsh scripts/unit_cells.tcl REPORT
#
# The report comes from a synthesis that keeps the unit modules. Copies of a
# module with other parameters (name$1, name__hash) count as one unit.

set file [open [lindex $argv 0]]
set text [read $file]
close $file

set units {}
set total 0
set module ""
foreach line [split $text \n] {
  if {[regexp {^=== (.+) ===$} $line -> module]} continue
  if {$module eq "" || ![regexp {^\s+(\d+)\s+[\d.]+ cells$} $line -> cells]} continue
  if {$module eq "design hierarchy"} {
    set total $cells
  } else {
    regsub {(\$\d+|__[0-9a-f]+)$} $module {} unit
    dict incr units $unit $cells
    dict incr copies $unit
  }
  set module ""
}

puts [format "%-20s %6s %8s" unit copies cells]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-20s %6d %8d" $unit [dict get $copies $unit] [dict get $units $unit]]
}
puts [format "%-20s %6s %8d" total "" $total]
