# Setup repair on the routed layout

# Swap threshold flavours of cells on failing paths only, then give back the
# SLVT cells that no counted path needs. The flavours share their footprints
# and pin shapes, so the routing stays as it is and only the masters change.
# The result is written beside the final layout as 6_eco.
source $::env(SCRIPTS_DIR)/load.tcl

# Load the typical corner as well, for leakage
if { [info exists ::env(TYP_LIB_FILES)] && [lsearch -exact $::env(CORNERS) typ] < 0 } {
  set ::env(CORNERS) "$::env(CORNERS) typ"
}
load_design 6_final.odb 6_final.sdc
set started [clock seconds]

# Time the routed layout with its extracted parasitics
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Time the functional mode
# The flow leaves scan_en free so that the shift paths get hold repair, and
# sign-off holds it constant in each mode. The shift mode runs at 10 ns and
# needs no SLVT, so only the functional paths count here.
set_case_analysis 0 [get_ports scan_en]

set db [ord::get_db]

proc worst { corner kind } {
  return [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind] }]
}

# Time the whole design again after swaps
# Read right after swapMaster, the incremental update gave a worst slack of
# -376 ps on the lane that a report of the paths did not show, so every read
# after a swap starts from fresh delays.
proc update_timing { } {
  sta::delays_invalid
  sta::arrivals_invalid
}

# Return 1 for a cell on a clock net, the tree's dummy loads included
proc is_clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Return 1 for a cell whose threshold flavour the ECO may change
# Clock-tree cells stay as they are: a faster clock buffer moves the arrival
# at every register below it, and with it the port registers' skew.
proc is_swappable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [is_physical_only_master $master] || [$inst isDoNotTouch] } {
    return 0
  }
  if { [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP)} [$master getName]] } {
    return 0
  }
  return [expr { ![is_clock_cell $inst] }]
}

proc report_state { label } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [is_physical_only_master $master] || [regexp {^(TAP|FILL|DECAP)} [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  puts [format "ECO: %s, setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $label \
    [worst slow max] [expr { 1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] }] \
    [worst fast min]]
  puts [format "ECO: %s, SLVT %d of %d cells (%.2f%%)" $label $slvt $cells [expr { 100.0 * $slvt / $cells }]]

  # Take the leakage of the standard cells apart from the macros'
  # The power groups come as total, sequential, combinational, clock, macro
  # and pad, each with internal, switching, leakage and total power.
  if { [sta::find_scene typ] eq "NULL" } {
    puts "ECO: $label, leakage not measured, no typical corner"
    return
  }
  set power [sta::design_power [sta::find_scene typ]]
  set total [lindex $power 2]
  set macro [lindex $power 18]
  puts [format "ECO: %s, leakage at the typical corner %.2f uW in standard cells, %.2f uW in all" $label \
    [expr { 1e6 * ($total - $macro) }] [expr { 1e6 * $total }]]
}

report_state before

# Swap thresholds on the failing paths
# Every combinational cell on a failing path at the slow corner takes the
# SLVT flavour of its master, a round at a time. The resizer's own repair
# stopped with a segmentation fault on this extracted database.
set swapped 0
for { set round 1 } { $round <= 6 } { incr round } {
  set ends [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 0.005 -sort_by_slack]
  if { [llength $ends] == 0 } {
    break
  }
  set changed 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { $inst eq "NULL" || $inst eq "" } {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if { $db_inst eq "NULL" || ![is_swappable $db_inst] } {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour] } {
        continue
      }
      set faster [$db findMaster ${base}SL]
      if { $faster eq "NULL" } {
        continue
      }
      $db_inst swapMaster $faster
      puts "ECO: round $round, [$db_inst getName] $master -> ${base}SL"
      incr changed
    }
  }
  incr swapped $changed
  update_timing
  puts [format "ECO: round %d, %d cells swapped, setup WNS %.1f ps" $round $changed [worst slow max]]
  if { $changed == 0 } {
    break
  }
}
puts "ECO: $swapped cells swapped to SLVT"
report_state "after the swaps"

# Return the worst setup slack through a cell's outputs in ps
proc cell_slack { inst } {
  set slack 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [expr { min($slack, [sta::time_ui_sta [get_property $pin slack_max]]) }]
  }
  return [expr { 1e12 * $slack }]
}

proc checks_met { } {
  return [expr { [sta::max_slew_check_slack] >= 0 && [sta::max_capacitance_check_slack] >= 0 }]
}

