# ============================================================================
# placed_views.tcl : netlist and estimated parasitics of a placed level
# ============================================================================

# Stands in for the routed netlist and the extracted SPEF until a level
# has routed. Placement estimates have no clock tree, so the clocks that
# they give are ideal.

set out_dir $::env(VIEWS_DIR)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

source $::env(VIEWS_RC)
estimate_parasitics -placement -spef_file $out_dir/estimate.spef

write_verilog -remove_cells {TAPCELL*} $out_dir/netlist.v
