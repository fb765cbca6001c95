# ============================================================================
# eco_patch.tcl : copy the changed logic cones into the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_netlist.tcl
load_design eco_0_frozen.odb eco.sdc

set block   [ord::get_db_block]
set db      [ord::get_db]
set out_dir $::env(ECO_DIR)
set reuse   $::env(ECO_REUSE)
interp recursionlimit {} 5000

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

# Cells and net connections of the frozen slice, which the later steps and
# the change count compare with.
remove_fillers

set record [open $out_dir/frozen_cells.txt w]
foreach inst [$block getInsts] {
  puts $record [list [$inst getName] [[$inst getMaster] getName]]
}
close $record

proc net_signature { net } {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  join [lsort $pins] " "
}

# New cells and nets are numbered past those of an earlier ECO, whose
# names the layout keeps.
set ::eco_count 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regexp {^eco_(cell|net)_(\d+)$} [$object getName] -> - number] && $number > $::eco_count } {
    set ::eco_count $number
  }
}

set record [open $out_dir/frozen_nets.txt w]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    puts $record "[$net getName]\t[net_signature $net]"
  }
}
close $record

# ----------------------------------------------------------------------------
# ECO netlist and endpoints
# ----------------------------------------------------------------------------

utl::info FLW 971 "[read_netlist $::env(ECO_NETLIST) $db] cells read from $::env(ECO_NETLIST)"

# Signals of the ECO netlist that frozen nets were proved to carry, and
# endpoints whose frozen net was proved to carry the ECO signal
set file [open $::env(ECO_MATCH)]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    net  { set ::match([lindex $line 1]) [lrange $line 2 3] }
    same { set ::same([lindex $line 1]) 1 }
    signal { set ::signal([lindex $line 1]) [lrange $line 2 4] }
  }
}
close $file
if { !$reuse } {
  array unset ::match
  array unset ::same
}
utl::info FLW 979 "[array size ::match] ECO nets and [array size ::same] endpoints proved in the frozen layout"

# Registers of both designs by name without the kind suffix
set database_registers {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set database_registers [register_key [$inst getName]] $inst
  }
}
set netlist_registers {}
foreach name [array names ::netlist_master] {
  if { [is_register_cell $::netlist_master($name)] } {
    dict set netlist_registers [register_key $name] $name
  }
}
set gone_registers {}
foreach key [dict keys $database_registers] {
  if { ![dict exists $netlist_registers $key] } {
    lappend gone_registers $key
  }
}

# One pattern a line, INSTANCE/PIN with * as the only wildcard, then the
# reason. A bus pin name stands for all its bits. Only pins of registers,
# clock gates and macros are endpoints.
proc glob_of { pattern } {
  string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern
}

