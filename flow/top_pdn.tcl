source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 for the top's own cells, a mesh of M6 and M7 over everything, and the
# top's supply pins on M7
# The lanes draw about 30 mW each from M7 through M6 onto their M5 pins; at 10.8 um between the straps the
# top's share of the drop stays well under its 1.8%.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array is 34 nm apart where the rules ask for 45
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# lanes: the M6 straps land on their M5 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells qse_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
