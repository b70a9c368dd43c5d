source [file dirname [info script]]/../flow/load.tcl
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# sign-off's extraction, or the placement estimate where SPEF is empty
if {$::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set out $::env(OUT)

# hold_cell and buffer_master are the flow's (flow/load.tcl), which the scan order reads too
proc buffer_cell {inst} { expr {[hold_cell $inst] || [buffer_master [[$inst getMaster] getName]]} }
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# input ports behind a net, through buffers
proc from_input_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} { return 0 }
    set net [[lindex [lsearch -all -inline -not [lmap term [[$driver getInst] getITerms] {
      expr {[$term isInputSignal] ? $term : ""} }] {}] 0] getNet]
  }
  return 0
}

# the pins that a hold cell's chain ends on: everything it reaches through hold cells, buffers and inverters
proc hold_sinks {inst} {
  set sinks {}
  set nets [list [driven_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      if {[buffer_cell $load]} { lappend nets [driven_net $load]; continue }
      lappend sinks [list [[$load getMaster] getName] [[$term getMTerm] getName]]
    }
  }
  return $sinks
}

proc place_of {inst} {
  set places {}
  foreach sink [hold_sinks $inst] {
    lassign $sink master pin
    if {$master eq "port"} {
      lappend places port
    } elseif {$master eq "qse_lane"} {
      lappend places [expr {[string match scan_in* $pin] ? "scan input (lane)" : "lane pin"}]
    } elseif {[string match SDFH* $master]} {
      lappend places [dict get {SI "scan input" D "register data" SE "scan enable" CLK "register clock"} $pin]
    } elseif {[string match fake* $master]} {
      lappend places "memory pin"
    } else {
      lappend places "other: [regsub {_ASAP7_75t_[LR]$} $master {}]/$pin"
    }
  }
  set input [[lindex [lsearch -all -inline -not [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : ""} }] {}] 0] getNet]
  if {[from_input_port $input]} { set places [linsert $places 0 port] }
  foreach place {port "scan input" "scan input (lane)" "register data" "lane pin" "scan enable" "memory pin"} {
    if {$place in $places} { return $place }
  }
  return [expr {[llength $places] ? [lindex [lsort $places] 0] : "no load"}]
}

# hold cells by place
set census {}
set hold_total 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} continue
  set place [place_of $inst]
  dict update census $place entry {
    if {![info exists entry]} { set entry {0 0.0} }
    lassign $entry count area
    set entry [list [incr count] [expr {$area + [cell_area $inst]}]]
  }
  incr hold_total
}
set channel [open $out w]
puts $channel "# $design at $corner, [file tail $::env(PREVIOUS)], [expr {$::env(SPEF) eq "" ? "placement estimate" : [file tail $::env(SPEF)]}]"
puts $channel [format "%-28s %7s %10s" "hold cells by place" cells "area um2"]
set area_total 0.0
foreach {place entry} [lsort -stride 2 -index 1 -decreasing -integer -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} $census] {
  puts $channel [format "%-28s %7d %10.2f" $place {*}$entry]
  set area_total [expr {$area_total + [lindex $entry 1]}]
}
puts $channel [format "%-28s %7d %10.2f" total $hold_total $area_total]

# registers behind a clock gate
set registers 0
set gated 0
set gate_loads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr registers
  lassign [clock_path [$inst findITerm CLK]] cells gates
  if {[llength $gates]} { incr gated; dict incr gate_loads [lindex $gates 0] }
}
puts $channel [format "registers %d, behind a clock gate %d (%.1f%%), clock gates %d" $registers $gated \
  [expr {100.0 * $gated / max($registers, 1)}] [dict size $gate_loads]]
set gate_file [open $out.gates w]
dict for {gate count} $gate_loads { puts $gate_file "$gate $count" }
close $gate_file

# scan chains: from each scan input port through buffers to the next scan input, then on from that element's
# output; lane elements continue at the lane's scan output of the same chain (SCAN_BLOCK_CHAINS, the lane's scan report)
set block_chains [read_block_chains]

# a lane element's clock is its pin's arrival plus the lane's insertion at the pin's slew
proc element_clock {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "qse_lane"} {
    set pin [$inst getName]/clk
    return [expr {[clock_arrival $pin $::corner] + [lane_insertion $::corner [pin_slew $pin $::corner]]}]
  }
  clock_arrival [$inst getName]/CLK $::corner
}
proc element_leaf {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {$master eq "qse_lane" ? "clk" : "CLK"}]
  clock_path [$inst findITerm $pin]
}

