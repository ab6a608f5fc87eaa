# Partition power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps, and the M6 straps as the supply pins
# that the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# PDN_STRAP_PITCH gives the M5 and M6 pitches of a level whose drop leaves
# room to thin the grid, so that its routing gets the tracks back.
lassign [expr { [info exists ::env(PDN_STRAP_PITCH)] ? $::env(PDN_STRAP_PITCH) : {2.16 4.32} }] m5_pitch m6_pitch
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins where the M5 straps cross them
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $sram_masters } {
    lappend sram_masters [$master getName]
  }
}
if { [llength $sram_masters] > 0 } {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid sram -layers {M4 M5}
}
