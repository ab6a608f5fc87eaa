# Hold buffer breakdown by endpoint class

# Read the routed database named by HOLD_ODB
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set sram_master fakeregfile_64x64
set cone_limit 400

# Sort the masters
set kinds [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { $name eq $sram_master } {
      set kind sram
    } elseif { [$master isBlock] } {
      set kind partition
    } elseif { [regexp {^(SDF|DFF|ASYNC_DFF)} $name] } {
      set kind flop
    } elseif { [regexp {^(DHL|DLL)} $name] } {
      set kind latch
    } elseif { [regexp {^ICG} $name] } {
      set kind clock_gate
    } elseif { [regexp {^(BUF|HB|INV)} $name] } {
      set kind buffer
    } else {
      set kind cell
    }
    dict set kinds $name $kind
  }
}

proc kind_of { inst } {
  return [dict get $::kinds [[$inst getMaster] getName]]
}

proc is_hold { inst } {
  return [expr { [regexp {(^|/)hold[0-9]+$} [$inst getName]] && [kind_of $inst] eq "buffer" }]
}

proc master_area { inst } {
  set master [$inst getMaster]
  return [expr { [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu) }]
}

# Return the driver of a net: {iterm OBJ}, {port OBJ} or {}
proc net_driver { net } {
  if { $net eq "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port $bterm]
    }
  }
  return {}
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Collect the pins that a hold buffer serves. Pins reached through buffers
# alone come first. Where the repair placed the buffer ahead of logic and no
# pin is reached directly, the pins behind that logic count instead.
proc chain_ends { inst } {
  set direct {}
  set behind {}
  set queue [list [list $inst 1]]
  set seen [dict create]
  while { [llength $queue] > 0 && [dict size $seen] < $::cone_limit } {
    set queue [lassign $queue entry]
    lassign $entry current straight
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    set out [output_iterm $current]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } {
      continue
    }
    set net [$out getNet]
    set found {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      switch [kind_of $load] {
        buffer { lappend queue [list $load $straight] }
        cell { lappend queue [list $load 0] }
        default { lappend found [list iterm $iterm] }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] ne "INPUT" } {
        lappend found [list port $bterm]
      }
    }
    if { $straight } {
      lappend direct {*}$found
    } else {
      lappend behind {*}$found
    }
  }
  if { [llength $direct] > 0 } {
    return [list $direct 0]
  }
  return [list $behind 1]
}

# Walk back through hold buffers to the pin that starts the chain
proc chain_start { inst } {
  set driver [net_driver [input_net $inst]]
  while { [lindex $driver 0] eq "iterm" && [is_hold [[lindex $driver 1] getInst]] } {
    set driver [net_driver [input_net [[lindex $driver 1] getInst]]]
  }
  return $driver
}

# List what the cone behind a driver starts from: port, register, macro
proc cone_sources { driver } {
  set sources [dict create]
  set queue [list $driver]
  set seen [dict create]
  set steps 0
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    lassign $current type object
    if { $type eq "port" } {
      set name [$object getName]
      if { [$object getSigType] ne "CLOCK" && ![regexp {^a?clk$} $name] } {
        dict set sources port [regsub {\[[0-9]+\]$} $name {}]
      }
      continue
    }
    if { $type ne "iterm" } {
      continue
    }
    set inst [$object getInst]
    set kind [kind_of $inst]
    if { $kind in {flop latch} } {
      dict set sources register [$inst getName]
      continue
    }
    if { $kind in {sram partition} } {
      dict set sources macro [$inst getName]
      continue
    }
    if { $kind eq "clock_gate" } {
      continue
    }
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    if { [incr steps] > $::cone_limit } {
      dict set sources truncated 1
      break
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set next [net_driver [$iterm getNet]]
        if { $next ne {} } {
          lappend queue $next
        }
      }
    }
  }
  return $sources
}

# Find the clock gate or port at the root of a register's clock
set roots [dict create]
proc clock_root { inst } {
  if { [dict exists $::roots [$inst getName]] } {
    return [dict get $::roots [$inst getName]]
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set net [$iterm getNet]
    }
  }
  set root none
  set driver [net_driver $net]
  while { $driver ne {} } {
    lassign $driver type object
    if { $type eq "port" } {
      set root [$object getName]
      break
    }
    set source [$object getInst]
    if { [kind_of $source] ne "buffer" } {
      set root [$source getName]
      break
    }
    set driver [net_driver [input_net $source]]
  }
  dict set ::roots [$inst getName] $root
  return $root
}

# Count the hold buffers in series ahead of an endpoint
proc series_depth { end } {
  set depth 0
  set driver [net_driver [[lindex $end 1] getNet]]
  while { [lindex $driver 0] eq "iterm" } {
    set inst [[lindex $driver 1] getInst]
    if { [kind_of $inst] ne "buffer" } {
      break
    }
    if { [is_hold $inst] } {
      incr depth
    }
    set driver [net_driver [input_net $inst]]
  }
  return $depth
}

