source [file dirname [info script]]/../flow/load.tcl
tree_timing

set corner [lindex $corners 0]
set block [ord::get_db_block]

# common path: port, feeder, lane branches and the core root with its delay cells
proc driven_cells {net pattern} {
  set cells {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match $pattern [[$term getInst] getName]]} { lappend cells [$term getInst] }
  }
  return $cells
}
set port_net [[$block findBTerm clk] getNet]
set stages [list [list port clk [$port_net getName]]]
set net $port_net
while {[llength [set feeder [driven_cells $net clkbuf_feeder*]]]} {
  set cell [lindex $feeder 0]
  set net [[$cell findITerm Y] getNet]
  lappend stages [list [$cell getName] [$cell getName]/Y [$net getName]]
}
set root_net $net
set branches {}
foreach cell [driven_cells $root_net clkbuf_lanes_*] {
  lappend branches [$cell getName] [[$cell findITerm Y] getNet]
}
set core {}
set net $root_net
while {[llength [set delay [driven_cells $net clkbuf_core_delay*]]]} {
  set cell [lindex $delay 0]
  set net [[$cell findITerm Y] getNet]
  lappend core [list [$cell getName] [$cell getName]/Y [$net getName]]
}
set tree_root [lindex [driven_cells $net clkbuf_*] 0]
lappend core [list [$tree_root getName] [$tree_root getName]/Y [[[$tree_root findITerm Y] getNet] getName]]

proc sinks {net_name} {
  set pins {}
  foreach term [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$term isInputSignal]} { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
  }
  return [lsort $pins]
}

proc net_caps {net_name} {
  with_output_to_variable text [list report_net -scene $::corner -digits 3 $net_name]
  set caps {}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\[-0-9.\]+)" $text -> value]} { error "report_net $net_name: no $kind capacitance" }
    lappend caps $value
  }
  return $caps
}

# one line a pin: arrival, slew, and the capacitance of the net it drives
set channel [open $::env(OUT) w]
proc row {mode kind name pin net} {
  set arrival [clock_arrival $pin $::corner]
  set slew [pin_slew $pin $::corner]
  set caps [expr {$net eq "" ? {- - -} : [net_caps $net]}]
  puts $::channel [format "%-7s %-5s %-8s %-5s %-20s %-34s %9.3f %8.3f %11s %9s %11s" $::stage $::corner $mode $kind \
    $name $pin $arrival $slew {*}$caps]
}
proc measure {mode} {
  foreach stage $::stages {
    lassign $stage name output net
    row $mode out $name $output $net
    foreach pin [sinks $net] { row $mode sink $name $pin "" }
  }
  foreach {name net} $::branches {
    row $mode out $name $name/Y [$net getName]
    foreach pin [sinks [$net getName]] { row $mode sink $name $pin "" }
  }
  foreach stage $::core {
    lassign $stage name output net
    row $mode out $name $output $net
    foreach pin [sinks $net] { if {[string match clkbuf_* $pin]} { row $mode sink $name $pin "" } }
  }
  flush $::channel
}

# fitted clock values, as the tree stage takes them
set stage $::env(STAGE)
source $platform/setRC.tcl
source $::env(RC_FILE)
set ::clock_wire_rc 1
source $::env(RC_FILE)

# Each net of the path in turn takes its extracted parasitics (NET_SPEFS, one file a net from spef_nets.py) in
# place of the estimate, so that the step in the lane pins' and the core root's arrival is that net's share,
# slews carried on included.
set lane_pins {}
foreach {name net} $branches { lappend lane_pins {*}[sinks [$net getName]] }
set path_nets [lmap entry $stages { lindex $entry 2 }]
foreach {name net} $branches { lappend path_nets [$net getName] }
lappend path_nets {*}[lmap entry $core { lindex $entry 2 }]
if {[info exists ::env(NET_SPEFS)]} { file delete $::env(OUT).steps }
proc steps {mode} {
  if {![info exists ::env(NET_SPEFS)]} return
  set root [lindex $::core end 0]/A
  set channel [open $::env(OUT).steps a]
  puts $channel [format "%-7s %-5s %-8s %-26s %9.3f %9.3f" $::stage $::corner $mode none \
    [mean_arrival $::lane_pins $::corner] [clock_arrival $root $::corner]]
  foreach net $::path_nets {
    read_spef [string map [list %NET% $net] $::env(NET_SPEFS)]
    puts $channel [format "%-7s %-5s %-8s %-26s %9.3f %9.3f" $::stage $::corner $mode $net \
      [mean_arrival $::lane_pins $::corner] [clock_arrival $root $::corner]]
  }
  close $channel
}

proc estimate {mode} {
  if {[info exists ::env(ESTIMATES)]} {
    estimate_parasitics -global_routing -spef_file $::env(ESTIMATES)/${::stage}_${::corner}_$mode.spef
  } else {
    estimate_parasitics -global_routing
  }
  measure $mode
  steps $mode
  estimate_parasitics -global_routing
}
estimate estimate

# The router draws a wide rule's wires at the layer's own width (as taper), so the rule's widths are set
# back to those for a second estimate. This is in memory only and is never written.
set rule [$block findNonDefaultRule clock_feeder]
if {$rule ne "NULL"} {
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer getType] eq "ROUTING"} { $layer_rule setWidth [$layer getWidth] }
  }
  estimate drawn
}

# extraction, last

read_spef $::env(SPEF)
measure extract
close $channel
