# Spare count cases made from a routed database

# Read the A0 database and the case to make
read_db $::env(CASE_A0)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kind $::env(CASE_KIND)

# Collect the spare gates and the logic flops in name order
set spares {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match spare_* $name] } {
    if { ![regexp {^(TIE|SDF)} $master] } {
      lappend spares $inst
    }
  } elseif { [regexp {^SDF} $master] } {
    lappend flops $inst
  }
}
set spares [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $spares]

switch -glob $kind {
  used_* {
    # Move the first input of each spare from its tie cell to a flop's output
    set count [string range $kind 5 end]
    for { set index 0 } { $index < $count } { incr index } {
      set spare [lindex $spares $index]
      set source [[lindex $flops $index] findITerm QN]
      $spare setDoNotTouch 0
      foreach iterm [$spare getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect [$source getNet]
          break
        }
      }
      $spare setDoNotTouch 1
    }
    puts "make_spare_case: $count spares connected to flop outputs"
  }
  moved {
    # Move one logic flop by one site
    set inst [lindex $flops 0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + round(0.054 * $dbu) }] $y
    puts "make_spare_case: [$inst getName] moved by 0.054 um"
  }
  default {
    utl::error FLW 990 "unknown case $kind"
  }
}
write_db $::env(CASE_OUT)
