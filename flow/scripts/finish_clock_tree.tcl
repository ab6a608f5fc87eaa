# Clock tree completion and timing repair

set block [ord::get_db_block]


# Give each SRAM a clock buffer of the leaf level
# The flops on the SRAM's clock net lie 4 to 42 um from its pins, and a leaf
# stretched that far clocked the SRAMs 150 ps after the flops. Each SRAM
# therefore gets its own copy of the nearest flop's leaf buffer, beside its
# pins and on that buffer's feed. Fed one level higher, the SRAMs came 45 ps
# early but loaded the root enough to push port flops 34 ps past the mean.
# Only flops that shared the SRAM's clock net before the tree are candidates,
# so an SRAM never moves behind a clock gate.
set dbu [$block getDbUnitsPerMicron]
set srams {}
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst mterm net_name
  dict lappend srams $inst [list $mterm $net_name]
}
dict for {inst pins} $srams {
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    lassign [[$inst findITerm [[lindex $pin 0] getName]] getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr { $pin_x / [llength $pins] }]
  set pin_y [expr { $pin_y / [llength $pins] }]

  # Find the nearest flop on the same clock net
  set nearest ""
  set nearest_distance 0
  foreach register_name [dict get $::tree_registers [lindex $pins 0 1]] {
    set register [$block findInst $register_name]
    lassign [$register getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $register
      set nearest_distance $distance
    }
  }
  foreach register_pin [$nearest getITerms] {
    if { [[$register_pin getMTerm] getSigType] == "CLOCK" } {
      set leaf [$register_pin getNet]
    }
  }

  # Copy the leaf buffer beside the SRAM, on the same feed
  foreach leaf_pin [$leaf getITerms] {
    if { [$leaf_pin isOutputSignal] } {
      set leaf_buffer [$leaf_pin getInst]
    }
  }
  foreach buffer_pin [$leaf_buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      set feed [$buffer_pin getNet]
    }
  }
  set base "sram_clock_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${base}_buffer]
  set sram_net [odb::dbNet_create $block ${base}_net]
  $sram_net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      $buffer_pin connect $feed
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $sram_net
    }
  }
  foreach pin $pins {
    [$inst findITerm [[lindex $pin 0] getName]] connect $sram_net
  }
  lappend sram_buffers [list $buffer [$inst findITerm [[lindex $pins 0 0] getName]]]
  puts [format "Clocked %s from %s on %s, beside its pins, %.1f um from %s" [$inst getName] \
    [$buffer getName] [$feed getName] [expr { $nearest_distance / double($dbu) }] [$nearest getName]]
}
global_connect

# Give each partition's clock pin a buffer beside it
# The tree builder drove the partitions' clock pins from buffers up to 100 um
# away, so the pins saw up to 306 ps of slew, which the partitions' views do
# not model (run H2). Each pin gets a copy of its driver beside it, on the
# driver's feed, so the branch keeps its number of buffers.
if { [info exists ::env(CLOCK_TREE_KEEP_BLOCKS)] && $::env(CLOCK_TREE_KEEP_BLOCKS) } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
        continue
      }
      set driver ""
      foreach pin [$net getITerms] {
        if { [$pin isOutputSignal] } {
          set driver [$pin getInst]
        }
      }
      if { $driver eq "" } {
        continue
      }
      foreach pin [$driver getITerms] {
        if { [$pin isInputSignal] } {
          set feed [$pin getNet]
        }
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set base "block_clock_[llength [$block getInsts]]"
      set buffer [odb::dbInst_create $block [$driver getMaster] ${base}_buffer]
      set block_net [odb::dbNet_create $block ${base}_net]
      $block_net setSigType CLOCK
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      foreach pin [$buffer getITerms] {
        if { [$pin isInputSignal] } {
          $pin connect $feed
        } elseif { [$pin isOutputSignal] } {
          $pin connect $block_net
        }
      }
      $iterm connect $block_net
      puts "Clocked [$inst getName]/[[$iterm getMTerm] getName] from [$buffer getName], a copy of [$driver getName] on [$feed getName]"
    }
  }
  global_connect
  detailed_placement
}

