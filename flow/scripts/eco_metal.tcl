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
# NOR gate and repeat the last input on any other gate. A list of masters
# narrows the choice to those, where the level has any of them free.
proc eco_gate { kind inputs net { masters {} } } {
  global eco_spares eco_used
  set block [ord::get_db_block]
  if { [eco_free $kind] == 0 } {
    utl::error FLW 969 "ECO: no free $kind spare left"
  }
  set candidates [dict get $eco_spares $kind]
  set preferred [lmap inst $candidates {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] < 0 } { continue }
    set inst
  }]
  if { [llength $preferred] > 0 } {
    set candidates $preferred
  }

  # Keep a load on every tie net
  # A tie net left with only its tie cell's pin is not routed again, so the
  # A0 via on that pin would go with its wiring and change M1 wherever the
  # via's M1 stands out of the pin (run RL3). A spare that holds the last
  # loads of a tie net is taken only when no other spare of the kind is free.
  set keeping [lmap inst $candidates {
    if { [eco_last_tie_loads $inst] } { continue }
    set inst
  }]
  if { [llength $keeping] > 0 } {
    set candidates $keeping
  }
  lassign [eco_anchor $inputs $net] x y
  set best ""
  set best_distance 0
  foreach inst $candidates {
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
  puts [format "ECO: %s %s (%s) at %.1f um from its anchor drives %s" $kind [$best getName] \
    [[$best getMaster] getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] [$net getName]]
  return $net
}

# Tell whether a spare holds every remaining load of one of its tie nets
proc eco_last_tie_loads { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]] } {
      continue
    }
    set others 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [$load getInst] ne $inst } {
        incr others
      }
    }
    if { $others == 0 } {
      return 1
    }
  }
  return 0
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

