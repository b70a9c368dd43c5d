# The base's nets with the touched nets' new wiring, read back as one database and checked by the router's own
# rules, with nothing routed.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

check_placement -verbose
source [file join [file dirname [info script]] .. tools wiring.tcl]
check_routed_wiring $::env(RESULTS)/reports/eco2_join_drc.rpt
write_db $::env(RESULTS)/8_eco2.odb
write_def $::env(RESULTS)/8_eco2.def
