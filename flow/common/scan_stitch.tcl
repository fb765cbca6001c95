# ============================================================================
# scan_stitch.tcl : stitch scan chains by placement
# ============================================================================

# A level with reg_clk flops gives them the last chain of their own, and
# every other chain runs on through the hardened slices, southmost first.

set block [ord::get_db_block]
set ::scan_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Port that clocks an instance pin, through clock gates and buffers.
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# Buffer beside a port's pin, its input on the given net.
proc port_buffer { port net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] \
                "scan_port_buffer_[incr ::scan_net_count]"]
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  return $buffer
}

# Net on an output pin, or behind the buffer of an input port, made if
# missing.
proc driven_net { driver } {
  set block [ord::get_db_block]
  set net [$driver getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_net_[incr ::scan_net_count]"]
    $driver connect $net
  }
  if { ![string match *dbBTerm* $driver] } {
    return $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set input_buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$input_buffer getMaster] getName]] } {
      return [[$input_buffer findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $driver $net]
  set buffered [odb::dbNet_create $block "scan_net_[incr ::scan_net_count]"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Removes a tie cell or buffer chain that has lost its last load.
proc drop_if_unread { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        return
      }
      set driver [$iterm getInst]
    }
    if { $driver == "" } {
      odb::dbNet_destroy $net
      return
    }
    set input [$driver findITerm A]
    set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Joins an input pin, or an output port through a buffer, to a driver.
proc scan_link { driver load } {
  set net [driven_net $driver]
  if { [$load getNet] == $net } {
    return
  }
  if { ![string match *dbBTerm* $load] } {
    set old_net [$load getNet]
    $load disconnect
    $load connect $net
    drop_if_unread $old_net
    return
  }

  # An output port keeps its own net behind a buffer, since QN also feeds
  # logic. A tie cell left there by synthesis gives way to that buffer.
  set port_net [$load getNet]
  foreach iterm [$port_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set port_driver [$iterm getInst]
    set buffer_input [$port_driver findITerm A]
    if { $buffer_input == "NULL" } {
      odb::dbInst_destroy $port_driver
      break
    }
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    drop_if_unread $old_net
    return
  }
  [[port_buffer $load $net] findITerm Y] connect $port_net
}

# Orders flops in stripes of equal count. Each stripe runs north in rows
# over its west half and back south over its east half, so that a chain
# starts and ends near the scan pins on the south edge.
proc chains_by_place { flops count } {
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    list $inst {*}[$inst getLocation]
  }]]
  set total [llength $by_x]
  set chains {}
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr { $k * $total / $count }]
    set last  [expr { ($k + 1) * $total / $count - 1 }]
    set middle [expr { ($first + $last + 1) / 2 }]
    set chain [concat \
      [serpentine [lrange $by_x $first [expr { $middle - 1 }]] -increasing] \
      [serpentine [lrange $by_x $middle $last] -decreasing]]
    lappend chains $chain
  }
  return $chains
}

# Rows of 5 um taken in the given order, alternating west and east.
proc serpentine { items row_order } {
  set band [expr { 5 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set rows {}
  foreach item $items {
    lassign $item inst x y
    dict lappend rows [expr { $y / $band }] [list $inst $x]
  }
  set result {}
  set forward 1
  foreach row [lsort -integer $row_order [dict keys $rows]] {
    set order [expr { $forward ? "-increasing" : "-decreasing" }]
    foreach item [lsort -integer $order -index 1 [dict get $rows $row]] {
      lappend result [lindex $item 0]
    }
    set forward [expr { !$forward }]
  }
  return $result
}

# Second stage of a synchronizer, or NULL.
proc second_stage { inst } {
  set name [$inst getName]
  if { ![regexp {\.stage1\$} $name] } {
    return NULL
  }
  return [[ord::get_db_block] findInst [string map {.stage1$ .stage2$} $name]]
}

# Puts the second stage of each synchronizer right behind its first, so
# that a first stage only ever feeds its own second stage. The second
# stages are left out of the placement order for this.
proc keep_synchronizers_whole { chain } {
  set result {}
  foreach inst $chain {
    lappend result $inst
    set second [second_stage $inst]
    if { $second != "NULL" } {
      lappend result $second
    }
  }
  if { [regexp {\.stage1\$} [[lindex $result end] getName]] } {
    utl::error FLW 921 "scan chain ends on synchronizer stage [[lindex $result end] getName]"
  }
  return $result
}

# Puts a scan port on the south edge below a point given in database units.
proc port_below { port_name x } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { double($x) / $dbu }]
  while { [dict exists $::scan_port_x [expr { round($x * 10) }]] } {
    set x [expr { $x + 0.512 }]
  }
  dict set ::scan_port_x [expr { round($x * 10) }] 1
  place_pin -pin_name $port_name -layer M5 -location [list $x 0] -force_to_die_boundary
}

# Items of a list that a dictionary does not hold.
proc without { items dropped } {
  set kept {}
  foreach item $items {
    if { ![dict exists $dropped $item] } {
      lappend kept $item
    }
  }
  return $kept
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set core_flops {}
set register_flops {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master findMTerm {scan_in[0]}] != "NULL" } {
    lappend slices $inst
    continue
  }
  if { ![string match SDFH* [$master getName]] } {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk     { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { utl::error FLW 922 "scan flop [$inst getName] has no clock port" }
  }
}
set second_stages {}
foreach inst [concat $core_flops $register_flops] {
  set second [second_stage $inst]
  if { $second != "NULL" } {
    dict set second_stages $second 1
  }
}
set core_flops     [without $core_flops $second_stages]
set register_flops [without $register_flops $second_stages]

set slices [lsort -command { apply { { a b } {
  expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }
} } } $slices]

set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] != "NULL" } {
  incr ports
}
set core_chains [expr { [llength $register_flops] > 0 ? $ports - 1 : $ports }]

set chains [chains_by_place $core_flops $core_chains]
if { [llength $register_flops] > 0 } {
  lappend chains [lindex [chains_by_place $register_flops 1] 0]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# At a level with slices, each core chain runs from its scan input through
# the slices from the south and then through its top flops, as the RTL
# joins the slices, so that every slice scan pin sees in the netlist the
# driver that it has in the RTL. The input port stands below the first
# slice's scan pin and the output port below the chain's last flop.
set ::scan_port_x {}
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set k 0 } { $k < [llength $chains] } { incr k } {
  set chain [keep_synchronizers_whole [lindex $chains $k]]
  set through_slices [expr { $k < $core_chains && [llength $slices] > 0 }]

  set driver [$block findBTerm "scan_in\[$k\]"]
  puts $record "chain $k scan_in\[$k\]"
  if { $through_slices } {
    port_below "scan_in\[$k\]" [[[[lindex $slices 0] findITerm "scan_in\[$k\]"] getBBox] xMin]
    port_below "scan_out\[$k\]" [lindex [[lindex $chain end] getLocation] 0]
    foreach slice $slices {
      scan_link $driver [$slice findITerm "scan_in\[$k\]"]
      set driver [$slice findITerm "scan_out\[$k\]"]
      puts $record "  [$slice getName] scan_in\[$k\] to scan_out\[$k\]"
    }
  }
  foreach inst $chain {
    scan_link $driver [$inst findITerm SI]
    set driver [$inst findITerm QN]
    puts $record "  [$inst getName]"
  }
  scan_link $driver [$block findBTerm "scan_out\[$k\]"]
  set length [llength $chain]
  puts $record "scan_out\[$k\] length $length"
  utl::info FLW 923 "scan chain $k: $length flops, [expr { $through_slices ? [llength $slices] : 0 }] slices"
}
close $record
