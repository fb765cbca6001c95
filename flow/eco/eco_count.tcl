# ============================================================================
# eco_count.tcl : cells added, removed and resized by the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_COUNT_DB) eco.sdc

set block [ord::get_db_block]
set physical {}
foreach name [find_physical_only_masters] {
  dict set physical $name 1
}

set frozen {}
set file [open $::env(ECO_DIR)/frozen_cells.txt]
foreach line [split [read $file] "\n"] {
  lassign $line name master
  if { $name != "" && ![dict exists $physical $master] } {
    dict set frozen $name $master
  }
}
close $file

set now {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $physical $master] } {
    dict set now [$inst getName] $master
  }
}

set added {}
set resized {}
dict for {name master} $now {
  if { ![dict exists $frozen $name] } {
    lappend added "$name $master"
  } elseif { [dict get $frozen $name] != $master } {
    lappend resized "$name [dict get $frozen $name] $master"
  }
}
set removed {}
dict for {name master} $frozen {
  if { ![dict exists $now $name] } {
    lappend removed "$name $master"
  }
}

# Added cells by kind: copied logic, new registers, and the buffers and
# sizes of the repair
proc kinds { lines } {
  set kinds {}
  foreach line $lines {
    lassign $line name master
    dict incr kinds [cell_kind $name [lindex $line end]]
  }
  return $kinds
}

proc cell_kind { name master } {
  if { [string match SDFH* $master] } {
    return register
  }
  if { [string match eco_cell_* $name] } {
    return "copied logic"
  }
  if { [string match BUF* $master] } {
    return buffer
  }
  return other
}

set total [expr { [llength $added] + [llength $removed] + [llength $resized] }]
# The slice's ECO may change 4,000 instances, the top's of release 1.1 1,000
set limit [expr { [info exists ::env(ECO_COUNT_LIMIT)] ? $::env(ECO_COUNT_LIMIT) : 4000 }]
set report [open $::env(ECO_COUNT_REPORT) w]
puts $report "ECO cell changes against the start layout, filler, decap and tap cells left out"
puts $report ""
puts $report [format "%-10s %6d   %s" added   [llength $added]   [kinds $added]]
puts $report [format "%-10s %6d   %s" removed [llength $removed] [kinds $removed]]
puts $report [format "%-10s %6d   %s" resized [llength $resized] [kinds $resized]]
puts $report [format "%-10s %6d   limit %d, %s" total $total $limit [expr { $total <= $limit ? "met" : "MISSED" }]]
puts $report ""
foreach {word lines} [list added $added removed $removed resized $resized] {
  foreach line [lsort $lines] {
    puts $report "$word $line"
  }
}
close $report
utl::info FLW 995 "ECO cells: [llength $added] added, [llength $removed] removed, [llength $resized] resized, $total of $limit"