# Move cells of one flavour to a slower one where their slack allows
# The cells go in batches, from the largest slack down. After each batch the
# members whose slack fell below the guard go back. A batch that still makes
# the worst setup or hold slack worse than it was, or breaks a slew or
# capacitance limit, goes back whole.
proc slow_down { from to guard batch_size } {
  set db [ord::get_db]
  set candidates {}
  foreach inst [get_cells -filter "ref_name=~*_ASAP7_75t_$from"] {
    set db_inst [sta::sta_to_db_inst $inst]
    if { ![is_swappable $db_inst] } {
      continue
    }
    set slack [cell_slack $inst]
    if { $slack >= $guard } {
      lappend candidates [list $inst $db_inst $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]
  puts "ECO: $from -> $to, [llength $candidates] cells with $guard ps of slack or more"
  set queue {}
  for { set first 0 } { $first < [llength $candidates] } { incr first $batch_size } {
    lappend queue [lrange $candidates $first [expr { $first + $batch_size - 1 }]]
  }

  set setup_before [expr { min([worst slow max], $guard) }]
  set hold_before [worst fast min]
  set checks_before [checks_met]
  set kept 0
  set returned 0
  while { [llength $queue] > 0 } {
    set queue [lassign $queue next]

    # Time the members before the first swap, since a query after each swap
    # would update the timing each time
    set members {}
    foreach candidate $next {
      if { [cell_slack [lindex $candidate 0]] >= $guard } {
        lappend members $candidate
      }
    }
    set batch {}
    foreach candidate $members {
      set db_inst [lindex $candidate 1]
      set master [[$db_inst getMaster] getName]
      set slower [$db findMaster [regsub "_$from\$" $master _$to]]
      if { $slower eq "NULL" } {
        continue
      }
      $db_inst swapMaster $slower
      lappend batch [list {*}$candidate $master]
    }
    if { [llength $batch] == 0 } {
      continue
    }
    update_timing

    # Put back the members that broke the guard
    set broken {}
    set passed {}
    foreach member $batch {
      if { [cell_slack [lindex $member 0]] < $guard } {
        lappend broken $member
      } else {
        lappend passed $member
      }
    }
    foreach member $broken {
      lassign $member inst db_inst slack master
      $db_inst swapMaster [$db findMaster $master]
    }
    update_timing
    incr returned [llength $broken]

    # Put back the rest on a loss of setup, hold, slew or capacitance
    # A batch of 20 cells or more is tried again in two halves.
    set outcome ""
    if { [worst slow max] < $setup_before || [worst fast min] < $hold_before || ($checks_before && ![checks_met]) } {
      foreach member $passed {
        lassign $member inst db_inst slack master
        $db_inst swapMaster [$db findMaster $master]
      }
      update_timing
      if { [llength $passed] >= 20 } {
        set half [expr { [llength $passed] / 2 }]
        set queue [linsert $queue 0 [lrange $passed 0 [expr { $half - 1 }]] [lrange $passed $half end]]
        set outcome ", the rest tried again in halves"
      } else {
        incr returned [llength $passed]
        set outcome ", the rest put back"
      }
    } else {
      incr kept [llength $passed]
    }
    set top_slack [lindex $batch 0 2]
    set top_slack [expr { $top_slack > 1e6 ? "unconstrained" : [format "%.1f ps" $top_slack] }]
    puts [format "ECO: %s -> %s, batch from %s, %d swapped, %d under the guard%s, setup WNS %.1f ps, hold WNS %.1f ps" \
      $from $to $top_slack [llength $batch] [llength $broken] $outcome [worst slow max] [worst fast min]]
  }
  puts "ECO: $from -> $to, $kept cells kept, $returned put back"
  return $kept
}

# Give back the SLVT cells that no counted path needs
# The guard keeps 10 ps of slow-corner setup slack through every cell moved.
# The flow's slack on the released layouts matched sign-off's within 0.1 ps,
# so the guard is there for the later hold and slew steps, which change the
# layout again, and it lies above the 5 ps that the swaps above aim for, so
# the two steps do not undo each other.
set setup_guard 10
report_check_types -max_slew -max_capacitance -scenes [sta::find_scene slow]
set recovered [slow_down SL L $setup_guard 100]

# Move LVT cells with large slack to RVT
# The guard is far above the SLVT one, so that paths without a reserve of
# their own keep room for the spare gates of a metal-only change.
set rvt_guard 150
set slowed [slow_down L R $rvt_guard 2000]
report_check_types -max_slew -max_capacitance -scenes [sta::find_scene slow]
puts "ECO: $recovered cells back from SLVT to LVT, $slowed from LVT to RVT"
report_state after
puts "ECO: [expr { [clock seconds] - $started }] s"

# Write the changed layout and netlist, then extract it again
set results $::env(RESULTS_DIR)
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
file copy -force $results/6_final.sdc $results/6_eco.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
