# ============================================================================
# macros.tcl : slice macro row and hold macro
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# Snap y down to the M4 track pitch, so that every macro pin stays on an
# M4 track, and keep x as given, so that backs abut with no sliver between
# them. Returns the east edge.
proc place_at { inst x y orient } {
  set m4_pitch 48
  set y [expr { ($y / $m4_pitch) * $m4_pitch }]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [expr { $x + [[$inst getMaster] getWidth] }]
}

set ways [macros_of fakeram_256x128]
set tag  [lindex [macros_of fakeram7_64x256] 0]
set hold [lindex [macros_of fakeram7_128x64] 0]
if { [llength $ways] != 8 || $tag == "" || $hold == "" } {
  utl::error FLW 901 "slice macros not found: [llength $ways] ways, tag '$tag', hold '$hold'"
}

# ----------------------------------------------------------------------------
# Macro row along the north edge
# ----------------------------------------------------------------------------
# West to east: two way pairs, the tag macro, two way pairs. In a pair the
# left macro is mirrored so that both pin edges face one channel. The pins
# of the tag macro face a channel of its own on its west side, where the
# tag compare sits. Backs of neighbouring pairs abut.

set way_width  [[[lindex $ways 0] getMaster] getWidth]
set way_height [[[lindex $ways 0] getMaster] getHeight]
set tag_width  [[$tag getMaster] getWidth]
set tag_height [[$tag getMaster] getHeight]

set row_free [expr { [$core dx] - 8 * $way_width - $tag_width }]
set channel  [expr { ($row_free / 5 / 54) * 54 }]

set row_y [expr { [$core yMax] - $way_height }]
set tag_y [expr { [$core yMax] - $tag_height }]
set x [$core xMin]
set way 0
foreach slot {pair pair tag pair pair} {
  if { $slot == "tag" } {
    set x [place_at $tag [expr { $x + $channel }] $tag_y R0]
    continue
  }
  set x [place_at [lindex $ways $way] $x $row_y MY]
  set x [place_at [lindex $ways [expr { $way + 1 }]] [expr { $x + $channel }] $row_y R0]
  incr way 2
}

# ----------------------------------------------------------------------------
# Hold macro in the logic band
# ----------------------------------------------------------------------------
# Flush with the south edge and set in from the east edge, with its pins
# facing east toward the miss and map-out logic. The gap leaves full rows
# for that logic and keeps the east pin edge free.

set hold_inset [expr { 24 * $dbu }]
set hold_x [expr { [$core xMax] - $hold_inset - [[$hold getMaster] getWidth] }]
place_at $hold $hold_x [$core yMin] MY

utl::info FLW 902 "macro channel [expr { double($channel) / $dbu }] um"