# Return the net that a net buffers, through any chain of buffers
proc eco_unbuffered { net } {
  while { $net ne "NULL" } {
    set drivers [eco_drivers [list $net]]
    if { [llength $drivers] != 1 } {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if { ![regexp {^(BUF|HB)[0-9]*x} [[$inst getMaster] getName]] } {
      break
    }
    set inputs [lmap iterm [$inst getITerms] { if { ![$iterm isInputSignal] } { continue }; set iterm }]
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Return the output pins of other gates of the same kind as a driver pin's
# gate that read the same signals on each input pin, directly or through
# buffers
proc eco_clones { driver } {
  set inst [$driver getInst]
  if { ![regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind] } {
    return {}
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      dict set inputs [[$iterm getMTerm] getName] [eco_unbuffered [$iterm getNet]]
    }
  }
  set clones {}
  foreach other [[ord::get_db_block] getInsts] {
    if { $other eq $inst || ![regexp {^([A-Z]+[0-9]*)x} [[$other getMaster] getName] -> other_kind] ||
         $other_kind ne $kind } {
      continue
    }
    set same 1
    foreach other_iterm [$other getITerms] {
      if { [$other_iterm isInputSignal] } {
        set pin [[$other_iterm getMTerm] getName]
        if { ![dict exists $inputs $pin] || [dict get $inputs $pin] ne [eco_unbuffered [$other_iterm getNet]] } {
          set same 0
        }
      }
    }
    if { $same } {
      lappend clones {*}[eco_drivers [list [[$other findITerm [[$driver getMTerm] getName]] getNet]]]
    }
  }
  return [lsort -unique $clones]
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

# Return the technology and cell LEFs of the level
proc eco_lefs { } {
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  return $lefs
}

# Return the four values of the next patch rectangle of a wire, starting the
# search at a raw index, and the index after it. The decoder's getRect has
# no Tcl binding, so the patch is read from the wire's own operands: opcode
# 14 under the mask 31, then three operands.
proc eco_wire_rect { wire index } {
  while { ([$wire getOpcode $index] & 31) != 14 } {
    incr index
  }
  set values {}
  for { set offset 0 } { $offset < 4 } { incr offset } {
    lappend values [$wire getData [expr { $index + $offset }]]
  }
  return [list $values [expr { $index + 4 }]]
}

# Turn a net's wire into special wiring of exactly its shapes, so that the
# router keeps it as it is. A segment reaches half its width past each end
# unless the point gives its own extension.
proc eco_hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set raw 0
  set rule NULL
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $::odb::dbWireDecoder_PATH } {
      set layer [$decoder getLayer]
      set half [expr { [$layer getWidth] / 2 }]
      set rule NULL
      set points 0
    } elseif { $opcode == $::odb::dbWireDecoder_RULE } {
      set rule [[$decoder getRule] getNonDefaultRule]
      set half [expr { [[$decoder getRule] getWidth] / 2 }]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      if { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension $half
      }
      if { $points > 0 } {
        lassign [lsort -integer [list $last_x $x]] low_x high_x
        lassign [lsort -integer [list $last_y $y]] low_y high_y
        set low_extension [expr { $last_x < $x || $last_y < $y ? $last_extension : $extension }]
        set high_extension [expr { $last_x < $x || $last_y < $y ? $extension : $last_extension }]
        if { $low_x == $high_x } {
          odb::dbSBox_create $swire $layer [expr { $low_x - $half }] [expr { $low_y - $low_extension }] \
            [expr { $high_x + $half }] [expr { $high_y + $high_extension }] NONE
        } else {
          odb::dbSBox_create $swire $layer [expr { $low_x - $low_extension }] [expr { $low_y - $half }] \
            [expr { $high_x + $high_extension }] [expr { $high_y + $half }] NONE
        }
      }
      lassign [list $x $y $extension] last_x last_y last_extension
      incr points
    } elseif { $opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      lassign [$decoder getPoint] last_x last_y
      odb::dbSBox_create $swire $via $last_x $last_y NONE
      set layer [$decoder getLayer]
      set half [expr { [$layer getWidth] / 2 }]
      if { $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL" } {
        set half [expr { [[$rule getLayerRule $layer] getWidth] / 2 }]
      }
      set last_extension $half
      set points 1
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      lassign [eco_wire_rect $wire $raw] values raw
      lassign $values x1 y1 x2 y2
      odb::dbSBox_create $swire $layer [expr { $last_x + $x1 }] [expr { $last_y + $y1 }] \
        [expr { $last_x + $x2 }] [expr { $last_y + $y2 }] NONE
    } elseif { $opcode != $::odb::dbWireDecoder_ITERM && $opcode != $::odb::dbWireDecoder_BTERM } {
      utl::error FLW 973 "ECO: wire opcode $opcode of [$net getName] has no special form"
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Copy a net's wire from another database onto a net without one
proc eco_copy_wire { source net } {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$source getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set raw 0
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $::odb::dbWireDecoder_PATH } {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      if { [$decoder peek] == $::odb::dbWireDecoder_RULE } {
        $decoder next
        set rule [$block findNonDefaultRule [[[$decoder getRule] getNonDefaultRule] getName]]
        $encoder newPath $layer $type [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $type
      }
    } elseif { $opcode == $::odb::dbWireDecoder_POINT } {
      $encoder addPoint {*}[$decoder getPoint]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      $encoder addPoint {*}[$decoder getPoint_ext]
    } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
    } elseif { $opcode == $::odb::dbWireDecoder_VIA } {
      set via [$block findVia [[$decoder getVia] getName]]
      if { $via eq "NULL" } {
        utl::error FLW 974 "ECO: via [[$decoder getVia] getName] of [$net getName] is not in this database"
      }
      $encoder addVia $via
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      lassign [eco_wire_rect $wire $raw] values raw
      $encoder addRect {*}$values
    } elseif { $opcode != $::odb::dbWireDecoder_ITERM && $opcode != $::odb::dbWireDecoder_BTERM } {
      utl::error FLW 975 "ECO: wire opcode $opcode of [$net getName] is not copied"
    }
  }
  $encoder end
}

# Return the parts of a box outside another box
proc eco_box_minus { box hole } {
  lassign $box x1 y1 x2 y2
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  if { $hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1 } {
    return [list $box]
  }
  set parts {}
  if { $hole_y1 > $y1 } {
    lappend parts [list $x1 $y1 $x2 $hole_y1]
  }
  if { $hole_y2 < $y2 } {
    lappend parts [list $x1 $hole_y2 $x2 $y2]
  }
  set low [expr { max($y1, $hole_y1) }]
  set high [expr { min($y2, $hole_y2) }]
  if { $hole_x1 > $x1 } {
    lappend parts [list $x1 $low $hole_x1 $high]
  }
  if { $hole_x2 < $x2 } {
    lappend parts [list $hole_x2 $low $x2 $high]
  }
  return $parts
}

# Return the parts of some boxes outside a list of holes
proc eco_boxes_minus { boxes holes } {
  foreach hole $holes {
    set parts {}
    foreach box $boxes {
      lappend parts {*}[eco_box_minus $box $hole]
    }
    set boxes $parts
  }
  return $boxes
}

# Move a box by a point
proc eco_shift { box x y } {
  lassign $box x1 y1 x2 y2
  return [list [expr { $x1 + $x }] [expr { $y1 + $y }] [expr { $x2 + $x }] [expr { $y2 + $y }]]
}

# Grow a box by a margin on every side
proc eco_grow { box margin } {
  lassign $box x1 y1 x2 y2
  return [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] [expr { $x2 + $margin }] [expr { $y2 + $margin }]]
}

# Mirror a box of a master as the instance's orientation does, relative to
# the instance's lower left corner. Each row orientation is its own inverse.
proc eco_mirror { inst box } {
  set master [$inst getMaster]
  lassign $box x1 y1 x2 y2
  set orient [$inst getOrient]
  if { $orient ni {R0 MX MY R180} } {
    utl::error FLW 989 "ECO: [$inst getName] has orientation $orient"
  }
  if { $orient in {MX R180} } {
    lassign [list [expr { [$master getHeight] - $y2 }] [expr { [$master getHeight] - $y1 }]] y1 y2
  }
  if { $orient in {MY R180} } {
    lassign [list [expr { [$master getWidth] - $x2 }] [expr { [$master getWidth] - $x1 }]] x1 x2
  }
  return [list $x1 $y1 $x2 $y2]
}

