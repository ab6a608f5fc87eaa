# Spare cell groups

# Spread spare groups over the level's logic area on a grid no coarser than
# SPARE_PITCH, and fill them to SPARE_SHARE percent of the placed cell area.
# The share is set above the specification's 3% because the clock tree and
# timing repair still add cells after this step. Each group holds one scan
# flop, clocked and chained like the others, and the gate mix of
# SPARE_CELLS, repeated. The groups nearest the centre of the area also get
# SPARE_CENTRE_CELLS, the gates that the planned late change needs. Gate
# inputs and flop data inputs are tied low in each group. Every spare but
# the flop is dont_touch; a dont_touch flop would stop the tree builder.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the placed cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isCover] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set target_area [expr { $cell_area * $::env(SPARE_SHARE) / 100.0 }]

# Find the logic area: the named regions' span, or else the core
set area_box [$block getCoreArea]
set x_low [$area_box xMin]
set y_low [$area_box yMin]
set x_high [$area_box xMax]
set y_high [$area_box yMax]
if { [info exists ::env(SPARE_REGIONS)] } {
  set boxes {}
  foreach name $::env(SPARE_REGIONS) {
    lappend boxes {*}[[$block findRegion $name] getBoundaries]
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}

# Leave out the macros, with their halo
set macro_boxes {}
set halo [expr { round(2.0 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                              [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

# Lay the grid
set pitch [expr { $::env(SPARE_PITCH) * $dbu }]
set columns [expr { int(ceil(($x_high - $x_low) / double($pitch))) }]
set rows [expr { int(ceil(($y_high - $y_low) / double($pitch))) }]
set step_x [expr { ($x_high - $x_low) / double($columns) }]
set step_y [expr { ($y_high - $y_low) / double($rows) }]
set centre_x [expr { ($x_low + $x_high) / 2.0 }]
set centre_y [expr { ($y_low + $y_high) / 2.0 }]
# A grid point on a macro or its halo moves to the nearest point of its own
# grid cell just outside that box, where the group fits, so that the logic
# along a macro's edge keeps a group within the grid's reach; a cell that the
# macros cover whole gets none.
proc spare_inside { x y boxes } {
  foreach box $boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if { $x > $box_x_low && $x < $box_x_high && $y > $box_y_low && $y < $box_y_high } {
      return $box
    }
  }
  return {}
}
set clear_x [expr { round(2.0 * $dbu) }]
set clear_y [expr { round(2.5 * $dbu) }]
set sites {}
set moved 0
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set x [expr { round($x_low + ($column + 0.5) * $step_x) }]
    set y [expr { round($y_low + ($row + 0.5) * $step_y) }]
    set box [spare_inside $x $y $macro_boxes]
    if { $box ne {} } {
      lassign $box box_x_low box_y_low box_x_high box_y_high
      set cell_x_low [expr { $x_low + $column * $step_x + $clear_x }]
      set cell_x_high [expr { $x_low + ($column + 1) * $step_x - $clear_x }]
      set cell_y_low [expr { $y_low + $row * $step_y + $clear_y }]
      set cell_y_high [expr { $y_low + ($row + 1) * $step_y - $clear_y }]
      set best {}
      foreach candidate [list \
          [list [expr { $box_x_low - $clear_x }] $y] [list [expr { $box_x_high + $clear_x }] $y] \
          [list $x [expr { $box_y_low - $clear_y }]] [list $x [expr { $box_y_high + $clear_y }]]] {
        lassign $candidate candidate_x candidate_y
        if { $candidate_x < $cell_x_low || $candidate_x > $cell_x_high
             || $candidate_y < $cell_y_low || $candidate_y > $cell_y_high
             || [spare_inside $candidate_x $candidate_y $macro_boxes] ne {} } {
          continue
        }
        set distance [expr { hypot($candidate_x - $x, $candidate_y - $y) }]
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance [expr { round($candidate_x) }] [expr { round($candidate_y) }]]
        }
      }
      if { $best eq {} } {
        continue
      }
      lassign $best distance x y
      incr moved
    }
    lappend sites [list [expr { hypot($x - $centre_x, $y - $centre_y) }] $x $y]
  }
}
puts "Spares: $moved grid points moved off a macro's halo to its edge"

