# Macro placement check

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set faults {}

# Collect the placed macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# Check each against the core, the grids and the others
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if { ![$inst isPlaced] } {
    lappend faults "$name is not placed"
    continue
  }
  if { $x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { ($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0 } {
    lappend faults "$name is off the site and row grid"
  }
  foreach other $macros {
    if { $other == $inst || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

puts "Macro check: [llength $macros] macros, [llength $faults] faults"
foreach fault $faults {
  puts "  $fault"
}
if { [llength $faults] > 0 } {
  utl::error FLW 902 "Illegal macro placement."
}
