# Top pins

source $::env(PROJECT_HOME)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

# Find the centre x in um of a port's pins on the partitions, or nothing
proc partition_pin_x { port } {
  set block [ord::get_db_block]
  set positions {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
      lappend positions [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    }
  }
  if { [llength $positions] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$positions] / [llength $positions] }]
}

# South: each TCM data bit straight under its lane pin, handshakes at the centre
set handshake {tcm_ld_valid tcm_ld_ready tcm_st_valid tcm_st_ready}
foreach bterm [$block getBTerms] {
  if { [string match tcm_*_data* [$bterm getName]] } {
    place_side_pin [$bterm getName] south [partition_pin_x [$bterm getName]]
  }
}
place_pin_row $handshake south [expr { $centre - 2 }] [expr { $centre + 2 }]

# North: a port that reaches only partitions lies above their pins, and every
# other one over the regions
set region [lindex [[$block findRegion control] getBoundaries] 0]
set region_left [expr { [$region xMin] / double($dbu) }]
set region_width [expr { [$region getDX] / double($dbu) }]
set own {}
set north {}
set names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach name $names {
  set bterm [$block findBTerm $name]
  if { [$bterm getSigType] in {POWER GROUND} || [string match tcm_* $name] } {
    continue
  }
  set reaches_own 0
  foreach iterm [[$bterm getNet] getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      set reaches_own 1
    }
  }
  set x [partition_pin_x $name]
  if { $reaches_own || $x == "" } {
    lappend own $name
  } else {
    lappend north [list $name $x]
  }
}
set index 0
foreach name $own {
  lappend north [list $name [expr { $region_left + ($index + 0.5) * $region_width / [llength $own] }]]
  incr index
}

# Place them in order, at least two M5 tracks apart
set north [lsort -real -index 1 $north]
set next 0.0
foreach entry $north {
  set along [expr { max([lindex $entry 1], $next) }]
  place_side_pin [lindex $entry 0] north $along
  set next [expr { $along + 0.096 }]
}
puts "Placed [llength $north] pins on the north side, [llength $own] of them over the regions"