set endpoint_patterns {}
set file [open $::env(ECO_ENDPOINTS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lappend endpoint_patterns [lindex $line 0]
}
close $file

set endpoints {}
foreach pattern $endpoint_patterns {
  set slash [string last / $pattern]
  set inst_glob [glob_of [string range $pattern 0 [expr { $slash - 1 }]]]
  set pin_glob  [glob_of [string range $pattern [expr { $slash + 1 }] end]]
  set matched 0
  foreach name [array names ::netlist_master] {
    if { ![string match $inst_glob $name] } {
      continue
    }
    set master [$db findMaster $::netlist_master($name)]
    if { [is_logic_cell $master] } {
      continue
    }
    dict for {pin net} $::netlist_pins($name) {
      regsub {\[\d+\]$} $pin {} bus
      if { ![string match $pin_glob $pin] && ![string match $pin_glob $bus] } {
        continue
      }
      if { [[$master findMTerm $pin] getIoType] != "INPUT" } {
        continue
      }
      dict set endpoints [list $name $pin] 1
      incr matched
    }
  }
  utl::info FLW 972 "endpoint pattern $pattern: $matched pins"
  if { $matched == 0 } {
    utl::error FLW 973 "endpoint pattern $pattern matches no input pin of the ECO netlist"
  }
}

# Every new register's data pin is an endpoint too
set new_registers {}
dict for {key name} $netlist_registers {
  if { ![dict exists $database_registers $key] } {
    lappend new_registers $name
    dict set endpoints [list $name D] 1
  }
}
utl::info FLW 974 "[dict size $endpoints] endpoint pins, [llength $new_registers] new registers, [llength $gone_registers] frozen registers without a partner"
foreach key $gone_registers {
  utl::warn FLW 975 "frozen register $key is not in the ECO netlist and stays as it is"
}

# ----------------------------------------------------------------------------
# Frozen logic by function
# ----------------------------------------------------------------------------

# A gate whose function and input signals equal those of a gate in the
# ECO netlist gives the same signal, so its output is used and nothing is
# copied.
if { $reuse } {
  foreach inst [$block getInsts] {
    if { ![is_logic_cell [$inst getMaster]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        signal_class [$iterm getNet]
      }
    }
  }
  utl::info FLW 976 "[array size ::class_by_key] frozen signals indexed by function"
}

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

set ::new_cells {}
set ::new_nets {}
set ::reused 0
set ::proved 0

proc new_net { } {
  set net [odb::dbNet_create [ord::get_db_block] "eco_net_[incr ::eco_count]"]
  lappend ::new_nets [$net getName]
  return $net
}

# The frozen register of a netlist register, made as a scan flop of the same
# drive and threshold voltage when it is new. Clock, scan enable and scan
# input are joined once the flop has a place.
proc database_register { name } {
  global database_registers
  set key [register_key $name]
  if { [dict exists $database_registers $key] } {
    return [dict get $database_registers $key]
  }
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $::netlist_master($name) -> drive vt] } {
    utl::error FLW 977 "new register $name is a $::netlist_master($name), which has no scan twin"
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $master [database_name $name]]
  [$inst findITerm QN] connect [new_net]
  dict set database_registers $key $inst
  lappend ::new_cells [$inst getName]
  lappend ::new_registers_made $inst
  return $inst
}

# Frozen instance of a macro or clock gate, by name
proc database_instance { name } {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 978 "$name of the ECO netlist is not in the frozen database"
  }
  return $inst
}