# Choose where the changed nets' vias may land on their cells' pins, so that
# M1 keeps its A0 shapes: at the A0 via where that via stood out of the pin,
# elsewhere only where the via's M1 lies inside the pin. The router's
# via-in-pin options still take pin ends, so the choice is drawn as
# cut-layer obstructions over each pin, with a hole one cut spacing around
# each allowed cut and a thin ring at that distance, which a moved cut would
# break. A pin with shapes above the pin layer has its own cuts in the
# master (a pin left free here let the router move its via, which changed M1
# in the top's run B4). Where its A0 via stood out of the pin, the router
# must take that via again, so for the route its shapes above the pin layer
# and its own cuts become obstructions (run B6: it had reached the pin's M2
# shape instead, and three A0 enclosures were gone); elsewhere its own cuts
# stay open, since their vias' M1 lies inside the pin. Listed pins stay free.
# Returns each instance with its master, the cut layer, the obstructions in
# the master's coordinates and the pins whose upper shapes become
# obstructions.
proc eco_access { nets free_pins } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
  set pin_layer [$tech findRoutingLayer [expr { [$top_layer getRoutingLevel] - 1 }]]
  set via NULL
  foreach candidate [$tech getVias] {
    if { [$candidate getBottomLayer] eq $pin_layer && [$candidate getTopLayer] eq $top_layer \
        && [$candidate isDefault] } {
      set via $candidate
    }
  }
  if { $via eq "NULL" } {
    utl::error FLW 990 "ECO: no default via from [$pin_layer getName] to [$top_layer getName]"
  }
  foreach box [$via getBoxes] {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$box getTechLayer] eq $pin_layer } {
      set enclosure $rect
    } elseif { [$box getTechLayer] ne $top_layer } {
      set cut $rect
      set cut_layer [$box getTechLayer]
    }
  }
  set tracks [[$block findTrackGrid $top_layer] getGridY]
  set micron [$block getDbUnitsPerMicron]

  # Index the A0 vias on the pin layer by micron
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    if { [$net getWire] eq "NULL" } {
      continue
    }
    $decoder begin [$net getWire]
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $::odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getBottomLayer] eq $pin_layer } {
        lassign [$decoder getPoint] x y
        lappend a0_vias([expr { $x / $micron }],[expr { $y / $micron }]) [list $x $y]
      }
    }
  }

  # Choose the allowed vias of each pin
  set counts [dict create kept 0 inside 0 free 0 upper 0 demoted 0]
  set blocks {}
  set demoted {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isCore] } {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set origin_x [[$inst getBBox] xMin]
      set origin_y [[$inst getBBox] yMin]
      set boxes {}
      set own_cuts {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          set placed [eco_shift [eco_mirror $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \
            $origin_x $origin_y]
          if { $layer eq $pin_layer } {
            lappend boxes $placed
          } elseif { $layer eq $cut_layer } {
            lassign $placed x1 y1 x2 y2
            lappend own_cuts [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
          }
        }
      }
      if { [llength $boxes] == 0 || [dict exists $free_pins $name] } {
        dict incr counts free
        continue
      }
      set inside {}
      set outside {}
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for { set bucket_x [expr { $x1 / $micron }] } { $bucket_x <= $x2 / $micron } { incr bucket_x } {
          for { set bucket_y [expr { $y1 / $micron }] } { $bucket_y <= $y2 / $micron } { incr bucket_y } {
            foreach point [expr { [info exists a0_vias($bucket_x,$bucket_y)] ? $a0_vias($bucket_x,$bucket_y) : {} }] {
              lassign $point x y
              if { $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2 || $point in $inside || $point in $outside } {
                continue
              }
              if { [llength [eco_boxes_minus [list [eco_shift $enclosure $x $y]] $boxes]] == 0 } {
                lappend inside $point
              } else {
                lappend outside $point
              }
            }
          }
        }
      }
      if { [llength $own_cuts] > 0 } {
        dict incr counts upper
      }
      if { [llength $outside] > 0 } {
        set allowed $outside
        dict incr counts kept
        if { [llength $own_cuts] > 0 } {
          dict lappend demoted [$inst getName] [[$iterm getMTerm] getName]
          dict incr counts demoted
        }
      } else {
        set allowed [concat $inside $own_cuts]
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          set x [expr { ($x1 + $x2) / 2 }]
          for { set index [expr { max(0, [lsearch -integer -sorted -bisect $tracks $y1]) }] } \
              { $index < [llength $tracks] && [lindex $tracks $index] <= $y2 } { incr index } {
            set point [list $x [lindex $tracks $index]]
            if { $point ni $allowed \
                && [llength [eco_boxes_minus [list [eco_shift $enclosure {*}$point]] $boxes]] == 0 } {
              lappend allowed $point
            }
          }
        }
        dict incr counts inside
      }
      if { [llength $allowed] == 0 } {
        utl::warn FLW 991 "ECO: no via fits inside $name, its access stays free"
        continue
      }
      set spacing [$cut_layer getSpacing]
      foreach point $allowed {
        set allowed_cut [eco_shift $cut {*}$point]
        set hole [eco_grow $allowed_cut $spacing]
        lappend holes([expr { [lindex $point 0] / $micron }],[expr { [lindex $point 1] / $micron }]) $hole
        set ring [eco_boxes_minus [list [eco_grow $allowed_cut [expr { $spacing + 1 }]]] [list $hole]]
        dict lappend blocks [$inst getName] {*}$ring
      }
      dict lappend blocks [$inst getName] {*}$boxes
    }
  }
  puts "ECO: pin vias, [dict get $counts kept] kept at their A0 place, [dict get $counts inside] inside\
    the pin, [dict get $counts free] free; [dict get $counts upper] of the pins have shapes above\
    [$pin_layer getName], [dict get $counts demoted] of them with an A0 via to keep"

  # Clear the holes and move the obstructions into each master
  set lines {}
  dict for { inst_name boxes } $blocks {
    set inst [$block findInst $inst_name]
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set near {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for { set bucket_x [expr { $x1 / $micron - 1 }] } { $bucket_x <= $x2 / $micron + 1 } { incr bucket_x } {
        for { set bucket_y [expr { $y1 / $micron - 1 }] } { $bucket_y <= $y2 / $micron + 1 } { incr bucket_y } {
          if { [info exists holes($bucket_x,$bucket_y)] } {
            lappend near {*}$holes($bucket_x,$bucket_y)
          }
        }
      }
    }
    set obstructions [lmap box [eco_boxes_minus $boxes [lsort -unique $near]] {
      eco_mirror $inst [eco_shift $box -$origin_x -$origin_y]
    }]
    lappend lines [list $inst_name [[$inst getMaster] getName] [$cut_layer getName] $obstructions \
      [expr { [dict exists $demoted $inst_name] ? [dict get $demoted $inst_name] : {} }]]
  }
  return $lines
}

