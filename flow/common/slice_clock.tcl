# ============================================================================
# slice_clock.tcl : clock arrival at registers and at the slices
# ============================================================================

# Mean of early and late arrival of the rising edge at a pin, in ps.
proc arrival { corner pin } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc spread { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set mean [expr { $sum / max(1, [llength $values]) }]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Registers on paths to and from the ports of this level, or at the top,
# to and from the slices' pins: found through up to eight levels of logic
# on either side, and returned as clock pins.
proc registers_near { nets forward } {
  set found {}
  set seen {}
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen $net] || [$net getSigType] == "CLOCK" } {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] || [$iterm isOutputSignal] == $forward } {
          continue
        }
        if { [string match SDFH* [$master getName]] } {
          if { [$iterm getMTerm] != [$master findMTerm SE] } {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] == $forward && [$other getNet] != "NULL" \
                 && [$other getSigType] == "SIGNAL" } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lmap name [dict keys $found] { get_pins $name/CLK }]
}

proc slice_nets { slice direction } {
  set nets {}
  foreach iterm [$slice getITerms] {
    if { [$iterm getIoType] == $direction && [$iterm getSigType] == "SIGNAL" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# At the top each slice's registers are clocked at its pin plus the
# insertion delay that its timing view of the corner gives. The view's
# tables run over the clock's slew at the pin, and the registers' mean is
# taken midway between the earliest and the latest tree path.
proc view_insertion { corner slew } {
  set view [open $::env(SLICE_VIEWS_DIR)/l2p_slice_$corner.lib]
  set text [read $view]
  close $view
  set insertion 0.0
  foreach side {min max} {
    set table_pattern [string map [list @SIDE@ $side] \
      {timing_type : @SIDE@_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if { ![regexp $table_pattern $text -> template values]
         || ![regexp [string map [list @NAME@ $template] {lu_table_template\(@NAME@\) \{[^\}]*index_1\("([^"]+)"\)}] \
                $text -> index] } {
      utl::error FLW 950 "no ${side}_clock_tree_path table in the $corner view"
    }
    set index  [split $index ,]
    set values [split $values ,]
    set at [lindex $values end]
    for { set i 1 } { $i < [llength $index] } { incr i } {
      set low [lindex $index [expr { $i - 1 }]]
      set high [lindex $index $i]
      if { $slew <= $high } {
        set share [expr { ($slew - $low) / ($high - $low) }]
        set at [expr { [lindex $values [expr { $i - 1 }]] * (1 - $share) + [lindex $values $i] * $share }]
        break
      }
    }
    set insertion [expr { $insertion + $at / 2.0 }]
  }
  return $insertion
}

# Clock arrival at a slice's registers less the mean of the top registers
# next to its pins, in ps
proc slice_skew { slice corner neighbours } {
  set clock_pin [get_pins [$slice getName]/clk]
  set slew [get_property $clock_pin slew_max]
  set slice_clock [expr { [arrival $corner $clock_pin] + [view_insertion $corner $slew] }]
  lassign [spread [lmap pin $neighbours { arrival $corner $pin }]] low mean high
  return [expr { $slice_clock - $mean }]
}

# Puts BUFx4 cells in front of each slice's clock pin, as many as bring its
# registers nearest the target (ps) after the clock of its neighbours at
# SS, at the given delay a buffer, three at most.
proc delay_slice_clocks { slices target step } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach slice $slices {
    set near [concat [registers_near [slice_nets $slice OUTPUT] 1] [registers_near [slice_nets $slice INPUT] 0]]
    set box [[$slice findITerm clk] getBBox]
    set x [expr { double([$box xMin]) / $dbu - 2.0 }]
    set y [expr { double([$box yMin]) / $dbu }]
    set skew [slice_skew $slice slow $near]
    set count [expr { max(0, min(3, round(($target - $skew) / $step))) }]
    for { set added 0 } { $added < $count } { incr added } {
      insert_buffer -load_pins [list [$slice getName]/clk] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name slice_clock_delay -net_name slice_clock_delay -location [list $x $y]
    }
    utl::info FLW 960 [format "%s: registers %.1f ps from their neighbours at SS, %d delay buffers" \
      [$slice getName] $skew $count]
  }
}
