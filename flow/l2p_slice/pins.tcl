# ============================================================================
# pins.tcl : slice pin edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Side pins stay beside the logic band, below the macro row along the
# north edge.
set band_top [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box yMax] > [$core yMax] - $dbu } {
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
}
set band_low  [expr { double([$core yMin]) / $dbu + 1.0 }]
set band_high [expr { double($band_top) / $dbu - 1.0 }]

# ----------------------------------------------------------------------------
# West: lookup, owner rewrite, flush, clock and reset
# ----------------------------------------------------------------------------
set_io_pin_constraint -region left:$band_low-$band_high \
  -pin_names [get_ports {clk rst_n slice_id* lk_* adv_* flush_*}]

# ----------------------------------------------------------------------------
# East: request, map in and map out
# ----------------------------------------------------------------------------
set_io_pin_constraint -region right:$band_low-$band_high \
  -pin_names [get_ports {rq_* mi_* mo_*}]

# ----------------------------------------------------------------------------
# South: scan
# ----------------------------------------------------------------------------
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_*}]
