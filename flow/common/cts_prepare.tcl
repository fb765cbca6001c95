# ============================================================================
# cts_prepare.tcl : clock wire model, SRAM clock pins off the tree
# ============================================================================

# The platform's clock wire value is that of a thin layer, while the tree
# is routed on M5, so the tree is sized on M5's own resistance.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own that arrives far from
# the registers. The SRAM clock pins are therefore taken off the clock net
# here and hung on the register tree once it stands. Hardened slices stay
# on the net, because the tree balances them by their own insertion delay.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram* [$master getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins off the tree"
