# Constraint check

# Read the constraints again to catch names that match nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line \
  {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects|matched nothing).*$} $sdc_messages]

# List endpoints and registers that no constraint reaches
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set unconstrained [regexp -all -inline -line {^Warning: .*$} $setup_messages]

puts "Constraint check: [llength $unmatched] unmatched names, [llength $unconstrained] setup warnings"
foreach line [concat $unmatched $unconstrained] {
  puts "  $line"
}
if { [llength $unmatched] > 0 || [llength $unconstrained] > 0 } {
  utl::error FLW 901 "Constraint check failed on $::env(FLOW_SDC)."
}
