# ============================================================================
# eco_netlist.tcl : flat netlist reader and database net queries
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

# Reads a flat gate netlist as synthesis writes it: one module, instances
# with named connections, buses only as concatenations on macro pins, and
# plain net names. Fills
#   ::netlist_master(INST)   cell name
#   ::netlist_pins(INST)     dict of pin to net, bus pins taken bit by bit
#   ::netlist_driver(NET)    {INST PIN}, or {PORT NAME} for an input port
#   ::netlist_inputs         input port bits
proc read_netlist { path db } {
  set file [open $path]
  set text [read $file]
  close $file

  set ::netlist_inputs {}
  foreach {-> range name} [regexp -all -inline -line {^\s*input\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    if { $range == "" } {
      dict set ::netlist_inputs $name 1
      set ::netlist_driver($name) [list PORT $name]
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for { set bit $low } { $bit <= $high } { incr bit } {
      dict set ::netlist_inputs "$name\[$bit\]" 1
      set ::netlist_driver($name\[$bit\]) [list PORT "$name\[$bit\]"]
    }
  }

  set count 0
  foreach statement [split [string map [list ");\n" "\x01"] $text] "\x01"] {
    set open [string first "(\n" $statement]
    if { $open < 0 } {
      continue
    }
    set line_start [expr { [string last "\n" $statement $open] + 1 }]
    if { ![regexp {^\s*(\w+)\s+\\?(\S+)\s*$} [string range $statement $line_start [expr { $open - 1 }]] -> master name] } {
      continue
    }
    set body [string range $statement $open end]
    set cell [$db findMaster $master]
    if { $cell == "NULL" } {
      continue
    }
    set pins {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set value [string trim $value]
      if { $value == "" } {
        continue
      }
      if { [string index $value 0] == "\{" } {
        set bits [lmap item [split [string trim $value "{} "] ,] { string trim $item }]
        set bit [llength $bits]
        foreach net $bits {
          incr bit -1
          dict set pins "$pin\[$bit\]" $net
        }
      } else {
        dict set pins $pin $value
      }
    }
    set ::netlist_master($name) $master
    set ::netlist_pins($name) $pins
    dict for {pin net} $pins {
      set mterm [$cell findMTerm $pin]
      if { $mterm != "NULL" && [$mterm getIoType] == "OUTPUT" } {
        set ::netlist_driver($net) [list $name $pin]
      }
    }
    incr count
  }
  return $count
}

# Structural class of a netlist net, shared by every netlist read: equal
# classes carry equal functions of the same registers, ports and macro
# outputs.
proc netlist_class { net } {
  if { [info exists ::netlist_class_of($net)] } {
    return $::netlist_class_of($net)
  }
  if { ![info exists ::netlist_driver($net)] } {
    set class undriven:$net
  } else {
    lassign $::netlist_driver($net) name pin
    if { $name == "PORT" } {
      set class port:$pin
    } else {
      set master_name $::netlist_master($name)
      set master [[ord::get_db] findMaster $master_name]
      if { [is_register_cell $master_name] } {
        set class register:[register_key $name]
      } elseif { [is_buffer_cell $master_name] } {
        set class [netlist_class [dict get $::netlist_pins($name) A]]
      } elseif { ![is_logic_cell $master] } {
        set class pin:$name/$pin
      } else {
        set inputs {}
        dict for {cell_pin input} $::netlist_pins($name) {
          if { [[$master findMTerm $cell_pin] getIoType] == "INPUT" } {
            dict set inputs $cell_pin [netlist_class $input]
          }
        }
        set key [gate_key [cell_family $master_name] $pin $inputs]
        if { ![info exists ::netlist_class_by_key($key)] } {
          set ::netlist_class_by_key($key) c[array size ::netlist_class_by_key]
        }
        set class $::netlist_class_by_key($key)
      }
    }
  }
  set ::netlist_class_of($net) $class
  return $class
}

proc forget_netlist { } {
  foreach name {netlist_master netlist_pins netlist_driver netlist_class_of} {
    array unset ::$name
  }
}

# ----------------------------------------------------------------------------
# Names and cell kinds
# ----------------------------------------------------------------------------

# Database names escape the brackets of instance names, netlist names do not.
proc plain_name { name } {
  string map {\\[ [ \\] ]} $name
}

proc database_name { name } {
  string map {[ \\[ ] \\]} $name
}

# A register's name without the suffix that tells its inferred kind, which
# moves when its next-state logic gains or loses an enable or reset.
proc register_key { name } {
  regsub {\$_[A-Z0-9_]+$} [plain_name $name] {} key
  return $key
}

# Cell function without drive strength and threshold voltage
proc cell_family { master_name } {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master_name {} family
  return $family
}

proc is_buffer_cell { master_name } {
  string match BUF* $master_name
}

proc is_register_cell { master_name } {
  expr { [string match DFFHQN* $master_name] || [string match SDFH* $master_name] }
}

proc is_symmetric_family { family } {
  regexp {^(N?AND|N?OR|XN?OR)[0-9]$} $family
}

# ----------------------------------------------------------------------------
# Signals by function
# ----------------------------------------------------------------------------

# Timing repair clones gates and puts buffers and inverter pairs in front
# of loads, so several nets can carry one signal. Nets driven by gates of
# one function on the same signals share a class, named after the first
# such net. Registers, macros, clock gates and ports start classes of
# their own.
proc gate_key { family output inputs } {
  if { [is_symmetric_family $family] } {
    return "$family|$output|[lsort [dict values $inputs]]"
  }
  set pairs {}
  foreach pin [lsort [dict keys $inputs]] {
    lappend pairs $pin=[dict get $inputs $pin]
  }
  return "$family|$output|$pairs"
}

proc is_logic_cell { master } {
  set name [$master getName]
  expr { ![$master isSequential] && ![$master isBlock] && ![string match ICG* $name]
         && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} }
}

proc signal_class { net } {
  set root [root_net $net]
  set name [$root getName]
  if { [info exists ::class_of($name)] } {
    return $::class_of($name)
  }
  set driver [net_driver $root]
  set class $name
  if { $driver != "" && ![string match *dbBTerm* $driver] && [is_logic_cell [[$driver getInst] getMaster]] } {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        dict set inputs [[$iterm getMTerm] getName] [signal_class [$iterm getNet]]
      }
    }
    set key [gate_key [cell_family [[$inst getMaster] getName]] [[$driver getMTerm] getName] $inputs]
    if { [info exists ::class_by_key($key)] } {
      set class $::class_by_key($key)
    } else {
      set ::class_by_key($key) $name
    }
  }
  set ::class_of($name) $class
  return $class
}

