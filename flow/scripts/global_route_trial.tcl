# Trial global route of a placed level

# Route the placed database's signal nets globally, ahead of the clock tree,
# to judge channel and pin congestion early. The result is not kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Layers and adjustments as the level sets them for routing
source $::env(FASTROUTE_TCL)

# Report overflow and where it is
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
puts "global_route_trial: done"
