# ============================================================================
# check_floorplan.tcl : placed level against its floorplan and scan targets
# ============================================================================

# Reads CHECK_LEFS, CHECK_FLOORPLAN_DEF, CHECK_DEF, CHECK_CHAINS and
# CHECK_CONFIG for the level CHECK_LEVEL, and exits 1 on any miss.
# CHECK_EDIT, if set, is sourced after the placed design is read.

set level $::env(CHECK_LEVEL)
set misses 0

proc broken_link { text } {
  incr ::broken
  if { $::broken <= 5 } {
    puts "      link $text"
  }
}

proc miss { text } {
  puts "MISS  $text"
  incr ::misses
}

proc pass { text } {
  puts "PASS  $text"
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target(l2p_slice,util)      63.0
set target(l2p_slice,util_tol)   1.5
set target(l2p_slice,chains)     8
set target(l2p_slice,layers)     {M2 M6}
set target(l2p_slice,supply)     M6
set target(l2p_slice,sides)      {
  left   {clk rst_n slice_id* lk_* adv_* flush_*}
  right  {rq_* mi_* mo_*}
  bottom {scan_*}
}
set target(l2p_top,chains)       9
set target(l2p_top,layers)       {M2 M7}
set target(l2p_top,supply)       M9
set target(l2p_top,channel)      12.0
set target(l2p_top,sides)        {
  left   {clk rst_n host_*}
  right  {fab_*}
  top    {reg_*}
  bottom {scan_*}
}
set side_layers(left)   {M4 M6}
set side_layers(right)  {M4 M6}
set side_layers(top)    {M5 M7}
set side_layers(bottom) {M5 M7}
set halo 2.0

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Starting utilization, at the floorplan
# ----------------------------------------------------------------------------
# Counted from the floorplan DEF's component list, before placement adds
# buffers: every cell but the taps, and the macros.
proc floorplan_area { def_file } {
  set db [ord::get_db]
  set text [read [set channel [open $def_file]]]
  close $channel
  if { ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]
       || ![regexp {\nCOMPONENTS \d+ ;(.*)\nEND COMPONENTS} $text -> components] } {
    miss "no component list in $def_file"
    return 0.0
  }
  set used 0.0
  foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
    if { [string match TAPCELL* $master] } {
      continue
    }
    set cell [$db findMaster $master]
    if { $cell == "NULL" } {
      miss "floorplan cell $master has no LEF"
      continue
    }
    set used [expr { $used + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu }]
  }
  return $used
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if { [info exists ::env(CHECK_EDIT)] } {
  source $::env(CHECK_EDIT)
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

if { [info exists target($level,util)] } {
  set used [floorplan_area $::env(CHECK_FLOORPLAN_DEF)]
  set util [expr { 100.0 * $used / ([microns [$core dx]] * [microns [$core dy]]) }]
  if { abs($util - $target($level,util)) > $target($level,util_tol) } {
    miss [format "starting utilization %.1f %%, target %.1f %%" $util $target($level,util)]
  } else {
    pass [format "starting utilization %.1f %%" $util]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set config [read [set channel [open $::env(CHECK_CONFIG)]]]
close $channel
foreach {variable wanted} [list MIN_ROUTING_LAYER [lindex $target($level,layers) 0] \
                                MAX_ROUTING_LAYER [lindex $target($level,layers) 1]] {
  if { ![regexp -line "^export $variable\\s*=\\s*(\\S+)" $config -> value] } {
    miss "$variable not set"
  } elseif { $value != $wanted } {
    miss "$variable is $value, target $wanted"
  } else {
    pass "$variable $value"
  }
}

# Signal pins stay within the routing layers, supply wires reach the top
# supply layer and no further.
set highest_signal [lindex $target($level,layers) 1]
set signal_limit [[[ord::get_db] getTech] findLayer $highest_signal]
set wrong_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [$signal_limit getRoutingLevel] } {
        incr wrong_pins
      }
    }
  }
}
if { $wrong_pins > 0 } {
  miss "$wrong_pins signal pin shapes above $highest_signal"
} else {
  pass "signal pins at or below $highest_signal"
}

set supply_top 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { [$wire isVia] || $layer == "NULL" } {
        continue
      }
      set supply_top [expr { max($supply_top, [$layer getRoutingLevel]) }]
    }
  }
}
set supply_wanted [[[[ord::get_db] getTech] findLayer $target($level,supply)] getRoutingLevel]
if { $supply_top != $supply_wanted } {
  miss "supply grid tops out at M$supply_top, target $target($level,supply)"
} else {
  pass "supply grid up to $target($level,supply)"
}

