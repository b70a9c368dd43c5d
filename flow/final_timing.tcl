source [file dirname [info script]]/load.tcl

# Timed as sign-off times it: on the open extractor's parasitics, one corner a run, with the constraints read after
# the parasitics so that the port delays refer to the register nearest the mean arrival on extracted wires. The
# router's own extraction and a run with both corners loaded read the grade top's west port hold 10 ps better than
# sign-off did (runs/r25).
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SPEF)
tree_timing
read_spef -corner $corner $::env(SPEF)

set reports $results/reports
file mkdir $reports
report_clock_skew > $reports/final_skew_$corner.rpt
report_clock_latency -corner $corner -include_internal_latency >> $reports/final_skew_$corner.rpt
report_worst_slack -max > $reports/final_wns_$corner.rpt
report_tns -max >> $reports/final_wns_$corner.rpt
report_worst_slack -min >> $reports/final_wns_$corner.rpt
report_tns -min >> $reports/final_wns_$corner.rpt
report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/final_setup_$corner.rpt
report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
  > $reports/final_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corner.rpt

# the new paths of an ECO, by the register D pins that it names
if {[info exists ::env(NEW_PATHS)]} {
  set report [open $reports/new_paths_$corner.rpt w]
  foreach pin [split [string trim [read [set channel [open $::env(NEW_PATHS)]]]] \n] {
    foreach kind {max min} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -sort_by_slack -group_path_count 1]
      if {![llength $paths]} { error "final timing: no $kind path to $pin" }
      set path [lindex $paths 0]
      puts $report [format "%-3s %-60s %8.1f ps from %s" $kind $pin [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  close $channel
  close $report
}
