# Scan flop replacement

# Replace every DFFHQN by the scan flop SDFH of the same drive and threshold
# flavour. The library has no scan twin of DFFHQ, which synthesis is barred
# from, and SDFH has only QN, as DFFHQN does, so D, CLK and QN keep their nets.
# Scan enable joins the scan_en port now. Scan inputs stay open until the
# chains are stitched after global placement (scan_stitch.tcl).
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "No scan flop SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  # Record the nets, then rebuild the flop under its own name
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if { $status ne "NONE" } {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr plain
  }
}
if { $plain > 0 } {
  utl::error FLW 902 "$plain flops have no scan twin"
}
puts "Scan: replaced $replaced flops by SDFH, scan enable on [$scan_enable getName]"