# Fill the gaps: any point of the area off the macros that lies farther from
# every group than half the grid cell's diagonal, the reach of a full grid,
# gets a group of its own, sampled on a 1 um grid
set reach [expr { hypot($step_x, $step_y) / 2.0 }]
set sample [expr { round(1.0 * $dbu) }]
set added 0
set uncovered 0
for { set y [expr { $y_low + $sample / 2 }] } { $y < $y_high } { incr y $sample } {
  for { set x [expr { $x_low + $sample / 2 }] } { $x < $x_high } { incr x $sample } {
    if { [spare_inside $x $y $macro_boxes] ne {} } {
      continue
    }
    set near 0
    foreach site $sites {
      if { hypot([lindex $site 1] - $x, [lindex $site 2] - $y) <= $reach } {
        set near 1
        break
      }
    }
    if { $near } {
      continue
    }
    set site_x [expr { min(max($x, $x_low + $clear_x), $x_high - $clear_x) }]
    set site_y [expr { min(max($y, $y_low + $clear_y), $y_high - $clear_y) }]
    if { [spare_inside $site_x $site_y $macro_boxes] ne {}
         || hypot($site_x - $x, $site_y - $y) > $reach } {
      incr uncovered
      continue
    }
    lappend sites [list [expr { hypot($site_x - $centre_x, $site_y - $centre_y) }] $site_x $site_y]
    incr added
  }
}
puts [format "Spares: %d groups added where the grid left points over %.1f um from a group; %d sample points left over" \
  $added [expr { $reach / $dbu }] $uncovered]
set sites [lsort -real -index 0 $sites]
set groups [llength $sites]
puts [format "Spares: %d groups on a %.1f x %.1f um grid over %.1f x %.1f um" $groups \
  [expr { $step_x / $dbu }] [expr { $step_y / $dbu }] \
  [expr { ($x_high - $x_low) / double($dbu) }] [expr { ($y_high - $y_low) / double($dbu) }]]

# Return a master's area in um2
proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# Build the groups
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_area [expr { $target_area / $groups }]
set centre_groups $::env(SPARE_CENTRE_GROUPS)
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spare_area 0.0
set spare_count 0
set untouchable {}
set group 0
foreach site $sites {
  lassign $site distance x y

  # Choose the cells
  set cells [list SDFHx1_ASAP7_75t_R]
  if { $group < $centre_groups } {
    lappend cells {*}$::env(SPARE_CENTRE_CELLS)
  }
  set area 0.0
  foreach name $cells {
    set area [expr { $area + [master_area [$db findMaster $name]] }]
  }
  set index 0
  while { $area < $group_area } {
    set name [lindex $::env(SPARE_CELLS) [expr { $index % [llength $::env(SPARE_CELLS)] }]]
    lappend cells $name
    set area [expr { $area + [master_area [$db findMaster $name]] }]
    incr index
  }

  # Place them in a small block of rows around the grid point
  set width_limit [expr { round(3.0 * $dbu) }]
  set origin_x [expr { $x - $width_limit / 2 }]
  set origin_y [expr { $y - 2 * $row_height }]
  set cursor_x $origin_x
  set cursor_y $origin_y
  set tie_net ""
  set tie_loads 0
  set index 0
  foreach name $cells {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master [format "spare_%02d_%02d_%s" $group $index [regsub {_ASAP7.*} $name {}]]]
    if { $cursor_x + [$master getWidth] > $origin_x + $width_limit } {
      set cursor_x $origin_x
      set cursor_y [expr { $cursor_y + $row_height }]
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr { $cursor_x + [$master getWidth] }]

    # Tie the inputs low, at most 12 pins a tie cell
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { ![$iterm isInputSignal] } {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net; continue }
        SE { $iterm connect $scan_enable; continue }
        SI { continue }
      }
      if { $tie_net eq "" || $tie_loads >= 12 } {
        set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_tie_%d" $group $index]]
        $tie setLocation $cursor_x $cursor_y
        $tie setPlacementStatus PLACED
        set cursor_x [expr { $cursor_x + [$tie_master getWidth] }]
        set tie_net [odb::dbNet_create $block [format "spare_%02d_tie_net_%d" $group $index]]
        [$tie findITerm L] connect $tie_net
        lappend untouchable $tie
        set spare_area [expr { $spare_area + [master_area $tie_master] }]
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    if { ![regexp {^SDF} $name] } {
      lappend untouchable $inst
    }
    set spare_area [expr { $spare_area + [master_area $master] }]
    incr spare_count
    incr index
  }
  incr group
}

# Connect the supplies, then protect the spares from repair
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts [format "Spares: %d cells, %.1f um2, %.2f%% of %.1f um2 of placed cells" $spare_count \
  $spare_area [expr { 100.0 * $spare_area / $cell_area }] $cell_area]
