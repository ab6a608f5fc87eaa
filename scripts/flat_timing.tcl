# Flat timing across the hierarchy

# Stop the run with a message
proc fail { message } {
  puts "FLAT FAIL: $message"
  exit 1
}

# Read a setting from the environment
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    fail "$name is not set"
  }
  return $default
}

# Check that an input exists
proc need_file { path } {
  if { ![file readable $path] } {
    fail "$path is missing"
  }
  return $path
}

# Read the run's settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set stage [setting FLAT_STAGE final]
set stepping [setting FLAT_STEPPING A0]
set build [setting FLAT_BUILD build]
if { $mode ni { func shift } } {
  fail "FLAT_MODE is '$mode', not func or shift"
}
if { $corner ni { slow fast } } {
  fail "FLAT_CORNER is '$corner', not slow or fast"
}
if { $stage ni { final placed } } {
  fail "FLAT_STAGE is '$stage', not final or placed"
}
if { $stepping ni { A0 B0 } } {
  fail "FLAT_STEPPING is '$stepping', not A0 or B0"
}
set corner_tag [dict get { slow SS fast FF } $corner]
set partitions { u_lane0 vpu_lane u_lane1 vpu_lane u_lane2 vpu_lane u_lane3 vpu_lane u_permute vpu_permute }
set levels { vpu_lane vpu_permute vpu_top }
puts "Flat timing: $stepping, mode $mode, $corner corner, $stage netlists"

# Find each level's netlist and parasitics
# A placed level has no parasitics yet, and its netlist is written from
# 3_place.odb into FLAT_NETLISTS. B0 changes the lane and the top only.
foreach level $levels {
  if { $stage eq "final" } {
    set variant base
    if { $stepping eq "B0" && $level ne "vpu_permute" } {
      set variant b0
    }
    set folder [file join $build $level results asap7 $level $variant]
    dict set netlists $level [need_file [file join $folder 6_eco.v]]
    dict set parasitics $level [need_file [file join $folder 6_eco.spef]]
  } else {
    dict set netlists $level [need_file [file join [setting FLAT_NETLISTS] $level.v]]
  }
}
set sdc_files [dict get {
  func { constraints/func_mode.sdc constraints/vpu_top.func.sdc }
  shift { constraints/vpu_top.shift.sdc }
} $mode]
foreach file $sdc_files {
  need_file $file
}

# Ask the flow for the corner's Liberty files: standard cells and SRAM
set variable [dict get { slow SLOW_LIB_FILES fast FAST_LIB_FILES } $corner]
set flow_home [setting FLOW_HOME]
if { [catch { exec make -s --no-print-directory -C $flow_home \
                DESIGN_CONFIG=[file normalize flow/vpu_lane/config.mk] \
                WORK_HOME=[file normalize [file join $build vpu_lane]] print-$variable } printed] } {
  fail "the flow gives no $variable: $printed"
}
if { ![regexp -line "^$variable: (.+)$" $printed -> libraries] } {
  fail "cannot read $variable from '$printed'"
}
foreach library $libraries {
  puts "Reading [file tail $library]"
  read_liberty [need_file $library]
}

# Link the top with the partitions' netlists as its modules
foreach level $levels {
  puts "Reading [dict get $netlists $level]"
  read_verilog [dict get $netlists $level]
}
if { ![link_design vpu_top] } {
  fail "vpu_top does not link"
}
set cells [get_cells -hierarchical *]
set references {}
foreach cell $cells {
  if { ![get_property $cell is_hierarchical] } {
    dict incr references [get_property $cell ref_name]
  }
}

# Stop on a cell that neither Liberty nor a netlist defines
# Taps, fillers and decaps have no Liberty view and carry no timing.
dict for { reference count } $references {
  if { [llength [get_lib_cells -quiet */$reference]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference] } {
    fail "$count instances of $reference have no Liberty view or module"
  }
}
foreach { instance level } $partitions {
  set found [get_cells -quiet $instance]
  if { [llength $found] != 1 || [get_property $found ref_name] ne $level } {
    fail "$instance is not linked to the netlist of $level"
  }
}
puts "Linked vpu_top with [dict size $partitions] partitions, [llength $cells] instances"

# Read the parasitics, each partition's under its instances
if { $stage eq "final" } {
  read_spef [dict get $parasitics vpu_top]
  foreach { instance level } $partitions {
    puts "Reading parasitics of $instance"
    read_spef -path $instance [dict get $parasitics $level]
  }
  report_parasitic_annotation
}