# Net that new loads join for a frozen signal. An input port's net keeps
# its port buffer as the only load, so loads go behind that buffer.
proc load_net { net } {
  if { [llength [$net getBTerms]] == 0 } {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer_cell [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The match names a net as the ECO netlist spells it without its escape.
# Netlists with escaped net names (ports of kept modules) set
# ECO_MATCH_ESCAPED, and the flows of netlists without them keep their
# lookups as they were.
set ::match_escaped [expr { [info exists ::env(ECO_MATCH_ESCAPED)] && $::env(ECO_MATCH_ESCAPED) }]
proc match_key { eco_net } {
  expr { $::match_escaped ? [string trimleft $eco_net "\\"] : $eco_net }
}

# Database net, behind buffers, that carries a net of the ECO netlist
proc database_net { eco_net } {
  if { [info exists ::net_of($eco_net)] } {
    return $::net_of($eco_net)
  }
  set block [ord::get_db_block]
  if { ![info exists ::netlist_driver($eco_net)] } {
    utl::error FLW 979 "net $eco_net of the ECO netlist has no driver"
  }
  lassign $::netlist_driver($eco_net) name pin
  if { $name == "PORT" } {
    set net [root_net [[$block findBTerm $pin] getNet]]
    set ::net_of($eco_net) $net
    return $net
  }

  set master_name $::netlist_master($name)
  set master [[ord::get_db] findMaster $master_name]
  if { [is_register_cell $master_name] } {
    set net [[[database_register $name] findITerm QN] getNet]
  } elseif { [$master isBlock] || [string match ICG* $master_name] } {
    set net [root_net [[[database_instance $name] findITerm $pin] getNet]]
  } elseif { [is_buffer_cell $master_name] } {
    set net [database_net [dict get $::netlist_pins($name) A]]
  } elseif { [info exists ::match([match_key $eco_net])] } {
    lassign $::match([match_key $eco_net]) frozen_name inverted
    set net [root_net [$block findNet $frozen_name]]
    if { $inverted } {
      set net [inverse_of $net]
    }
    incr ::proved
  } else {
    set net [copy_gate $name $pin]
  }
  set ::net_of($eco_net) $net
  return $net
}

# A frozen signal's complement, from one new inverter for each signal
proc inverse_of { net } {
  set name [$net getName]
  if { [info exists ::inverse($name)] } {
    return $::inverse($name)
  }
  set master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  set inst [odb::dbInst_create [ord::get_db_block] $master "eco_cell_[incr ::eco_count]"]
  lappend ::new_cells [$inst getName]
  [$inst findITerm A] connect [load_net $net]
  set output [new_net]
  [$inst findITerm Y] connect $output
  set ::class_of([$output getName]) [$output getName]
  set ::inverse($name) $output
  return $output
}

# Output net of a combinational gate of the ECO netlist: a frozen gate of
# the same function on the same inputs, or else a new copy.
proc copy_gate { name pin } {
  set master_name $::netlist_master($name)
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set outputs {}
  dict for {cell_pin eco_net} $::netlist_pins($name) {
    if { [[$master findMTerm $cell_pin] getIoType] == "INPUT" } {
      dict set inputs $cell_pin [database_net $eco_net]
    } else {
      dict set outputs $cell_pin $eco_net
    }
  }

  set classes [dict map {cell_pin net} $inputs { signal_class $net }]
  set key [gate_key [cell_family $master_name] $pin $classes]
  if { $::reuse && [info exists ::class_by_key($key)] } {
    incr ::reused
    return [root_net [[ord::get_db_block] findNet $::class_by_key($key)]]
  }

  set inst [odb::dbInst_create [ord::get_db_block] $master "eco_cell_[incr ::eco_count]"]
  lappend ::new_cells [$inst getName]
  dict for {cell_pin net} $inputs {
    [$inst findITerm $cell_pin] connect [load_net $net]
  }
  set result ""
  dict for {cell_pin eco_net} $outputs {
    set net [new_net]
    [$inst findITerm $cell_pin] connect $net
    set ::net_of($eco_net) $net
    set ::class_of([$net getName]) [$net getName]
    if { $cell_pin == $pin } {
      set result $net
      if { $::reuse } {
        set ::class_by_key($key) [$net getName]
      }
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Redriven module pins
# ----------------------------------------------------------------------------

# A module pin that the change drives anew keeps its module's logic: the
# frozen loads of the net that carries the pin's old signal, or of the first
# nets behind the pin that the layout holds, move to the new signal. Scan
# inputs stay, since the chains are kept. This comes before any other new
# logic is made, so that only frozen loads move, and new logic that reads
# the old signal finds it on the old net with its old driver.
set ::new_registers_made {}
set redriven 0
set ::redrive_dropped {}

# Whether the logic behind a cell, up to a depth, holds a net that a net
# of the ECO netlist was proved to equal: such a net keeps its signal
# through the change, so the cell must keep reading the old one.
proc reaches_proved { inst depth } {
  set cells [list $inst]
  set seen {}
  for { set level 0 } { $level < $depth && [llength $cells] > 0 } { incr level } {
    set next {}
    foreach cell $cells {
      if { ![is_logic_cell [$cell getMaster]] } {
        continue
      }
      foreach output [$cell getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
          continue
        }
        set net [$output getNet]
        if { [info exists ::proved_frozen([$net getName])] } {
          return 1
        }
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![dict exists $seen [[$load getInst] getName]] } {
            dict set seen [[$load getInst] getName] 1
            lappend next [$load getInst]
          }
        }
      }
    }
    set cells $next
  }
  return 0
}

if { [info exists ::env(ECO_REDRIVE)] && $::env(ECO_REDRIVE) != "" } {
  foreach {matched_eco matched_frozen} [array get ::match] {
    set ::proved_frozen([lindex $matched_frozen 0]) 1
  }
  set file [open $::env(ECO_REDRIVE)]
  foreach line [split [read $file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if { [lindex $fields 0] != "redrive" } {
      continue
    }
    lassign $fields - new_net frozen_name inverted
    set pin_name [join [lrange $fields 4 end]]
    set frozen [$block findNet $frozen_name]
    if { $frozen == "NULL" } {
      utl::error FLW 965 "routed net $frozen_name of $pin_name is not in the database"
    }
    set frozen [root_net $frozen]
    # The loads at the ends of the net's buffer tree move, each with its
    # own polarity, so that a buffer in the tree that new logic reads for
    # the old signal keeps it. A load whose logic reaches, within eight
    # cells, a net that a net of the ECO netlist was proved to equal keeps
    # the old signal: the routed slice shares such logic between the
    # module that the pin feeds and others.
    set loads {}
    set kept 0
    foreach load [tree_loads $frozen] {
      lassign $load iterm inversions
      if { [string match *dbBTerm* $iterm] || [[$iterm getMTerm] getName] == "SI" } {
        continue
      }
      if { [reaches_proved [$iterm getInst] 8] } {
        incr kept
        continue
      }
      lappend loads $load
    }
    if { [catch { database_net $new_net } target] } {
      utl::error FLW 968 "new signal $new_net of $pin_name could not be made: $target"
    }
    if { $inverted } {
      set target [inverse_of $target]
    }
    if { [signal_class $target] == [signal_class $frozen] } {
      continue
    }
    foreach load $loads {
      lassign $load iterm inversions
      $iterm disconnect
      $iterm connect [load_net [expr { $inversions ? [inverse_of $target] : $target }]]
    }
    lappend ::redrive_dropped [$frozen getName]
    utl::info FLW 966 "$pin_name: [llength $loads] loads of [$frozen getName]'s tree moved to [$target getName], $kept kept"
    incr redriven
  }
  close $file
  utl::info FLW 967 "$redriven module pins redriven, [llength $::new_cells] cells made"
}

# Map every endpoint first, so that frozen nets that the new logic reads
# are loaded before any old driver is taken away.
set changes {}
set unchanged 0
set record [open $out_dir/eco_endpoints.txt w]
dict for {endpoint -} $endpoints {
  lassign $endpoint name pin
  set master_name $::netlist_master($name)
  if { [is_register_cell $master_name] } {
    set inst [database_register $name]
  } else {
    set inst [database_instance $name]
  }
  set iterm [$inst findITerm $pin]
  set key [expr { [is_register_cell $master_name] ? [register_key $name] : $name }]
  if { [info exists ::same($key/$pin)] } {
    incr unchanged
    continue
  }
  set target [database_net [dict get $::netlist_pins($name) $pin]]
  set net [$iterm getNet]
  if { $net != "NULL" && [signal_class $net] == [signal_class $target] } {
    incr unchanged
    continue
  }
  set root [expr { $net == "NULL" ? "" : [[root_net $net] getName] }]
  dict lappend changes $root [list $iterm $target]
  puts $record [list [[$iterm getInst] getName]/$pin $root [$target getName]]
}
close $record
utl::info FLW 980 "[dict size $endpoints] endpoints: $unchanged unchanged, [llength [concat {*}[dict values $changes]]] to rewire"
utl::info FLW 981 "[llength $::new_cells] cells made, $::reused frozen gates and $::proved proved signals used again"

# ----------------------------------------------------------------------------
# Dirty flag correction
# ----------------------------------------------------------------------------

# Each flag's frozen next state stays and feeds one AO221 in front of its D
# pin, new = old | a[s] & f[w] | b[s] & c[w], where
#   f[w] = fill_dirty & fill_done & !reset & fill_way == w
#   c[w] = f[w] & !(resolve_way == w & (evict | mark_clean))
#   a[s] = fill_set == s & resolve_set != s
#   b[s] = fill_set == s & resolve_set == s
# Copying the ECO cone of every flag would replace the frozen per-flag logic
# one for one, far beyond the change limit.
set ::beside_pin {}
set flag_base ""
set view_base ""
set file [open $::env(ECO_CORRECTION)]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    registers { lassign $line - flag_base sets ways }
    view      { set view_base [lindex $line 1] }
  }
}
close $file

# A net that is high when the named signal bit equals value
proc literal { label value } {
  if { ![info exists ::signal($label)] } {
    utl::error FLW 960 "signal $label is not in $::env(ECO_MATCH)"
  }
  lassign $::signal($label) side name inverted
  if { $side == "frozen" } {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 961 "frozen net $name of $label is not in the database"
    }
    set net [isolated [root_net $net]]
  } else {
    set net [database_net $name]
  }
  if { $inverted == $value } {
    set net [inverse_of $net]
  }
  return $net
}

# Each frozen signal that the correction reads gets one buffer of its own,
# so that the frozen logic on that net sees one more pin and not the load
# of a decoder.
proc isolated { net } {
  set name [$net getName]
  if { ![info exists ::isolated($name)] } {
    set ::isolated($name) [new_gate BUFx2_ASAP7_75t_R A $net]
  }
  return $::isolated($name)
}

proc new_gate { master_name args } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master "eco_cell_[incr ::eco_count]"]
  lappend ::new_cells [$inst getName]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect [load_net $net]
  }
  set output [new_net]
  [$inst findITerm Y] connect $output
  set ::class_of([$output getName]) [$output getName]
  return $output
}

