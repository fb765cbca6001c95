# ============================================================================
# route_vt.tcl : slice clock trim for SS, faster cells on late paths
# ============================================================================

source [file dirname [info script]]/../common/route_trim.tcl

# The trim weighs SS and FF alike. On the 1.3 top it left a slice's
# registers up to 8 ps early at SS, where the top registers beside the
# slices spread widest and flat timing put the boundary skew at 31.5 ps,
# to keep FF near its target, where flat timing left over 20 ps of the
# budget free. Each slice is trimmed again for SS, with FF allowed 10 ps
# from its target and the same hold floor.
set slow_target_ps    13.0
set fast_target_ps    11.0
set fast_tolerance_ps 10.0

foreach slice $slices {
  set means [neighbour_means [slice_neighbours $slice]]
  lassign [pin_driver [$slice findITerm clk]] delay only
  lassign [pin_driver [$delay findITerm A]] leaf only
  set leaf_kept  [[$leaf getMaster] getName]
  set delay_kept [[$delay getMaster] getName]
  set floor [expr { min(5.0, [sta::worst_slack_cmd min] * 1e12) }]
  set best [list 1e9 $leaf_kept $delay_kept 0.0 0.0 0.0]
  set leaf_masters [list $leaf_kept]
  if { $only && [string match BUF* $leaf_kept] } {
    set leaf_masters [vt_flavours $leaf_kept]
  }
  foreach leaf_master $leaf_masters {
    replace_cell [$leaf getName] $leaf_master
    foreach delay_master [vt_flavours [[$delay getMaster] getName]] {
      replace_cell [$delay getName] $delay_master
      set slow [expr { [slice_registers_at $slice slow] - [dict get $means slow] }]
      set fast [expr { [slice_registers_at $slice fast] - [dict get $means fast] }]
      set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
      set cost [expr { abs($slow - $slow_target_ps) }]
      if { abs($fast - $fast_target_ps) <= $fast_tolerance_ps && $hold >= $floor
           && $cost < [lindex $best 0] } {
        set best [list $cost $leaf_master $delay_master $slow $fast $hold]
      }
    }
  }
  lassign $best cost leaf_master delay_master slow fast hold
  replace_cell [$leaf getName] $leaf_master
  replace_cell [$delay getName] $delay_master
  utl::info FLW 996 [format "%s: delay %s, leaf %s, registers %.1f ps at SS and %.1f ps at FF from their neighbours, worst hold %.1f ps" \
    [$slice getName] $delay_master $leaf_master $slow $fast $hold]
}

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
