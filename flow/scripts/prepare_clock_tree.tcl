# Clock tree preparation

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock wires, where M5, which the tree is
# routed on, has 19.
set_wire_rc -clock -layer M5

# List the flops on each clock net
set ::tree_registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net != "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
    dict lappend ::tree_registers [$net getName] [[$iterm getInst] getName]
  }
}

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# from the registers, and hold repair then runs out of buffers. The pins go
# back onto the register tree's nearest leaf once the tree is built.
# Hardened partitions at the top (CLOCK_TREE_KEEP_BLOCKS) stay on the tree,
# which balances them by the clock tree path delays of their timing views.
set ::sram_clock_pins {}
set keep_blocks [expr { [info exists ::env(CLOCK_TREE_KEEP_BLOCKS)] && $::env(CLOCK_TREE_KEEP_BLOCKS) }]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] || $keep_blocks } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![dict exists $::tree_registers [$net getName]] } {
      continue
    }
    lappend ::sram_clock_pins [list $inst [$iterm getMTerm] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock tree"
