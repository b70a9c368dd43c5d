source [file dirname [info script]]/load.tcl

# The view is written without the ports' driving cell, which the model would count into every arc, and
# without case analysis, so that the scan pins keep their arcs at the top.
read_constraints $::env(SDC_FUNC) {set_case_analysis set_driving_cell}
estimate_parasitics -placement

set corner [lindex $corners 0]
file mkdir $results/views
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
