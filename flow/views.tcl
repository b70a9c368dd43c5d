source [file dirname [info script]]/load.tcl
set corner [lindex $corners 0]
set views $::env(VIEWS)
file mkdir $views

# parasitics of this corner, extracted from the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef -corner $corner $views/${design}_$corner.spef

# The model is written from the tree as built, without the ports' driving cell, which it would count into every
# arc, and without case analysis, so that the scan pins keep their arcs.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC) {set_case_analysis set_driving_cell}
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
}
