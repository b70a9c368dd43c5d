source [file dirname [info script]]/../flow/load.tcl
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $::env(OUT) w]
foreach {interface from to} {
  west_inputs {prc_valid prc_data*} {}
  west_outputs {} {prc_ready}
  east_inputs {gw_ready} {}
  east_outputs {} {gw_valid gw_data* mon_*}
} {
  set ends {}
  if {[llength $from]} { lappend ends -from [get_ports $from] }
  if {[llength $to]} { lappend ends -to [get_ports $to] }
  with_output_to_variable text [list report_checks {*}$ends -path_delay $check -scene $corner -digits 1]
  if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "$interface: no path in '$text'" }
  set holds [regexp -all {\(HB[0-9]xp67_ASAP7_75t_.\)} $text]
  puts $channel [format "%-6s %-12s %-6s slack %7.1f ps, hold cells on the path %d" $corner $interface \
    [expr {$check eq "max" ? "setup" : "hold"}] $slack $holds]
  if {$interface eq "west_inputs" && $check eq "max"} {
    set report [open $::env(OUT).path w]
    puts $report $text
    close $report
  }
}

# hold cells of the top by the pin that the last of a chain drives
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {[string match HB* $master]} continue
    set kind [expr {$master eq "qse_lane" ? "lane pin" : [[$term getMTerm] getName]}]
    dict incr sinks $kind
  }
}
# delay cells at the core tree's root and their delay
set cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_core_delay* [$inst getName]]} { lappend cells $inst }
}
set delay 0.0
foreach inst $cells {
  set delay [expr {$delay + [clock_arrival [$inst getName]/Y $corner] - [clock_arrival [$inst getName]/A $corner]}]
}
puts $channel [format "%-6s core root delay %d cells, %.1f ps" $corner [llength $cells] $delay]

# hold cells between the west input ports and the first logic cell
set west 0
foreach port [$block getBTerms] {
  if {![string match prc_* [$port getName]] || [$port getIoType] ne "INPUT"} continue
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[string match HB* $master]} { incr west }
      if {[string match HB* $master] || [string match BUF* $master]} { lappend nets [[[$term getInst] findITerm Y] getNet] }
    }
  }
}
puts $channel "hold cells on the west inputs $west"
set total [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] HB*]]
puts $channel "hold cells $total; ends of chains by pin: [lsort -stride 2 -index 1 -integer -decreasing $sinks]"
close $channel
