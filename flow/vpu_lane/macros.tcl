# Lane SRAM columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]

# Step the banks on 2.16 um, where rows (0.27) and M4 tracks (0.048) meet,
# so that every SRAM pin lies on a track
set bank_step [expr { ceil(28.0 / 2.16) * 2.16 }]

# Keep placement density low beside the pins, for the hold buffers that the
# SRAM inputs will need after the clock tree
set pin_band 4.32
set pin_band_density 50

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {banks\\?\[([0-9]+)\\?\]\.u_sram_(low|high)} [$inst getName] -> bank half] } {
    utl::error FLW 910 "Unexpected macro [$inst getName]."
  }
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set y [expr { $core_bottom + $bank * $bank_step }]

  # Low half on the west edge, mirrored so that its pins face east, and high
  # half on the east edge, as close to it as the site grid allows
  if { $half == "low" } {
    set x $core_left
    set orientation MY
    set band [list [expr { $x + $width }] $y [expr { $x + $width + $pin_band }] [expr { $y + $height }]]
  } else {
    set x [expr { $core_left + floor(($core_right - $core_left - $width) / $site_width + 1e-6) * $site_width }]
    set orientation R0
    set band [list [expr { $x - $pin_band }] $y $x [expr { $y + $height }]]
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  create_blockage -region $band -max_density $pin_band_density
  puts [format "Bank %d %s: %s at %.3f %.3f %s" $bank $half [$inst getName] $x $y $orientation]
}