# Copy a master into another library under a new name
proc eco_copy_master { library master name { demoted {} } } {
  set copy [odb::dbMaster_create $library $name]
  $copy setType [$master getType]
  $copy setWidth [$master getWidth]
  $copy setHeight [$master getHeight]
  $copy setOrigin {*}[$master getOrigin]
  $copy setSite [$master getSite]
  if { [$master getSymmetryX] } {
    $copy setSymmetryX
  }
  if { [$master getSymmetryY] } {
    $copy setSymmetryY
  }
  set pin_layer [[[$master getLib] getTech] findLayer $::env(MIN_ROUTING_LAYER)]
  set pin_level [expr { [$pin_layer getRoutingLevel] - 1 }]
  foreach mterm [$master getMTerms] {
    set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$mterm getShape]]
    set demote [expr { [$mterm getName] in $demoted }]
    foreach mpin [$mterm getMPins] {
      set pin [odb::dbMPin_create $term]
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set owner $pin
        if { $demote && ([$layer getType] eq "CUT" || [$layer getRoutingLevel] > $pin_level) } {
          set owner $copy
        }
        odb::dbBox_create $owner $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $copy
}

# Route the changed nets with every other net held exactly as it is. A
# detailed route of the whole database moves neighbours and clock trunks,
# so the nets are routed in a scratch session from the DEF and their wires
# copied back. Making nets special in a session read from the .odb crashed.
# A pin without an access point (DRT-1231) goes to a list beside the
# results, and later runs route its net too with a free via there, so make
# runs the script again until the list stops growing.
set eco_metal_file [file normalize [info script]]

# Count the routing violations of a report whose sources include a net that
# is not among the changed ones, so one held as special wiring
# A held net is drawn box by box, and the router takes each box end for a
# line end: run B5 found end-of-line markers between a routed net and held
# wiring that the checker does not mark once both are regular wires.
proc eco_held_violations { report nets } {
  set changed {}
  foreach net $nets {
    dict set changed [string map {\\ {}} [$net getName]] 1
  }
  set file [open $report]
  set text [read $file]
  close $file
  set held 0
  foreach { match sources } [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source [split [string trim $sources]] {
      if { [regexp {^net:(.+)$} $source -> name] && ![dict exists $changed [string map {\\ {}} $name]] } {
        incr held
        break
      }
    }
  }
  return $held
}

