# B0 top change: two sources naming one register are no bank conflict

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_metal.tcl]

# Return the setup slack of each changed path in ps
proc pair_slack { pairs } {
  set slack {}
  dict for { pair nets } $pairs {
    dict set slack conflict_$pair [eco_slack [dict get $nets loads]]
    if { [dict exists $nets registers] } {
      set register_nets [lmap bit [concat {*}[dict get $nets registers]] { lindex $bit 0 }]
      dict set slack registers_$pair [eco_slack [eco_drivers $register_nets]]
    }
  }
  return $slack
}

# Return the same slacks against the clock period
# The reserve is a set_max_delay through the six conflict nets (flow.sdc). It
# is lifted for this timing and then set again as the layout's constraints
# give it.
proc period_slack { pairs reserve } {
  unset_path_exceptions -setup -through [get_nets u_issue/conflict_*]
  set slack [pair_slack $pairs]
  uplevel #0 $reserve
  return $slack
}

# Read the routed A0 top and its synthesized netlist
# A trial (ECO_TRIAL = 1) takes an unrouted stage instead, times it with
# placement parasitics against the functional constraints alone, wires the
# change without routing it, and writes no database.
set base $::env(ECO_BASE_ODB)
set eco_netlist [file join [file dirname $base] 1_2_yosys.v]
set trial [expr { [info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) }]
if { $trial } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $base
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  eco_load $base
}
set block [ord::get_db_block]
set placement [eco_placement]
set eco_changed {}
set eco_used {}
puts "ECO: A0 top from $base"

# Find the pair conflict nets and the register bits
# Reads 0 to 2 are the operation's sources and read 3 is the store source,
# so only pairs 01, 02 and 12 change. Bits 1 and 0 of a register name its
# bank, and bits 5 to 2 the register within the bank.
set kept u_issue/u_pair_conflict
set pairs {}
foreach pair {01 02 03 12 13 23} {
  lassign [eco_port_net $kept conflict_$pair] conflict inverted
  if { $inverted } {
    utl::error FLW 985 "ECO: conflict_$pair is only there inverted"
  }
  set loads {}
  foreach iterm [$conflict getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }

  # Find copies of the conflict gate
  # Timing repair can clone a gate to split its loads, and the clone's loads
  # must see the change as well. Run F10's top has one on conflict_01.
  set clones [eco_clones [lindex [eco_drivers [list $conflict]] 0]]
  foreach clone $clones {
    set copy_loads 0
    foreach iterm [[$clone getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
        incr copy_loads
      }
    }
    puts "ECO: pair $pair, [[$clone getInst] getName] copies the conflict gate and drives $copy_loads loads on [[$clone getNet] getName]"
  }
  dict set pairs $pair [dict create conflict $conflict loads $loads clones $clones]
}
foreach pair {01 02 12} {
  set registers {}
  foreach read [split $pair {}] {
    set bits {}
    for { set bit 2 } { $bit < 6 } { incr bit } {
      lappend bits [eco_port_net $kept regs\[[expr { 6 * $read + $bit }]\]]
    }
    lappend registers $bits
  }
  dict set pairs $pair registers $registers
  puts "ECO: pair $pair, [[dict get $pairs $pair conflict] getName] with\
    [llength [dict get $pairs $pair loads]] loads, registers on\
    [join [lmap bit [concat {*}$registers] { [lindex $bit 0] getName }] {, }]"
}

# Time the A0 paths through the six conflict nets and the register bits
set slack {}
set report [open $::env(REPORTS_DIR)/eco_b0_top_a0.rpt w]
puts $report "A0 setup slack at the slow corner (ps) through the pair conflict nets"
dict for { pair nets } $pairs {
  dict set slack conflict_$pair a0 [eco_slack [dict get $nets loads]]
  if { [dict exists $nets registers] } {
    set register_nets [lmap bit [concat {*}[dict get $nets registers]] { lindex $bit 0 }]
    dict set slack registers_$pair a0 [eco_slack [eco_drivers $register_nets]]
  }
}
dict for { path figures } $slack {
  puts $report [format "%-13s %8s" $path [dict get $figures a0]]
  puts "ECO: A0 slack, $path [dict get $figures a0] ps"
}
close $report

# Find the reserve in the A0 constraints
# A trial reads the functional constraints, which have no reserve.
set reserve ""
if { !$trial } {
  set sdc [open [file rootname $base].sdc]
  set constraints [read $sdc]
  close $sdc
  if { ![regexp {set_max_delay(?:[^\n]*\\\n)*[^\n]*} $constraints reserve] } {
    utl::error FLW 998 "ECO: no set_max_delay for the conflict reserve in [file rootname $base].sdc"
  }
  regexp {([0-9.]+)\s*$} $reserve -> max_delay
  set reserve_ps [expr { [get_property [get_clocks clk] period] - $max_delay }]
  puts [format "ECO: reserve of %.1f ps on the conflict paths" $reserve_ps]

  # Time the A0 paths against the period
  set a0_period [period_slack $pairs $reserve]
}

# Find the free spares
eco_find_spares

