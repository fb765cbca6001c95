# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl TOP SDC OUT_DIR BLACKBOXES FILES..
lassign $argv top sdc out_dir blackboxes
set rtl_files [lrange $argv 4 end]

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells first, since the first file sets the time unit, then the macros.
foreach vt $::env(SYNTH_VTS) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(SYNTH_MACRO_LIBS)

set_dont_use $::env(SYNTH_DONT_USE)
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_args {}
foreach box $blackboxes {
  lappend box_args -blackbox $box
}
read_rtl -top $top {*}$box_args {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort medium
report_results
report_cell_usage             > $out_dir/synth_cells.txt
report_estimate -path_count 5 > $out_dir/synth_estimate.txt
write_netlist -flat $out_dir/synth.v