# Read the constraints again against the built tree
# The port budgets count from the registers' mean clock arrival, which
# at_mean_arrival gives as a reference pin only once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
puts "Read $::env(CLOCK_TREE_SDC) with propagated clocks"

# Feed each SRAM's clock buffer from higher up the tree while its pins clock
# more than 10 ps after the registers' mean arrival at the slow corner
# The two clock pins of an SRAM load the buffer with 50 fF, so on the leaf's
# feed it clocked the SRAM 46 to 52 ps after the registers that write it, and
# every write-data pin needed hold buffers for that skew (run H1). A buffer
# in the tree that drives a clock gate or a port stops the climb.
proc pin_arrival { iterm } {
  sta::worst_slack_cmd max
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set target [mean_clock_arrival clk slow]
foreach entry $sram_buffers {
  lassign $entry buffer sram_pin
  for { set climbed 0 } { $climbed < 4 } { incr climbed } {
    set arrival [pin_arrival $sram_pin]
    if { $arrival <= $target + 10.0 } {
      break
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set driver ""
    foreach pin [$feed getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
  }
  puts [format "SRAM clock: %s fed from %s, %d levels up, %.1f ps against the registers' mean %.1f ps (slow corner)" \
    [[$sram_pin getInst] getName] [[[$buffer findITerm A] getNet] getName] $climbed [pin_arrival $sram_pin] $target]
}

# Mark the net behind the buffer just inserted on a clock net as a clock net
proc mark_clock_buffer { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      foreach pin [[$iterm getInst] getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          [$pin getNet] setSigType CLOCK
        }
      }
    }
  }
}

# Delay an early gated branch to the mean arrival of another
# The tree builder balances the branches behind clock gates only coarsely.
# CLOCK_BRANCH_EARLY names the registers of the early branch, and
# CLOCK_BRANCH_FOLLOW those whose mean arrival it must reach, as instance
# name patterns. Buffers go on the early branch's clock gate output one at a
# time until its mean arrival at the slow corner is within 10 ps, or, with
# CLOCK_BRANCH_OFFSET, until it is that many ps later (useful skew).
proc branch_arrival { patterns } {
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name [$pin instance]]
      foreach pattern $patterns {
        if { [string match $pattern $name] && [dict exists $corners slow] } {
          set total [expr { $total + [dict get $corners slow] }]
          incr count
          break
        }
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 921 "No registers match $patterns"
  }
  return [expr { 1e12 * $total / $count }]
}