# Build the register comparison of each source pair
# Four XNOR2 compare bits 5 to 2, two NAND2 flag a difference in either
# half, and an OA21 keeps the bank conflict only when the registers differ.
# The gates come from the spare masters placed for this change, which are
# faster than the general spare mix.
set change_masters $::env(SPARE_CENTRE_CELLS)
foreach pair {01 02 12} {
  lassign [dict get $pairs $pair registers] first second
  set equal {}
  foreach bit {2 3 4 5} one $first other $second {
    lassign $one one_net one_inverted
    lassign $other other_net other_inverted
    if { $one_inverted != $other_inverted } {
      set other_net [eco_complement $other_net]
      if { $other_net eq "NULL" } {
        utl::error FLW 986 "ECO: register bit $bit of pair $pair has no net of matching polarity"
      }
    }
    lappend equal [eco_gate XNOR2 [list $one_net $other_net] [eco_net $kept/same_${pair}_$bit] $change_masters]
  }

  # Flag a difference in bits 3 and 2, or in bits 5 and 4
  set differ_low [eco_gate NAND2 [lrange $equal 0 1] [eco_net $kept/differ_${pair}_low] $change_masters]
  set differ_high [eco_gate NAND2 [lrange $equal 2 3] [eco_net $kept/differ_${pair}_high] $change_masters]

  # Move the A0 conflict gate onto its own net and drive the conflict net anew
  set conflict [dict get $pairs $pair conflict]
  set bank [eco_net $kept/bank_conflict_$pair]
  foreach driver [eco_drivers [list $conflict]] {
    eco_connect $driver $bank
  }
  eco_gate OA21 [list $differ_low $differ_high $bank] $conflict $change_masters

  # Do the same for each copy of the conflict gate, with a spare of its own
  set copy 0
  foreach clone [dict get $pairs $pair clones] {
    set copy_net [$clone getNet]
    set copy_bank [eco_net $kept/bank_conflict_${pair}_copy$copy]
    eco_connect $clone $copy_bank
    eco_gate OA21 [list $differ_low $differ_high $copy_bank] $copy_net $change_masters
    incr copy
  }
}

# Count the spare gates
set used {}
foreach inst $eco_used {
  regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind
  dict incr used $kind
}
puts "ECO: [llength $eco_used] spare gates used ([join [lmap {kind number} $used { format "%d %s" $number $kind }] {, }])"
if { [llength $eco_used] > 30 } {
  utl::error FLW 987 "ECO: [llength $eco_used] spare gates, more than 30"
}

# Time a trial with placement parasitics, and stop
if { $trial } {
  estimate_parasitics -placement
  dict for { pair nets } $pairs {
    dict set slack conflict_$pair b0 [eco_slack [dict get $nets loads]]
    if { [dict exists $nets registers] } {
      set register_nets [lmap bit [concat {*}[dict get $nets registers]] { lindex $bit 0 }]
      dict set slack registers_$pair b0 [eco_slack [eco_drivers $register_nets]]
    }
  }
  dict for { path figures } $slack {
    puts [format "ECO trial: slack %-13s %8s %8s" $path [dict get $figures a0] [dict get $figures b0]]
  }
  exit
}

# Route the changed nets, and the held nets that block them
# On run F10's layout the router left an end-of-line conflict on M2 between
# the new wire of bundle[29] and the held wire of _0051_ (the inverted output
# of skid register bit 29), and it cannot move a held net. Routing that net
# again keeps its pins' vias and changes only its own metal.
set release {}
foreach name {_0051_} {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 994 "ECO: net $name to route again is not in the A0 top"
  }
  lappend release $net
}
set routed [eco_route [concat [dict values $eco_changed] $release] $::env(REPORTS_DIR)/eco_b0_top_drc.rpt]

# Check that no cell moved and that the new wires keep above M1
eco_check_placement $placement
set low [eco_low_shapes $routed $::env(MIN_ROUTING_LAYER)]
puts "ECO: $low wire shapes below $::env(MIN_ROUTING_LAYER) on [llength $routed] routed nets"
if { $low > 0 } {
  utl::error FLW 988 "ECO: $low wire shapes below $::env(MIN_ROUTING_LAYER)"
}

# Write the B0 top, then time it from its own parasitics
eco_write $base
set report [open $::env(REPORTS_DIR)/eco_b0_top.rpt w]
puts $report "Setup slack at the slow corner (ps), A0 and B0"
dict for { pair nets } $pairs {
  dict set slack conflict_$pair b0 [eco_slack [dict get $nets loads]]
  if { [dict exists $nets registers] } {
    set register_nets [lmap bit [concat {*}[dict get $nets registers]] { lindex $bit 0 }]
    dict set slack registers_$pair b0 [eco_slack [eco_drivers $register_nets]]
  }
}
dict for { path figures } $slack {
  set line [format "%-13s %8s %8s" $path [dict get $figures a0] [dict get $figures b0]]
  puts $report $line
  puts "ECO: slack $line"
}

# Time the B0 paths against the period
set b0_period [period_slack $pairs $reserve]
puts $report ""
puts $report [format "Setup slack at the slow corner (ps) against the clock period, without the %.1f ps reserve, A0 and B0" \
  $reserve_ps]
dict for { path figure } $a0_period {
  set line [format "%-13s %8s %8s" $path $figure [dict get $b0_period $path]]
  puts $report $line
  puts "ECO: slack against the period $line"
}
puts $report "Spare gates used: [llength $eco_used]"
foreach inst $eco_used {
  puts $report "  [$inst getName]"
}
close $report
