source [file dirname [info script]]/load.tcl
tree_timing

set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)

file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# repair on the routes' parasitics, both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(HOLD_CELLS)]} { unset_dont_use $::env(HOLD_CELLS) }
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt

# antennas
# ASAP7's technology LEF states no antenna rules and its library has no diode, so a violation here can only be
# a fault of the LEF views; it is mended with metal bridges.
if {[check_antennas -report_file $results/reports/antenna.rpt] > 0} {
  repair_antennas "" -jumper_only
  global_route -start_incremental
  global_route -end_incremental
  check_antennas -report_file $results/reports/antenna.rpt
}

global_connect
check_placement -verbose
check_design_rules

estimate_parasitics -global_routing
report_clock_skew > $results/reports/groute_skew.rpt
report_worst_slack -max > $results/reports/groute_wns.rpt
report_tns -max >> $results/reports/groute_wns.rpt
report_worst_slack -min >> $results/reports/groute_wns.rpt
report_tns -min >> $results/reports/groute_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $results/reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $results/reports/groute_hold.rpt
report_design_area > $results/reports/groute_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/groute_electrical.rpt

write_db $results/7_groute.odb
write_def $results/7_groute.def
