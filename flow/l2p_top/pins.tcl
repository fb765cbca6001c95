# ============================================================================
# pins.tcl : top pin edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The owner tables sit against the west edge at mid-height, so the host
# pins go just below them and the clock and reset just above.
set owner_low  [$die yMax]
set owner_high 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set owner_low  [expr { min($owner_low, [[$inst getBBox] yMin]) }]
    set owner_high [expr { max($owner_high, [[$inst getBBox] yMax]) }]
  }
}
set host_high  [expr { double($owner_low) / $dbu - 3.0 }]
set host_low   [expr { $host_high - 80.0 }]
set clock_low  [expr { double($owner_high) / $dbu + 3.0 }]
set clock_high [expr { $clock_low + 10.0 }]

# ----------------------------------------------------------------------------
# West: host lookups, clock and reset
# ----------------------------------------------------------------------------
set_io_pin_constraint -region left:$host_low-$host_high -pin_names [get_ports {host_*}]
set_io_pin_constraint -region left:$clock_low-$clock_high -pin_names [get_ports {clk rst_n}]

# ----------------------------------------------------------------------------
# East: requests and map channels
# ----------------------------------------------------------------------------
set_io_pin_constraint -region right:* -pin_names [get_ports {fab_*}]

# ----------------------------------------------------------------------------
# North: register port
# ----------------------------------------------------------------------------
set_io_pin_constraint -region top:* -pin_names [get_ports {reg_*}]

# ----------------------------------------------------------------------------
# South: scan
# ----------------------------------------------------------------------------
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_*}]
