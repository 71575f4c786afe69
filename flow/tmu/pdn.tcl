# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails with M5 straps feed the spine and the channel. The first M5 pair stands 2.7 um in
# from the west edge: at 0.3 um its via stacks down to M2 put supply pads on M3 and M4 in front of
# the west ports' M4 pins, and the detailed route stalled there with over 200 shorts and spacing
# violations. The east edge keeps about 1.7 um between the last pair and its pins. M6 runs at 5.4 um over the whole
# die, which puts a strap within 2.7 um of every point of the partitions' SRAM bands. M7 to M9 carry
# the current down from the supply bumps on M9, and mesh.tcl adds a copy of each of their straps at half
# pitch once the pins are placed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches than pdngen's own keep the V6 and V8 arrays within the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The top's M6 straps land on the partitions' M5 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tmu_pipe -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# STAGING SRAMS
# Their supply pins are M4 rails, so M5 straps cross them and meet the M6 straps.
define_pdn_grid -name stages -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid stages -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid stages -layers {M4 M5}
add_pdn_connect -grid stages -layers {M5 M6}