# Read the mode's constraints
# The constraints measure port budgets from the built tree's mean arrival
# only when clock_tree_built is set. Sign-off takes that mean over the top's
# own registers, since it reads the partitions as blocks, so the partitions'
# registers are hidden from it while the constraints are read (run H2: with
# them the reference moved 43.5 ps later at the fast corner).
set clock_tree_built [expr { $stage eq "final" }]
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers { args } {
  set own {}
  foreach found [all_registers_flat {*}$args] {
    if { ![dict exists $::partitions [lindex [split [get_full_name $found] /] 0]] } {
      lappend own $found
    }
  }
  return $own
}
foreach file $sdc_files {
  puts "Reading $file"
  read_sdc $file
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# The shift constraints hold the scan flops' enables at 1 and leave scan_en,
# the clock gates' test enable, free; the check below fails on any register
# that a constant leaves without a clock

# Derate the SRAMs by the kit's spread between corners, as the lane's
# constraints do, because their Liberty is typical only and the top's
# constraints do not name them (lines generated by scripts/sram_corners.py)
set_timing_derate -early -cell_delay 0.70 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.52 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 2.01 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.50 [get_lib_cells */fakeregfile_64x64]

# Stop on registers that launch nothing, such as those whose clock a
# constant has cut
# A spare flop drives only the next scan input, which the functional mode
# does not time, so spare flops are counted apart there.
sta::worst_slack_cmd max
set silent {}
set spares 0
set registers [all_registers -edge_triggered -output_pins]
foreach pin $registers {
  if { [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max] eq "NULL" } {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if { $mode eq "func" && [regexp {(^|/)spare_\d+_\d+_[A-Z]} $instance] } {
      incr spares
    } else {
      lappend silent [get_full_name $pin]
    }
  }
}
if { [llength $silent] > 0 } {
  fail "[llength $silent] of [llength $registers] register outputs launch no path in $mode, for example [lrange $silent 0 2]"
}
puts "Every one of [llength $registers] register outputs launches a path, but $spares spare flop outputs on scan inputs only"

# Find the worst path through the given pin sets, in order
# A pin set named "to" ends the path, since two hierarchical pins on one net
# are crossed by a single arc and the second -through would never match.
proc path_arguments { throughs } {
  set arguments {}
  foreach pins $throughs {
    if { [lindex $pins 0] eq "to" } {
      lappend arguments -to [lindex $pins 1]
    } else {
      lappend arguments -through $pins
    }
  }
  return $arguments
}

proc worst_path { side throughs } {
  set arguments [path_arguments $throughs]
  set found [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $found] == 0 } {
    return {}
  }
  set path [lindex $found 0]
  return [list [expr { [$path slack] * 1e9 }] [get_full_name [get_property $path startpoint]] \
            [get_full_name [$path pin]]]
}

# Report the worst paths into and out of each partition, and between them
set outputs {}
set crossings {}
foreach { instance level } $partitions {
  set into [get_pins -quiet -filter "direction == input" $instance/*]
  set out [get_pins -quiet -filter "direction == output" $instance/*]
  if { [llength $into] == 0 || [llength $out] == 0 } {
    fail "$instance has no pins"
  }
  lappend outputs {*}$out
  lappend crossings "into $instance" [list $into] "out of $instance" [list $out]
}
set inner [get_cells [lmap { instance level } $partitions { string cat $instance /* }]]
lappend crossings "partition to partition" [list $outputs [list to $inner]]
set crossing_setup ""
set crossing_hold ""
puts "Paths across a partition boundary (slack in ns):"
puts [format "  %-24s %8s %8s  %s" crossing setup hold "worst setup path"]
foreach { label throughs } $crossings {
  set setup_path [worst_path max $throughs]
  set hold_path [worst_path min $throughs]
  if { [llength $setup_path] == 0 || [llength $hold_path] == 0 } {
    fail "no path is timed $label"
  }
  lassign $setup_path setup_slack start end
  set hold_slack [lindex $hold_path 0]
  puts [format "  %-24s %8.3f %8.3f  %s -> %s" $label $setup_slack $hold_slack $start $end]
  if { $crossing_setup eq "" || $setup_slack < $crossing_setup } {
    set crossing_setup $setup_slack
    set worst_setup $throughs
  }
  if { $crossing_hold eq "" || $hold_slack < $crossing_hold } {
    set crossing_hold $hold_slack
    set worst_hold $throughs
  }
}

# Show the worst crossing paths in full
foreach { side throughs } [list max $worst_setup min $worst_hold max [list $outputs [list to $inner]]] {
  report_checks {*}[path_arguments $throughs] -path_delay $side -format full_clock_expanded -digits 3
}

# Report the worst paths of the whole design
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
report_tns -digits 3

# Print the summary that a script compares with the top's sign-off figures
set note [expr { $stage eq "final" ? "propagated clocks, extracted parasitics" : "placed netlists, ideal clocks, no parasitics" }]
puts [format "FLAT %s %s (%s): setup_slack_ns %.3f hold_slack_ns %.3f crossing_setup_slack_ns %.3f crossing_hold_slack_ns %.3f (%s)" \
        $mode $corner $corner_tag $setup $hold $crossing_setup $crossing_hold $note]
if { $setup < 0 || $hold < 0 } {
  puts "FLAT FAIL: $mode $corner has negative slack"
  exit 1
}
puts "FLAT PASS: $mode $corner"
