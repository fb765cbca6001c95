# ============================================================================
# route_vt.tcl : slice clock trim, then faster cells on late routed paths
# ============================================================================

source [file dirname [info script]]/../common/route_trim.tcl

# The slices' valid outputs reach the east strip's lane queues across up to
# 330 um of wire, and each new top run left a few of those paths up to
# 33 ps short on the extracted wires, a different few each time. Cells on
# the late paths take the next faster threshold voltage, one footprint for
# another, so the routes stand. A change that takes the worst hold slack
# below the floor is taken back.
set target_ps     5.0
set hold_floor_ps 5.0
set faster        {R L L SL}

# The clock tree keeps its cells, whose threshold voltages the trim chose
proc drives_clock { name } {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc worst_ps { side } {
  expr { [sta::worst_slack_cmd $side] * 1e12 }
}

set swapped 0
for { set round 0 } { $round < 10 && [worst_ps max] < $target_ps } { incr round } {
  set changed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $target_ps] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell == "" } {
        continue
      }
      set master [get_property $cell ref_name]
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt] } {
        continue
      }
      set name [get_full_name $cell]
      if { [drives_clock $name] } {
        continue
      }
      set next "$base[dict get $faster $vt]"
      replace_cell $name $next
      if { [worst_ps min] < $hold_floor_ps } {
        replace_cell $name $master
      } else {
        incr changed
      }
    }
  }
  incr swapped $changed
  utl::info FLW 994 "round $round: $changed cells faster, worst setup [format %.1f [worst_ps max]] ps"
  if { $changed == 0 } {
    break
  }
}
utl::info FLW 995 "$swapped cells moved to a faster threshold voltage"
report_worst_slack -max
report_worst_slack -min
