# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros with their outlines; wires and the grid stay hidden.
set hidden {Layers/* Nets/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
