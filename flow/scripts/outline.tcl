# Outline from the synthesized area

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
if { $site == "NULL" } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]

# Sum the standard cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size the core for the target utilization
# The height is either matched to another level's outline, or set by the
# aspect ratio but never below the macro column, in steps of 2.16 um, where
# rows (0.27) and M4 tracks (0.048) meet.
proc core_height { core_area } {
  if { [info exists ::env(OUTLINE_MATCH)] } {
    set matched [open $::env(OUTLINE_MATCH)]
    regexp -line {^export CORE_AREA = (\S+) (\S+) (\S+) (\S+)} [read $matched] -> x0 y0 x1 y1
    close $matched
    return [expr { $y1 - $y0 }]
  }
  set height [expr { sqrt($::env(OUTLINE_ASPECT) * $core_area) }]
  set height [expr { max($height, $::env(OUTLINE_MIN_HEIGHT)) }]
  return [expr { ceil($height / 2.16 - 1e-6) * 2.16 }]
}

# A top is as wide as its row of partitions and channels, at its aspect ratio
if { [info exists ::env(OUTLINE_PARTITIONS)] } {
  set width [expr { $::env(OUTLINE_CHANNEL) * ([llength $::env(OUTLINE_PARTITIONS)] - 1) }]
  foreach name $::env(OUTLINE_PARTITIONS) {
    set width [expr { $width + [[[$block findInst $name] getMaster] getWidth] / $dbu }]
  }
  set height [expr { ceil($::env(OUTLINE_ASPECT) * $width / 2.16) * 2.16 }]
} else {
  # OUTLINE_GROWTH is the cell area, in percent, that scan flops, spares, taps,
  # the clock tree and repair add to the synthesized cells by the final layout
  set growth [expr { [info exists ::env(OUTLINE_GROWTH)] ? $::env(OUTLINE_GROWTH) : 0 }]
  set final_cells [expr { $cell_area * (1.0 + $growth / 100.0) }]
  set core_area [expr { ($final_cells + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0) }]
  set height [core_height $core_area]
  set width [expr { $core_area / $height }]
}

# Make the width a whole number of sites
set width [expr { ceil($width / $site_width - 1e-6) * $site_width }]

# Add the margin for the pins
set margin $::env(OUTLINE_MARGIN)
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
set die [format "0 0 %.3f %.3f" $die_width $die_height]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $cell_area $macro_area $width $height $die_width $die_height [expr { $height / $width }]]

# Rewrite the outline only when it changes, so that make redoes the floorplan
# only then
set text "# Written by flow/scripts/outline.tcl from the synthesized netlist\n"
append text [format "# cells %.1f um2, macros %.1f um2\n" $cell_area $macro_area]
append text "export CORE_AREA = $core\nexport DIE_AREA = $die\n"
set previous ""
if { [file exists $::env(OUTLINE_FILE)] } {
  set input [open $::env(OUTLINE_FILE)]
  set previous [read $input]
  close $input
}
if { $text != $previous } {
  set output [open $::env(OUTLINE_FILE) w]
  puts -nonewline $output $text
  close $output
}
