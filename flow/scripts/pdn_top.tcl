# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails in the strips and channels drop from M7, which runs over everything
# at a pitch that puts a strap pair into every channel between partitions.
# M8 and M9 form the mesh that the processor's grid feeds; they carry no
# signals, so they are dense, and their spacing is that of wide long wires.
# M5 stays free for the south pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(POWER_MESH_PITCH) -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(POWER_MESH_PITCH) -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M7 get the wider cut pitch too: pdngen's own
# put their V6 cuts 34 nm apart, against the rule's 45 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's own cut pitch breaks the via spacing rule on V8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# M6 straps over each lane meet its M5 straps and the top's M7; the composer
# offers its own M6 straps to M7. pdngen's own cut pitch on V6 breaks the via
# spacing rule, so every M6 to M7 connection gets a wider one.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells hamal_lane
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name composer -voltage_domains CORE -macro -cells hamal_composer
add_pdn_connect -grid composer -layers {M6 M7} -cut_pitch 0.078
