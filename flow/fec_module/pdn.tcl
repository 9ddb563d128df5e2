# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, and M6 straps as the partition's supply pins for the top
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# decode buffer macros: M5 straps at a fifth of the core pitch cross each
# macro's M4 supply bars and join the M6 straps. With the core grid's M5 alone
# (one or two straps over an 8.36 um macro) a macro's 2.9 mA went through one
# or two M5 to M6 crossings, and the first sign-off run read 1.66% of static
# drop there against the partition's 0.8%
define_pdn_grid -name decode_buffer -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid decode_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid decode_buffer -layers {M4 M5}
add_pdn_connect -grid decode_buffer -layers {M5 M6}
