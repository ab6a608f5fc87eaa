# Setup margin on a level's inputs, by threshold swaps on the routed layout
#
# A level's input budget counts from its own mean clock arrival, but at the
# top the path from the top's port to the level's pin comes on top of it.
# Flat timing measures that part (run F10: 41 to 60 ps on the permute unit's
# scan inputs, which its hold repair had given 200 ps hold cells), so the
# level keeps that much setup slack on the listed inputs. ECO_INPUT_MARGIN
# holds one or more port patterns and then the margin in ps. On each listed
# port whose worst path at the slow corner has less slack than the margin, a
# cell on that path takes the next faster threshold flavour, one cell at a
# time; a swap is kept only if every path through the cell keeps at least
# ECO_INPUT_HOLD_MARGIN of hold slack at the fast corner (the flow's own hold
# margin, HOLD_SLACK_MARGIN, where the level sets none). The flavours share
# their footprints and pin shapes, so no wire moves, and 6_eco is written
# again in place.

# Only levels that set ECO_INPUT_MARGIN take this stage
if { ![info exists ::env(ECO_INPUT_MARGIN)] || [llength $::env(ECO_INPUT_MARGIN)] < 2 } {
  puts "ECO input: not set for this level"
  exit 0
}
set pattern [lrange $::env(ECO_INPUT_MARGIN) 0 end-1]
set margin_ps [lindex $::env(ECO_INPUT_MARGIN) end]
set margin [expr { $margin_ps * 1e-12 }]
set hold_margin_ps $::env(HOLD_SLACK_MARGIN)
if { [info exists ::env(ECO_INPUT_HOLD_MARGIN)] && $::env(ECO_INPUT_HOLD_MARGIN) ne "" } {
  set hold_margin_ps $::env(ECO_INPUT_HOLD_MARGIN)
}
set hold_margin [expr { $hold_margin_ps * 1e-12 }]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_eco.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_eco.spef
set db [ord::get_db]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc worst { scene kind } {
  return [expr { 1e12 * [sta::worst_slack_scene $scene $kind] }]
}

# The next faster flavour of a master within its footprint, or nothing
# HB2xp67 and BUFx2 share their outline and the pin bars that the router puts
# its vias on (A at x 18 to 36 nm, Y at 234 to 252 nm), so a routed
# HB2xp67 that is already SLVT takes the faster BUFx2 without new wires.
# Sign-off's DRC and LVS check the swapped cells.
proc faster_flavour { master } {
  if { $master eq "HB2xp67_ASAP7_75t_SL" } {
    return BUFx2_ASAP7_75t_R
  }
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour] } {
    return ""
  }
  return $base[expr { $flavour eq "R" ? "L" : "SL" }]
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

# Worst setup slack from a port, and the swappable cells on that path: the
# hold-delay cells first (hold repair put them there, and they are the slow
# ones), then the others from the endpoint back
proc port_path { port } {
  set ends [find_timing_paths -from $port -path_delay max -scenes $::slow -group_path_count 1 \
    -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return {}
  }
  set path_end [lindex $ends 0]
  set slack [$path_end slack]
  set endpoint [get_full_name [$path_end pin]]
  set delay_cells {}
  set other_cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if { $inst eq "NULL" || $inst eq "" || [sta::pin_direction $pin] ne "output" } {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if { $db_inst eq "NULL" || [is_clock_cell $db_inst] } {
      continue
    }
    set master [[$db_inst getMaster] getName]
    if { [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL)} $master] || [faster_flavour $master] eq "" } {
      continue
    }
    if { [string match HB* $master] } {
      lappend delay_cells $db_inst
    } else {
      set other_cells [linsert $other_cells 0 $db_inst]
    }
  }
  return [list $slack $endpoint [concat $delay_cells $other_cells]]
}

# Worst hold slack of the paths through a cell at the fast corner
proc cell_hold { db_inst } {
  set pins [get_pins -quiet -of_objects [get_cells [$db_inst getName]] -filter "direction == output"]
  set ends [find_timing_paths -through $pins -path_delay min -scenes $::fast -group_path_count 1 \
    -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

set setup_before [worst $slow max]
set hold_before [worst $fast min]
puts [format "ECO input: before, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast); margin %s ps on %s, hold margin %s ps" \
  $setup_before $hold_before $margin_ps $pattern $hold_margin_ps]
set swapped {}
foreach port [get_ports $pattern] {
  set name [get_full_name $port]
  set tried {}
  while { 1 } {
    set found [port_path $port]
    if { [llength $found] == 0 } {
      puts "ECO input: $name starts no setup path"
      break
    }
    lassign $found slack endpoint cells
    if { $slack >= $margin } {
      puts [format "ECO input: %s to %s, setup slack %.1f ps" $name $endpoint [expr { 1e12 * $slack }]]
      break
    }
    set done 1
    foreach db_inst $cells {
      set master [[$db_inst getMaster] getName]
      if { [list [$db_inst getName] $master] in $tried } {
        continue
      }
      lappend tried [list [$db_inst getName] $master]
      set faster [faster_flavour $master]
      $db_inst swapMaster [$db findMaster $faster]
      set hold [cell_hold $db_inst]
      if { $hold < $hold_margin } {
        $db_inst swapMaster [$db findMaster $master]
        puts [format "ECO input: %s kept as %s, hold slack as %s would be %.1f ps" [$db_inst getName] \
          $master $faster [expr { 1e12 * $hold }]]
        continue
      }
      lappend swapped [$db_inst getName]
      puts [format "ECO input: %s to %s, setup slack %.1f ps, %s %s -> %s, hold slack %.1f ps" $name \
        $endpoint [expr { 1e12 * $slack }] [$db_inst getName] $master $faster [expr { 1e12 * $hold }]]
      set done 0
      break
    }
    if { $done } {
      puts [format "ECO input: %s to %s, setup slack %.1f ps, no cell left to swap" $name $endpoint \
        [expr { 1e12 * $slack }]]
      break
    }
  }
}

set setup_after [worst $slow max]
set hold_after [worst $fast min]
puts [format "ECO input: after, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d swaps" \
  $setup_after $hold_after [llength $swapped]]
if { [llength $swapped] == 0 } {
  exit 0
}
if { $setup_after < min($setup_before, 0) || $hold_after < min($hold_before, 0) } {
  utl::error FLW 995 "ECO input: worst slack fell (setup $setup_before to $setup_after ps, hold\
    $hold_before to $hold_after ps), nothing written"
}

# Write the layout and netlist; the wires and their parasitics are unchanged
set results $::env(RESULTS_DIR)
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
puts "ECO input: wrote $results/6_eco.odb, .def and .v"
