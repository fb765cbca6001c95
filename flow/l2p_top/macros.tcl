# ============================================================================
# macros.tcl : slice column and owner tables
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

# Snap x and y down to the given grids. Each level's tracks start at the
# same offsets, so a macro whose origin lies on a multiple of its pin
# layers' pitches keeps every pin on a track.
proc place_at { inst x y orient x_grid y_grid } {
  set x [expr { ($x / $x_grid) * $x_grid }]
  set y [expr { ($y / $y_grid) * $y_grid }]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set slices [macros_of l2p_slice]
set owners [macros_of fakeram_256x64]
if { [llength $slices] != 4 || [llength $owners] != 2 } {
  utl::error FLW 930 "top macros not found: [llength $slices] slices, [llength $owners] owner tables"
}

# ----------------------------------------------------------------------------
# Slice column
# ----------------------------------------------------------------------------
# u_slice0 southmost. The column is centred between the two strips, with
# 10 um channels and the rest of the height shared above and below. The
# slice's side pins are on M4 and M6 and its scan pins on M5, so its
# origin keeps to 192 nm in y (the M4 and M6 pitches) and to 432 nm in x
# (the M5 pitch and the site width).

set channel      [expr { 10 * $dbu }]
set slice_width  [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set column_height [expr { 4 * $slice_height + 3 * $channel }]

set slice_x [expr { [$core xMin] + ([$core dx] - $slice_width) / 2 }]
set slice_y [expr { [$core yMin] + ([$core dy] - $column_height) / 2 }]
foreach slice $slices {
  place_at $slice $slice_x $slice_y R0 432 192
  set slice_y [expr { $slice_y + $slice_height + $channel }]
}

# ----------------------------------------------------------------------------
# Owner tables
# ----------------------------------------------------------------------------
# One above the other at mid-height, flush with the west edge, their pins
# facing east toward the hash and owner registers in the west strip.

set owner_height [[[lindex $owners 0] getMaster] getHeight]
set gap          [expr { 2 * $dbu }]
set middle       [expr { [$core yMin] + [$core dy] / 2 }]
place_at [lindex $owners 0] [$core xMin] [expr { $middle - $gap / 2 - $owner_height }] MY 54 48
place_at [lindex $owners 1] [$core xMin] [expr { $middle + $gap / 2 }] MY 54 48
