source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/revb_repair.tcl
tree_timing

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

file mkdir $results/reports
report_clock_groups $results/reports/revb_taps_moved.rpt [top_clock_groups]
report_worst_slack -max > $results/reports/revb_moved_wns.rpt
report_worst_slack -min >> $results/reports/revb_moved_wns.rpt

# clock tree
# The tree of revision A keeps its cells and sinks, and only the nets that the squeeze stretched are buffered
# again, so that the group means stay where revision A had them.
repair_clock_nets
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_groups $results/reports/revb_taps.rpt [top_clock_groups]

# buffering and sizing only
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)

detailed_placement
global_connect
check_placement -verbose
check_macros
check_design_rules

estimate_parasitics -placement
report_clock_skew > $results/reports/place_skew.rpt
report_worst_slack -max > $results/reports/place_wns.rpt
report_tns -max >> $results/reports/place_wns.rpt
report_worst_slack -min >> $results/reports/place_wns.rpt
report_tns -min >> $results/reports/place_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $results/reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $results/reports/place_hold.rpt
report_design_area > $results/reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.rpt

write_db $results/6_place.odb
write_def $results/6_place.def
