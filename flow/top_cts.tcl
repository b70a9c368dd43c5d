source [file dirname [info script]]/load.tcl
source $::env(PNR_HOOKS)
read_constraints $::env(SDC_FUNC) {set_case_analysis}

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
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
# The clock pin lies on the west edge, and a tree built from it reaches the east end of the spine through some
# twenty buffers. The tree is built from the middle of the spine instead: the pin is moved there while the tree
# is built and then put back, and a feeder of large buffers on widely spaced wires joins it to the tree's root.
# The feeder is common to every register of the block, so its corner scaling cancels.
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [lindex [$port_pin getBoxes] 0]
set port_layer [$port_box getTechLayer]
set port_shape [list [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_x [expr {[[$block getDieArea] xMax] / 2}]
set root_y $port_y
set shift [expr {$root_x - $port_x}]
odb::dbBox_destroy $port_box
odb::dbBox_create $port_pin $port_layer [expr {[lindex $port_shape 0] + $shift}] [lindex $port_shape 1] \
  [expr {[lindex $port_shape 2] + $shift}] [lindex $port_shape 3]
clock_tree_synthesis -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) {*}[tree_skew_bound $::env(CTS_MAX_SKEW)] \
  -apply_ndr $::env(CTS_NDR)
odb::dbBox_destroy [lindex [$port_pin getBoxes] 0]
odb::dbBox_create $port_pin $port_layer {*}$port_shape

# feeder
# The router draws a wider rule at the layer's least width (log excerpts in tools/), while the estimate would
# price the rule's width, so the rule asks for spacing alone.
create_ndr -name clock_feeder -spacing *2
set step [expr {round($::env(CTS_FEEDER_DISTANCE) * [$block getDbUnitsPerMicron])}]
set core_roots [lmap term [$port_net getITerms] { set term }]
set downstream $core_roots
set feeders [expr {int(ceil(double($root_x - $port_x) / $step)) + 1}]
for {set index [expr {$feeders - 1}]} {$index >= 0} {incr index -1} {
  set x [expr {$port_x + $index * ($root_x - $port_x) / ($feeders - 1)}]
  set cell [insert_cell $::env(CTS_FEEDER_CELL) clkbuf_feeder$index $downstream $x $root_y]
  assign_ndr -ndr clock_feeder -net [[[$cell findITerm Y] getNet] getName]
  set downstream [list [$cell findITerm A]]
}
assign_ndr -ndr clock_feeder -net [$port_net getName]
set feeder_net [[lindex $core_roots 0] getNet]
puts "cts: $feeders feeder buffers from the clock pin to the core tree's root"

# lane tree: the feeder's end drives one buffer for each half of the die, at the middle of its four lane pins
foreach term $lanes { $term connect $feeder_net }
foreach side {west east} {
  set pins {}
  set x 0
  set y 0
  foreach term $lanes {
    lassign [$term getAvgXY] found pin_x pin_y
    if {($pin_x < $root_x) == ($side eq "west")} {
      lappend pins $term
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
  }
  set cell [insert_cell $::env(CTS_LANE_CELL) clkbuf_lanes_$side $pins [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  assign_ndr -ndr clock_feeder -net [[[$cell findITerm Y] getNet] getName]
}
global_connect
detailed_placement

tree_timing
file mkdir $results/reports

# Clock arrivals from here on are read on global routes, with the clock nets' own fit of the wire values: the
# placement estimate misjudges the long wires on M6 and M7 by some 20 ps. Each edit is routed again
# incrementally before the next reading. Repair takes the signal nets' fit again.
set ::clock_wire_rc 1
source [file join [file dirname [info script]] wire_rc.tcl]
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
# pin, which the lane's views stage measures (LANE_INSERTION, by corner). Delay cells go in ahead of the core
# tree's root, where they are common to every path between the top's registers, while they bring the core's
# mean arrival nearer that of the lanes' registers at the worse of the slow and fast corners.
# The lanes' branches carry some 30 ps of wire delay, which hardly changes from the slow corner to the fast
# one, so the delay cells stand CTS_DELAY_OFFSET west of the root, on widely spaced wires out and back, to give
# the core's path a like share of wire.
set delay_x [expr {$root_x - round($::env(CTS_DELAY_OFFSET) * [$block getDbUnitsPerMicron])}]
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
  set delay [insert_cell $::env(CTS_DELAY_CELL) clkbuf_core_delay$count $core_roots $delay_x $root_y]
  assign_ndr -ndr clock_feeder -net [[[$delay findITerm Y] getNet] getName]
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
set ::clock_wire_rc 0
source [file join [file dirname [info script]] wire_rc.tcl]
global_connect
detailed_placement

# scan chains stitched to the tree
estimate_parasitics -placement
source [file dirname [info script]]/scan_order.tcl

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
