# ============================================================================
# l2p_slice.shift.sdc : slice timing in scan shift mode
# ============================================================================

# Units ps and fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]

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

# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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

# Every port gets 40 % of the shift period, as at the top. The minimum
# delays are those of functional mode.
set budget_max        [expr {0.4 * $shift_period}]
set input_budget_min    0.0
set output_budget_min -35.0

set slice_in  [get_ports {rst_n slice_id* lk_valid lk_data* lk_owner* adv_valid adv_data* flush_start rq_credit mi_valid mi_data* mi_hash* mo_credit scan_en scan_in*}]
set slice_out [all_outputs]

set_input_delay  {*}$core_clock -max $budget_max        $slice_in
set_input_delay  {*}$core_clock -min $input_budget_min  $slice_in
set_output_delay {*}$core_clock -max $budget_max        $slice_out
set_output_delay {*}$core_clock -min $output_budget_min $slice_out
