# ============================================================================
# abstract.tcl : LEF and one-corner timing view of a placed block
# ============================================================================

# Run with one corner in CORNERS. The view is timed from the level's SDC
# without its set_driving_cell lines, which would count the driver into
# every arc of the view.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set corner  [lindex $::env(CORNERS) 0]
set out_dir $::env(ABSTRACT_DIR)

set sdc_in  [open $::env(SDC_FILE)]
set sdc_out [open $out_dir/view_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out_dir/view_$corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner $out_dir/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
