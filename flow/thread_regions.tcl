# ============================================================================
# thread_regions.tcl : each thread's wait counter held beside its thread
# ============================================================================

# The engine's longest-wait compare joins all twelve wait counters to one
# register beside the control's snapshot, and the placer pulled the thread
# counters into the IO column with it, far from the grants that clear them
# (run place-2). Each thread's counter is held in a box of 200 um around
# the mean place of the thread's other registers in the first placement,
# and the block is placed again.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set half  [expr {round(100.0 * $dbu)}]
set places {}
set counters {}
foreach inst [$block getInsts] {
  if {![regexp {^u_union_find\.g_thread\\\[(\d+)\\\]\.} [$inst getName] -> thread]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  if {[string match *.wait_count* [$inst getName]]} {
    dict lappend counters $thread $inst
  } else {
    dict lappend places $thread [$inst getLocation]
  }
}
if {[dict size $counters] == 0} {
  error "thread_regions: no thread wait counter found"
}
foreach thread [lsort -integer [dict keys $counters]] {
  set points [dict get $places $thread]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  set name thread_wait_$thread
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $counters $thread] {
    $group addInst $inst
  }
  puts [format "thread_regions: thread %d wait counter (%d cells) held at (%.0f, %.0f) um" $thread \
    [llength [dict get $counters $thread]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

do_placement $::global_placement_args

# Where the threads stand within a box of each other the boxes overlap, and
# legalization cannot place a counter that lies in another thread's box. With
# THREAD_REGIONS_DROP set to 1 the boxes guide global placement only, and
# legalization moves each counter just to the nearest free site.
if {[info exists ::env(THREAD_REGIONS_DROP)] && $::env(THREAD_REGIONS_DROP)} {
  foreach thread [dict keys $counters] {
    set region [$block findRegion thread_wait_$thread]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "thread_regions: boxes dropped after global placement"
}