# Classify one endpoint against the cone behind its chain. A port anywhere
# in the cone makes it a port input, since the minimum input delay is 0.
proc classify { end sources } {
  lassign $end type object
  if { $type eq "port" } {
    return [list other "output port"]
  }
  set inst [$object getInst]
  set pin [regsub {\[[0-9]+\]$} [[$object getMTerm] getName] {}]
  set kind [kind_of $inst]
  if { $kind eq "sram" } {
    return [list sram $pin]
  }
  set scan_pin [expr { ($kind eq "flop" && $pin eq "SI") || ($kind eq "partition" && [regexp {^scan_in} $pin]) }]
  if { [dict exists $sources port] } {
    return [list port "[dict get $sources port] to $kind $pin"]
  }
  set fed [expr { [dict exists $sources register] || [dict exists $sources macro] }]
  if { $scan_pin && $fed } {
    return [list scan "$kind SI"]
  }
  if { $fed && (($kind eq "flop" && $pin eq "D") || $kind eq "partition") } {
    if { [dict exists $sources macro] && ![dict exists $sources register] } {
      return [list register "$kind $pin from macro"]
    }
    return [list register "$kind $pin"]
  }
  return [list other "$kind $pin"]
}

# Count the level's flops and SRAMs
set flops 0
set spare_flops 0
set srams 0
foreach inst [$block getInsts] {
  switch [kind_of $inst] {
    flop {
      incr flops
      if { [regexp {^spare_} [$inst getName]] } {
        incr spare_flops
      }
    }
    sram {
      incr srams
    }
  }
}

# Walk every hold buffer. A buffer that serves pins of several classes
# counts once, in the first class of this order.
set classes {sram scan port register other}
set priority [dict create sram 0 scan 1 port 2 register 3 other 4]
foreach class $classes {
  dict set buffers $class 0
  dict set areas $class 0.0
  dict set endpoints $class [dict create]
  dict set detail_ends $class [dict create]
  dict set detail_buffers $class [dict create]
  dict set depths $class [dict create 0 0 1 0 2 0 3 0 4+ 0]
}
set hold_count 0
set hold_area 0.0
set mixed 0
set through_logic 0
set scan_hops [dict create same 0 across 0]
set scan_buffers [dict create same 0 across 0]
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr hold_count
  set area [master_area $inst]
  set hold_area [expr { $hold_area + $area }]
  set sources [cone_sources [chain_start $inst]]
  lassign [chain_ends $inst] ends through
  if { $through } {
    incr through_logic
  }
  set best other
  set best_detail ""
  set found {}
  set hop ""
  foreach end $ends {
    lassign [classify $end $sources] class detail
    lappend found $class
    if { [dict get $priority $class] < [dict get $priority $best] || $best_detail eq "" } {
      set best $class
      set best_detail $detail
    }

    # Note whether a scan hop crosses from one clock gate's group to another
    set target [expr { [lindex $end 0] eq "iterm" ? [[lindex $end 1] getInst] : "" }]
    set crossing ""
    if { $class eq "scan" && [dict exists $sources register] && [kind_of $target] eq "flop" } {
      set source [$block findInst [dict get $sources register]]
      set crossing [expr { [clock_root $source] eq [clock_root $target] ? "same" : "across" }]
      if { $hop eq "" } {
        set hop $crossing
      }
    }

    set key [expr { $target eq "" ? [[lindex $end 1] getName] : [[lindex $end 1] getName /] }]
    if { ![dict exists $endpoints $class $key] } {
      dict set endpoints $class $key 1
      dict update detail_ends $class table {
        dict incr table $detail
      }
      set depth [series_depth $end]
      dict update depths $class table {
        dict incr table [expr { $depth >= 4 ? "4+" : $depth }]
      }
      if { $crossing ne "" } {
        dict incr scan_hops $crossing
      }
    }
  }
  if { [llength [lsort -unique $found]] > 1 } {
    incr mixed
  }
  dict incr buffers $best
  dict set areas $best [expr { [dict get $areas $best] + $area }]
  dict update detail_buffers $best table {
    dict incr table $best_detail
  }
  if { $best eq "scan" && $hop ne "" } {
    dict incr scan_buffers $hop
  }
}

# Report
puts [format "Level %s: %d flops (%d spare), %d SRAMs, %d hold buffers, %.1f um2" \
  $level $flops $spare_flops $srams $hold_count $hold_area]
puts [format "%-10s %8s %10s %10s" class buffers "area um2" endpoints]
foreach class $classes {
  puts [format "%-10s %8d %10.1f %10d" $class [dict get $buffers $class] [dict get $areas $class] \
    [dict size [dict get $endpoints $class]]]
}
puts [format "%-10s %8d %10.1f" total $hold_count $hold_area]
puts "Endpoints by hold buffers in series ahead of them (0, 1, 2, 3, 4 or more):"
foreach class $classes {
  puts [format "  %-10s %s" $class [dict values [dict get $depths $class]]]
}
puts "Buffers serving pins of more than one class: $mixed"
puts "Buffers ahead of logic rather than at an endpoint: $through_logic"
puts [format "Scan-in hops under one clock root: %d hops, %d buffers" \
  [dict get $scan_hops same] [dict get $scan_buffers same]]
puts [format "Scan-in hops across clock roots: %d hops, %d buffers" \
  [dict get $scan_hops across] [dict get $scan_buffers across]]
foreach class $classes {
  set ends [dict get $detail_ends $class]
  if { [dict size $ends] == 0 } {
    continue
  }
  puts [format "Class %s by endpoint: %8s %10s" $class buffers endpoints]
  foreach {detail count} [lsort -integer -decreasing -stride 2 -index 1 $ends] {
    set used [expr { [dict exists $detail_buffers $class $detail] ? [dict get $detail_buffers $class $detail] : 0 }]
    puts [format "  %-34s %8d %10d" $detail $used $count]
  }
}
