# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip: rails on M1 and M2, straps on M5 to M7, and an M8 and M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
# M8 and M9 straps of 1.8 um every 6.4 um for each rail, near the deck's
# 2 um width limit. With 1.6 um straps every 32.4 um, holbaek_fec sign-off 1
# read 10.18% of static drop at the partitions' middles, since sign-off takes
# M7 to M9 at 0.4 ohm a square
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# vias between M6 and M7 straps need 45 nm between cuts, which pdngen's default array misses
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# the M8 to M9 array needs a wider cut pitch for the GDS
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps of their own cross the partition's M6 supply pins,
# with a VSS and VDD pair on each side of its middle. Sign-off feeds a
# block's current into the middle of each of its supply pins, and with the
# core grid's M7 4.8 um from there, the M6 pins alone gave 2.3% of drop.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fec_module -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 8.744
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# replay memories: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_256x256 -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