# Three-bit decode of a bus, low or high half
proc decode3 { label low } {
  set lines {}
  for { set value 0 } { $value < 8 } { incr value } {
    set inputs {}
    foreach pin {A B C} bit {2 1 0} {
      lappend inputs $pin [literal $label\[[expr { $low + $bit }]\] [expr { ($value >> $bit) & 1 }]]
    }
    lappend lines [new_gate AND3x1_ASAP7_75t_R {*}$inputs]
  }
  return $lines
}

if { $flag_base != "" } {
  set first_cell [llength $::new_cells]
  set fill_low     [decode3 fill_set 0]
  set fill_high    [decode3 fill_set 3]
  set resolve_low  [decode3 resolve_set 0]
  set resolve_high [decode3 resolve_set 3]
  set fill_ways    [decode3 fill_way 0]
  set resolve_ways [decode3 resolve_way 0]

  set fill_ready [new_gate AND3x1_ASAP7_75t_R A [literal fill_dirty 1] B [literal fill_done 1] C [literal reset 0]]
  set state_write [new_gate OR2x2_ASAP7_75t_R A [literal evict 1] B [literal mark_clean 1]]
  set fill_way_terms {}
  set kept_way_terms {}
  for { set way 0 } { $way < $ways } { incr way } {
    set fill_term [new_gate AND2x2_ASAP7_75t_R A $fill_ready B [lindex $fill_ways $way]]
    set not_written [new_gate NAND2x1_ASAP7_75t_R A $state_write B [lindex $resolve_ways $way]]
    lappend fill_way_terms $fill_term
    lappend kept_way_terms [new_gate AND2x2_ASAP7_75t_R A $fill_term B $not_written]
  }

  set flags 0
  for { set set_index 0 } { $set_index < $sets } { incr set_index } {
    set fill_high_line    [lindex $fill_high [expr { $set_index >> 3 }]]
    set fill_low_line     [lindex $fill_low [expr { $set_index & 7 }]]
    set resolve_high_line [lindex $resolve_high [expr { $set_index >> 3 }]]
    set resolve_low_line  [lindex $resolve_low [expr { $set_index & 7 }]]
    set other_set [new_gate NAND2x1_ASAP7_75t_R A $resolve_high_line B $resolve_low_line]
    set fill_only [new_gate AND3x1_ASAP7_75t_R A $fill_high_line B $fill_low_line C $other_set]
    set fill_same [new_gate AND4x1_ASAP7_75t_R A $fill_high_line B $fill_low_line \
                     C $resolve_high_line D $resolve_low_line]
    for { set way 0 } { $way < $ways } { incr way } {
      set key "$flag_base\[[expr { $set_index * $ways + $way }]\]"
      if { ![dict exists $database_registers $key] } {
        utl::error FLW 962 "flag $key is not in the database"
      }
      set data_pin [[dict get $database_registers $key] findITerm D]
      set old [$data_pin getNet]
      $data_pin disconnect
      set new [new_gate AO221x1_ASAP7_75t_R A1 $fill_only A2 [lindex $fill_way_terms $way] \
                 B1 $fill_same B2 [lindex $kept_way_terms $way] C $old]
      $data_pin connect $new
      dict set ::beside_pin [lindex $::new_cells end] $data_pin
      incr flags
    }
  }
  utl::info FLW 963 "$flags dirty flags corrected with [expr { [llength $::new_cells] - $first_cell }] cells"
}

