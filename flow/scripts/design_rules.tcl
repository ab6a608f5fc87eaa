# Design rules for the repair steps

# Cap the fanout
# The slew misses of the second pass sat on nets of 40 to 64 loads, which
# repair_design had passed on estimated parasitics. A fanout limit splits
# them before routing, whatever the wire estimate says.
if { [info exists ::env(MAX_FANOUT)] } {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  puts "Design rules: fanout at most $::env(MAX_FANOUT)"
}
