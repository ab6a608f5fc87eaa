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

set setup_after [worst slow max]
set hold_after [worst fast min]
puts [format "ECO hold: after, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d cells swapped" \
  $setup_after $hold_after [llength $swapped]]
report_checks -path_delay min -scene fast -group_path_count 5 -format end
if { [llength $swapped] == 0 } {
  exit 0
}
if { $setup_after < min($setup_before, 0) } {
  utl::error FLW 993 "ECO hold: setup WNS fell from $setup_before to $setup_after ps, nothing written"
}

# Write the layout and netlist; the wires and their parasitics are unchanged
set results $::env(RESULTS_DIR)
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
puts "ECO hold: wrote $results/6_eco.odb, .def and .v"
