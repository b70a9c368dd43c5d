source [file dirname [info script]]/load.tcl
read_constraints $::env(SDC_FUNC) {set_case_analysis}

# The test inputs are left free so that repair sees the shift paths too. They are held in functional mode and
# switch at the tester's rate in shift, so their own paths get ten cycles here.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# port buffers
# Repair takes a port's buffer out again where it sees no gain, and a switching input must keep one, so every
# port buffer stays from here on. buffer_ports passes by a port that already drives or is driven by a lone
# buffer (one of timing-driven placement's, as gw_ready's was), and that buffer is kept as well.
buffer_ports
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set cells {}
  foreach term [$net getITerms] {
    if {([$port getIoType] eq "INPUT") != [$term isOutputSignal]} { lappend cells [$term getInst] }
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    set_dont_touch [get_cells [[lindex $cells 0] getName]]
  }
}

# electrical repair, then setup at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS
check_design_rules

file mkdir $results/reports
estimate_parasitics -placement
report_worst_slack -max > $results/reports/place_wns.rpt
report_tns -max >> $results/reports/place_wns.rpt
report_worst_slack -min >> $results/reports/place_wns.rpt
report_tns -min >> $results/reports/place_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $results/reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/reports/place_hold.rpt
report_design_area > $results/reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.rpt

write_db $results/5_place.odb
write_def $results/5_place.def
