# ============================================================================
# l2p_slice.func.sdc : slice timing in functional mode
# ============================================================================

# Units ps and fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set core_period 909.0

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The data, tag and hold SRAMs have only a typical view, so they carry twice
# the derate of the cells, on their delays and on their setup times.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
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

set_load 10.0 [all_outputs]

# Port budget references
set core_clock [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on both sides of the boundary, so the window is
# split evenly. The minimum output delay covers the top register's hold and
# the skew allowed between the levels.
set budget_max        455.0
set input_budget_min    0.0
set output_budget_min -35.0

# ----------------------------------------------------------------------------
# Lookup and control, west
# ----------------------------------------------------------------------------

set west_in  [get_ports {rst_n slice_id* lk_valid lk_data* lk_owner* adv_valid adv_data* flush_start}]
set west_out [get_ports {lk_credit adv_done flush_busy}]

set_input_delay  {*}$core_clock -max $budget_max        $west_in
set_input_delay  {*}$core_clock -min $input_budget_min  $west_in
set_output_delay {*}$core_clock -max $budget_max        $west_out
set_output_delay {*}$core_clock -min $output_budget_min $west_out

# ----------------------------------------------------------------------------
# Requests and map channels, east
# ----------------------------------------------------------------------------

set east_in  [get_ports {rq_credit mi_valid mi_data* mi_hash* mo_credit}]
set east_out [get_ports {rq_valid rq_data* rq_phase mi_credit mo_valid mo_data* mo_last}]

set_input_delay  {*}$core_clock -max $budget_max        $east_in
set_input_delay  {*}$core_clock -min $input_budget_min  $east_in
set_output_delay {*}$core_clock -max $budget_max        $east_out
set_output_delay {*}$core_clock -min $output_budget_min $east_out

# ----------------------------------------------------------------------------
# Scan ports, south
# ----------------------------------------------------------------------------

set scan_in_ports  [get_ports {scan_en scan_in*}]
set scan_out_ports [get_ports {scan_out*}]

set_input_delay  {*}$core_clock -max $budget_max        $scan_in_ports
set_input_delay  {*}$core_clock -min $input_budget_min  $scan_in_ports
set_output_delay {*}$core_clock -max $budget_max        $scan_out_ports
set_output_delay {*}$core_clock -min $output_budget_min $scan_out_ports
