# ============================================================================
# place_repair.tcl : setup repair of the legal placement
# ============================================================================

# Setup is repaired here and hold after the clock tree, where the clocks
# are real. The stock detailed placement step reads no barred cells, so
# they are set here.
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# Timing repair may take out a port's buffer, or fold an inverter pair at
# a port into logic, which leaves the port on a logic pin. Each signal port
# gets a buffer of its own that is kept from here on.
proc port_nets { } {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc keep_port_buffers { } {
  set kept 0
  foreach net [port_nets] {
    foreach iterm [$net getITerms] {
      if { [is_buffer [$iterm getInst]] } {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  return $kept
}

utl::info FLW 950 "[keep_port_buffers] port buffers kept before repair"

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# A port whose net meets anything but a buffer gets a new one next to it
set added 0
foreach net [port_nets] {
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if { ![is_buffer [$iterm getInst]] } {
      set unbuffered 1
    }
  }
  if { $unbuffered } {
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
}
utl::info FLW 951 "$added ports buffered again, [keep_port_buffers] port buffers kept"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