proc eco_route { nets report } {
  global eco_metal_file
  set block [ord::get_db_block]
  set blocked_file $::env(RESULTS_DIR)/eco_blocked_pins.txt
  set blocked {}
  if { [file exists $blocked_file] } {
    set file [open $blocked_file]
    set blocked [split [string trim [read $file]] \n]
    close $file
  }
  set free_pins {}
  foreach pin $blocked {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" || [[$inst findITerm $mterm] getNet] eq "NULL" } {
      puts "ECO: listed pin $pin is not in this database"
      continue
    }
    set net [[$inst findITerm $mterm] getNet]
    puts "ECO: $pin had no access point before, [$net getName] is routed again with a free via there"
    lappend nets $net
    dict set free_pins "[$inst getName]/$mterm" 1
  }

  # Choose the pins' vias while the A0 wires are still there
  set nets [lsort -unique $nets]
  set folder [file join $::env(PROJECT_HOME) build b0 held $::env(DESIGN_NAME)]
  file mkdir $folder
  set file [open $folder/access.txt w]
  puts $file [join [eco_access $nets $free_pins] \n]
  close $file

  # Strip the nets and write the patched layout with their names
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $folder/routed.def
  write_def $folder/patched.def
  set file [open $folder/changed.txt w]
  puts $file [join [lmap net $nets { $net getName }] \n]
  close $file
  set file [open $folder/route.tcl w]
  puts $file [list source $eco_metal_file]
  puts $file [list eco_route_held $folder $report]
  close $file

  # Route them in the scratch session
  set start [clock seconds]
  set failed [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $folder/route.tcl >& $folder/route.log }]
  puts "ECO: scratch route of [llength $nets] nets in [expr { [clock seconds] - $start }] s, log in $folder/route.log"
  set file [open $folder/route.log]
  set log [read $file]
  close $file
  foreach line [split $log \n] {
    if { [string match "ECO: *" $line] } {
      puts "  $line"
    }
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { $failed && [llength $found] > 0 } {
    set file [open $blocked_file a]
    foreach { match pin } $found {
      puts $file $pin
    }
    close $file
    utl::error FLW 971 "ECO: [expr { [llength $found] / 2 }] pins without access point, listed in $blocked_file"
  }
  if { $failed || ![regexp {ECO: ([0-9]+) violations after detailed routing} $log -> violations] } {
    utl::error FLW 976 "ECO: scratch route failed, see $folder/route.log: [lindex [split [string trim $log] \n] end]"
  }
  if { $violations > 0 } {
    set held_only [eco_held_violations $report $nets]
    if { $held_only < $violations } {
      utl::error FLW 977 "ECO: $violations routing violations, listed in $report"
    }
    puts "ECO: $violations routing violations, each between a changed net and held A0 wiring; the\
      router's checker judges them again once every net is a regular wire (corner repair below)"
  }

  # Copy the new wires back
  set side [odb::dbDatabase_create]
  foreach lef [eco_lefs] {
    odb::read_lef $side $lef
  }
  odb::read_def [$side getTech] $folder/routed.def
  set side_block [[$side getChip] getBlock]
  set copied 0
  foreach net $nets {
    set source [$side_block findNet [$net getName]]
    if { $source ne "NULL" && [$source getWire] ne "NULL" } {
      eco_copy_wire $source $net
      incr copied
    } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 978 "ECO: [$net getName] has no wire after the scratch route"
    }
  }
  odb::dbDatabase_destroy $side
  puts "ECO: wires of $copied nets copied back"

  # Draw line ends out of corner-spacing conflicts with their neighbours
  eco_corner_repair $nets 2 4

  # Check the antenna rules with the new wires
  set antenna_report [file join [file dirname $report] eco_antennas.log]
  set violations [check_antennas -report_file $antenna_report]
  puts "ECO: $violations antenna violations"
  if { $violations > 0 } {
    utl::error FLW 992 "ECO: $violations antenna violations, listed in $antenna_report"
  }
  return $nets
}

# Route the changed nets of eco_route's patched layout, in a session of their
# own, with every other routed net held as special wiring and the pins' vias
# kept to the places that eco_access chose
proc eco_route_held { folder report } {
  set file [open $folder/access.txt]
  set access [split [string trim [read $file]] \n]
  close $file

  # Copy the changed instances' masters with their cut obstructions
  # The copies must come from a LEF: a master made in the session has no
  # timing cell, and swapping an instance onto it crashed.
  set side [odb::dbDatabase_create]
  foreach lef [eco_lefs] {
    odb::read_lef $side $lef
  }
  set library [odb::dbLib_create $side eco_access [$side getTech]]
  set copies {}
  foreach line $access {
    lassign $line inst_name master_name layer_name boxes demoted
    set copy [eco_copy_master $library [$side findMaster $master_name] ${master_name}_eco_[dict size $copies] \
      $demoted]
    foreach box $boxes {
      odb::dbBox_create $copy [[$side getTech] findLayer $layer_name] {*}$box
    }
    $copy setFrozen
    dict set copies $inst_name [$copy getName]
  }
  odb::write_macro_lef $library $folder/access.lef
  odb::dbDatabase_destroy $side

  # Read the patched layout onto the copies
  foreach lef [eco_lefs] {
    read_lef $lef
  }
  read_lef $folder/access.lef
  read_def $folder/patched.def
  set db [ord::get_db]
  set block [ord::get_db_block]
  set originals {}
  dict for { inst_name copy_name } $copies {
    set inst [$block findInst $inst_name]
    dict set originals $inst_name [$inst getMaster]
    $inst swapMaster [$db findMaster $copy_name]
  }
  puts "ECO: [dict size $copies] instances with their pins' vias chosen"

  # Hold every other routed net
  set file [open $folder/changed.txt]
  set changed {}
  foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
  }
  close $file
  set start [clock seconds]
  set held 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $changed [$net getName]] } {
      eco_hold_net $net
      incr held
    }
  }
  puts "ECO: $held nets held as special wiring in [expr { [clock seconds] - $start }] s"

  # Route the changed nets
  source $::env(FASTROUTE_TCL)
  global_route
  utl::teeStringBegin
  detailed_route -output_drc $report -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $log]
  if { [llength $counts] == 0 } {
    utl::error FLW 979 "ECO: the detailed route reported no violation count"
  }
  puts "ECO: [lindex $counts end] violations after detailed routing"

  # Write the routes on the original masters
  dict for { inst_name master } $originals {
    [$block findInst $inst_name] swapMaster $master
  }
  write_def $folder/routed.def
}

