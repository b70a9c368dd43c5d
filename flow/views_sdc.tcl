source [file dirname [info script]]/load.tcl

# the mode's constraints as the layout is timed: the tree built and its clocks propagated
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set views $::env(VIEWS)
file mkdir $views
write_sdc $views/$design.$::env(MODE).sdc
