source [file dirname [info script]]/load.tcl
read_constraints $::env(SDC_FUNC) {set_case_analysis}

# The test inputs are left free so that repair sees the shift paths too. They are held in functional mode and
# switch at the tester's rate in shift, so their own paths get ten cycles here.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source [file dirname [info script]]/scan_stitch.tcl

# the buffers of timing-driven placement take their supplies by the grid's rules
global_connect
check_design_rules

write_db $results/4_gplace.odb
write_def $results/4_gplace.def
