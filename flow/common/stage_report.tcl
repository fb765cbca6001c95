# ============================================================================
# stage_report.tcl : timing, clocks, wiring and area of a level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage   $::env(REPORT_STAGE)
set out_dir $::env(REPORT_DIR)

# A placed level is timed on estimated wires and ideal clocks, a routed
# one on its extracted parasitics, read for each corner, with the
# constraints read again so that the port budgets follow the tree. The
# budgets' reference register is chosen on the extracted wires, so these
# are read first, and again after the constraints' port loads.
if { $stage == "place" } {
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
} else {
  load_design 6_final.odb 6_final.sdc
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
set block [ord::get_db_block]
source [file dirname [info script]]/slice_clock.tcl

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------
report_wns -digits 1                                   >  $out_dir/${stage}_timing.rpt
report_tns -digits 1                                   >> $out_dir/${stage}_timing.rpt
report_worst_slack -min -digits 1                      >> $out_dir/${stage}_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1                 >> $out_dir/${stage}_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1   >> $out_dir/${stage}_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 \
                                                       >> $out_dir/${stage}_timing.rpt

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
set paths [open $out_dir/${stage}_paths.txt w]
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
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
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

set summary [open $out_dir/${stage}_summary.txt w]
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

if { $stage == "place" } {
  close $summary
  write_def $out_dir/placed.def
  exit 0
}

# ----------------------------------------------------------------------------
# Routed level: slack at each corner
# ----------------------------------------------------------------------------
proc worst_slack { corner side } {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  return [expr { [[lindex $paths 0] slack] * 1e12 }]
}

foreach corner $::env(CORNERS) {
  puts $summary [format "%-20s %10.1f" setup_${corner}_ps [worst_slack $corner max]]
  puts $summary [format "%-20s %10.1f" hold_${corner}_ps [worst_slack $corner min]]
}

# ----------------------------------------------------------------------------
# Routed level: wiring and antennas
# ----------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
puts $summary [format "%-20s %10d" unrouted_nets $unrouted]
puts $summary [format "%-20s %10d" antenna_nets [check_antennas]]

set drc_lines 0
set drc_file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if { [regexp {^\s*violation type:} $line] } {
    incr drc_lines
  }
}
close $drc_file
if { $drc_lines == 0 && [file size $::env(REPORTS_DIR)/5_route_drc.rpt] > 0 } {
  utl::error FLW 951 "router report not empty, but no violation read from it"
}
puts $summary [format "%-20s %10d" router_violations $drc_lines]

# ----------------------------------------------------------------------------
# Routed level: clock arrival at registers
# ----------------------------------------------------------------------------
# Clock pins of the core registers, clock gates and macros left out.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if { [string match SDFH* [get_property [$pin instance] ref_name]] && [arrival [lindex $::env(CORNERS) 0] $pin] != "" } {
    lappend register_pins $pin
  }
}

proc port_nets { direction } {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] == $direction && [$bterm getSigType] == "SIGNAL"
         && [$bterm getName] != "scan_en" && [$bterm getNet] != "NULL" } {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "l2p_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] == 0 } {
  set boundary_pins [concat [registers_near [port_nets INPUT] 1] [registers_near [port_nets OUTPUT] 0]]
} else {
  set boundary_pins {}
  foreach slice $slices {
    dict set neighbours $slice [concat [registers_near [slice_nets $slice OUTPUT] 1] \
                                       [registers_near [slice_nets $slice INPUT] 0]]
    lappend boundary_pins {*}[dict get $neighbours $slice]
  }
}

set clocks [open $out_dir/route_clocks.txt w]
puts $clocks [format "%-8s %-28s %8s %8s %8s %8s" corner registers count min mean max]
foreach corner $::env(CORNERS) {
  foreach {name pins} [list all $register_pins boundary $boundary_pins] {
    set times [lmap pin $pins { arrival $corner $pin }]
    lassign [spread $times] low mean high
    puts $clocks [format "%-8s %-28s %8d %8.1f %8.1f %8.1f" $corner $name [llength $times] $low $mean $high]
    puts $summary [format "%-20s %10.1f" clock_${name}_mean_${corner}_ps $mean]
    puts $summary [format "%-20s %10.1f" clock_${name}_spread_${corner}_ps [expr { $high - $low }]]
  }
}

foreach slice $slices {
  set clock_pin [get_pins [$slice getName]/clk]
  foreach corner $::env(CORNERS) {
    set slew [expr { [get_property $clock_pin slew_max] }]
    set insertion [view_insertion $corner $slew]
    set slice_clock [expr { [arrival $corner $clock_pin] + $insertion }]
    set near [lmap pin [dict get $neighbours $slice] { arrival $corner $pin }]
    lassign [spread $near] low mean high
    puts $clocks [format "%-8s %-28s %8d %8.1f %8.1f %8.1f  pin %.1f, slew %.1f, view insertion %.1f, slice registers %.1f" \
      $corner "[$slice getName] neighbours" [llength $near] $low $mean $high \
      [arrival $corner $clock_pin] $slew $insertion $slice_clock]
    puts $summary [format "%-20s %10.1f" "[$slice getName]_skew_${corner}_ps" [expr { $slice_clock - $mean }]]
  }
}
close $clocks
close $summary
