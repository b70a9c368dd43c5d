source [file dirname [info script]]/load.tcl
source $::env(PNR_HOOKS)
read_constraints $::env(SDC_FUNC) {set_case_analysis}

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# The clock pin that puts a register on the tree: its own, or that of the clock gate in front of it.
proc clock_sink {inst} {
  set term [$inst findITerm CLK]
  set driver [[$term getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $term
}

proc register_sinks {registers} {
  set sinks {}
  foreach inst $registers {
    set sink [clock_sink $inst]
    dict set sinks [[$sink getInst] getName]/[[$sink getMTerm] getName] $sink
  }
  return [dict values $sinks]
}

# clock taps
# The west port registers take a short tap of their own, since the pricing side leaves only 320 ps inside the
# die, and the east port registers one whose latency stays under 380 ps. Each lane's clk pin hangs on a third
# tap, whose tree counts the lane's own insertion delay from its timing model. These pins leave the main tree
# before it is built.
set west [register_sinks [port_registers {prc_valid prc_data*} prc_ready]]
set merge {}
foreach inst [$block getInsts] {
  if {[string match u_quote_merge.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend merge $inst
  }
}
set east [register_sinks [concat [port_registers gw_ready {gw_valid gw_data*}] $merge]]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qse_lane"} { lappend lanes [$inst findITerm clk] }
}
foreach {tap terms} [list west $west east $east lanes $lanes] {
  puts "cts: [llength $terms] clock pins on the $tap tap"
  foreach term $terms { $term disconnect }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) {*}[tree_skew_bound $::env(CTS_MAX_SKEW)] \
  -apply_ndr $::env(CTS_NDR)

# each tap starts at a buffer beside the clock pin
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT)]
set tap_nets {}
set gated_nets {}
foreach {tap terms} [list west $west east $east lanes $lanes] {
  set buffer [odb::dbInst_create $block $root_master clkbuf_tap_$tap]
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block clk_tap_$tap]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
    # a clock gate on a tap brings the net behind it, which gets a tree only if it is named
    set gate [$term getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  lappend tap_nets clk_tap_$tap
}
global_connect
detailed_placement

# The trees behind clock gates go first, so that each tap's tree counts their latency and balances the gated
# registers against the others.
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) \
    {*}[tree_skew_bound $::env(CTS_TAP_SKEW)] -apply_ndr $::env(CTS_NDR)
}
clock_tree_synthesis -clk_nets $tap_nets -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) \
  {*}[tree_skew_bound $::env(CTS_TAP_SKEW)] -apply_ndr $::env(CTS_NDR)

file mkdir $results/reports
estimate_parasitics -placement
report_clock_groups $results/reports/cts_taps_built.rpt [top_clock_groups]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC) {set_case_analysis}
set_propagated_clock [all_clocks]
free_test_inputs

# The west registers take the pricing side's data 650 ps after the core's mean clock arrival, so their tap is
# held just under the 150 ps that the pins allow: late enough for setup from the pins, and with the least hold
# to make up where they feed the steering. Buffers go in ahead of the tap's root until it gets there.
set west_pins [lmap term $west { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
proc tap_arrival {pins} {
  estimate_parasitics -placement
  set times [lmap pin $pins { clock_arrival $pin slow }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set root [$block findInst clkbuf_tap_west]
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_CELL)]
set arrival [tap_arrival $west_pins]
for {set count 0} {$count < 8} {incr count} {
  set input [$root findITerm A]
  set net [$input getNet]
  set delay [odb::dbInst_create $block $delay_master clkbuf_tap_west_delay$count]
  $delay setLocation {*}[$root getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  $input disconnect
  set inner [odb::dbNet_create $block clk_tap_west_delay$count]
  $inner setSigType CLOCK
  [$delay findITerm Y] connect $inner
  $input connect $inner
  set later [tap_arrival $west_pins]
  if {$later > $::env(WEST_TAP_PS)} {
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $inner
    break
  }
  set arrival $later
}
puts [format "cts: west tap at %.1f ps with %d delay cells" $arrival $count]
global_connect
detailed_placement

# repair keeps off the taps, which are built to their latencies
foreach inst [$block getInsts] {
  if {[string match clkbuf*_tap_* [$inst getName]] || [string match clkbuf_tap_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
report_clock_groups $results/reports/cts_taps_delayed.rpt [top_clock_groups]

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The west port registers feed the steering about 110 ps ahead of the core's tree at the fast corner, so hold
# repair may use the delay cells that are otherwise barred.
report_worst_slack -max
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
repair_design
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_connect
check_placement -verbose
check_setup -verbose -unconstrained_endpoints
check_design_rules

file mkdir $results/reports
estimate_parasitics -placement
report_clock_groups $results/reports/cts_taps.rpt [top_clock_groups]
report_clock_skew > $results/reports/cts_skew.rpt
report_worst_slack -max > $results/reports/cts_wns.rpt
report_tns -max >> $results/reports/cts_wns.rpt
report_worst_slack -min >> $results/reports/cts_wns.rpt
report_tns -min >> $results/reports/cts_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $results/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $results/reports/cts_hold.rpt
report_design_area > $results/reports/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/cts_electrical.rpt

write_db $results/6_cts.odb
write_def $results/6_cts.def
