# Lane pins

source $::env(PROJECT_HOME)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die xMax] / double($dbu) }]
set height [expr { [$die yMax] / double($dbu) }]
set margin $::env(OUTLINE_MARGIN)

# Collect port names matching a pattern, bits in order
proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# North: issue controls west of the clock, the rest east of it
set issue [concat [ports_matching iss_*] [ports_matching ldw_*]]
set control [concat rst_n tcm_ld_valid tcm_ld_ready scan_en [ports_matching scan_in*] [ports_matching scan_out*]]
set centre [expr { $width / 2 }]
place_pin_row $issue north $margin [expr { $centre - 1 }]
place_side_pin clk north $centre
place_pin_row $control north [expr { $centre + 1 }] [expr { $width - $margin }]

# South: load and store bits side by side, bit 0 at the west
set data {}
for { set bit 0 } { $bit < 128 } { incr bit } {
  lappend data "tcm_ld_data\[$bit\]" "tcm_st_data\[$bit\]"
}
set half [expr { [llength $data] / 2 }]
place_pin_row [lrange $data 0 [expr { $half - 1 }]] south $margin [expr { $centre - 1 }]
place_side_pin tcm_st_ready south $centre
place_pin_row [lrange $data $half end] south [expr { $centre + 1 }] [expr { $width - $margin }]

# East, upper half: the permute port word by word, from south to north
# The permute unit lists its lane ports in the same order over the same span.
set permute {}
for { set word 0 } { $word < 4 } { incr word } {
  lappend permute {*}[bus_bits perm_vs1 [expr { 32 * $word }] [expr { 32 * $word + 31 }]]
  lappend permute {*}[bus_bits perm_vs2 [expr { 12 * $word }] [expr { 12 * $word + 11 }]]
  lappend permute {*}[bus_bits perm_res [expr { 32 * $word }] [expr { 32 * $word + 31 }]]
}
place_pin_row $permute east [expr { $height / 2 }] [expr { $height - $margin }]
