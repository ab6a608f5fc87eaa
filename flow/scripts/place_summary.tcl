# Placed design summary

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]

# Format a box in um
proc box_um { box } {
  global dbu
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}

# Count cells, area and threshold flavours
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros [format {{"name": "%s", "master": "%s", "orientation": "%s", "box": %s}} \
      [string map {\\ {}} [$inst getName]] [$master getName] [$inst getOrient] [box_um [$inst getBBox]]]
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
set slvt_share [expr { 100.0 * $slvt / max($cells, 1) }]

# Find the side of the die that each pin lies on
proc pin_side { bterm } {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list [expr { [$die yMax] - $y }] north [expr { $y - [$die yMin] }] south \
    [expr { [$die xMax] - $x }] east [expr { $x - [$die xMin] }] west]
  set best [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
  return $best
}

# Group the pins by port name and side
set groups [dict create]
set scan_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  regsub {\[[0-9]+\]$} [$bterm getName] {} group
  if { [string match scan_* $group] } {
    incr scan_ports
  }
  if { [llength [$bterm getBPins]] == 0 } {
    dict incr groups "$group unplaced"
  } else {
    dict incr groups "$group [pin_side $bterm]"
  }
}
set pin_groups {}
dict for {key count} $groups {
  lappend pin_groups [format {{"port": "%s", "side": "%s", "pins": %d}} {*}$key $count]
}

# List placement blockages and routing obstructions
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [format {{"kind": "placement", "max_density": %.0f, "box": %s}} \
    [$blockage getMaxDensity] [box_um [$blockage getBBox]]]
}
foreach obstruction [$block getObstructions] {
  lappend keepouts [format {{"kind": "routing", "layer": "%s", "box": %s}} \
    [[[$obstruction getBBox] getTechLayer] getName] [box_um [$obstruction getBBox]]]
}

# List the placement regions and how many cells each holds
set regions {}
foreach region [$block getRegions] {
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
  }
  foreach boundary [$region getBoundaries] {
    lappend regions [format {{"name": "%s", "type": "%s", "cells": %d, "box": %s}} \
      [$region getName] [$region getRegionType] $members [box_um $boundary]]
  }
}

# Time the slow corner
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set wns [expr { min(0.0, [sta::worst_slack_scene $slow max]) * 1e12 }]
set tns [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e12 }]
set worst_setup [expr { [sta::worst_slack_scene $slow max] * 1e12 }]
set worst_hold [expr { [sta::worst_slack_scene $fast min] * 1e12 }]
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock > $::env(REPORTS_DIR)/3_place_worst_setup.rpt

# Add up the run time of every stage so far
set runtime 0.0
foreach log [glob -nocomplain $::env(LOG_DIR)/\[123\]_*.log] {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if { [regexp {Elapsed time: (?:([0-9]+):)?([0-9]+):([0-9.]+)} $line -> hours minutes seconds] } {
      if { $hours == "" } {
        set hours 0
      }
      set runtime [expr { $runtime + 3600 * $hours + 60 * $minutes + $seconds }]
    }
  }
  close $file
}

set summary [open $::env(SUMMARY_FILE) w]
puts $summary "{"
puts $summary "  \"design\": \"$::env(DESIGN_NAME)\","
puts $summary "  \"stage\": \"3_place\","
puts $summary "  \"die_um\": [box_um $die],"
puts $summary "  \"core_um\": [box_um $core],"
puts $summary [format {  "utilization_pct": %.1f,} $utilization]
puts $summary [format {  "cells": %d,} $cells]
puts $summary [format {  "cell_area_um2": %.1f,} $cell_area]
puts $summary [format {  "slvt_pct": %.1f,} $slvt_share]
puts $summary [format {  "setup_wns_slow_ps": %.1f,} $wns]
puts $summary [format {  "setup_tns_slow_ps": %.1f,} $tns]
puts $summary [format {  "setup_worst_slack_slow_ps": %.1f,} $worst_setup]
puts $summary [format {  "hold_worst_slack_fast_ps": %.1f,} $worst_hold]
puts $summary [format {  "runtime_s": %.0f,} $runtime]
puts $summary "  \"max_routing_layer\": \"$::env(MAX_ROUTING_LAYER)\","
puts $summary "  \"scan_ports\": $scan_ports,"
puts $summary "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $summary "  \"keepouts\": \[\n    [join $keepouts ",\n    "]\n  \],"
puts $summary "  \"regions\": \[\n    [join $regions ",\n    "]\n  \],"
puts $summary "  \"pins\": \[\n    [join $pin_groups ",\n    "]\n  \]"
puts $summary "}"
close $summary

puts [format "Placed %s: WNS %.1f ps, TNS %.1f ps, %d cells, utilization %.1f%%, SLVT %.1f%%, %.0f s" \
  $::env(DESIGN_NAME) $wns $tns $cells $utilization $slvt_share $runtime]