# Moving the frozen D net of a register behind a new OR term
proc or_in_front { key master_name args } {
  if { ![dict exists $::database_registers $key] } {
    utl::error FLW 962 "flag $key is not in the database"
  }
  set data_pin [[dict get $::database_registers $key] findITerm D]
  set old [$data_pin getNet]
  $data_pin disconnect
  $data_pin connect [new_gate $master_name {*}$args B $old]
  dict set ::beside_pin [lindex $::new_cells end] $data_pin
}

# Bus equality of two signals, one XNOR a bit
proc equal_buses { first second width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits [new_gate XNOR2x1_ASAP7_75t_R A [literal $first\[$bit\] 1] B [literal $second\[$bit\] 1]]
  }
  set low  [new_gate AND3x1_ASAP7_75t_R A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2]]
  set high [new_gate AND3x1_ASAP7_75t_R A [lindex $bits 3] B [lindex $bits 4] C [lindex $bits 5]]
  new_gate AND2x2_ASAP7_75t_R A $low B $high
}

# view[w] = old | fill_dirty & fill_done & fill_set == read_set & fill_way == w
#   & !(resolve_set == read_set & resolve_way == w & (evict | mark_clean))
if { $view_base != "" } {
  set first_cell [llength $::new_cells]
  set same_fill    [equal_buses fill_set read_set 6]
  set same_resolve [equal_buses resolve_set read_set 6]
  set view_ready [new_gate AND3x1_ASAP7_75t_R A [literal fill_dirty 1] B [literal fill_done 1] C $same_fill]
  for { set way 0 } { $way < $ways } { incr way } {
    set kept [new_gate NAND3x1_ASAP7_75t_R A $same_resolve B $state_write C [lindex $resolve_ways $way]]
    or_in_front "$view_base\[$way\]" AO31x2_ASAP7_75t_R A1 $view_ready A2 [lindex $fill_ways $way] A3 $kept
  }
  utl::info FLW 964 "$ways flags of the read view corrected with [expr { [llength $::new_cells] - $first_cell }] cells"
}