# Supply pins are straps of the top supply layer.
set supply_pins 0
set wrong_supply_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if { [[$box getTechLayer] getName] != $target($level,supply) } {
        incr wrong_supply_pins
      }
    }
  }
}
if { $supply_pins == 0 || $wrong_supply_pins > 0 } {
  miss "$wrong_supply_pins of $supply_pins supply pin shapes off $target($level,supply)"
} else {
  pass "$supply_pins supply pin shapes on $target($level,supply)"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set distances [list \
    left   [expr { [$box xMin] - [$die xMin] }] \
    right  [expr { [$die xMax] - [$box xMax] }] \
    bottom [expr { [$box yMin] - [$die yMin] }] \
    top    [expr { [$die yMax] - [$box yMax] }]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if { $nearest == "" || $distance < $nearest } {
      set side $name
      set nearest $distance
    }
  }
  return [list $side [[$box getTechLayer] getName]]
}

set sided [dict create]
foreach {side patterns} $target($level,sides) {
  set count 0
  set side_misses $misses
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if { ![string match $pattern [$bterm getName]] } {
        continue
      }
      incr count
      dict set sided [$bterm getName] 1
      if { [llength [$bterm getBPins]] == 0 } {
        miss "pin [$bterm getName] not placed"
        continue
      }
      lassign [pin_side $bterm] found layer
      if { $found != $side } {
        miss "pin [$bterm getName] on the $found edge, target $side"
      } elseif { [lsearch $side_layers($side) $layer] < 0 } {
        miss "pin [$bterm getName] on $layer, target one of $side_layers($side)"
      }
    }
  }
  if { $misses == $side_misses } {
    pass "$count pins on the $side edge"
  }
}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" && ![dict exists $sided [$bterm getName]] } {
    miss "pin [$bterm getName] has no target edge"
  }
}

