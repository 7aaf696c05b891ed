# ============================================================================
# macros.tcl : SRAM placement by data flow
# ============================================================================

set node_master RM_IHPSG13_1P_512x32_c2_bm_bist
set sort_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set hist_master RM_IHPSG13_2P_256x16_c2_bm_bist

# ----------------------------------------------------------------------------
# Geometry (um)
# ----------------------------------------------------------------------------

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# The four bank columns end flush with the east core edge, with channels of
# MACRO_CHANNEL (60 um unless set) between them, and leave the IO column free
# on the west.
set node_width   416.64
set node_height  191.34
set channel      60.00
if {[info exists ::env(MACRO_CHANNEL)]} {
  set channel $::env(MACRO_CHANNEL)
}
set column_pitch [expr {$node_width + $channel}]
set bank_x0      [expr {$core_x2 - 4 * $node_width - 3 * $channel}]
set north_y      [expr {$core_y2 - $node_height}]
set south_y      $core_y1

# Bank-port strip between a bank row's pins and the next macro, 130 um unless
# BANK_PORT_STRIP is set.
set strip 130.0
if {[info exists ::env(BANK_PORT_STRIP)]} {
  set strip $::env(BANK_PORT_STRIP)
}

# ----------------------------------------------------------------------------
# Instances by master and path
# ----------------------------------------------------------------------------

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Node banks
# ----------------------------------------------------------------------------

# Banks 0 to 3 (even rows) form the north row with pins facing south, and
# banks 4 to 7 the south row, mirrored so that bank k faces bank k + 4.
set banks [macros_of $node_master]
if {[llength $banks] != 8} {
  error "macros: [llength $banks] instances of $node_master, 8 expected"
}
foreach inst $banks {
  if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
    error "macros: no bank number in [$inst getName]"
  }
  set x [expr {$bank_x0 + ($bank % 4) * $column_pitch}]
  if {$bank < 4} {
    place_sram $inst $x $north_y R0
  } else {
    place_sram $inst $x $south_y MX
  }
}

# ----------------------------------------------------------------------------
# Sort and histogram memories
# ----------------------------------------------------------------------------

# Both sit at the west end of the centre band, pins facing each other across
# the sorter: the sort memory under banks 0 and 1, the histogram above banks
# 4 and 5.
set sort [macros_of $sort_master]
set hist [macros_of $hist_master]
if {[llength $sort] != 1 || [llength $hist] != 1} {
  error "macros: one $sort_master and one $hist_master expected"
}
set sort_height 336.46
place_sram $sort $bank_x0 [expr {$north_y - $strip - $sort_height}] R0
place_sram $hist $bank_x0 [expr {$south_y + $node_height + $strip}] MX
