source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are the lane's supply pins
# The top lands its M6 straps on the M5 straps wherever they cross. Sign-off feeds each memory at one point in
# its middle over its M4 bars, so the pitch of 2.7 um keeps a strap within 1.4 um of every memory's middle; at
# 5.4 um the fee memory's drop was 1.16% of the lane's 1.2%. The straps take about 12% of the M5 tracks.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# memories: their M4 supply bars take the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