# The hold check of a pair as the timer sees it: the capture clock's late arrival less the launch clock's early
# one, after the common path's credit, and the slack that the pair would have without its hold cells (its slack
# plus the hold cells' delays on the path).
proc plain {name} { string map {\\ {}} $name }
proc hold_view {launch_pin capture_pin launch_clock capture_clock} {
  with_output_to_variable text [list report_checks -through [get_pins $launch_pin] -to [get_pins $capture_pin] \
    -path_delay min -scene $::corner -format full_clock_expanded -digits 2]
  set clocks {}
  set held 0.0
  set block [ord::get_db_block]
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
      if {$pin eq [plain $launch_clock] || $pin eq [plain $capture_clock]} { lappend clocks $time }
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL" && [hold_cell $inst]} { set held [expr {$held + $delay}] }
    }
  }
  if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} { set crpr 0 }
  if {[llength $clocks] != 2 || ![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "hold view of $launch_pin to $capture_pin: unreadable report"
  }
  list [expr {[lindex $clocks 1] - [lindex $clocks 0] + $crpr}] [expr {$slack - $held}]
}
proc output_pin {inst pin} {
  if {[[$inst getMaster] getName] eq "qse_lane"} { return [$inst getName]/[lindex [dict get $::block_chains qse_lane $pin] 0] }
  return [$inst getName]/QN
}
proc clock_pin {inst} {
  expr {[[$inst getMaster] getName] eq "qse_lane" ? "[$inst getName]/clk" : "[$inst getName]/CLK"}
}

# a pair is short of the hold margin that repair keeps where its slack without hold cells is below it
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set histogram {}
set kinds {}
set pairs [open $out.pairs w]
puts $pairs "launch capture gap_ps hold_cells kind skew_ps slack_without_ps"
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set previous ""
  set net [$bterm getNet]
  for {set count 0} {$count < 100000} {incr count} {
    lassign [next_scan_element $net $block_chains] inst pin holds
    if {$inst eq "port"} break
    set master [[$inst getMaster] getName]
    if {$previous ne ""} {
      lassign [element_leaf $previous] launch_cells launch_gates
      lassign [element_leaf $inst] capture_cells capture_gates
      if {[[$previous getMaster] getName] eq "qse_lane" || $master eq "qse_lane"} {
        set kind lane
      } elseif {[lindex $launch_cells 0] eq [lindex $capture_cells 0]} {
        set kind leaf
      } elseif {$launch_gates ne $capture_gates} {
        set kind gate
      } else {
        set kind branch
      }
      lassign [hold_view [output_pin $previous $previous_pin] [$inst getName]/$pin [clock_pin $previous] [clock_pin $inst]] \
        skew slack
      puts $pairs [format "%s %s %.2f %d %s %.2f %.2f" [$previous getName] [$inst getName] \
        [expr {[element_clock $inst] - [element_clock $previous]}] $holds $kind $skew $slack]
      set bin [expr {int(floor($skew / 5.0)) * 5}]
      foreach key [list [list $bin all] [list $bin $kind]] {
        dict update histogram $key entry {
          if {![info exists entry]} { set entry {0 0 0 0} }
          lassign $entry count with cells short
          set entry [list [incr count] [expr {$with + ($holds > 0)}] [expr {$cells + $holds}] [expr {$short + ($slack < $margin)}]]
        }
      }
      dict update kinds $kind entry {
        if {![info exists entry]} { set entry {0 0 0 0} }
        lassign $entry count with cells short
        set entry [list [incr count] [expr {$with + ($holds > 0)}] [expr {$cells + $holds}] [expr {$short + ($slack < $margin)}]]
      }
    } else {
      puts $pairs [format "%s %s %.2f %d %s %.2f %.2f" [$bterm getName] [$inst getName] 0.0 $holds port 0.0 0.0]
    }
    set previous $inst
    set previous_pin $pin
    if {$master eq "qse_lane"} {
      set net [[$inst findITerm [lindex [dict get $block_chains qse_lane $pin] 0]] getNet]
    } else {
      set net [[$inst findITerm QN] getNet]
    }
  }
}
close $pairs

puts $channel "scan neighbour pairs by kind: leaf (one leaf buffer), branch (leaves below one clock gate or none),"
puts $channel "gate (clocks part at or above a clock gate), lane (a lane's chain on one side)"
puts $channel [format "%-8s %7s %10s %10s %12s" kind pairs "with hold" "hold cells" "short of $margin"]
foreach kind {leaf branch gate lane} {
  if {![dict exists $kinds $kind]} continue
  puts $channel [format "%-8s %7d %10d %10d %12d" $kind {*}[dict get $kinds $kind]]
}
puts $channel "hold skew of the pairs (capture late less launch early less the common path's credit), ps"
puts $channel [format "%-9s %7s %10s %10s %12s   %s" bin pairs "with hold" "hold cells" "short of $margin" "leaf/branch/gate/lane pairs"]
foreach bin [lsort -integer -unique [lmap key [dict keys $histogram] { lindex $key 0 }]] {
  set split [lmap kind {leaf branch gate lane} { expr {[dict exists $histogram [list $bin $kind]] ? [lindex [dict get $histogram [list $bin $kind]] 0] : 0} }]
  puts $channel [format "%4d..%-3d %7d %10d %10d %12d   %s" $bin [expr {$bin + 5}] {*}[dict get $histogram [list $bin all]] [join $split /]]
}
close $channel
puts "census: written $out"
