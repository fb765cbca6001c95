# ============================================================================
# eco_place.tcl : legal places and timing repair of new cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco.sdc

set block [ord::get_db_block]

set frozen {}
set file [open $::env(ECO_DIR)/frozen_cells.txt]
foreach line [split [read $file] "\n"] {
  if { $line != "" } {
    dict set frozen [lindex $line 0] [lindex $line 1]
  }
}
close $file

# Frozen cells keep their places and sizes. Only new cells, what the
# repair adds and the few frozen repeaters that it resizes may move or
# change, so every other cell is locked around each legalization, and the
# repair may touch only new cells and the nets that reach them.
proc lock_frozen { } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $::frozen $name] && [dict get $::frozen $name] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc is_repeater { master_name } {
  regexp {^(BUF|INV|HB)} $master_name
}

proc legalize { } {
  set locked [lock_frozen]
  detailed_placement
  check_placement -verbose
  unlock $locked
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# New cells take one free site on each side, so that the dense rows around
# the dirty flags and the fill path keep room for their extra pins and
# the router is not left with a crowded patch of new pins.
set_dont_use $::env(DONT_USE_CELLS)
set new_cells [get_cells -quiet eco_cell_*]
set_placement_padding -instances $new_cells -left 1 -right 1
legalize

# ----------------------------------------------------------------------------
# Repair of the new cones
# ----------------------------------------------------------------------------

set kept_insts {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    dict set kept_insts [$inst getName] 1
  } elseif { [dict exists $frozen [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set touches_new 0
  foreach iterm [$net getITerms] {
    if { ![dict exists $frozen [[$iterm getInst] getName]] } {
      set touches_new 1
      break
    }
  }
  if { $touches_new && [$net getSigType] == "SIGNAL" } {
    incr open_nets
  } else {
    $net setDoNotTouch 1
  }
}
utl::info FLW 990 "$open_nets nets open to repair"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The changed nets are routed around the frozen wiring and come out slower
# than the placement estimate, so setup repair keeps 30 ps in hand.
set setup_margin [expr { max($::env(SETUP_SLACK_MARGIN), 30) }]

# An ECO that must keep every frozen place (ECO_FIXED_PLACES) also holds
# the frozen cells locked through the repair: the repair places each new
# buffer at once and, beside a crowded row, shifts an untouchable frozen
# neighbour by a site (the 1.1 top's hold16391 moved 0.054 um so).
set fixed_places [expr { [info exists ::env(ECO_FIXED_PLACES)] && $::env(ECO_FIXED_PLACES) }]
if { $fixed_places } {
  set held [lock_frozen]
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) \
  -skip_cell_moves -skip_placing_again

# Frozen buffers and inverters that carry the merged rows to the data SRAM
# pins take most of the late paths' delay, so those on failing paths may
# change size. Each such change counts against the ECO's limit. An ECO
# that must keep every frozen place (ECO_FIXED_PLACES) leaves them as they
# are, since a larger cell may need to move.
estimate_parasitics -placement
set late_repeaters {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if { $inst == "NULL" || ![dict exists $frozen [$inst getName]] } {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if { !$fixed_places && [is_repeater $master_name] && ![dict exists $kept_insts [$inst getName]] } {
      dict set late_repeaters $inst 1
    }
  }
}
foreach inst [dict keys $late_repeaters] {
  $inst setDoNotTouch 0
}
utl::info FLW 993 "[dict size $late_repeaters] frozen repeaters on late paths may change size"
repair_timing -setup -setup_margin $setup_margin -sequence size -skip_placing_again
foreach inst [dict keys $late_repeaters] {
  $inst setDoNotTouch 1
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
if { $fixed_places } {
  unlock $held
}
legalize

foreach inst [$block getInsts] {
  if { ![dict exists $kept_insts [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/eco_2_place.odb