if { [info exists ::env(CLOCK_BRANCH_EARLY)] } {
  set block [ord::get_db_block]
  set sample [lindex [get_cells $::env(CLOCK_BRANCH_EARLY)] 0]
  set net [[[sta::sta_to_db_inst $sample] findITerm CLK] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || [regexp {^ICG} [[$driver getMaster] getName]] } {
      break
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  set offset [expr { [info exists ::env(CLOCK_BRANCH_OFFSET)] ? $::env(CLOCK_BRANCH_OFFSET) : 0 }]
  set target [expr { [branch_arrival $::env(CLOCK_BRANCH_FOLLOW)] + $offset }]
  for { set added 0 } { $added < 20 } { incr added } {
    set arrival [branch_arrival $::env(CLOCK_BRANCH_EARLY)]
    puts [format "Branch balance: %s mean %.1f ps, target %.1f ps" $::env(CLOCK_BRANCH_EARLY) $arrival $target]
    if { $arrival > $target - 10.0 } {
      break
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name branch_balance_$added -net_name branch_balance_net_$added
    mark_clock_buffer $net
    estimate_parasitics -placement
  }
  puts "Branch balance: $added buffers on [$net getName]"
  source $::env(CLOCK_TREE_SDC)
}

# Delay every early branch to the latest one
# With CLOCK_BRANCH_BALANCE set to a window in ps, each branch whose
# registers' mean arrival at the slow corner lies more than that window
# before the latest branch's mean takes a buffer on its clock net, a round at
# a time. The target stays the latest mean before the first buffer, since a
# buffer can take a branch past it and the others would then chase it. A branch is a clock gate's output, or a leaf net of the ungated tree
# that drives only registers. The tree builder balances the branches behind
# clock gates only coarsely: in the permute unit the operand gate's 707
# registers, which hold the input ports, came 25 ps after the other gates'
# and so up to 32 ps after the mean (runs F7 and RL1).
proc register_branch { inst } {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      return {}
    }
    if { [regexp {^ICG} [[$driver getMaster] getName]] } {
      return [list gate [[$driver findITerm GCLK] getNet]]
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach pin [$leaf getITerms] {
    if { [$pin isInputSignal] && [regexp {^ICG} [[[$pin getInst] getMaster] getName]] } {
      return {}
    }
  }
  return [list leaf $leaf]
}

proc branch_means { } {
  set arrivals {}
  set nets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if { ![dict exists $corners slow] } {
        continue
      }
      set branch [register_branch [sta::sta_to_db_inst [$pin instance]]]
      if { [llength $branch] == 0 } {
        continue
      }
      set name "[lindex $branch 0] [[lindex $branch 1] getName]"
      dict set nets $name [lindex $branch 1]
      dict lappend arrivals $name [expr { 1e12 * [dict get $corners slow] }]
    }
  }
  set means [dict map {name values} $arrivals { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
  return [list $means $nets]
}

if { [info exists ::env(CLOCK_BRANCH_BALANCE)] } {
  set window $::env(CLOCK_BRANCH_BALANCE)
  set added 0
  lassign [branch_means] means nets
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  for { set round 0 } { $round < 10 } { incr round } {
    lassign [branch_means] means nets
    set early {}
    dict for {name mean} $means {
      puts [format "Branch balance, round %d: %s mean %.1f ps, target %.1f ps" $round $name $mean $latest]
      if { $mean < $latest - $window } {
        lappend early [dict get $nets $name]
      }
    }
    if { [llength $early] == 0 } {
      break
    }
    foreach net $early {
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name branch_delay_${added} -net_name branch_delay_net_${added}
      mark_clock_buffer $net
      incr added
    }
    estimate_parasitics -placement
  }
  puts "Branch balance: $added buffers on [dict size $means] branches"
  source $::env(CLOCK_TREE_SDC)
}

# Delay an early clock to the mean arrival of another
# CLOCK_BALANCE names the early clock, then the clock it follows. Buffers go
# on the early clock's root net one at a time until its registers' mean
# arrival at the slow corner is within 10 ps of the other clock's.
if { [info exists ::env(CLOCK_BALANCE)] } {
  lassign $::env(CLOCK_BALANCE) early reference
  set root [[[ord::get_db_block] findBTerm $early] getNet]
  set target [mean_clock_arrival $reference slow]
  for { set added 0 } { $added < 40 } { incr added } {
    set arrival [mean_clock_arrival $early slow]
    puts [format "Clock balance: %s mean %.1f ps, %s mean %.1f ps" $early $arrival $reference $target]
    if { $arrival > $target - 10.0 } {
      break
    }
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name clock_balance_$added -net_name clock_balance_net_$added
    mark_clock_buffer $root
    estimate_parasitics -placement
  }
  puts "Clock balance: $added buffers ahead of the $early tree"
  source $::env(CLOCK_TREE_SDC)
}

# Report the tree at each corner
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
  puts [format "Corner %s: mean clock arrival %.1f ps, worst setup %.1f ps, worst hold %.1f ps" $corner \
    [mean_clock_arrival clk $corner] \
    [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max] }] \
    [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min] }]]
}

# Repair setup, then hold
# CLOCK_TREE_SETUP_REPAIR = 0 leaves setup to later stages.
if { ![info exists ::env(CLOCK_TREE_SETUP_REPAIR)] || $::env(CLOCK_TREE_SETUP_REPAIR) } {
  repair_timing_helper -setup
}

# Free the kit's hold-delay cells for the hold repair
# The platform bars them with every *xp* cell, yet they give more delay for
# their area than any buffer.
if { [info exists ::env(HOLD_DELAY_CELLS)] } {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  puts "Hold repair may use $::env(HOLD_DELAY_CELLS)"
}
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired timing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Corner %s after repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene max]) }] \
    [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e12 * min(0, [sta::worst_slack_scene $scene min]) }] \
    [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