# Corner spacing at the new wires' line ends
#
# The router applies no corner-to-corner rule against held special wiring,
# so a new line end can stop on the track beside a held line end, a few nm
# from it along the track (runs B2 to B5). After the new wires are copied
# back, every net is a regular wire again, and the router's own checker finds
# those places. Each new line end at such a marker is drawn out along its
# track past the other end, so that the two ends run side by side at the
# track spacing instead of meeting corner to corner. A drawn-out end that
# brings another marker (an end-of-line rule on its own track) is taken back,
# and the other net's end of that pair is drawn out instead, even where that
# net is an A0 net. The checker runs again after each round.

# Return the box around a net's wire, or an empty list
proc eco_wire_box { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set box {}
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint_ext] x y
    } elseif { $opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_VIA \
        $::odb::dbWireDecoder_TECH_VIA] } {
      lassign [$decoder getPoint] x y
    } else {
      continue
    }
    if { $box eq "" } {
      set box [list $x $y $x $y]
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr { min($x1, $x) }] [expr { min($y1, $y) }] [expr { max($x2, $x) }] [expr { max($y2, $y) }]]
  }
  return $box
}

# The metal shapes of a net's wire, each as its layer name and box: wire
# segments, patches and the metal of its vias
proc eco_wire_shapes { net } {
  set wire [$net getWire]
  set shapes {}
  if { $wire eq "NULL" } {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set raw 0
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $::odb::dbWireDecoder_PATH } {
      set layer [$decoder getLayer]
      set half [expr { [$layer getWidth] / 2 }]
      set points 0
    } elseif { $opcode == $::odb::dbWireDecoder_RULE } {
      set half [expr { [[$decoder getRule] getWidth] / 2 }]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      if { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension $half
      }
      if { $points > 0 } {
        lassign [lsort -integer [list $last_x $x]] low_x high_x
        lassign [lsort -integer [list $last_y $y]] low_y high_y
        set low_extension [expr { $last_x < $x || $last_y < $y ? $last_extension : $extension }]
        set high_extension [expr { $last_x < $x || $last_y < $y ? $extension : $last_extension }]
        if { $low_x == $high_x } {
          lappend shapes [list [$layer getName] [expr { $low_x - $half }] [expr { $low_y - $low_extension }] \
            [expr { $high_x + $half }] [expr { $high_y + $high_extension }]]
        } else {
          lappend shapes [list [$layer getName] [expr { $low_x - $low_extension }] [expr { $low_y - $half }] \
            [expr { $high_x + $high_extension }] [expr { $high_y + $half }]]
        }
      }
      lassign [list $x $y $extension] last_x last_y last_extension
      incr points
    } elseif { $opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      lassign [$decoder getPoint] last_x last_y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if { [$box_layer getType] eq "ROUTING" } {
          lappend shapes [list [$box_layer getName] [expr { $last_x + [$box xMin] }] \
            [expr { $last_y + [$box yMin] }] [expr { $last_x + [$box xMax] }] [expr { $last_y + [$box yMax] }]]
        }
      }
      set layer [$decoder getLayer]
      set half [expr { [$layer getWidth] / 2 }]
      set last_extension $half
      set points 1
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      lassign [eco_wire_rect $wire $raw] values raw
      lassign $values x1 y1 x2 y2
      lappend shapes [list [$layer getName] [expr { $last_x + $x1 }] [expr { $last_y + $y1 }] \
        [expr { $last_x + $x2 }] [expr { $last_y + $y2 }]]
    }
  }
  return $shapes
}

# Run the router's checker over a box of a written layout, in a session of
# its own. It skips fixed wires and reads guides and its tiles from the
# routing grid, so the nets get plain routed wires, the guides go, and a tile
# is 7 squares of 17/7 um. Snapshot nets of eco_corner_repair are dropped.
proc eco_check_layout { odb_file box report } {
  read_db $odb_file
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [string match eco_snapshot_* [$net getName]] } {
      odb::dbNet_destroy $net
    }
  }
  $block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setWireType ROUTED
  }
  if { [$block getGCellGrid] eq "NULL" } {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set step [expr { min(int(17.0 * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2) }]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr { [$die dx] / $step }] $step
  $grid addGridPatternY [$die yMin] [expr { [$die dy] / $step }] $step
  drt::check_drc -box $box -output_file $report -marker_name eco
  set category [$block findMarkerCategory eco]
  puts "ECO: [expr { $category eq "NULL" ? 0 : [$category getMarkerCount] }] markers in the checked box"
}

