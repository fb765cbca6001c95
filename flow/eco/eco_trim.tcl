# ============================================================================
# eco_trim.tcl : threshold voltage trim of late paths after routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb eco.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Timed as the routed report times the level: extracted wires at each
# corner, the level's constraints read again and the clocks propagated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_4_trim.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_4_trim.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_4_trim.spef
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The slice's timing view is written on these same parasitics, so a path
# short of the period here is a minimum period miss at the top. Flat timing
# reads about 5 ps below the slice alone on these ends, so every setup end
# must read at least +5 ps at SS. The trim may not take the worst hold
# slack at FF below 5 ps.
set setup_target 5.0
set hold_floor   5.0
set swap_limit   300

proc setup_slack { endpoint } {
  set path [lindex [find_timing_paths -scenes slow -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
  expr { [$path slack] * 1e12 }
}

proc fast_hold {} {
  set path [lindex [find_timing_paths -scenes fast -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  expr { [$path slack] * 1e12 }
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  list [get_full_name [get_property $path endpoint]] [expr { [$path slack] * 1e12 }]
}

# The next faster flavour of a master, R to L and L to SL, or nothing for
# registers, clock gates and cells that the flow may not use
proc faster_master { master } {
  if { [$master isSequential] || [$master isBlock] } {
    return ""
  }
  set name [$master getName]
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt] } {
    return ""
  }
  set faster [string cat $base _ASAP7_75t_ [dict get {R L L SL} $vt]]
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $faster] } {
      return ""
    }
  }
  set other [[ord::get_db] findMaster $faster]
  if { $other == "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight] } {
    return ""
  }
  return $faster
}

proc vt_share { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
  }
  expr { 100.0 * $slvt / max($cells, 1) }
}

set hold_floor [expr { min($hold_floor, [fast_hold]) }]
lassign [worst_setup] start_end start_slack
set start_hold [fast_hold]
set start_slvt [vt_share $block]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The worst end below the target is taken first. Each cell on its path
# that has a faster flavour is tried in turn, and the one that gains the
# end most while keeping hold at the floor is kept. An end that no swap
# improves is left and reported.
set swaps {}
set stuck {}
while { [llength $swaps] < $swap_limit } {
  set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max [sta::time_sta_ui [expr { $setup_target * 1e-12 }]] -sort_by_slack]
  set path ""
  foreach candidate $paths {
    if { ![dict exists $stuck [get_full_name [get_property $candidate endpoint]]] } {
      set path $candidate
      break
    }
  }
  if { $path == "" } {
    break
  }
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  set before [expr { [$path slack] * 1e12 }]

  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" || [$pin instance] == "NULL" } {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if { $inst != "NULL" && ![$inst isDoNotTouch] && [faster_master [$inst getMaster]] != "" && $inst ni $cells } {
      lappend cells $inst
    }
  }

  set best ""
  set best_slack $before
  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    replace_cell $name [faster_master [$inst getMaster]]
    set slack [setup_slack $endpoint]
    set hold [fast_hold]
    replace_cell $name $master
    if { $hold >= $hold_floor && $slack > $best_slack + 0.05 } {
      set best $inst
      set best_slack $slack
      set best_hold $hold
    }
  }
  if { $best == "" } {
    dict set stuck $endpoint_name $before
    utl::warn FLW 996 [format "%s: %.1f ps, no swap on its path gains it" $endpoint_name $before]
    continue
  }

  set old [[$best getMaster] getName]
  set new [faster_master [$best getMaster]]
  replace_cell [$best getName] $new
  lappend swaps [list [$best getName] $old $new $endpoint_name $before $best_slack $best_hold]
  utl::info FLW 997 [format "%s %s -> %s: %s %.1f -> %.1f ps, FF hold %.1f ps" \
    [$best getName] $old $new $endpoint_name $before $best_slack $best_hold]
}

lassign [worst_setup] final_end final_slack
set final_hold [fast_hold]
set final_slvt [vt_share $block]
set final_failing [llength [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max [sta::time_sta_ui [expr { $setup_target * 1e-12 }]]]]

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set report [open $::env(ECO_TRIM_REPORT) w]
puts $report "Threshold voltage trim on extracted wires, setup at SS, hold at FF"
puts $report ""
puts $report [format "%-28s %10s %10s" "" before after]
puts $report [format "%-28s %10.1f %10.1f" "setup worst slack SS (ps)" $start_slack $final_slack]
puts $report [format "%-28s %10.1f %10.1f" "hold worst slack FF (ps)" $start_hold $final_hold]
puts $report [format "%-28s %10.1f %10.1f" "SLVT share (%)" $start_slvt $final_slvt]
puts $report ""
puts $report [format "%-28s %10.1f" "setup target (ps)" $setup_target]
puts $report [format "%-28s %10.1f" "hold floor (ps)" $hold_floor]
puts $report [format "%-28s %10d" "cells swapped" [llength $swaps]]
puts $report [format "%-28s %10d" "ends below the target" $final_failing]
puts $report [format "%-28s %s" "worst end before" $start_end]
puts $report [format "%-28s %s" "worst end after" $final_end]
puts $report ""
puts $report [format "%-20s %-26s %-26s %8s %8s %8s  %s" cell from to before after "FF hold" end]
foreach swap $swaps {
  lassign $swap name old new end before after hold
  puts $report [format "%-20s %-26s %-26s %8.1f %8.1f %8.1f  %s" $name $old $new $before $after $hold $end]
}
dict for {end slack} $stuck {
  puts $report [format "not improved %8.1f  %s" $slack $end]
}
close $report

if { $final_failing > 0 } {
  utl::warn FLW 998 [format "%d setup ends stay below %.1f ps at SS, worst %.1f ps" $final_failing $setup_target $final_slack]
}
utl::info FLW 999 [format "%d cells swapped, setup %.1f ps at SS, hold %.1f ps at FF, SLVT %.1f %%" \
  [llength $swaps] $final_slack $final_hold $final_slvt]

write_db $::env(RESULTS_DIR)/eco_4_trim.odb
