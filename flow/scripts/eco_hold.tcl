# Hold repair on the routed layout by threshold swaps

# Only levels that set ECO_HOLD_SWAPS take this stage
if { ![info exists ::env(ECO_HOLD_SWAPS)] || $::env(ECO_HOLD_SWAPS) != 1 } {
  puts "ECO hold: not set for this level"
  exit 0
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_eco.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_eco.spef
set db [ord::get_db]
set block [ord::get_db_block]

# Time the functional mode
# The flow leaves scan_en free so that the shift paths get hold repair, and
# sign-off holds it constant in both modes, so its own paths are not repaired.
set_case_analysis 0 [get_ports scan_en]

proc worst { scene kind } {
  return [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $kind] }]
}

proc failing_paths { } {
  return [find_timing_paths -path_delay min -scene fast -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
}

# A master one threshold step slower or faster within its footprint
proc flavour_step { master direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour] } {
    return ""
  }
  set ladder {SL L R}
  set index [expr { [lsearch -exact $ladder $flavour] + ($direction eq "slower" ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $ladder] } {
    return ""
  }
  return $base[lindex $ladder $index]
}

proc is_clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

set setup_before [worst slow max]
set hold_before [worst fast min]
puts [format "ECO hold: before, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_before $hold_before]
set swapped {}

# Slow the data path of each failing endpoint one step a round
# Footprints and pin shapes are shared between thresholds, so no wire moves.
for { set round 1 } { $round <= 3 } { incr round } {
  set paths [failing_paths]
  if { [llength $paths] == 0 } {
    break
  }
  set changed 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { $inst eq "NULL" || $inst eq "" } {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if { $db_inst eq "NULL" || [is_clock_cell $db_inst] } {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if { [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL)} $master] } {
        continue
      }
      set slower [flavour_step $master slower]
      if { $slower eq "" || [lsearch -exact $swapped [$db_inst getName]] >= 0 } {
        continue
      }
      $db_inst swapMaster [$db findMaster $slower]
      lappend swapped [$db_inst getName]
      puts "ECO hold: round $round, [$db_inst getName] $master -> $slower"
      incr changed
    }
  }
  puts [format "ECO hold: round %d, %d cells slowed, hold WNS %.1f ps" $round $changed [worst fast min]]
  if { $changed == 0 } {
    break
  }
}

# Speed up the clock of a partition whose inputs still miss hold
# Its pin buffer drives that partition alone, so an earlier edge there moves
# only its own paths. The swap is kept only if no other path gets worse than
# the worst slack before it.
# The partitions are listed first, since a swap makes the paths found stale.
set partitions {}
foreach path_end [failing_paths] {
  set inst [[$path_end pin] instance]
  if { $inst eq "NULL" || $inst eq "" } {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if { $db_inst ne "NULL" && [[$db_inst getMaster] isBlock] && [lsearch -exact $partitions $db_inst] < 0 } {
    lappend partitions $db_inst
  }
}
foreach db_inst $partitions {
  set clock_net [[$db_inst findITerm clk] getNet]
  set driver [$clock_net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  set faster [flavour_step $master faster]
  if { $faster eq "" || [lsearch -exact $swapped [$buffer getName]] >= 0 } {
    continue
  }
  set setup_worst [worst slow max]
  set hold_worst [worst fast min]
  $buffer swapMaster [$db findMaster $faster]
  if { [worst slow max] < min($setup_worst, 0) || [worst fast min] < $hold_worst } {
    $buffer swapMaster [$db findMaster $master]
    puts "ECO hold: [$buffer getName] on [$db_inst getName]/clk kept as $master"
    continue
  }
  lappend swapped [$buffer getName]
  puts "ECO hold: [$buffer getName] on [$db_inst getName]/clk $master -> $faster"
}

# Put a hold-delay cell ahead of each endpoint that still misses hold
# Swaps leave paths that have no cell to slow, such as a top port's input
# buffer straight into a partition's scan input (run RL2: the top's
# scan_in[9] into lane 0's scan_in[6], -20.5 ps at the fast corner after the
# detailed route, after 24 ps at the global route). The cell is chosen from
# the delay that the endpoint lacks up to ECO_HOLD_TARGET ps, from the fast
# corner's delays of the kit's hold-delay cells at a light load (12 to 36 ps),
# and placed at the endpoint's pin. Its two nets have no wires yet: the slew
# ECO, which runs next, legalizes the cell and routes them.
set target [expr { [info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 10.0 }]
set delays { HB1xp67 12 HB2xp67 19 HB3xp67 26 HB4xp67 33 }
set inserted 0
foreach path_end [find_timing_paths -path_delay min -scene fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr { $target * 1e-12 }] -sort_by_slack] {
  set pin [$path_end pin]
  set lacking [expr { $target - 1e12 * [$path_end slack] }]
  set cell HB4xp67
  foreach { name delay } $delays {
    if { $delay >= $lacking } {
      set cell $name
      break
    }
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" } {
    puts "ECO hold: [get_full_name $pin] misses hold by [format %.1f [expr { -1e12 * [$path_end slack] }]] ps and is a port, left as it is"
    continue
  }
  set net [$iterm getNet]
  set name "hold_eco_$inserted"
  set delay_cell [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] $name]
  lassign [$iterm getAvgXY] found x y
  $delay_cell setLocation $x $y
  $delay_cell setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  $iterm connect $new_net
  [$delay_cell findITerm A] connect $net
  [$delay_cell findITerm Y] connect $new_net
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend swapped $name
  incr inserted
  puts [format "ECO hold: %s lacks %.1f ps of hold, %s (%s) put at its pin" [get_full_name $pin] $lacking $name $cell]
}
if { $inserted > 0 } {
  puts "ECO hold: $inserted hold-delay cells put in, to be legalized and routed by the slew ECO"
}

set setup_after [worst slow max]
set hold_after [worst fast min]
puts [format "ECO hold: after, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d cells changed" \
  $setup_after $hold_after [llength $swapped]]
report_checks -path_delay min -scene fast -group_path_count 5 -format end
if { [llength $swapped] == 0 } {
  exit 0
}
if { $inserted == 0 && $setup_after < min($setup_before, 0) } {
  utl::error FLW 993 "ECO hold: setup WNS fell from $setup_before to $setup_after ps, nothing written"
}

# Write the layout and netlist; the wires and their parasitics are unchanged
# but for the nets of the hold-delay cells
set results $::env(RESULTS_DIR)
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
puts "ECO hold: wrote $results/6_eco.odb, .def and .v"
