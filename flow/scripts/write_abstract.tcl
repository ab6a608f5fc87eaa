# Partition abstract views

# Load one corner only, so that each view gets its own corner's delays
set corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $corner

# Drop the input drivers while the constraints are read, because
# write_timing_model would count the clock driver into every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
load_design $stage.odb $stage.sdc

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Take the extracted parasitics of a routed stage, else estimate them from
# the global route or the placement
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [grt::have_routes] } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner and the abstract layout
set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
puts "Abstract of $name from $stage at the $corner corner: $::env(RESULTS_DIR)/${name}_$corner.lib"
