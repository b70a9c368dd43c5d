source [file dirname [info script]]/load.tcl

# sign-off's extraction, one file a corner, where a sign-off run left one; else the routed database's own
if {[info exists ::env(ECO_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %CORNER% [dict get {slow SS typical TT fast FF} $corner]] $::env(ECO_SPEF)]
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/8_eco_input.spef
  foreach corner $corners {
    read_spef -corner $corner $results/8_eco_input.spef
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC) {set_case_analysis}
set_propagated_clock [all_clocks]
free_test_inputs
set_dont_use $::env(DONT_USE)

file mkdir $results/reports
report_worst_slack -max > $results/reports/eco_before.rpt
report_worst_slack -min >> $results/reports/eco_before.rpt

# places and masters before the edits, so that only the nets the edits touch are routed again
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(HOLD_CELLS)]} { unset_dont_use $::env(HOLD_CELLS) }
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_design_rules

write_db $results/8_eco.odb
write_def $results/8_eco.def
