source [file dirname [info script]]/load.tcl
source $::env(PNR_HOOKS)
read_constraints $::env(SDC_FUNC) {set_case_analysis}

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# lane clock pins
# Each lane's registers sit a fixed insertion delay behind its clk pin, so the lanes' pins take a tree of their
# own, built first, and the core's tree is then held back at its root until its registers meet the lanes'.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qse_lane"} { lappend lanes [$inst findITerm clk] }
}
foreach term $lanes { $term disconnect }
puts "cts: [llength $lanes] lane clock pins taken off the core's tree"

# core tree: every register of the top, the west and east port registers included
clock_tree_synthesis -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) {*}[tree_skew_bound $::env(CTS_MAX_SKEW)] \
  -apply_ndr $::env(CTS_NDR)
set core_roots {}
foreach term [$port_net getITerms] { lappend core_roots $term }

# lane tree from a buffer beside the clock pin
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT)]
set buffer [odb::dbInst_create $block $root_master clkbuf_lanes]
$buffer setLocation $port_x $port_y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $port_net
set lane_net [odb::dbNet_create $block clk_lanes]
$lane_net setSigType CLOCK
[$buffer findITerm Y] connect $lane_net
foreach term $lanes { $term connect $lane_net }
global_connect
detailed_placement
# The lane tree's wires span half the die, and wire delay changes far less from the slow corner to the fast one
# than a cell's. Buffers every few tens of microns make the lane pins' arrival scale with the corners as the
# core's tree does, so that one root delay serves both corners.
clock_tree_synthesis -clk_nets clk_lanes -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) \
  {*}[tree_skew_bound $::env(CTS_TAP_SKEW)] -apply_ndr $::env(CTS_NDR) \
  -distance_between_buffers $::env(CTS_LANE_BUFFER_DISTANCE)

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC) {set_case_analysis}
set_propagated_clock [all_clocks]
free_test_inputs
file mkdir $results/reports

# Clock arrivals from here on are read on global routes: the placement estimate misjudges the lane tree's long
# wires on M6 and M7 by some 20 ps. Each edit is routed again incrementally before the next reading.
global_route
global_route -start_incremental
proc routed_parasitics {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# The tree builder leaves the lane pins some 20 ps apart, which their registers would carry. The pad cell that
# brings an early pin nearest the latest goes in front of it, as long as one does.
set lane_pins [lmap term $lanes { string cat [[$term getInst] getName] /clk }]
routed_parasitics
set latest [lindex [lsort -real [lmap pin $lane_pins { clock_arrival $pin slow }]] end]
set pads 0
foreach term $lanes pin $lane_pins {
  for {set step 0} {$step < 4} {incr step} {
    set best [expr {abs($latest - [clock_arrival $pin slow])}]
    set choice ""
    foreach master $::env(CTS_PAD_CELLS) {
      set cell [insert_cell $master clkbuf_lane_pad$pads [list $term] {*}[lrange [$term getAvgXY] 1 2]]
      routed_parasitics
      set gap [expr {abs($latest - [clock_arrival $pin slow])}]
      remove_cell $cell
      if {$gap < $best} { set best $gap; set choice $master }
    }
    routed_parasitics
    if {$choice eq ""} break
    insert_cell $choice clkbuf_lane_pad$pads [list $term] {*}[lrange [$term getAvgXY] 1 2]
    routed_parasitics
    incr pads
  }
}
puts "cts: $pads buffers in front of the lane pins"
report_clock_groups $results/reports/cts_trees_built.rpt [top_clock_groups]

# The lanes' registers are reached at the lane pins' mean arrival plus the lane's own insertion delay from its
# pin, which the flat timing run measures (LANE_INSERTION_PS, by corner). Delay cells go in ahead of the core
# tree's root, where they are common to every path between the top's registers, while they bring the core's
# mean arrival nearer that of the lanes' registers at the worse of the slow and fast corners.
set core_pins {}
foreach {group pins} [top_clock_groups] {
  if {$group in {west east core}} { lappend core_pins {*}$pins }
}
proc group_gaps {core_pins lane_pins} {
  routed_parasitics
  gaps_to_lanes $core_pins $lane_pins
}
set core_tree_inputs $core_roots
set gaps [group_gaps $core_pins $lane_pins]
set count 0
while {[lindex $gaps 0] < 0 && $count < 24} {
  set delay [insert_cell $::env(CTS_DELAY_CELL) clkbuf_core_delay$count $core_roots $port_x $port_y]
  set later [group_gaps $core_pins $lane_pins]
  if {[worst_gap $later] >= [worst_gap $gaps]} {
    # one cell too many: it is taken out again
    remove_cell $delay
    set gaps [group_gaps $core_pins $lane_pins]
    break
  }
  set core_roots [list [$delay findITerm A]]
  set gaps $later
  incr count
}
puts [format "cts: %d delay cells at the core root, core minus lane registers %.1f ps slow, %.1f ps fast" \
  $count {*}$gaps]

report_clock_groups $results/reports/cts_trees_delayed.rpt [top_clock_groups]
global_route -end_incremental
global_connect
detailed_placement
estimate_parasitics -placement

# repair keeps off the clock trees, which are built to their latencies
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# hold repair may use the delay cells that are otherwise barred; their count is the hold cost
report_worst_slack -max
set cells_before [llength [$block getInsts]]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
repair_design
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"
detailed_placement
global_connect
check_placement -verbose
check_setup -verbose -unconstrained_endpoints
check_design_rules

file mkdir $results/reports
estimate_parasitics -placement
report_clock_groups $results/reports/cts_trees.rpt [top_clock_groups]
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
