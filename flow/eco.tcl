source [file dirname [info script]]/load.tcl

# sign-off's extraction, one file a corner, where a sign-off run left one; else the routed database's own
if {[info exists ::env(ECO_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %CORNER% [dict get {slow SS typical TT fast FF} $corner]] $::env(ECO_SPEF)]
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/8_eco_input.spef
  foreach corner $corners {
    read_spef -corner $corner $results/8_eco_input.spef
  }
}
tree_timing
set_dont_use $::env(DONT_USE)

file mkdir $results/reports
report_worst_slack -max > $results/reports/eco_before.rpt
report_worst_slack -min >> $results/reports/eco_before.rpt

# places and masters before the edits, so that only the nets the edits touch are routed again
set block [ord::get_db_block]
set touched {}

# Revision B's ECO runs on revision A's cells, so each new cell takes the first name that is free.
proc free_name {prefix} {
  set index 0
  while {[[ord::get_db_block] findInst $prefix$index] ne "NULL"} { incr index }
  return $prefix$index
}

# core root trim
# The core tree's root delay is trimmed on the extracted wires: delay cells are added in front of the chain, or
# taken out of it, and then sized with the tree's root, while that brings the worse of the east port and core
# registers' mean arrivals nearer that of the lanes' registers at either corner. The tree stage reads arrivals on
# estimated wires, and the second revision moves the lanes under a built tree. The west port registers, which
# the tree reaches some 14 ps early, are left to the west trim below.
if {[info exists ::env(CORE_TRIM)]} {
  set top_groups {}
  set lane_pins {}
  foreach {group pins} [top_clock_groups] {
    if {$group in {east core}} { lappend top_groups $pins }
    if {$group eq "lane_pins"} { set lane_pins $pins }
  }
  # each group against the lanes' registers, at both corners
  proc trim_gaps {groups lane_pins} {
    set gaps {}
    foreach pins $groups { lappend gaps {*}[gaps_to_lanes $pins $lane_pins] }
    return $gaps
  }
  proc gap_middle {gaps} {
    set sorted [lsort -real $gaps]
    expr {([lindex $sorted 0] + [lindex $sorted end]) / 2}
  }
  # the first cell of the delay chain, or the core tree's root where the chain is empty
  proc chain_head {} {
    set block [ord::get_db_block]
    foreach cell [$block getInsts] {
      if {![string match clkbuf_core_delay* [$cell getName]]} continue
      set driver [[[$cell findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_core_delay* [[$driver getInst] getName]]} { return $cell }
    }
    return [$block findInst clkbuf_0_clk]
  }
  unset_dont_touch [get_cells -quiet {clkbuf_core_delay* clkbuf_0_clk}]
  set gaps [trim_gaps $top_groups $lane_pins]
  set start $gaps
  set added 0
  while {[gap_middle $gaps] < 0 && $added < 6} {
    set head [chain_head]
    set cell [insert_cell $::env(CTS_DELAY_CELL) [free_name clkbuf_core_delay_eco] [list [$head findITerm A]] {*}[$head getLocation]]
    assign_ndr -ndr clock_feeder -net [[[$cell findITerm Y] getNet] getName]
    set later [trim_gaps $top_groups $lane_pins]
    if {[worst_gap $later] >= [worst_gap $gaps]} {
      remove_cell $cell
      break
    }
    set gaps $later
    incr added
  }
  for {set step 0} {$step < 6 && !$added} {incr step} {
    set head [chain_head]
    if {![string match clkbuf_core_delay* [$head getName]]} break
    set master [[$head getMaster] getName]
    set name [$head getName]
    set location [$head getLocation]
    set downstream [lmap term [[[$head findITerm Y] getNet] getITerms] { expr {[$term getInst] eq $head ? [continue] : $term} }]
    set net [remove_cell $head]
    set later [trim_gaps $top_groups $lane_pins]
    if {[worst_gap $later] < [worst_gap $gaps]} {
      dict set touched [$net getName] $net
      set gaps $later
      continue
    }
    insert_cell $master $name $downstream {*}$location
    break
  }

  # then each delay cell and the tree's root take the buffer size that brings the gaps nearest, a few ps a step,
  # in two rounds
  for {set round 0} {$round < 2} {incr round} {
    foreach cell [$block getInsts] {
      if {![string match clkbuf_core_delay* [$cell getName]] && [$cell getName] ne "clkbuf_0_clk"} continue
      set chosen [[$cell getMaster] getName]
      set best [worst_gap $gaps]
      foreach master $::env(CORE_TRIM_SIZES) {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set later [trim_gaps $top_groups $lane_pins]
        if {[worst_gap $later] < $best} { set best [worst_gap $later]; set chosen $master }
      }
      $cell swapMaster [[ord::get_db] findMaster $chosen]
      set gaps [trim_gaps $top_groups $lane_pins]
    }
  }
  set_dont_touch [get_cells -quiet {clkbuf_core_delay* clkbuf_0_clk}]
  puts [format "eco: east and core registers %+.1f and %+.1f ps slow and %+.1f and %+.1f ps fast from the lanes' registers" \
    {*}[lmap index {0 2 1 3} { lindex $gaps $index }]]
  puts [format "eco: before the core root trim %+.1f and %+.1f ps slow and %+.1f and %+.1f ps fast" \
    {*}[lmap index {0 2 1 3} { lindex $start $index }]]
}

# west port register trim
# The west port registers sit beside the clock pin, at the far end of the core tree from its root.
# On the extracted wires, a pad cell goes in front of the earliest of the leaf buffers that clock them, as many
# as bring their mean arrival nearest that of the lanes' registers (pin arrival plus the lanes' insertion) at the
# worse of the two corners. With WEST_TRIM_SKIP_OUTPUTS, a leaf that clocks the register of an output port
# (prc_ready) takes no pad: there a later clock comes off the port's setup, and in the 1,100 MHz grade that
# register sits far from the pins, among core registers, where the trim had put two pads in front of its leaf.
if {[info exists ::env(WEST_TRIM)]} {
  set west_pins {}
  set lane_pins {}
  foreach {group pins} [top_clock_groups] {
    if {$group eq "west"} { set west_pins $pins }
    if {$group eq "lane_pins"} { set lane_pins $pins }
  }
  set output_registers {}
  if {[info exists ::env(WEST_TRIM_SKIP_OUTPUTS)] && $::env(WEST_TRIM_SKIP_OUTPUTS)} {
    foreach inst [port_registers {} prc_ready] { dict set output_registers [$inst getName] 1 }
  }
  set leaves {}
  foreach pin $west_pins {
    set term [$block findITerm $pin]
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] [[$driver getInst] findITerm A] }
  }
  dict for {name term} $leaves {
    foreach load [[[[$term getInst] findITerm Y] getNet] getITerms] {
      if {[dict exists $output_registers [[$load getInst] getName]]} { dict unset leaves $name; break }
    }
  }
  set leaves [dict values $leaves]
  foreach term $leaves { unset_dont_touch [get_cells [[$term getInst] getName]] }
  set gaps [gaps_to_lanes $west_pins $lane_pins]
  set start $gaps

  # the earliest leaves first, so that a pad in front of some of them moves the mean by less than a cell
  set leaves [lsort -real -index 1 [lmap term $leaves { list $term [clock_arrival [[$term getInst] getName]/A slow] }]]
  set leaves [lmap item $leaves { lindex $item 0 }]
  set pads 0
  for {set step 0} {$step < 3} {incr step} {
    set choice ""
    set best [worst_gap $gaps]
    foreach master $::env(CTS_PAD_CELLS) {
      set cells {}
      foreach term $leaves {
        lappend cells [insert_cell $master [free_name clkbuf_west_pad${step}_] [list $term] {*}[lrange [$term getAvgXY] 1 2]]
        set later [gaps_to_lanes $west_pins $lane_pins]
        if {[worst_gap $later] < $best} { set best [worst_gap $later]; set choice [list $master [llength $cells]] }
      }
      foreach cell $cells { remove_cell $cell }
    }
    if {$choice eq ""} break
    lassign $choice master count
    foreach term [lrange $leaves 0 $count-1] {
      insert_cell $master [free_name clkbuf_west_pad${step}_] [list $term] {*}[lrange [$term getAvgXY] 1 2]
      incr pads
    }
    set gaps [gaps_to_lanes $west_pins $lane_pins]
  }
  foreach term $leaves { set_dont_touch [get_cells [[$term getInst] getName]] }
  puts [format "eco: %d pads in front of %d leaf buffers of the west port registers, %+.1f ps slow and %+.1f ps fast from the lanes' registers, %+.1f and %+.1f before" \
    $pads [llength $leaves] {*}$gaps {*}$start]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# input port hold cells