# Run the checker on the session's layout as it stands, and return its
# markers, each as rule, layer, box in database units and net names
proc eco_run_checker { folder box tag } {
  global eco_metal_file
  write_db $folder/check.odb
  set report $folder/markers_$tag.rpt
  set file [open $folder/check_$tag.tcl w]
  puts $file [list source $eco_metal_file]
  puts $file [list eco_check_layout $folder/check.odb $box $report]
  close $file
  set log_file $folder/check_$tag.log
  set failed [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $folder/check_$tag.tcl >& $log_file }]
  set file [open $log_file]
  set log [read $file]
  close $file
  if { $failed || ![regexp {ECO: ([0-9]+) markers in the checked box} $log -> count] } {
    utl::error FLW 996 "ECO: the router's checker did not run, see $log_file"
  }
  file delete $folder/check.odb
  set text ""
  if { [file exists $report] } {
    set file [open $report]
    set text [read $file]
    close $file
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  foreach { match rule sources left bottom right top layer } [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set names [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {
      string map {\\ {}} [string range $source 4 end]
    }]]
    set marker_box [lmap value [list $left $bottom $right $top] { expr { round($value * $micron) } }]
    lappend markers [list [string trim $rule] $layer $marker_box $names]
  }
  if { [llength $markers] != $count } {
    utl::error FLW 997 "ECO: read [llength $markers] of the checker's $count markers from $report"
  }
  return $markers
}

# Count markers by rule and layer, apart for those on a changed net
proc eco_marker_counts { markers changed } {
  set counts {}
  foreach marker $markers {
    lassign $marker rule layer box names
    set ours 0
    foreach name $names {
      if { [dict exists $changed $name] } {
        set ours 1
      }
    }
    dict incr counts "[expr { $ours ? "changed net" : "A0 nets" }], $rule, $layer"
  }
  return $counts
}

# The path that draws a net's line end at a corner-spacing marker out along
# its track, past the other end by the overlap, as two points; empty if the
# net has no shape end at the marker. The marker spans the gap between the
# two tracks across, and the offset between the two ends along them.
proc eco_end_extension { net layer_name box overlap } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
  lassign $box mx1 my1 mx2 my2
  foreach shape [eco_wire_shapes $net] {
    lassign $shape shape_layer sx1 sy1 sx2 sy2
    if { $shape_layer ne $layer_name } {
      continue
    }
    if { $vertical } {
      if { !($sx2 == $mx1 || $sx1 == $mx2) } {
        continue
      }
      set x [expr { ($sx1 + $sx2) / 2 }]
      set half [expr { ($sx2 - $sx1) / 2 }]
      if { $sy2 == $my1 } {
        return [list $x [expr { $sy2 - $half }] $x [expr { $my2 + $overlap - $half }]]
      } elseif { $sy1 == $my2 } {
        return [list $x [expr { $sy1 + $half }] $x [expr { $my1 - $overlap + $half }]]
      }
    } else {
      if { !($sy2 == $my1 || $sy1 == $my2) } {
        continue
      }
      set y [expr { ($sy1 + $sy2) / 2 }]
      set half [expr { ($sy2 - $sy1) / 2 }]
      if { $sx2 == $mx1 } {
        return [list [expr { $sx2 - $half }] $y [expr { $mx2 + $overlap - $half }] $y]
      } elseif { $sx1 == $mx2 } {
        return [list [expr { $sx1 + $half }] $y [expr { $mx1 - $overlap + $half }] $y]
      }
    }
  }
  return {}
}

# Append a straight path of the layer's width to a net's wire
proc eco_add_path { net layer_name points } {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer_name] ROUTED
  $encoder addPoint {*}[lrange $points 0 1]
  $encoder addPoint {*}[lrange $points 2 3]
  $encoder end
}

proc eco_find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [eco_escape $name]]
  }
  return $net
}

