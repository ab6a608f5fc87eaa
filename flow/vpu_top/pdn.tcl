# Top power grid

# Connect the supplies, the partitions' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Own grid: rails on M1 and M2, M5 and M6 straps around the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# M7 straps down to the partitions' M6 pins, and the M8 and M9 mesh under
# the bumps
# The lanes draw most of the current, and the kit gives M7 to M9 0.4 ohm a
# square, so the straps stand close: with M8 and M9 each 40 um apart and M7
# 10.8 um apart, the drop at the lanes' pins was 4.0% (run T3). M8 and M9
# carry nothing else, and the top routes little on M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.6

# Vias: wider cut pitches above M6 keep the deck's via spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 supply pins from the M7 straps above it
# The halo keeps the top's M5 and M6 straps 1.08 um from each partition's
# west and east edges, since a strap closer than that blocks the router's
# access to the edge pins (run T2). On the north and south edges it is only
# 0.27 um, so that the straps still cross the rails of the first row beyond
# the partition, 0.54 um away (run T3).
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $partitions } {
    lappend partitions [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
