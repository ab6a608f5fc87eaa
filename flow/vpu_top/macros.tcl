# Top partition row, keep-out and regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Place the row from west to east with 12 um channels
# A partition's M5 pins (north, south) and M6 pins (east, west) fall on the
# top's tracks only where the partition is placed. The row sits at 8.64 um,
# where rows (0.27) and M6 tracks (0.064) meet, and each x is the largest one
# up to the channel that keeps the site grid and puts M5 pins on tracks.
set row_y 8640
set channel [expr { round($::env(OUTLINE_CHANNEL) * $dbu) }]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr { [lindex [$m5_grid getGridX] 1] - $m5_origin }]
set mirrored {u_lane2 u_lane3}

set x [$core xMin]
foreach name $::env(OUTLINE_PARTITIONS) {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set orientation [expr { $name in $mirrored ? "MY" : "R0" }]
  while { 1 } {
    set offset [expr { ($x - [$core xMin]) % $site_width }]
    set x [expr { $x - $offset }]
    if { $orientation == "R0" } {
      set pin_offset [expr { $x % $m5_pitch }]
    } else {
      set pin_offset [expr { ($x + $width - 2 * $m5_origin) % $m5_pitch }]
    }
    if { $pin_offset == 0 } {
      break
    }
    set x [expr { $x - $site_width }]
  }
  place_macro -macro_name $name -location [list [expr { $x / double($dbu) }] [expr { $row_y / double($dbu) }]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Partition %s at %.3f %.3f %s" $name [expr { $x / double($dbu) }] [expr { $row_y / double($dbu) }] $orientation]
  set x [expr { $x + $width + $channel }]
}

# Keep out 20 x 20 um with a 2 um halo, centred at 35% of the width and 75% of
# the height: no cells, no taps and no M1 to M4 shapes
set half_size [expr { 12 * $dbu }]
set centre_x [expr { round(0.35 * [$die xMax]) }]
set centre_y [expr { round(0.75 * [$die yMax]) }]
set keepout [list [expr { $centre_x - $half_size }] [expr { $centre_y - $half_size }] \
  [expr { $centre_x + $half_size }] [expr { $centre_y + $half_size }]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
puts [format "Keep-out %.3f %.3f %.3f %.3f" {*}[lmap value $keepout { expr { $value / double($dbu) } }]]

# Cut the rows under the keep-out, since tapcell fills rows across a
# placement blockage and the rails would follow them
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 ||
       [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set west_sites [expr { ($keepout_x0 - [$box xMin]) / $site_width }]
  set east_x [expr { [$box xMin] + (($keepout_x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
  set east_sites [expr { ([$box xMax] - $east_x) / $site_width }]
  set west_x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $west_x $y $orientation HORIZONTAL $west_sites $site_width
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $site_width
  }
}

# Hold the top's own cells in a 50 x 90 um area above the permute unit, issue
# and queues in its lower half nearest the row, the AXI4-Lite slave and the
# rest in its upper half nearest the pins
# The boxes follow the rows and sites, so that no row is split between them.
set permute [[$block findInst u_permute] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_width [expr { round(50.0 * $dbu / $site_width) * $site_width }]
set region_left [expr { ([$permute xMin] + [$permute xMax] - $region_width) / 2 }]
set region_left [expr { [$core xMin] + (($region_left - [$core xMin]) / $site_width) * $site_width }]
set region_bottom [expr { [$permute yMax] + 10 * $dbu }]
set region_bottom [expr { [$core yMin] + (($region_bottom - [$core yMin] + $row_height - 1) / $row_height) * $row_height }]
set half_height [expr { round(45.0 * $dbu / $row_height) * $row_height }]
set issue [odb::dbRegion_create $block issue]
odb::dbBox_create $issue $region_left $region_bottom [expr { $region_left + $region_width }] \
  [expr { $region_bottom + $half_height }]
set control [odb::dbRegion_create $block control]
odb::dbBox_create $control $region_left [expr { $region_bottom + $half_height }] \
  [expr { $region_left + $region_width }] [expr { $region_bottom + 2 * $half_height }]
foreach region [list $issue $control] {
  $region setRegionType INCLUSIVE
}
set issue_group [odb::dbGroup_create $issue issue]
set control_group [odb::dbGroup_create $control control]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [regexp {^u_(skid|issue|load_queue|store_ctrl)[./]} [$inst getName]] } {
    $issue_group addInst $inst
  } else {
    $control_group addInst $inst
  }
}
puts "Regions: [llength [$issue_group getInsts]] cells in issue, [llength [$control_group getInsts]] in control"

# Place the pins now that the partitions stand
source $::env(PIN_PLACEMENT_TCL)
