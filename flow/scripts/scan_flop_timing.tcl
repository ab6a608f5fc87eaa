# Placed timing with scan flops

# Estimate the setup slack that the scan flops will leave: every DFFHQN of the
# placed database is replaced by its scan twin SDFH of the same drive and
# threshold flavour, at the same origin, with scan enable tied low through a
# tie cell. The result is not saved; the chains are stitched later in the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# report before the swap
estimate_parasitics -placement
set before [sta::worst_slack_cmd max]
puts [format "scan_flop_timing: before the swap, worst setup slack %.1f ps" [expr { $before * 1e12 }]]

# one tie-low net for every scan enable and scan input
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set low [odb::dbNet_create $block scan_tie_low_net]
odb::dbITerm_connect [$tie findITerm L] $low

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      odb::dbITerm_connect [$scan findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$scan findITerm SE] $low
  odb::dbITerm_connect [$scan findITerm SI] $low
  incr swapped
}
puts "scan_flop_timing: $swapped flops replaced by SDFH"

# report after the swap
estimate_parasitics -placement
set after [sta::worst_slack_cmd max]
puts [format "scan_flop_timing: with scan flops, worst setup slack %.1f ps" [expr { $after * 1e12 }]]
report_tns
report_checks -path_delay max -group_path_count 1 -format end
