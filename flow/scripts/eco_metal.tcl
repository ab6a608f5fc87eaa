# Metal-only ECO procedures

# Read a routed layout with both corners, its constraints and its parasitics
proc eco_load { odb_file } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file
  read_sdc [file rootname $odb_file].sdc
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef [file rootname $odb_file].spef
}

# List every instance with its master, location, orientation and status
proc eco_placement { } {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $rows]
}

# Stop on any instance whose master or place differs from the list
proc eco_check_placement { before } {
  set after [eco_placement]
  if { [llength $after] != [llength $before] } {
    utl::error FLW 960 "ECO: [llength $before] instances before, [llength $after] after"
  }
  foreach old $before new $after {
    if { $old ne $new } {
      utl::error FLW 961 "ECO: instance changed: $old -> $new"
    }
  }
  puts "ECO: all [llength $after] instances keep their masters and places"
}

# Escape the brackets of a name as the flat database stores it
proc eco_escape { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# Expand a connection of the synthesized netlist into its bits, most significant first
proc eco_bits { widths expression } {
  set expression [string trim $expression]
  if { [regexp {^\{(.*)\}$} $expression -> items] } {
    set bits {}
    foreach item [split $items ,] {
      lappend bits {*}[eco_bits $widths $item]
    }
    return $bits
  }
  if { [regexp {^\\(\S+)$} $expression -> name] } {
    return [list $name]
  }
  if { [regexp {^([0-9]+)'} $expression -> width] } {
    return [lrepeat $width constant]
  }
  if { [regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $expression -> name high low] } {
    set bits {}
    for { set bit $high } { $bit >= $low } { incr bit -1 } {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if { [dict exists $widths $expression] } {
    lassign [dict get $widths $expression] high low
    set bits {}
    for { set bit $high } { $bit >= $low } { incr bit -1 } {
      lappend bits "$expression\[$bit\]"
    }
    return $bits
  }
  return [list $expression]
}

# Index one module of the synthesized netlist: its port directions, bus
# widths, the driver and loads of each bit, and its module instances
proc eco_module { module } {
  global eco_netlist eco_modules
  if { ![info exists eco_modules] } {
    set file [open $eco_netlist]
    set text [read $file]
    close $file
    set eco_modules {}
    set start 0
    while { [set start [string first "\nmodule " $text $start]] >= 0 } {
      set end [string first "\nendmodule" $text $start]
      regexp {^\nmodule ([^(\s]+)} [string range $text $start [expr { $start + 300 }]] -> name
      dict set eco_modules $name [dict create text [string range $text $start $end]]
      set start $end
    }
    puts "ECO: [dict size $eco_modules] modules in [file tail $eco_netlist]"
  }
  if { ![dict exists $eco_modules $module] } {
    utl::error FLW 962 "ECO: no module $module in $eco_netlist"
  }
  set entry [dict get $eco_modules $module]
  if { [dict exists $entry drivers] } {
    return $entry
  }

  # Read the declarations
  set text [dict get $entry text]
  set ports {}
  set widths {}
  foreach {match kind high low name} [regexp -all -inline -line \
      {^\s*(input|output|inout|wire)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?(\\\S+|[^\s;]+)\s*;} $text] {
    set name [string trimleft $name \\]
    if { $kind ne "wire" } {
      dict set ports $name $kind
    }
    if { $high ne "" } {
      dict set widths $name [list $high $low]
    }
  }

  # Read the cells, one statement at a time
  set db [ord::get_db]
  set drivers {}
  set loads {}
  set instances {}
  foreach statement [split [string map [list "\n  );" \x01] $text] \x01] {
    if { ![regexp {\n  ([^\s(]+) +(\\\S+|\S+) +\(\n(.*)$} $statement -> master name body] } {
      continue
    }
    set name [string trimleft $name \\]
    set pins {}
    foreach {match pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      lappend pins $pin [eco_bits $widths $expression]
    }
    set library_cell [$db findMaster $master]
    if { $library_cell eq "NULL" || [$library_cell isBlock] } {
      dict set instances $name [list $master $pins]
      continue
    }
    foreach {pin bits} $pins {
      set direction [[$library_cell findMTerm $pin] getIoType]
      foreach bit $bits {
        if { $direction eq "OUTPUT" } {
          dict set drivers $bit [list $master $name $pin $pins]
        } else {
          dict lappend loads $bit [list $name $pin]
        }
      }
    }
  }
  set entry [dict create text $text ports $ports widths $widths drivers $drivers \
    loads $loads instances $instances]
  dict set eco_modules $module $entry
  return $entry
}

# Return the parent module, the parent's path and the local name of a module instance
proc eco_parent { path } {
  set block [ord::get_db_block]
  set instance [$block findModInst $path]
  if { $instance eq "NULL" } {
    utl::error FLW 963 "ECO: no module instance $path"
  }
  set parent [$instance getParent]
  set parent_instance [$parent getModInst]
  set parent_path [expr { $parent_instance eq "NULL" ? "" : [$parent_instance getHierarchicalName] }]
  return [list [$parent getName] $parent_path [$instance getName]]
}

# Return the bit that a module instance's port bit is connected to in its parent
proc eco_upper_bit { path port_bit } {
  lassign [eco_parent $path] parent_module parent_path local
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $port_bit -> port index
  set instances [dict get [eco_module $parent_module] instances]
  if { ![dict exists $instances $local] } {
    utl::error FLW 964 "ECO: no instance $local in $parent_module"
  }
  set bits [dict get [lindex [dict get $instances $local] 1] $port]
  set index [expr { $index eq "" ? 0 : $index }]
  return [list $parent_module $parent_path [lindex $bits end-$index]]
}

# Find the A0 net that carries a bit of a module, and whether it is inverted.
# A bit that lost its name is traced to its driver, through inverters and
# buffers that the flow removed, or up through an input port.
proc eco_trace { module path bit } {
  set block [ord::get_db_block]
  set flat [expr { $path eq "" ? $bit : "$path/$bit" }]
  foreach name [list [eco_escape $flat] $flat] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      return [list $net 0]
    }
  }
  set entry [eco_module $module]
  regexp {^([^\[]+)} $bit -> base
  if { [dict exists $entry ports $base] && [dict get $entry ports $base] eq "input" } {
    return [eco_trace {*}[eco_upper_bit $path $bit]]
  }
  if { ![dict exists $entry drivers $bit] } {
    utl::error FLW 965 "ECO: nothing drives $flat"
  }
  lassign [dict get $entry drivers $bit] master name pin pins
  set inst_name [expr { $path eq "" ? $name : "$path/$name" }]
  set inst [$block findInst [eco_escape $inst_name]]
  if { $inst ne "NULL" } {
    return [list [[$inst findITerm $pin] getNet] 0]
  }
  if { [regexp {^(INV|BUF)x} $master -> kind] } {
    lassign [eco_trace $module $path [lindex [dict get $pins A] 0]] net inverted
    return [list $net [expr { $inverted ^ ($kind eq "INV") }]]
  }
  utl::error FLW 966 "ECO: driver $inst_name of $flat is gone"
}

# Find the A0 net of a kept module's port bit
proc eco_port_net { path port_bit } {
  set module [[[ord::get_db_block] findModInst $path] getMaster]
  return [eco_trace [$module getName] $path $port_bit]
}

# Find the A0 pins that an output port bit of a kept module drives
proc eco_port_loads { path port_bit } {
  set block [ord::get_db_block]
  lassign [eco_upper_bit $path $port_bit] parent_module parent_path bit
  set entry [eco_module $parent_module]
  set pins {}
  foreach load [expr { [dict exists $entry loads $bit] ? [dict get $entry loads $bit] : {} }] {
    lassign $load name pin
    set inst_name [expr { $parent_path eq "" ? $name : "$parent_path/$name" }]
    set inst [$block findInst [eco_escape $inst_name]]
    if { $inst eq "NULL" } {
      utl::error FLW 967 "ECO: load $inst_name of $path/$port_bit is gone"
    }
    lappend pins [$inst findITerm $pin]
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 968 "ECO: $path/$port_bit drives nothing"
  }
  return $pins
}

# Find the net of opposite polarity across an inverter, or NULL
proc eco_complement { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^INVx} [[$inst getMaster] getName]] } {
      continue
    }
    set other [$inst findITerm [expr { [$iterm isOutputSignal] ? "A" : "Y" }]]
    if { [$other getNet] ne "NULL" } {
      return [$other getNet]
    }
  }
  return NULL
}

# Collect the free spare gates by kind (NOR4, AND2 and so on): their output
# is open and their inputs still go to the tie cells
proc eco_find_spares { } {
  global eco_spares
  set eco_spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] \
      || ![regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind] } {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set open 0
      }
    }
    if { $open } {
      dict lappend eco_spares $kind $inst
    }
  }
  dict for { kind insts } $eco_spares {
    puts "ECO: [llength $insts] free $kind spares"
  }
}