# ----------------------------------------------------------------------------
# Rewire endpoints
# ----------------------------------------------------------------------------

# Where every load of an old signal's buffer tree moves to one new signal,
# the tree stays and only its driver changes. Otherwise each endpoint pin
# moves on its own.
set targets {}
dict for {root moves} $changes {
  foreach move $moves {
    dict set targets [[lindex $move 1] getName] 1
  }
}

set dropped [expr { [info exists ::redrive_dropped] ? $::redrive_dropped : {} }]
set swapped_roots 0
set moved_pins 0
dict for {root moves} $changes {
  set pins {}
  set goals {}
  foreach move $moves {
    lassign $move iterm target
    dict set pins $iterm 1
    dict set goals [$target getName] $target
  }
  if { $root != "" && [dict size $goals] == 1 && ![dict exists $targets $root] } {
    set net [$block findNet $root]
    set whole [expr { [llength [$net getBTerms]] == 0 }]
    foreach load [tree_loads $net] {
      lassign $load pin inversions
      if { $inversions || ![dict exists $pins $pin] } {
        set whole 0
        break
      }
    }
    if { $whole } {
      set target [load_net [lindex [dict values $goals] 0]]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $target
        }
      }
      lappend dropped $root
      incr swapped_roots
      continue
    }
  }
  foreach move $moves {
    lassign $move iterm target
    set old [$iterm getNet]
    if { $old != "NULL" } {
      $iterm disconnect
      lappend dropped [$old getName]
    }
    $iterm connect [load_net $target]
    incr moved_pins
  }
}
utl::info FLW 982 "$swapped_roots buffer trees given a new driver, $moved_pins pins moved"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates, buffers and ties whose outputs nothing reads go, and then the
# nets they read, until a register, macro, port or read net is reached.
# Port buffers are kept, since every port has one.
set removed {}
while { [llength $dropped] > 0 } {
  set net [$block findNet [lindex $dropped end]]
  set dropped [lrange $dropped 0 end-1]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set read 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set read 1
      break
    }
    lappend drivers [$iterm getInst]
  }
  if { $read } {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
         || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isDoNotTouch] } {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other == "NULL" } {
        continue
      }
      if { [$iterm isOutputSignal] && $other != $net } {
        foreach load [$other getITerms] {
          if { [$load isInputSignal] } {
            set live 1
          }
        }
        if { [llength [$other getBTerms]] > 0 } {
          set live 1
        }
      } elseif { [$iterm isInputSignal] } {
        lappend inputs [$other getName]
      }
    }
    if { $live } {
      continue
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend dropped {*}$inputs
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 983 "[llength $removed] frozen cells swept"

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, found in
# rounds so that cells joined only to new cells follow their neighbours.
# Clock, scan enable and other nets of high fanout are left out of the mean.
proc mean_of_pins { inst spot fanout_limit } {
  set sum_x 0
  set sum_y 0
  set points 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $fanout_limit } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst } {
        continue
      }
      if { [dict exists $spot $other_inst] } {
        lassign [dict get $spot $other_inst] x y
      } elseif { [$other_inst isPlaced] } {
        lassign [pin_centre $other] x y
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr points
    }
    foreach bterm [$net getBTerms] {
      lassign [pin_centre $bterm] x y
      incr sum_x $x
      incr sum_y $y
      incr points
    }
  }
  if { $points == 0 } {
    return ""
  }
  list [expr { $sum_x / $points }] [expr { $sum_y / $points }]
}

