# ============================================================================
# picture.tcl : layout picture of a placed or routed level
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A placed level shows cells and macros with their outlines. A routed one
# shows its signal wiring too, with the supply grid and fill cells hidden
# so that the wires stay readable.
set hidden {Layers/* Nets/*}
if { [info exists ::env(PICTURE_ROUTED)] } {
  set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell}}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width 1600
if { [info exists ::env(PICTURE_WIDTH)] } {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
