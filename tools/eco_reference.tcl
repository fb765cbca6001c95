# ============================================================================
# eco_reference.tcl : gatesyn netlist with named module pins
# ============================================================================

# gatesyn tools/eco_reference.tcl TOP SDC OUT_DIR MODULES FILES..
lassign $argv top sdc out_dir modules
set rtl_files [lrange $argv 4 end]

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach vt $::env(SYNTH_VTS) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The named modules keep the ports of their text, so the nets at their pins
# carry the signals of the RTL. The netlist only names signals for the ECO
# and is never placed.
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -ports {*}$modules
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort low
write_netlist $out_dir/reference_modules.v
write_netlist -flat -paths $out_dir/reference.v
