# Top: constraints of the flow's repair after the clock tree

# The functional constraints, as sign-off reads them
source $::env(FLOW_SDC)

# Reserve for the B0 change on the pair-conflict paths
# The B0 stepping puts a spare OA21 after each bank-conflict gate, and the
# plan keeps at least 80 ps of setup slack on the paths through the six
# pair-conflict nets for it. Run B2 measured the change at 133 to 186 ps with
# RVT spares of half drive, so the reserve is 160 ps with the faster spares
# of this run. The flow alone times those paths 160 ps short of the clock
# period. set_max_delay keeps the clock latencies and the uncertainty, so
# its slack is the period's less the reserve. Sign-off reads the functional
# constraints without this line.
set conflict_reserve 160
set conflict_nets [get_nets -quiet u_issue/conflict_*]
if { [llength $conflict_nets] == 6 } {
  set_max_delay [expr { $clk_period - $conflict_reserve }] -through $conflict_nets
} else {
  error "flow.sdc: found [llength $conflict_nets] pair-conflict nets, not 6"
}
