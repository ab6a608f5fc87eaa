# B0 lane change: narrowing rounds half to even

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_metal.tcl]

# Read the routed A0 lane and its synthesized netlist
set base $::env(ECO_BASE_ODB)
set eco_netlist [file join [file dirname $base] 1_2_yosys.v]
eco_load $base
set block [ord::get_db_block]
set placement [eco_placement]
set eco_changed {}
set eco_used {}
puts "ECO: A0 lane from $base"

# Find the rounding module's nets
# Synthesis wired sum bit 16 straight through the kept module, so its output
# net is the sum net in A0, and the round loads come from the synthesized
# netlist. Each accumulator bit is taken in both polarities where A0 has
# them: the flow removed some of the inverters behind the flops' QN.
set kept u_dot/u_narrow.u_round
set elements {}
for { set element 0 } { $element < 4 } { incr element } {
  lassign [eco_port_net $kept sum_bit16\[$element\]] sum inverted
  if { $inverted } {
    utl::error FLW 980 "ECO: sum bit 16 of element $element is only there inverted"
  }
  set loads [eco_port_loads $kept result_bit0\[$element\]]
  foreach load $loads {
    if { [$load getNet] ne $sum } {
      utl::error FLW 981 "ECO: round load [[$load getInst] getName] is not on [$sum getName]"
    }
  }
  set set_nets {}
  set clear_nets {}
  for { set bit 0 } { $bit < 16 } { incr bit } {
    lassign [eco_port_net $kept accumulator_low\[[expr { 16 * $element + $bit }]\]] net inverted
    set other [eco_complement $net]
    if { $inverted } {
      lappend set_nets $other
      lappend clear_nets $net
    } else {
      lappend set_nets $net
      lappend clear_nets $other
    }
  }
  set both [llength [lsearch -all -not -exact $set_nets NULL]]
  puts "ECO: element $element, sum on [$sum getName], [llength $loads] round load,\
    $both of 16 bits with a net that is high when set"
  dict set elements $element [dict create sum $sum loads $loads set $set_nets clear $clear_nets]
}

# Time the A0 paths through the round loads and the accumulator bits
set slack {}
set report [open $::env(REPORTS_DIR)/eco_b0_lane_a0.rpt w]
puts $report "A0 setup slack at the slow corner (ps) through the round loads and the accumulator bits"
dict for { element nets } $elements {
  set bit_nets [lsearch -all -inline -not -exact [concat [dict get $nets set] [dict get $nets clear]] NULL]
  dict set slack round_$element a0 [eco_slack [dict get $nets loads]]
  dict set slack bits_$element a0 [eco_slack [eco_drivers $bit_nets]]
}
dict for { path figures } $slack {
  puts $report [format "%-10s %8s" $path [dict get $figures a0]]
  puts "ECO: A0 slack, $path [dict get $figures a0] ps"
}
close $report

# Find the free spares
eco_find_spares

# Build the exact-half test and the new round bit of each element
# Bits 14 to 0 are zero when every NOR4 over bits in the set polarity and
# every bit in the clear polarity is high. Bits in the set polarity go to a
# NOR4 in fours, and any left over take their clear polarity. The tests are
# ANDed down to three for a NAND3, which is high when a low bit is set, and
# the round bit is sum bit 16 AND (bit 15 clear OR a low bit set).
dict for { element nets } $elements {
  set set_nets [dict get $nets set]
  set clear_nets [dict get $nets clear]
  set tests {}
  set high_when_set {}
  for { set bit 0 } { $bit < 15 } { incr bit } {
    if { [lindex $set_nets $bit] ne "NULL" } {
      lappend high_when_set $bit
    } else {
      lappend tests [lindex $clear_nets $bit]
    }
  }
  set grouped [expr { [llength $high_when_set] / 4 * 4 }]
  set groups {}
  for { set index 0 } { $index < $grouped } { incr index 4 } {
    lappend groups [lmap bit [lrange $high_when_set $index [expr { $index + 3 }]] { lindex $set_nets $bit }]
  }
  set short {}
  foreach bit [lrange $high_when_set $grouped end] {
    if { [lindex $clear_nets $bit] ne "NULL" } {
      lappend tests [lindex $clear_nets $bit]
    } else {
      lappend short [lindex $set_nets $bit]
    }
  }
  if { [llength $short] > 0 } {
    lappend groups $short
  }
  set count 0

  # Test the bits in the set polarity
  foreach group $groups {
    lappend tests [eco_gate NOR4 $group [eco_net $kept/zero_${element}_[incr count]]]
  }

  # AND the tests down to three
  while { [llength $tests] > 3 } {
    set kind [expr { [llength $tests] >= 5 && [eco_free AND4] > 0 ? "AND4" : "AND2" }]
    set width [string index $kind end]
    set inputs [lrange $tests 0 [expr { $width - 1 }]]
    set tests [lrange $tests $width end]
    lappend tests [eco_gate $kind $inputs [eco_net $kept/zero_${element}_[incr count]]]
  }

  # Flag a set low bit
  set low_set [eco_gate NAND3 $tests [eco_net $kept/low_set_$element]]

  # Move the round loads to the new round bit
  set clear_15 [lindex $clear_nets 15]
  if { $clear_15 eq "NULL" } {
    utl::error FLW 982 "ECO: bit 15 of element $element has no net that is high when clear"
  }
  set result [eco_net $kept/result_bit0_$element]
  foreach load [dict get $nets loads] {
    eco_connect $load $result
  }
  eco_gate OA21 [list $clear_15 $low_set [dict get $nets sum]] $result
  puts "ECO: element $element uses [expr { $count + 2 }] spare gates"
}

# Count the spare gates
set used {}
foreach inst $eco_used {
  regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind
  dict incr used $kind
}
puts "ECO: [llength $eco_used] spare gates used ([join [lmap {kind number} $used { format "%d %s" $number $kind }] {, }])"
if { [llength $eco_used] > 30 } {
  utl::error FLW 983 "ECO: [llength $eco_used] spare gates, more than 30"
}

# Route the changed nets
set routed [eco_route [dict values $eco_changed] $::env(REPORTS_DIR)/eco_b0_lane_drc.rpt]

# Check that no cell moved and that the new wires keep above M1
eco_check_placement $placement
set low [eco_low_shapes $routed $::env(MIN_ROUTING_LAYER)]
puts "ECO: $low wire shapes below $::env(MIN_ROUTING_LAYER) on [llength $routed] routed nets"
if { $low > 0 } {
  utl::error FLW 984 "ECO: $low wire shapes below $::env(MIN_ROUTING_LAYER)"
}

# Write the B0 lane, then time it from its own parasitics
eco_write $base
set report [open $::env(REPORTS_DIR)/eco_b0_lane.rpt w]
puts $report "Setup slack at the slow corner (ps), A0 and B0"
dict for { element nets } $elements {
  set bit_nets [lsearch -all -inline -not -exact [concat [dict get $nets set] [dict get $nets clear]] NULL]
  dict set slack round_$element b0 [eco_slack [dict get $nets loads]]
  dict set slack bits_$element b0 [eco_slack [eco_drivers $bit_nets]]
}
dict for { path figures } $slack {
  set line [format "%-10s %8s %8s" $path [dict get $figures a0] [dict get $figures b0]]
  puts $report $line
  puts "ECO: slack $line"
}
puts $report "Spare gates used: [llength $eco_used]"
foreach inst $eco_used {
  puts $report "  [$inst getName]"
}
close $report
