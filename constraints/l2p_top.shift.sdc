# ============================================================================
# l2p_top.shift.sdc : top level timing in scan shift mode
# ============================================================================

# Units ps and fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 27.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk reg_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The owner table SRAM has only a typical view, so it carries twice the
# derate of the cells, on its delays and on its setup time.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every load is set before the first clock arrival is measured, because a
# later load is timed wrongly until the parasitics are read again.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load  4.0 [get_ports {host_lk_ready reg_ack reg_rdata* scan_out*}]
set_load 10.0 [get_ports {fab_rq_valid fab_rq_data* fab_mi_ready fab_mo_valid fab_mo_data*}]

# Port budget references
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Host, fabric and chains 0 to 7. Every port gets 40 % of the shift period.
set port_budget [expr {0.4 * $shift_period}]
set core_in     [get_ports {host_lk_valid host_lk_data* fab_rq_ready fab_mi_valid fab_mi_data* fab_mo_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out    [get_ports {host_lk_ready fab_rq_valid fab_rq_data* fab_mi_ready fab_mo_valid fab_mo_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_clock -max $port_budget $core_in
set_input_delay  {*}$core_clock -min 0.0          $core_in
set_output_delay {*}$core_clock -max $port_budget $core_out
set_output_delay {*}$core_clock -min 0.0          $core_out

# ----------------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------------

# Register port and chain 8.
set reg_in  [get_ports {reg_req reg_wr reg_addr* reg_wdata* scan_in[8]}]
set reg_out [get_ports {reg_ack reg_rdata* scan_out[8]}]

set_input_delay  {*}$reg_clock -max $port_budget $reg_in
set_input_delay  {*}$reg_clock -min 0.0          $reg_in
set_output_delay {*}$reg_clock -max $port_budget $reg_out
set_output_delay {*}$reg_clock -min 0.0          $reg_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The asynchronous paths keep their functional bound of one core period,
# because the same wires are timed in functional mode.
set async_bound 909.0

# Both reset pins are asynchronous and each enters a two-flop synchronizer
# in its own domain. Bound them instead of timing them against a clock, and
# drop their hold check.
set reset_in [get_ports {rst_n reg_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# The two shift clocks come from separate pins and stay asynchronous, so the
# crossing keeps its bound and drops its hold check as in functional mode.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
