# the router's own checks of a routed layout: opens, dead ends and rings by metal alone, then its rules, with
# nothing routed
proc check_routed_wiring {report} {
  set faults [check_wiring -verbose]
  if {$faults} { error "wiring: $faults faults in the wiring" }
  detailed_route -check_only -output_drc $report
  if {![file exists $report] || [file size $report] > 0} { error "wiring: the router's rules fail, see $report" }
}
