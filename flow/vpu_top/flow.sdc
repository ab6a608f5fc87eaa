# Top: constraints of the flow's repair after the clock tree

# The functional constraints, as sign-off reads them
source $::env(FLOW_SDC)

# Reserve for the B0 change on the pair-conflict paths
# The B0 stepping puts a spare OA21 after each bank-conflict gate, and the
# plan keeps 80 ps of setup slack on the paths through the six pair-conflict
# nets for it; run B1 measured 21.9 to 34.4 ps there. The flow alone times
# those paths 80 ps short of the clock period. set_max_delay keeps the clock
# latencies and the uncertainty, so its slack is the period's less 80 ps.
# Sign-off reads the functional constraints without this line.
set conflict_nets [get_nets -quiet u_issue/conflict_*]
if { [llength $conflict_nets] == 6 } {
  set_max_delay [expr { $clk_period - 80 }] -through $conflict_nets
} else {
  error "flow.sdc: found [llength $conflict_nets] pair-conflict nets, not 6"
}
