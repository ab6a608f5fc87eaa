# Scan chain stitching

# Stitch the scan flops into one chain per scan_in bit, in placement order.
# A chain keeps to one clock domain: flops are sorted by the clock port that
# feeds them through any clock gate, and each domain gets chains in
# proportion to its flops. Within a domain the flops are cut into horizontal
# slices, one a chain. Each slice takes its clock-gating groups one after the
# other, west to east by their mean position, and walks each group in bands of
# alternating direction. SDFH has only QN, so each stage inverts the shifted
# data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 600

# Return the clock port behind a clock pin, through clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  utl::error FLW 911 "No clock port behind [[$iterm getInst] getName]"
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}

# Share the chains between the domains
# Scan inputs that already feed a partition's chain are left alone
set ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    lappend ports $bit
  }
}
set ports [lsort -integer $ports]
set flops 0
dict for {domain members} $domains {
  incr flops [llength $members]
}
set shares {}
set given 0
dict for {domain members} $domains {
  set chains [expr { max(1, int(ceil(double([llength $members]) / $chain_limit))) }]
  dict set shares $domain $chains
  incr given $chains
}
# Hand the remaining ports to the domain with the longest chains
while { $given < [llength $ports] } {
  set longest ""
  set longest_length 0
  dict for {domain members} $domains {
    set length [expr { double([llength $members]) / [dict get $shares $domain] }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}
if { $given > [llength $ports] } {
  utl::error FLW 912 "$flops scan flops need $given chains, but the level has [llength $ports] scan inputs"
}

# Return the clock gate that drives a flop's clock pin, or the clock port
# A hop between two flops under different gates needs hold buffers for the
# skew between their branches (run H1), so each group is walked whole.
proc clock_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] && [regexp {^ICG} [[[$pin getInst] getMaster] getName]] } {
      return [[$pin getInst] getName]
    }
  }
  return [clock_port [$inst findITerm CLK]]
}

# Return an instance's centre in database units
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Return the point of the core nearest a port's pin, in database units
proc port_location { bterm } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - round(2.0 * $dbu)) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - round(1.0 * $dbu)) }]
  return [list $x $y]
}

# Order and stitch each domain's chains
set band [expr { round(5.0 * $dbu) }]
set port_index 0
dict for {domain members} $domains {
  set chains [dict get $shares $domain]
  set by_y {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend by_y [list $y $x $inst]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set length [expr { int(ceil(double([llength $by_y]) / $chains)) }]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set slice [lrange $by_y [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]

    # Order the slice's clock-gating groups by their mean position, west to east
    set groups {}
    foreach entry $slice {
      dict lappend groups [clock_group [lindex $entry 2]] $entry
    }
    set group_order {}
    dict for {group entries} $groups {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 1]
      }
      lappend group_order [list [expr { $sum / [llength $entries] }] $group]
    }
    set group_order [lsort -integer -index 0 $group_order]

    # Walk each group in bands, west to east, then east to west
    set ordered {}
    set slice_low [lindex $slice 0 0]
    set group_index 0
    foreach item $group_order {
      foreach entry [dict get $groups [lindex $item 1]] {
        lassign $entry y x inst
        set band_index [expr { ($y - $slice_low) / $band }]
        set key [expr { $band_index % 2 ? -$x : $x }]
        lappend ordered [list $group_index $band_index $key $inst]
      }
      incr group_index
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set bit [lindex $ports $port_index]
    set input [$block findBTerm "scan_in\[$bit\]"]
    set output [$block findBTerm "scan_out\[$bit\]"]
    set net [$input getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in_net_$bit"]
      $input connect $net
    }
    foreach entry $ordered {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
    }

    # Drop the tie that held scan_out low in the RTL
    set old [$output getNet]
    if { $old != "NULL" } {
      $output disconnect
      set pins [$old getITerms]
      if { [llength [$old getBTerms]] == 0 && [llength $pins] == 1 } {
        set tie [[lindex $pins 0] getInst]
        if { [regexp {^TIE} [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
    }
    # Buffer the chain's end beside the last flop, so that no port shares a
    # net with that flop's logic, and again beside the port
    # With one buffer at the flop, the wire to the port reached 402 ps of
    # slew at the port (run F4s), which no repair step saw.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
    set last [lindex $ordered end 3]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set wire_net [odb::dbNet_create $block "scan_out_wire_$bit"]
    [$buffer findITerm Y] connect $wire_net
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_port_buffer_$bit"]
    lassign [port_location $output] port_x port_y
    $port_buffer setLocation $port_x $port_y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $wire_net
    set port_net [odb::dbNet_create $block "scan_out_net_$bit"]
    [$port_buffer findITerm Y] connect $port_net
    $output connect $port_net
    puts [format "Scan: chain %d, %s domain, %d flops in %d clock-gating groups, scan_in\[%d\] to scan_out\[%d\]" \
      $port_index $domain [llength $ordered] [dict size $groups] $bit $bit]
    incr port_index
  }
}

# Tie the unused scan outputs low
for { } { $port_index < [llength $ports] } { incr port_index } {
  puts "Scan: scan_out\[[lindex $ports $port_index]\] has no chain and stays tied low"
}
global_connect
puts "Scan: $flops flops in $given chains"
