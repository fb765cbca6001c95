# ============================================================================
# clock_leaves.tcl : leaf buffers for the new registers of the 1.1 top
# ============================================================================

# The patch step clocks each new register from the leaf net of the nearest
# frozen register of its clock. The new registers of release 1.1 start in
# one cluster, so a leaf net can take far more sinks, spread far wider,
# than the tree gave any leaf. Where a leaf net that gained new sinks holds
# more than the tree's largest leaf, its new registers are split by place
# into groups. The group nearest the leaf buffer stays on it, up to that
# size with the frozen sinks; each other group gets a buffer of the leaf
# buffer's own cell, driven from the leaf buffer's input net and placed
# among its registers. A new leaf is then a sibling of the old one, one
# stage from the same net, so its clock arrives at about the same time.
# The frozen sinks, cells and wires of the tree stay as they are; the
# parent net gains the new buffers as loads and is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco.sdc

set block [ord::get_db_block]
set out_dir $::env(ECO_DIR)

# The new cells of the patch step, by their names in the database, which
# keep the escapes of the brackets
set new_names {}
set file [open $out_dir/eco_cells.txt]
foreach line [split [read $file] "\n"] {
  if { [regexp {^added (\S+)$} $line -> name] } {
    dict set new_names $name 1
  }
}
close $file

proc is_register { inst } {
  string match SDFH* [[$inst getMaster] getName]
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# The largest leaf of the frozen tree: the most register sinks that a
# clock net driven by a buffer holds, new registers not counted
set leaf_limit 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set frozen_sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [is_register $inst] && ![dict exists $new_names [$inst getName]] } {
      incr frozen_sinks
    }
  }
  if { $driver != "" && [string match BUF* [[$driver getMaster] getName]] } {
    set leaf_limit [expr { max($leaf_limit, $frozen_sinks) }]
  }
}
if { $leaf_limit == 0 } {
  utl::error FLW 943 "no leaf of the frozen clock tree drives a register"
}
utl::info FLW 944 "largest frozen clock leaf: $leaf_limit registers"

set added {}
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set frozen_sinks {}
  set new_sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [dict exists $new_names [$inst getName]] } {
      lappend new_sinks $inst
    } else {
      lappend frozen_sinks $inst
    }
  }
  set total [expr { [llength $frozen_sinks] + [llength $new_sinks] }]
  if { [llength $new_sinks] == 0 || $total <= $leaf_limit } {
    continue
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 945 "[$net getName] gained [llength $new_sinks] registers and is not driven by a clock buffer"
  }
  set parent [[$driver findITerm A] getNet]

  # Groups of equal size, each at most the largest leaf, in order of
  # place along the longer side of the new registers' spread
  set groups [expr { ($total + $leaf_limit - 1) / $leaf_limit }]
  set xs [lmap inst $new_sinks { lindex [centre $inst] 0 }]
  set ys [lmap inst $new_sinks { lindex [centre $inst] 1 }]
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set keyed [lmap inst $new_sinks { list [lindex [centre $inst] $axis] [$inst getName] $inst }]
  set ordered [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
  set size [expr { ([llength $ordered] + $groups - 1) / $groups }]
  set parts {}
  for { set at 0 } { $at < [llength $ordered] } { incr at $size } {
    lappend parts [lrange $ordered $at [expr { $at + $size - 1 }]]
  }

  # The group whose mean lies nearest the leaf buffer stays on it
  set driver_at [lindex [centre $driver] $axis]
  set stay 0
  set best -1
  set index 0
  foreach part $parts {
    set mean [expr { [tcl::mathop::+ {*}[lmap inst $part { lindex [centre $inst] $axis }]] / [llength $part] }]
    set distance [expr { abs($mean - $driver_at) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set stay $index
    }
    incr index
  }

  set index 0
  foreach part $parts {
    if { $index == $stay } {
      incr index
      continue
    }
    incr index
    incr count
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_buffer_$count]
    set leaf [odb::dbNet_create $block eco_clock_net_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach inst $part {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$driver getMaster]
    set x [expr { $sum_x / [llength $part] - [$master getWidth] / 2 }]
    set y [expr { $sum_y / [llength $part] - [$master getHeight] / 2 }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
    utl::info FLW 946 "[$buffer getName]: [llength $part] new registers of [$net getName], beside [$driver getName] on [$parent getName]"
  }
}

global_connect

# The new buffers join the change record that the later steps read
set record [open $out_dir/eco_cells.txt a]
foreach name $added {
  puts $record "added $name"
}
close $record

write_db $::env(RESULTS_DIR)/eco_1_patch.odb
utl::info FLW 947 "clock leaves: [llength $added] buffers added"
