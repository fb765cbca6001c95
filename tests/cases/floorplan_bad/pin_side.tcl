# ============================================================================
# pin_side.tcl : moves a west lookup pin to the east edge
# ============================================================================

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name lk_valid -layer M4 -force_to_die_boundary \
  -location [list [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMin]) / $dbu + 20.0 }]]
