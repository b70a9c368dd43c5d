source [file dirname [info script]]/load.tcl
tree_timing

global_connect
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS
check_design_rules

file mkdir $results/reports
set antennas [check_antennas -report_file $results/reports/final_antenna.rpt]
puts "finish: $antennas antenna violations"

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/9_final.odb
write_def $results/9_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $results/9_final.v

# one set of extraction rules serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/9_final.spef
}

report_clock_skew > $results/reports/final_skew.rpt
foreach corner $corners {
  report_clock_latency -corner $corner -include_internal_latency >> $results/reports/final_skew.rpt
}
report_worst_slack -max > $results/reports/final_wns.rpt
report_tns -max >> $results/reports/final_wns.rpt
report_worst_slack -min >> $results/reports/final_wns.rpt
report_tns -min >> $results/reports/final_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $results/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $results/reports/final_hold.rpt
report_design_area > $results/reports/final_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
write_sdc $results/9_final.sdc
