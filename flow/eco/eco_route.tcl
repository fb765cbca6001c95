# ============================================================================
# eco_route.tcl : incremental routing of the changed nets, then fill
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_place.odb eco.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net is routed again when its pins differ from the frozen net of its
# name, or when it is new. Frozen cells have not moved.
set frozen_nets {}
set file [open $::env(ECO_DIR)/frozen_nets.txt]
foreach line [split [read $file] "\n"] {
  set tab [string first "\t" $line]
  if { $tab > 0 } {
    dict set frozen_nets [string range $line 0 [expr { $tab - 1 }]] [string range $line [expr { $tab + 1 }] end]
  }
}
close $file

proc net_signature { net } {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  join [lsort $pins] " "
}

set changed {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] != [net_signature $net] } {
    lappend changed $net
  }
}
utl::info FLW 991 "[llength $changed] nets to route again"

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# The old wires of a changed net go, and one pin of it is joined again, so
# that the incremental global route takes the net up. A pin of a kept cell,
# such as a port buffer, is joined again only when the net has no other.
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  set iterms [$net getITerms]
  set rejoin ""
  foreach iterm $iterms {
    if { ![[$iterm getInst] isDoNotTouch] } {
      set rejoin $iterm
      break
    }
  }
  if { $rejoin == "" && [llength $iterms] > 0 } {
    set rejoin [lindex $iterms 0]
    set kept [$rejoin getInst]
    $kept setDoNotTouch 0
    $rejoin disconnect
    $rejoin connect $net
    $kept setDoNotTouch 1
  } elseif { $rejoin != "" } {
    $rejoin disconnect
    $rejoin connect $net
  }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
foreach {variable option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [env_var_exists_and_non_empty $variable] } {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/eco_3_detail.odb

# Rerouted long nets can break antenna rules again
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 992 "the ECO leaves unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/eco_3_route.odb
