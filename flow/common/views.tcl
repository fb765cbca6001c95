# ============================================================================
# views.tcl : routed block's LEF and one-corner timing view
# ============================================================================

# Run with one corner in CORNERS, so that the view holds that corner's
# delays alone. The view is timed from the level's SDC without its
# set_driving_cell lines, which would count the driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner  [lindex $::env(CORNERS) 0]
set out_dir $::env(VIEWS_DIR)

set sdc_in  [open $::env(LEVEL_SDC)]
set sdc_out [open $out_dir/view_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# The clocks are propagated, so the view carries the tree's insertion
# delay and the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $out_dir/view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -corner $corner $out_dir/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