# A correction cell starts at the D pin that it drives, since the frozen
# next-state logic that it takes in is already placed beside the flop.
# New cells that the sweep took out again (an inverter whose loads all
# moved on, say) have no place to get.
set new_insts {}
foreach name $::new_cells {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    lappend new_insts $inst
  }
}
set spot {}
dict for {name pin} $::beside_pin {
  dict set spot [$block findInst $name] [pin_centre $pin]
}
set placed_beside $spot
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $new_insts {
    if { [dict exists $placed_beside $inst] } {
      continue
    }
    set point [mean_of_pins $inst $spot 40]
    if { $point == "" && $round == 29 } {
      set point [mean_of_pins $inst $spot 100000]
    }
    if { $point != "" } {
      dict set spot $inst $point
    }
  }
}

set core [$block getCoreArea]
foreach inst $new_insts {
  if { ![dict exists $spot $inst] } {
    utl::error FLW 984 "[$inst getName] joins no placed pin"
  }
  lassign [dict get $spot $inst] x y
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chains of new registers
# ----------------------------------------------------------------------------

# Clock source of a register clock net: the clock gate or port at the top
# of its buffers and inverters
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "" } {
      return ""
    }
    if { [string match *dbBTerm* $driver] } {
      return port:[$driver getName]
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { [string match ICG* $name] } {
      return icg:[plain_name [$inst getName]]
    }
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc netlist_clock_source { eco_net } {
  lassign $::netlist_driver($eco_net) name pin
  if { $name == "PORT" } {
    return port:$pin
  }
  return icg:$name
}

# Chains as the frozen flow stitched them. A line of a partition's chain
# segment (INSTANCE scan_in[N] to scan_out[N]) is kept in its place.
set chains {}
set file [open $::env(ECO_FROZEN_CHAINS)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^chain (\d+) } $line -> chain] } {
    dict set chains $chain {}
  } elseif { [regexp {^  (\S.*)$} $line -> name] } {
    dict lappend chains $chain $name
  }
}
close $file

