source [file dirname [info script]]/load.tcl
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SPEF)

# The view is written from the tree as built, without the ports' driving cell, which the model would count into
# every arc, and without case analysis, so that the scan pins keep their arcs at the top.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC) {set_case_analysis set_driving_cell}
set_propagated_clock [all_clocks]

file mkdir $results
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# mean clock insertion from the clk pin to the registers by the pin's slew, which the top balances its own
# registers against
set registers [register_clock_pins]
set channel [open $results/${design}_$corner.insertion w]
foreach slew {0 20 40 60 80} {
  set_input_transition $slew [get_ports clk]
  puts $channel [format "%d %.1f" $slew [mean_arrival $registers $corner]]
}
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