# ----------------------------------------------------------------------------
# Macros: keep-outs, orientation and pin edges
# ----------------------------------------------------------------------------
proc grown { box margin } {
  set grow [expr { round($margin * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [list [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
               [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

set keep_outs {}
foreach macro $macros {
  lappend keep_outs [grown [$macro getBBox] $halo]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keep_out $keep_outs {
    if { [overlaps $cell_box $keep_out] } {
      incr intruders
      break
    }
  }
}
if { $intruders > 0 } {
  miss "$intruders cells inside a macro keep-out of $halo um"
} else {
  pass "no cell inside the macro keep-outs of $halo um"
}

for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [lindex $macros $i]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [lindex $macros $j]
    if { [overlaps [grown [$a getBBox] 0] [grown [$b getBBox] 0]] } {
      miss "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# A macro's pins face logic if the strip of 4 um beyond its pin edge lies
# inside the core and clear of other macros.
set macro_misses $misses
foreach macro $macros {
  set orient [$macro getOrient]
  set name [$macro getName]
  if { [lsearch {R0 MY} $orient] < 0 } {
    miss "macro $name is $orient, target R0 or MY"
    continue
  }
  if { ![string match fakeram* [[$macro getMaster] getName]] } {
    continue
  }
  set box [$macro getBBox]
  set reach [expr { round(4.0 * [$block getDbUnitsPerMicron]) }]
  if { $orient == "R0" } {
    set strip [list [expr { [$box xMin] - $reach }] [$box yMin] [expr { [$box xMin] - 1 }] [$box yMax]]
  } else {
    set strip [list [expr { [$box xMax] + 1 }] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]]
  }
  set facing logic
  if { [lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax] } {
    set facing "the core edge"
  }
  foreach other $macros {
    if { $other != $macro && [overlaps $strip [grown [$other getBBox] 0]] } {
      set facing "macro [$other getName]"
    }
  }
  if { $facing != "logic" } {
    miss "macro $name ($orient) has its pins facing $facing"
  }
}
if { $misses == $macro_misses } {
  pass "[llength $macros] macros in R0 or MY with their pins facing logic"
}

# The data macros stand in one row along the north edge of the slice.
set row_misses $misses
foreach macro $macros {
  if { [[$macro getMaster] getName] == "fakeram_256x128"
       && [microns [expr { [$core yMax] - [[$macro getBBox] yMax] }]] > 0.5 } {
    miss "data macro [$macro getName] stands off the north edge"
  }
}
if { $level == "l2p_slice" && $misses == $row_misses } {
  pass "data macros along the north edge"
}

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------
if { [info exists target($level,channel)] } {
  set slices {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] == "l2p_slice" } {
      lappend slices [list [$macro getName] [[$macro getBBox] yMin] [[$macro getBBox] yMax]]
    }
  }
  if { [llength $slices] != 4 } {
    miss "[llength $slices] slices placed, target 4"
  }
  set by_name [lsort -index 0 $slices]
  set by_height [lsort -integer -index 1 $slices]
  if { $by_name != $by_height } {
    miss "slices are not numbered from the south"
  }
  for { set k 1 } { $k < [llength $by_height] } { incr k } {
    set channel [microns [expr { [lindex $by_height $k 1] - [lindex $by_height [expr { $k - 1 }] 2] }]]
    if { $channel > $target($level,channel) } {
      miss [format "channel of %.2f um below [lindex $by_height $k 0], target at most %.1f um" $channel $target($level,channel)]
    } else {
      pass [format "channel of %.2f um below [lindex $by_height $k 0]" $channel]
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The recorded order must match the wiring: each link runs from a QN (or a
# slice's scan_out) to the next SI through buffers and inverters only.

proc reaches { from_net target_iterm } {
  set nets [list $from_net]
  for { set depth 0 } { $depth < 64 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { $iterm == $target_iterm } {
          return 1
        }
        set master [[$iterm getInst] getMaster]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] } {
          set output [[$iterm getInst] findITerm Y]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc port_reaches { from_net port } {
  set nets [list $from_net]
  for { set depth 0 } { $depth < 64 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { [lsearch [$net getBTerms] $port] >= 0 } {
        return 1
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] } {
          set output [[$iterm getInst] findITerm Y]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set record [read [set channel [open $::env(CHECK_CHAINS)]]]
close $channel
set on_chain [dict create]
set chains 0
set broken 0
set sync_ends 0
foreach line [split $record "\n"] {
  set line [string trim $line]
  if { [regexp {^chain (\d+) (\S+)$} $line -> chain port_name] } {
    incr chains
    set from_net [[$block findBTerm $port_name] getNet]
    set last ""
  } elseif { [regexp {^(\S+) (scan_in\[\d+\]) to (scan_out\[\d+\])$} $line -> name pin_in pin_out] } {
    set slice [$block findInst $name]
    if { ![reaches $from_net [$slice findITerm $pin_in]] } {
      broken_link "to $name/$pin_in"
    }
    if { [regexp {\.stage1\$} $last] } {
      incr sync_ends
    }
    set from_net [[$slice findITerm $pin_out] getNet]
    set last ""
  } elseif { [regexp {^(scan_out\[\d+\]) length \d+$} $line -> port_name] } {
    if { ![port_reaches $from_net [$block findBTerm $port_name]] } {
      broken_link "to $port_name"
    }
    if { [regexp {\.stage1\$} $last] } {
      incr sync_ends
    }
  } elseif { $line != "" } {
    set inst [$block findInst $line]
    if { $inst == "NULL" } {
      miss "scan record names $line, which is not in the design"
      continue
    }
    if { ![reaches $from_net [$inst findITerm SI]] } {
      broken_link "to $line/SI"
    }
    dict set on_chain $line 1
    set from_net [[$inst findITerm QN] getNet]
    set last $line
  }
}

set flops 0
set off_chain 0
foreach inst $cells {
  if { [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] } {
    incr flops
    if { ![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $on_chain [$inst getName]] } {
      incr off_chain
    }
  }
}

if { $chains != $target($level,chains) } {
  miss "$chains scan chains, target $target($level,chains)"
} else {
  pass "$chains scan chains"
}
if { $broken > 0 } {
  miss "$broken scan links not wired as recorded"
} else {
  pass "every scan link wired as recorded"
}
if { $off_chain > 0 } {
  miss "$off_chain of $flops flops not on a chain"
} else {
  pass "all $flops flops on a chain"
}
if { $sync_ends > 0 } {
  miss "$sync_ends chains end on a synchronizer first stage"
} else {
  pass "no chain ends on a synchronizer first stage"
}

# The scan enable reaches every flop through a buffer tree.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_fanout [llength [$enable_net getITerms]]
if { $enable_fanout > 32 } {
  miss "scan_en drives $enable_fanout pins straight from its port"
} else {
  pass "scan_en drives $enable_fanout pins from its port"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if { $misses > 0 } {
  puts "check_floorplan $level: $misses misses"
  exit 1
}
puts "check_floorplan $level: pass"
exit 0
