source [file dirname [info script]]/load.tcl
source $::env(PNR_HOOKS)
read_constraints $::env(SDC_FUNC) {set_case_analysis}

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use $::env(DONT_USE)

estimate_parasitics -placement

# memory clock pins
# The tree builder would balance the memories on a tree of their own, which clocks them well before the flops
# around them. They are taken off the clock before the tree is built, and then each joins the leaf net of the
# nearest ungated flop, so that a memory and its address and data registers see the same edge.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getBTermCount] > 0 && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
      lappend memory_clocks $term
      $term disconnect
    }
  }
}
puts "cts: [llength $memory_clocks] memory clock pins taken off the clock"

clock_tree_synthesis -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) {*}[tree_skew_bound $::env(CTS_MAX_SKEW)] \
  -apply_ndr none

# A leaf buffer of the tree whose clock comes from the port through buffers and inverters alone, not through a
# clock gate: {x y driver}.
proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || [dict exists $leaves [[$driver getInst] getName]]} continue
    set stage [$driver getInst]
    set ungated 1
    while {1} {
      set master [[$stage getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} { set ungated 0; break }
      set input [[$stage findITerm A] getNet]
      if {[$input getBTermCount] > 0} break
      set stage [[$input getFirstOutput] getInst]
    }
    if {$ungated} {
      dict set leaves [[$driver getInst] getName] [list {*}[lrange [$driver getAvgXY] 1 2] [$driver getInst]]
    }
  }
  return [dict values $leaves]
}

# Each memory gets a buffer of its own at its clock pin, driven from the input of the nearest ungated leaf
# buffer, so that it sits at the leaves' depth without loading a leaf net with its 25 fF clock pins.
set leaves [ungated_leaves]
set memory_buffers {}
foreach term $memory_clocks {
  set inst [$term getInst]
  if {![dict exists $memory_buffers [$inst getName]]} {
    lassign [$term getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y driver
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    set driver [lindex $best 1]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_memory_[$inst getName]]
    $buffer setLocation $x $y
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_memory_[$inst getName]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set memory_buffers [$inst getName] $net
    puts [format "cts: %s clocked from the input of %s, %.1f um away" [$inst getName] [$driver getName] \
      [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  }
  $term connect [dict get $memory_buffers [$inst getName]]
}
global_connect
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree stands, so the constraints are read
# again with the tree built.
tree_timing

# memory clock lead
# A memory holds its inputs 50 ps after its clock at every corner (typical view only), while its registered
# inputs have some 450 ps of setup to spare. Each memory's buffer therefore moves up the tree, one level at a
# time, to the level that brings its clock nearest MEMORY_CLOCK_LEAD ahead of the registers' mean at the fast
# corner, and its inputs need few hold cells.
estimate_parasitics -placement
set registers [register_clock_pins]
set fast [lindex $corners end]
set target [expr {[mean_arrival $registers $fast] - $::env(MEMORY_CLOCK_LEAD)}]
dict for {name net} $memory_buffers {
  set buffer [$block findInst clkbuf_memory_$name]
  set input [$buffer findITerm A]
  set pin [lindex [lmap term [$net getITerms] { expr {[$term getInst] eq $buffer ? [continue] : "$name/[[$term getMTerm] getName]"} }] 0]
  set choice [$input getNet]
  set best [expr {abs([clock_arrival $pin $fast] - $target)}]
  set level 0
  set levels 0
  set source [$input getNet]
  while {[$source getBTermCount] == 0 && [set driver [$source getFirstOutput]] ne "NULL"} {
    set parent [[$driver getInst] findITerm A]
    if {$parent eq "NULL"} break
    set source [$parent getNet]
    incr level
    $input disconnect
    $input connect $source
    estimate_parasitics -placement
    set gap [expr {abs([clock_arrival $pin $fast] - $target)}]
    if {$gap < $best} { set best $gap; set choice $source; set levels $level }
  }
  $input disconnect
  $input connect $choice
  estimate_parasitics -placement
  puts [format "cts: %s clocked %d levels up, %.1f ps at %s against a target of %.1f ps" $name $levels \
    [clock_arrival $pin $fast] $fast $target]
}

# scan chains stitched to the tree
source [file dirname [info script]]/scan_order.tcl

# repair at both corners: setup at slow, hold at fast
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# hold buffers in front of the memories' wide pins can break the slew limit, so the limits are mended and hold
# is checked again
repair_design
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
check_placement -verbose
check_design_rules

file mkdir $results/reports
estimate_parasitics -placement
set registers [register_clock_pins]
set memories {}
foreach {name net} $memory_buffers {
  foreach term [$net getITerms] {
    if {[[$term getInst] getName] eq $name} { lappend memories $name/[[$term getMTerm] getName] }
  }
}
report_clock_groups $results/reports/cts_trees.rpt [list registers $registers memories $memories]
report_clock_skew > $results/reports/cts_skew.rpt
foreach corner $corners {
  report_clock_latency -corner $corner -include_internal_latency >> $results/reports/cts_skew.rpt
}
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