# Repair the corner-spacing markers at the changed nets' line ends, in
# rounds of the checker over the changed nets' area. Returns the extensions
# kept, each as its marker, net, layer and path.
proc eco_corner_repair { nets overlap rounds } {
  set block [ord::get_db_block]
  set folder [file join $::env(PROJECT_HOME) build b0 corner $::env(DESIGN_NAME)]
  file delete -force $folder
  file mkdir $folder
  set changed {}
  set area {}
  foreach net $nets {
    dict set changed [string map {\\ {}} [$net getName]] 1
    set net_box [eco_wire_box $net]
    if { $net_box eq "" } {
      continue
    }
    if { $area eq "" } {
      set area $net_box
    }
    lassign $area x1 y1 x2 y2
    lassign $net_box net_x1 net_y1 net_x2 net_y2
    set area [list [expr { min($x1, $net_x1) }] [expr { min($y1, $net_y1) }] \
      [expr { max($x2, $net_x2) }] [expr { max($y2, $net_y2) }]]
  }
  if { $area eq "" } {
    return {}
  }
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set die [$block getDieArea]
  lassign $area x1 y1 x2 y2
  set area [list [expr { max([$die xMin], $x1 - $margin) }] [expr { max([$die yMin], $y1 - $margin) }] \
    [expr { min([$die xMax], $x2 + $margin) }] [expr { min([$die yMax], $y2 + $margin) }]]

  set lowest [[[[ord::get_db] getTech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set snapshots {}
  set extensions {}
  set tabu {}
  for { set round 0 } { $round <= $rounds } { incr round } {
    set start [clock seconds]
    set markers [eco_run_checker $folder $area $round]
    puts "ECO: corner repair round $round, checker found [llength $markers] markers in\
      [expr { [clock seconds] - $start }] s"
    dict for { key count } [eco_marker_counts $markers $changed] {
      puts [format "ECO:   %4d %s" $count $key]
    }
    if { $round == 0 } {
      set first {}
      foreach marker $markers {
        dict set first [lrange $marker 0 2] 1
      }
    }
    if { $round == $rounds } {
      break
    }

    # Take back each drawn-out end that a new marker other than corner
    # spacing lies within 60 nm of, on the same net and layer
    set undo {}
    foreach marker $markers {
      lassign $marker rule layer marker_box names
      if { $rule eq "Corner Spacing" || [dict exists $first [lrange $marker 0 2]] } {
        continue
      }
      lassign $marker_box bx1 by1 bx2 by2
      foreach extension $extensions {
        lassign $extension key name extension_layer points
        lassign $points px1 py1 px2 py2
        if { $name in $names && $extension_layer eq $layer && max($px1, $px2) + 60 >= $bx1 \
            && min($px1, $px2) - 60 <= $bx2 && max($py1, $py2) + 60 >= $by1 && min($py1, $py2) - 60 <= $by2 } {
          dict set undo $key 1
          dict set tabu $key 1
          puts "ECO:   taken back: $name on $layer for [lindex $key 2], $rule at $marker_box"
        }
      }
    }
    if { [dict size $undo] > 0 } {
      set kept {}
      set restore {}
      foreach extension $extensions {
        if { [dict exists $undo [lindex $extension 0]] } {
          dict set restore [lindex $extension 1] 1
        } else {
          lappend kept $extension
        }
      }
      foreach name [dict keys $restore] {
        set net [eco_find_net $name]
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append [[dict get $snapshots $name] getWire]
        foreach extension $kept {
          if { [lindex $extension 1] eq $name } {
            eco_add_path $net [lindex $extension 2] [lindex $extension 3]
          }
        }
      }
      set extensions $kept
    }

    # Draw out an end at each corner-spacing marker of a changed net: the
    # changed net's first, else the other net's; never below the lowest
    # routing layer, since B0 keeps M1
    set added 0
    foreach marker $markers {
      lassign $marker rule layer marker_box names
      set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
      if { $rule ne "Corner Spacing" || $level < $lowest } {
        continue
      }
      set ours [lmap name $names { expr { [dict exists $changed $name] ? $name : [continue] } }]
      if { [llength $ours] == 0 } {
        continue
      }
      set others [lmap name $names { expr { $name in $ours ? [continue] : $name } }]
      foreach name [concat $ours $others] {
        set key [list $name $layer $marker_box]
        set net [eco_find_net $name]
        if { [dict exists $tabu $key] || $net eq "NULL" || [$net getWire] eq "NULL" } {
          continue
        }
        set points [eco_end_extension $net $layer $marker_box $overlap]
        if { $points eq "" } {
          continue
        }
        if { ![dict exists $snapshots $name] } {
          set snapshot [odb::dbNet_create $block "eco_snapshot_[dict size $snapshots]"]
          [odb::dbWire_create $snapshot] append [$net getWire]
          dict set snapshots $name $snapshot
        }
        eco_add_path $net $layer $points
        lappend extensions [list $key $name $layer $points]
        puts "ECO:   drawn out: $name on $layer, path $points, for the marker at $marker_box"
        incr added
        break
      }
    }
    if { $added == 0 && [dict size $undo] == 0 } {
      break
    }
  }
  dict for { name snapshot } $snapshots {
    odb::dbNet_destroy $snapshot
  }
  set left 0
  foreach marker $markers {
    lassign $marker rule layer marker_box names
    foreach name $names {
      if { [dict exists $changed $name] } {
        incr left
        break
      }
    }
  }
  puts "ECO: corner repair kept [llength $extensions] drawn-out ends; $left markers on changed nets left"
  if { $left > 0 } {
    utl::error FLW 998 "ECO: the router's checker leaves $left markers on changed nets, listed in\
      $folder/markers_$round.rpt"
  }
  return $extensions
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
