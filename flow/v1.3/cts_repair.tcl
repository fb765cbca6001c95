# ============================================================================
# cts_repair.tcl : slice tree repair, with the SRAM clock buffers at BUFx8
# ============================================================================

source [file dirname [info script]]/../common/cts_repair.tcl

# Each SRAM clock buffer copies the size of the nearest leaf buffer. In the
# 1.3 slice that was BUFx12, and the three in the top rows beside the data
# macros took the static drop of VDD to 0.58 % against the slice's 0.5 %;
# the released slice, with BUFx8 there, dropped 0.43 %. They are set to
# BUFx8 of the same threshold voltage, which fits in the place of BUFx12.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sram_clock_buffer_* [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^BUFx(12|16)f?(_ASAP7_75t_.*)$} $master -> size flavour] } {
    replace_cell [$inst getName] "BUFx8$flavour"
    incr resized
  }
}
utl::info FLW 996 "$resized SRAM clock buffers set to BUFx8"
detailed_placement
check_placement
