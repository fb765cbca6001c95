# ============================================================================
# l2p_top.func.sdc : top level timing in functional mode
# ============================================================================

# Units ps and fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 909.0
set reg_period  10000.0

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period  [get_ports reg_clk]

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

# Scan shift is off in functional mode. The scan inputs of the flops are
# still timed, so shift paths get hold repair from this file too.
set_case_analysis 0 [get_ports scan_en]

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
# Host interface, west
# ----------------------------------------------------------------------------

set host_in  [get_ports {host_lk_valid host_lk_data*}]
set host_out [get_ports {host_lk_ready}]

set_input_delay  {*}$core_clock -max 410.0 $host_in
set_input_delay  {*}$core_clock -min   0.0 $host_in
set_output_delay {*}$core_clock -max 410.0 $host_out
set_output_delay {*}$core_clock -min   0.0 $host_out

# ----------------------------------------------------------------------------
# Fabric interface, east
# ----------------------------------------------------------------------------

set fabric_in  [get_ports {fab_rq_ready fab_mi_valid fab_mi_data* fab_mo_ready}]
set fabric_out [get_ports {fab_rq_valid fab_rq_data* fab_mi_ready fab_mo_valid fab_mo_data*}]

set_input_delay  {*}$core_clock -max 500.0 $fabric_in
set_input_delay  {*}$core_clock -min   0.0 $fabric_in
set_output_delay {*}$core_clock -max 500.0 $fabric_out
set_output_delay {*}$core_clock -min   0.0 $fabric_out

# ----------------------------------------------------------------------------
# Register port, north
# ----------------------------------------------------------------------------

set reg_budget [expr {0.4 * $reg_period}]
set reg_in     [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set reg_out    [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_clock -max $reg_budget $reg_in
set_input_delay  {*}$reg_clock -min 0.0         $reg_in
set_output_delay {*}$reg_clock -max $reg_budget $reg_out
set_output_delay {*}$reg_clock -min 0.0         $reg_out

# ----------------------------------------------------------------------------
# Scan ports, south
# ----------------------------------------------------------------------------

# Chains 0 to 7 run on clk and chain 8 on reg_clk. scan_en is held above.
set scan_budget   [expr {0.4 * $core_period}]
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay  {*}$core_clock -min 0.0          $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0          $core_scan_out

set_input_delay  {*}$reg_clock -max $reg_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_clock -min 0.0         [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clock -max $reg_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clock -min 0.0         [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both reset pins are asynchronous and each enters a two-flop synchronizer
# in its own domain. Bound them to one core period instead of timing them
# against a clock, and drop their hold check.
set reset_in [get_ports {rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# clk and reg_clk are asynchronous. The request and acknowledge levels each
# pass a two-flop synchronizer, and address, data and read data are held
# stable until the synchronized level samples them. Bound every crossing
# path to one core period, shorter than the synchronizer's latency, so the
# held words settle first. Hold between the domains is not meaningful.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
