# ============================================================================
# place_report.tcl : placed timing, area and Vt share
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out_dir $::env(PLACE_REPORT_DIR)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------
report_wns -digits 1                                   >  $out_dir/place_timing.rpt
report_tns -digits 1                                   >> $out_dir/place_timing.rpt
report_worst_slack -min -digits 1                      >> $out_dir/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1                 >> $out_dir/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1   >> $out_dir/place_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 \
                                                       >> $out_dir/place_timing.rpt

# Failing paths grouped by start and end, with bit indices folded, so that
# one wide bus reads as one line.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} $from {[*]} from
  regsub -all {\[[0-9]+\]} $to {[*]} to
  set key "$from -> $to"
  set slack [expr { [get_property $path slack] }]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list $slack 0]
  }
  lassign [dict get $groups $key] worst count
  dict set groups $key [list [expr { min($worst, $slack) }] [incr count]]
}
set lines {}
dict for {key value} $groups {
  lappend lines [list {*}$value $key]
}
set paths [open $out_dir/place_paths.txt w]
puts $paths [format "%10s %6s  %s" "slack ps" ends "start -> end"]
foreach line [lsort -real -index 0 $lines] {
  lassign $line worst count key
  puts $paths [format "%10.1f %6d  %s" $worst $count $key]
}
close $paths

# ----------------------------------------------------------------------------
# Area and Vt share
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0
set macro_area 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^TAPCELL} [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / 1e6 }]

set summary [open $out_dir/place_summary.txt w]
puts $summary [format "%-20s %10d" cells $cells]
puts $summary [format "%-20s %10.1f" cell_area_um2 $cell_area]
puts $summary [format "%-20s %10.1f" macro_area_um2 $macro_area]
puts $summary [format "%-20s %10.1f" core_area_um2 $core_area]
puts $summary [format "%-20s %10.1f" utilization_pct [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
dict for {vt count} $vt_count {
  puts $summary [format "%-20s %10.1f" vt_${vt}_pct [expr { 100.0 * $count / max($cells, 1) }]]
}
set to_ps 1e12
puts $summary [format "%-20s %10.1f" setup_wns_ps [expr { min(0, [sta::worst_slack_cmd max]) * $to_ps }]]
puts $summary [format "%-20s %10.1f" setup_tns_ps [expr { [sta::total_negative_slack_cmd max] * $to_ps }]]
puts $summary [format "%-20s %10.1f" hold_wns_ps [expr { min(0, [sta::worst_slack_cmd min]) * $to_ps }]]
close $summary

write_def $out_dir/placed.def