# Hold repair before routing sized the hold cells behind the input ports on estimated wires, and some hold more
# than the margin on the extracted ones, at the cost of setup on the slow corner (a HB4 takes 113 ps there and
# 45 at the fast corner). Each takes the smallest hold cell that keeps its paths' hold slack at the margin.
if {[info exists ::env(PORT_HOLD_TRIM)]} {
  # the least slack of the paths through a pin, in ps
  proc through_slack {pin check corner} {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $check -scenes $corner -sort_by_slack]
    if {![llength $ends]} { error "no $check path through $pin" }
    get_property [lindex $ends 0] slack
  }
  set port_holds {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set cell [$term getInst]
        set master [[$cell getMaster] getName]
        if {$master in $::env(HOLD_CELLS)} { lappend port_holds $cell }
        if {$master in $::env(HOLD_CELLS) || [string match BUF* $master]} { lappend nets [[$cell findITerm Y] getNet] }
      }
    }
  }
  set fast [lindex $corners end]
  set resized 0
  foreach cell $port_holds {
    set pin [$cell getName]/Y
    set chosen [[$cell getMaster] getName]
    foreach master $::env(HOLD_CELLS) {
      if {$master eq $chosen} break
      set previous [[$cell getMaster] getName]
      $cell swapMaster [[ord::get_db] findMaster $master]
      if {[through_slack $pin min $fast] >= $::env(HOLD_MARGIN)} { set chosen $master; break }
      $cell swapMaster [[ord::get_db] findMaster $previous]
    }
    if {[[$cell getMaster] getName] ne $chosen} { $cell swapMaster [[ord::get_db] findMaster $chosen] }
    if {$chosen ne [lindex [dict get $before [$cell getName]] 0]} { incr resized }
  }
  puts "eco: $resized of [llength $port_holds] hold cells behind the input ports made smaller"
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(HOLD_CELLS)]} { unset_dont_use $::env(HOLD_CELLS) }
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)
detailed_placement

foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_design_rules

write_db $results/8_eco.odb
write_def $results/8_eco.def
