# ============================================================================
# cts_repair.tcl : SRAM clocks on the tree, budgets and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Buffer that drives a net, or NULL for a port or any other cell.
proc net_buffer { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# True if a net hangs on the clock port through buffers alone, with no
# clock gate or inverter on the way.
proc on_free_tree { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set buffer [net_buffer $net]
    if { $buffer == "NULL" } {
      return 0
    }
    set net [[$buffer findITerm A] getNet]
  }
  return 0
}

# Leaf buffers of the free tree, that is the ungated register clock.
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" || [dict exists $leaves $net] } {
    continue
  }
  set buffer [net_buffer $net]
  if { $buffer != "NULL" && [on_free_tree $net] } {
    dict set leaves $net $buffer
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 941 "no leaf buffers of the ungated register tree found"
}

# Each SRAM gets a buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer on that leaf's input net, so that it is clocked with
# the registers and no leaf drives a long wire to a macro.
set count 0
foreach pin $::sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  dict for {net buffer} $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  set clock_buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_[incr count]"]
  set clock_net [odb::dbNet_create $block "sram_clock_net_$count"]
  $clock_net setSigType CLOCK
  $clock_buffer setLocation $pin_x $pin_y
  $clock_buffer setPlacementStatus PLACED
  [$clock_buffer findITerm A] connect [[$best findITerm A] getNet]
  [$clock_buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  utl::info FLW 942 [format "%s clock beside its pin, fed from %s %.1f um away" \
    [[$pin getInst] getName] [$best getName] [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
}
global_connect

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper

# Hold buffers and resized drivers can leave slews over the limit, and the
# stock flow repairs those only at global route. The scan enable tree is
# repaired with its case analysis lifted, since a constant net has no slew.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