set place_in_chain {}
dict for {chain names} $chains {
  foreach name $names {
    dict set place_in_chain $name $chain
  }
}

set source_of {}
set frozen_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $::new_registers_made $inst] < 0 } {
    if { [[$inst findITerm CLK] getNet] == "NULL" } {
      utl::error FLW 969 "frozen register [$inst getName] has no clock net"
    }
    lappend frozen_flops $inst
    dict set source_of $inst [clock_source [[$inst findITerm CLK] getNet]]
  }
}

proc nearest { inst candidates } {
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [inst_centre $other] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# A new flop goes into the chain of the nearest chained flop, right before
# it, and takes over what fed that flop's scan input. The second stage of
# a synchronizer never gets a flop in front of it.
set chained_flops {}
foreach inst $frozen_flops {
  set name [$inst getName]
  if { [dict exists $place_in_chain $name] && ![regexp {\.stage2\$} $name] } {
    lappend chained_flops $inst
  }
}
foreach inst $::new_registers_made {
  set name [register_key [$inst getName]]
  set eco_name [dict get $netlist_registers $name]
  set source [netlist_clock_source [dict get $::netlist_pins($eco_name) CLK]]
  set same_clock {}
  foreach flop $frozen_flops {
    if { [dict get $source_of $flop] == $source } {
      lappend same_clock $flop
    }
  }
  if { [llength $same_clock] == 0 } {
    utl::error FLW 985 "new register $eco_name is clocked by $source, which no frozen register is"
  }
  set sibling [nearest $inst $same_clock]
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]

  set next [nearest $inst $chained_flops]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set scan_input [$next findITerm SI]
  set feed [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $feed
  $scan_input connect [[$inst findITerm QN] getNet]

  set chain [dict get $place_in_chain [$next getName]]
  set names [dict get $chains $chain]
  set at [lsearch -exact $names [$next getName]]
  dict set chains $chain [linsert $names $at [$inst getName]]
  dict set place_in_chain [$inst getName] $chain
  utl::info FLW 986 "[$inst getName]: clock beside [$sibling getName], chain $chain before [$next getName]"
}

set record [open $out_dir/scan_chains.txt w]
dict for {chain names} $chains {
  puts $record "chain $chain scan_in\[$chain\]"
  foreach name $names {
    puts $record "  $name"
  }
  puts $record "scan_out\[$chain\] length [llength [lsearch -all -inline -not $names {* *}]]"
}
close $record

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect

set record [open $out_dir/eco_cells.txt w]
foreach name $::new_cells {
  puts $record "added $name"
}
foreach name $removed {
  puts $record "removed $name"
}
close $record

write_verilog -remove_cells [find_physical_only_masters] $out_dir/patched.v
write_db $::env(RESULTS_DIR)/eco_1_patch.odb
utl::info FLW 987 "patch: [llength $::new_cells] cells added, [llength $removed] removed"
