# Spare use of a metal-only change

# Stop the run with a message
proc fail { message } {
  puts "SPARES FAIL: $message"
  exit 1
}

# Read a routed database into a database of its own
proc read_block { path } {
  if { ![file readable $path] } {
    fail "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Describe what a pin is connected to: the driver of an input, the loads of an output
proc connection { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return open
  }
  set ends {}
  foreach other [$net getITerms] {
    if { $other eq $iterm } {
      continue
    }
    if { [$iterm isOutputSignal] != [$other isOutputSignal] } {
      set name [[$other getInst] getName]/[[$other getMTerm] getName]
      if { [$iterm isInputSignal] && [regexp {^TIE} [[[$other getInst] getMaster] getName]] } {
        set name tie
      }
      lappend ends $name
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends port/[$bterm getName]
  }
  return [lsort $ends]
}

# Read the run's settings
foreach name { SPARE_A0 SPARE_B0 } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set limit 30
if { [info exists ::env(SPARE_LIMIT)] } {
  set limit $::env(SPARE_LIMIT)
}
puts "count_spares: A0 $::env(SPARE_A0)"
puts "count_spares: B0 $::env(SPARE_B0)"
set a0 [read_block $::env(SPARE_A0)]
set b0 [read_block $::env(SPARE_B0)]
if { [$a0 getName] ne [$b0 getName] } {
  fail "A0 holds [$a0 getName] and B0 holds [$b0 getName]"
}

# Compare every cell's master, location and orientation
set added {}
set removed {}
set moved {}
set resized {}
foreach inst [$a0 getInsts] {
  set name [$inst getName]
  set other [$b0 findInst $name]
  if { $other eq "NULL" } {
    lappend removed $name
    continue
  }
  if { [[$inst getMaster] getName] ne [[$other getMaster] getName] } {
    lappend resized "$name [[$inst getMaster] getName] to [[$other getMaster] getName]"
  }
  if { [$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient] } {
    lappend moved "$name [$inst getLocation] [$inst getOrient] to [$other getLocation] [$other getOrient]"
  }
}
foreach inst [$b0 getInsts] {
  if { [$a0 findInst [$inst getName]] eq "NULL" } {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts [format "count_spares: %s, %d cells in A0, %d in B0" [$a0 getName] \
  [llength [$a0 getInsts]] [llength [$b0 getInsts]]]
set faults 0
foreach { kind list } [list added $added removed $removed moved $moved resized $resized] {
  puts "count_spares: [llength $list] cells $kind"
  foreach line [lrange $list 0 9] {
    puts "  $line"
  }
  incr faults [llength $list]
}

# Find the spares whose pins B0 connects otherwise, tie cells aside
set spares 0
set used {}
foreach inst [$a0 getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] || [regexp {^TIE} [[$inst getMaster] getName]] } {
    continue
  }
  incr spares
  set other [$b0 findInst $name]
  if { $other eq "NULL" } {
    continue
  }
  set changed {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set before [connection $iterm]
    set after [connection [$other findITerm $pin]]
    if { $before ne $after } {
      lappend changed "$pin ([join $before ,] to [join $after ,])"
    }
  }
  if { [llength $changed] > 0 } {
    lappend used "$name [[$inst getMaster] getName]: [join $changed {, }]"
  }
}

# Report the count against the limit
puts "count_spares: [llength $used] of $spares spares used in one [$a0 getName], at most $limit allowed"
foreach line $used {
  puts "  $line"
}
if { $faults > 0 } {
  fail "$faults cells added, removed, moved or resized"
}
if { [llength $used] > $limit } {
  fail "[llength $used] spares used, more than $limit"
}
puts "count_spares: PASS"
