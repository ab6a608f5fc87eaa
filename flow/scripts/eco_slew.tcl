# Slew repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_eco.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_eco.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Find pins near their slew limit at either corner
# Sign-off extracts the layout again and read slews up to 12% above this
# session's on the first routed lane, so a pin counts as failing from 85% of
# the cells' 320 ps limit.
set share [expr { [info exists ::env(ECO_SLEW_SHARE)] ? $::env(ECO_SLEW_SHARE) : 0.85 }]
set_max_transition [expr { $share * 320.0 }] [current_design]
set drivers {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew] } {
      continue
    }
    if { [string first / $name] < 0 } {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -of_objects [get_pins $name]]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if { [$driver is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      if { ![dict exists $drivers [$inst getName]] } {
        puts "ECO slew: $name at $slew ps ($corner), driven by [$inst getName]"
      }
      dict set drivers [$inst getName] $inst
    }
  }
}
set_max_transition 320.0 [current_design]

# Size each driver two steps up within its threshold flavour
# Only buffers and inverters are resized. Any other driver is reported.
set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set resized {}
dict for { name inst } $drivers {
  set master [[$inst getMaster] getName]
  if { ![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size kind flavour] } {
    puts "ECO slew: $name ($master) is not a buffer or an inverter, left as it is"
    continue
  }
  set ladder [dict get $ladders $kind]
  set index [lsearch -exact $ladder $size]
  set bigger [lindex $ladder [expr { min($index + 2, [llength $ladder] - 1) }]]
  if { $bigger eq $size } {
    puts "ECO slew: $name is already $master, left as it is"
    continue
  }
  lappend resized $inst
  puts "ECO slew: $name $master -> ${bigger}_ASAP7_75t_$flavour"
  $inst swapMaster [$db findMaster ${bigger}_ASAP7_75t_$flavour]
}

# Buffer every input port that still drives a cell other than a buffer
# The scan stitch joins scan_in to the first flop's SI, and a chain whose
# first hop needed no hold repair kept the port on the flop itself (the
# lane's scan_in[2] in run RL2: no buffer at the port, and hold -15 ps at the
# slow corner at its SI). A buffer beside the port drives the wire, and a
# hold-delay cell beside the first load gives the hop its delay. (A
# hold-delay cell alone at the port drove the wire at 555 ps of slew.)
proc port_point { bterm } {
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
set unbuffered_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] } {
      lappend unbuffered_ports $bterm
      break
    }
  }
}

# Take the cells of every net that an earlier ECO stage left without wires
# (the hold ECO's delay cells), to be legalized and routed with the rest
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match hold_eco_* [$inst getName]] && [lsearch -exact $resized $inst] < 0 } {
      lappend resized $inst
      puts "ECO slew: [$inst getName] of the hold ECO is legalized and its nets routed"
    }
  }
}

if { [llength $resized] == 0 && [llength $unbuffered_ports] == 0 } {
  puts "ECO slew: no driver resized and no port buffered"
  exit 0
}

# Legalize the resized cells, with every other cell held in place
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach bterm $unbuffered_ports {
  set net [$bterm getNet]
  set loads [$net getITerms]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "port_buffer_$name"]
  $buffer setLocation {*}[port_point $bterm]
  $buffer setPlacementStatus PLACED
  set delay [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] "port_delay_$name"]
  $delay setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  set wire_net [odb::dbNet_create $block "port_buffer_net_$name"]
  set load_net [odb::dbNet_create $block "port_delay_net_$name"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire_net
  [$delay findITerm A] connect $wire_net
  [$delay findITerm Y] connect $load_net
  lappend resized $buffer $delay
  puts "ECO slew: [$bterm getName] drove [llength $loads] pins without a buffer; [$buffer getName] put beside\
    the port and [$delay getName] beside [[[lindex $loads 0] getInst] getName]"
}
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the resized cells' nets again
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Clear the nets that the router named in an earlier run on this database
# The router stops on the same pins each time it routes the same layout, an
# hour in, so those nets are routed afresh from the start.
set earlier {}
set cleared_file $::env(RESULTS_DIR)/eco_slew_cleared_nets.txt
if { [file exists $cleared_file] } {
  set stream [open $cleared_file]
  lappend earlier {*}[read $stream]
  close $stream
}
foreach name $earlier {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    puts "ECO slew: cleared $name, named by the router in an earlier run"
  }
}
global_route -end_incremental

# Route, clearing the nets of pins that lose their access points
# The router can stop on DRT-1231 at a pin whose net was not touched, in
# iteration 2 of a layout that it routes again (runs F4 and B1, the same pin
# each time). That pin's net then loses its wires and gets a new global
# route, and routing starts again. The router names the pin only
# in the log.
set log_file $::env(LOG_DIR)/[expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "eco_slew" }].log
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt -verbose 1 } message] } {
    break
  }
  if { $attempt >= 5 || ![string match *DRT-1231* $message] } {
    error $message
  }
  set stream [open $log_file]
  set log_text [read $stream]
  close $stream
  set cleared {}
  global_route -start_incremental
  foreach { line pin_name } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
    set inst_name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst eq "NULL" } {
      error "ECO slew: no instance $inst_name behind DRT-1231"
    }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" && [lsearch -exact $cleared [$net getName]] < 0 } {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  global_route -end_incremental
  puts "ECO slew: routing attempt $attempt stopped on DRT-1231; cleared [llength $cleared] nets: $cleared"
  set stream [open $cleared_file a]
  puts $stream $cleared
  close $stream
  if { [llength $cleared] == 0 } {
    error $message
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired layout and netlist, then extract it again
set results $::env(RESULTS_DIR)
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "ECO slew: after, %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene max]) }] \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene min]) }]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
