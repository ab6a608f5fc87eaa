# Permute unit pins

source $::env(PROJECT_HOME)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die xMax] / double($dbu) }]
set height [expr { [$die yMax] / double($dbu) }]
set margin $::env(OUTLINE_MARGIN)
set centre [expr { $width / 2 }]

# List one lane's port word by word, in the lane's own order
proc lane_port { lane } {
  set port {}
  for { set word [expr { 4 * $lane }] } { $word < 4 * $lane + 4 } { incr word } {
    lappend port {*}[bus_bits perm_vs1 [expr { 32 * $word }] [expr { 32 * $word + 31 }]]
    lappend port {*}[bus_bits perm_vs2 [expr { 12 * $word }] [expr { 12 * $word + 11 }]]
    lappend port {*}[bus_bits perm_res [expr { 32 * $word }] [expr { 32 * $word + 31 }]]
  }
  return $port
}

# West and east: lanes 1 and 2, level with the lanes' own pins
place_pin_row [lane_port 1] west [expr { $height / 2 }] [expr { $height - $margin }]
place_pin_row [lane_port 2] east [expr { $height / 2 }] [expr { $height - $margin }]

# North: lane 0 west of the controls, lane 3 east of them
set control [concat perm_valid [bus_bits perm_op 0 1] rst_n scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]
place_pin_row [lane_port 0] north $margin [expr { $centre - 1.5 }]
place_pin_row [lrange $control 0 4] north [expr { $centre - 1.5 }] [expr { $centre - 0.2 }]
place_side_pin clk north $centre
place_pin_row [lrange $control 5 end] north [expr { $centre + 0.2 }] [expr { $centre + 1.5 }]
place_pin_row [lane_port 3] north [expr { $centre + 1.5 }] [expr { $width - $margin }]
