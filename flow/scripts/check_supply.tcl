# Supply check

set block [ord::get_db_block]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}

# Find supply pins on no net
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Supply check: [llength $floating] supply pins on no net"
foreach pin [lrange $floating 0 19] {
  puts "  $pin"
}

# Check that every supply net reaches its pins and shapes
# Cells are not placed yet, so the check leaves them out.
set failed {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    utl::teeStringBegin
    set code [catch { check_power_grid -net [$net getName] -floorplanning } message]
    set report [utl::teeStringEnd]
    if { $code || [regexp {PSM-00(38|39)} $report] } {
      lappend failed [$net getName]
    }
  }
}

if { [llength $floating] > 0 || [llength $failed] > 0 } {
  utl::error FLW 903 "Unconnected supply: [llength $floating] pins, nets [join $failed]."
}