# Count the free spares of a kind
proc eco_free { kind } {
  global eco_spares
  return [expr { [dict exists $eco_spares $kind] ? [llength [dict get $eco_spares $kind]] : 0 }]
}

# Return the location of a pin, or of the spare that will drive a new net
proc eco_pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Return the driver's location of each input net and the location of each
# load of the output net
proc eco_anchor { inputs output } {
  set points {}
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend points [eco_pin_point $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  if { $output ne "NULL" } {
    foreach iterm [$output getITerms] {
      lappend points [eco_pin_point $iterm]
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# Connect a pin to a net, noting the old and the new net as changed. Spares
# and tie cells are dont_touch, so the flag is lifted for the change only.
proc eco_connect { iterm net } {
  global eco_changed
  set inst [$iterm getInst]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set eco_changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set eco_changed [$net getName] $net
  $inst setDoNotTouch $untouchable
}

# Create a net
proc eco_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    utl::error FLW 972 "ECO: net $name exists already"
  }
  return $net
}

# Take the free spare of a kind nearest to the inputs' drivers and the
# output's loads, and wire it. Inputs left over stay tied low on an OR or
# NOR gate and repeat the last input on any other gate.
proc eco_gate { kind inputs net } {
  global eco_spares eco_used
  set block [ord::get_db_block]
  if { [eco_free $kind] == 0 } {
    utl::error FLW 969 "ECO: no free $kind spare left"
  }
  lassign [eco_anchor $inputs $net] x y
  set best ""
  set best_distance 0
  foreach inst [dict get $eco_spares $kind] {
    set box [$inst getBBox]
    set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set spares [dict get $eco_spares $kind]
  dict set eco_spares $kind [lsearch -all -inline -not -exact $spares $best]
  lappend eco_used $best

  # Wire the inputs in pin order, then the output
  set pins {}
  set output_pin ""
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set output_pin $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend pins [list [[$iterm getMTerm] getName] $iterm]
    }
  }
  set pins [lsort -index 0 $pins]
  if { [llength $inputs] > [llength $pins] } {
    utl::error FLW 970 "ECO: [llength $inputs] inputs for a $kind gate"
  }
  foreach pin $pins input [lrange $inputs 0 [expr { [llength $pins] - 1 }]] {
    if { $input eq "" && [regexp {^N?OR} $kind] } {
      continue
    }
    if { $input eq "" } {
      set input [lindex $inputs end]
    }
    eco_connect [lindex $pin 1] $input
  }
  eco_connect $output_pin $net
  puts [format "ECO: %s %s at %.1f um from its anchor drives %s" $kind [$best getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] [$net getName]]
  return $net
}

# Return the driver pins of some nets
proc eco_drivers { nets } {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Return the worst setup slack in ps at the slow corner of the paths through
# some pins, or an empty string when none is constrained
proc eco_slack { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set ends [find_timing_paths -through $pins -path_delay max -scenes [sta::find_scene slow] \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  return [format %.1f [expr { 1e12 * [[lindex $ends 0] slack] }]]
}

# Route the changed nets again, on the layers that the platform's global
# route settings give. The router can stop on a pin without an access point
# (DRT-1231) on a net that was not changed, and a stopped detailed route
# leaves the session's database without any wires. Such pins go to a list
# beside the results, and every run strips their nets' wires too, so make
# runs the script again until the list stops growing.
proc eco_route { nets report } {
  set block [ord::get_db_block]
  set blocked_file $::env(RESULTS_DIR)/eco_blocked_pins.txt
  set blocked {}
  if { [file exists $blocked_file] } {
    set file [open $blocked_file]
    set blocked [split [string trim [read $file]] \n]
    close $file
  }
  foreach pin $blocked {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" || [[$inst findITerm $mterm] getNet] eq "NULL" } {
      puts "ECO: listed pin $pin is not in this database"
      continue
    }
    set net [[$inst findITerm $mterm] getNet]
    puts "ECO: $pin had no access point before, [$net getName] is routed again"
    lappend nets $net
  }

  # Strip the wires and route the nets globally
  set start [clock seconds]
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "ECO: global route of [llength [lsort -unique $nets]] nets in [expr { [clock seconds] - $start }] s"

  # Route them in detail, noting any pin without access
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $report -verbose 1 } message]
  set log [utl::teeStringEnd]
  puts "ECO: detailed route in [expr { [clock seconds] - $start }] s"
  if { !$failed } {
    return [lsort -unique $nets]
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { [llength $found] == 0 } {
    error $message
  }
  set file [open $blocked_file a]
  foreach { match pin } $found {
    puts $file $pin
  }
  close $file
  utl::error FLW 971 "ECO: [expr { [llength $found] / 2 }] pins without access point, listed in $blocked_file"
}

# Count the wire segments and patches below a layer on some nets
proc eco_low_shapes { nets lowest } {
  set level [[[[ord::get_db] getTech] findLayer $lowest] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $decoder begin $wire
    set previous ""
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      set low [expr { $layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $level }]
      if { $low && ($opcode == $::odb::dbWireDecoder_RECT || ($opcode == $::odb::dbWireDecoder_POINT \
          && $previous in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT])) } {
        incr count
      }
      set previous $opcode
    }
  }
  return $count
}

# Write the layout, netlist, constraints and parasitics of the new stepping
proc eco_write { base } {
  set results $::env(RESULTS_DIR)
  write_db $results/6_eco.odb
  write_def $results/6_eco.def
  write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
  file copy -force [file rootname $base].sdc $results/6_eco.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_eco.spef
  read_spef $results/6_eco.spef
  puts "ECO: wrote $results/6_eco.odb, .def, .v, .sdc and .spef"
}