# ----------------------------------------------------------------------------
# Database nets
# ----------------------------------------------------------------------------

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_inverter_cell { master_name } {
  expr { [string match INV* $master_name] || [string match CKINV* $master_name] }
}

# Single-input cell that drives a net, with its input net, or empty
proc repeater_of { net } {
  set driver [net_driver $net]
  if { $driver == "" || [string match *dbBTerm* $driver] } {
    return ""
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if { [is_buffer_cell $name] } {
    set kind buffer
  } elseif { [is_inverter_cell $name] } {
    set kind inverter
  } else {
    return ""
  }
  set input [[$inst findITerm A] getNet]
  if { $input == "NULL" } {
    return ""
  }
  list $kind $input
}

# The net behind buffers and inverter pairs: the one that a gate, register,
# macro or port drives with the same value. Timing repair puts both kinds
# of chain in front of loads.
proc root_net { net } {
  set start [$net getName]
  if { [info exists ::root_of($start)] } {
    return $::root_of($start)
  }
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set repeater [repeater_of $net]
    if { $repeater == "" } {
      break
    }
    lassign $repeater kind input
    if { $kind == "buffer" } {
      set net $input
      continue
    }
    set inner $input
    while { [set next [repeater_of $inner]] != "" && [lindex $next 0] == "buffer" } {
      set inner [lindex $next 1]
    }
    if { $next == "" || [lindex $next 0] != "inverter" } {
      break
    }
    set net [lindex $next 1]
  }
  set ::root_of($start) $net
  return $net
}

# Input pins and ports at the ends of a net's tree of buffers and
# inverters, each with the number of inversions on its way
proc tree_loads { net } {
  set loads {}
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets end] net inversions
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] != "INPUT" } {
        lappend loads [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" && [is_buffer_cell $name] } {
        lappend nets [list [$output getNet] $inversions]
      } elseif { $output != "NULL" && [$output getNet] != "NULL" && [is_inverter_cell $name] } {
        lappend nets [list [$output getNet] [expr { 1 - $inversions }]]
      } else {
        lappend loads [list $iterm $inversions]
      }
    }
  }
  return $loads
}

# Centre of an instance pin or a port, in database units
proc pin_centre { term } {
  set box [$term getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
