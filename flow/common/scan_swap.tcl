# ============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ============================================================================

# The platform has no scan_replace that works, so each DFFHQN is rebuilt as
# the SDFH of the same drive and Vt under the same name. Both store the
# complement of D on QN, so the logic is unchanged. SE joins scan_en here,
# SI is joined when the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
           && ![string match ICG* $master_name] \
           && ![string match SDFH* $master_name] } {
      lappend left_plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops"
if { [llength $left_plain] > 0 } {
  utl::error FLW 911 "flops without a scan twin: [join [lrange $left_plain 0 9] {, }]"
}
