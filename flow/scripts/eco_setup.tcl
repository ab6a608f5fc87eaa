# Setup repair on the routed layout

# Swap threshold flavours of cells on failing paths only. The flavours share
# their footprints and pin shapes, so the routing stays as it is and only the
# masters change. The result is written beside the final layout as 6_eco.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time the routed layout with its extracted parasitics
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "ECO: before, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene max]) }] \
    [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene min]) }]]
}

# Swap thresholds on the failing paths
# Every combinational cell on a failing path at the slow corner takes the
# SLVT flavour of its master, a round at a time. The resizer's own repair
# stopped with a segmentation fault on this extracted database.
set db [ord::get_db]
set swapped 0
for { set round 1 } { $round <= 6 } { incr round } {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.005 -sort_by_slack]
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
      if { $db_inst eq "NULL" } {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if { [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour] } {
        continue
      }

      # Leave the clock tree alone: a faster clock buffer moves the arrival
      # at every register below it, and with it the port registers' skew.
      set clock_cell 0
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
          set clock_cell 1
        }
      }
      if { $clock_cell } {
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
  puts [format "ECO: round %d, %d cells swapped, setup WNS %.1f ps" $round $changed \
    [expr { 1e12 * min(0, [sta::worst_slack_scene [sta::find_scene slow] max]) }]]
  if { $changed == 0 } {
    break
  }
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "ECO: after, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene max]) }] \
    [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene min]) }]]
}
puts "ECO: $swapped cells swapped"

# Write the changed layout and netlist, then extract it again
set results $::env(RESULTS_DIR)
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
file copy -force $results/6_final.sdc $results/6_eco.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
