# Constraint check

# Read the constraints again to catch names that match nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line \
  {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects|matched nothing).*$} $sdc_messages]

# Tell whether a port is driven straight from a hardened block
proc driven_by_block { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return 0
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

# List endpoints and registers that no constraint reaches
# A partition ties its scan outputs until the chains are stitched, so its view
# has no arc to them, and a top output fed straight from one is excused.
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set warnings {}
set excused 0
set warning ""
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning: .*$} $line] } {
    set warning $line
    lappend warnings $warning
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoints*" $warning] } {
    if { [driven_by_block $name] } {
      incr excused
    } else {
      lappend warnings "  unconstrained endpoint $name"
    }
  }
}
set warnings [lsearch -all -inline -not $warnings "*unconstrained endpoints*"]

puts "Constraint check: [llength $unmatched] unmatched names, [llength $warnings] setup warnings,\
  $excused outputs of hardened blocks without arcs"
foreach line [concat $unmatched $warnings] {
  puts "  $line"
}
if { [llength $unmatched] > 0 || [llength $warnings] > 0 } {
  utl::error FLW 901 "Constraint check failed on $::env(FLOW_SDC)."
}
