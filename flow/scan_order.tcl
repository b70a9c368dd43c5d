# Chains are stitched again once the clock tree stands, so that neighbours share a leaf of the tree. A pair whose
# clocks part at or above a clock gate carries the derate of both branches below that point, which the common
# path's credit does not take off, and needs a hold cell on its scan input (runs/r15).
set block [ord::get_db_block]
set fast [lindex $corners end]

# lane chains: input pin, output pin and flops, from the lane's scan report
set block_chains [read_block_chains]
proc lane_element {inst} { dict exists $::block_chains [[$inst getMaster] getName] }

proc element_output {inst pin} {
  if {[lane_element $inst]} { return [$inst findITerm [lindex [dict get $::block_chains [[$inst getMaster] getName] $pin] 0]] }
  $inst findITerm QN
}
proc element_flops {inst pin} {
  if {[lane_element $inst]} { return [lindex [dict get $::block_chains [[$inst getMaster] getName] $pin] 1] }
  return 1
}

# the present chains, traced from their scan inputs: the net that feeds each chain, its elements, and the pin
# that takes its end
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set elements {}
  set head ""
  while {1} {
    lassign [next_scan_element $net $block_chains] inst pin
    if {$inst eq "port"} break
    if {$head eq ""} { set head [[$inst findITerm $pin] getNet] }
    lappend elements [list $inst $pin]
    set net [[element_output $inst $pin] getNet]
    if {[llength $elements] > 100000} { error "scan order: chain $chain does not end" }
  }
  # the scan output's pin, or the input of its port buffer
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set tail_net [$tail getNet]
  set tail_term ""
  set driver [$tail_net getFirstOutput]
  if {$driver ne "NULL" && [buffer_master [[[$driver getInst] getMaster] getName]]} {
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} { set tail_term $term }
    }
  }
  dict set chains $chain [list $head $elements $tail $tail_term]
}

# clock leaf, clock gate and clock arrival of an element
proc clock_place {inst} {
  if {[lane_element $inst]} {
    return [list [$inst getName] block 0.0]
  }
  lassign [clock_path [$inst findITerm CLK]] cells gates
  list [lindex $cells 0] [expr {[llength $gates] ? [lindex $gates 0] : "free"}] [clock_arrival [$inst getName]/CLK $::fast]
}
proc element_xy {inst pin} {
  lrange [[$inst findITerm $pin] getAvgXY] 1 2
}

set new_chains {}
set leaf_steps 0
set gate_steps 0

# Chains on one clock are taken together: their flops are put in one order and dealt back out with each chain's
# own count of flops and lane chains of the same lengths, so that their balance holds.
set clocks {}
set chain_clock {}
dict for {chain entry} $chains {
  lassign $entry head elements
  foreach element $elements {
    lassign $element inst pin
    if {[lane_element $inst]} continue
    set root [clock_source [$inst findITerm CLK]]
    dict lappend clocks $root $chain
    dict set chain_clock $chain $root
    break
  }
}

dict for {root chain_list} $clocks {
  set flops {}
  set blocks {}
  foreach chain $chain_list {
    foreach element [lindex [dict get $chains $chain] 1] {
      lassign $element inst pin
      if {[lane_element $inst]} {
        lappend blocks $element
      } else {
        lappend flops $element
      }
    }
  }

  # groups by gate, leaves within them, each with its mean arrival and centre
  set groups {}
  foreach element $flops {
    lassign $element inst pin
    lassign [clock_place $inst] leaf gate arrival
    dict lappend groups $gate [list $leaf $arrival {*}[element_xy $inst $pin] $element]
  }

  # Groups are visited in a greedy tour from the first chain's scan input, nearest centre next. Within a group
  # the leaves go from the latest to the earliest clocked, so that a step between leaves of one gate captures
  # no later than it launches, and within a leaf the flops follow a nearest-neighbour path.
  set centres {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members { set x [expr {$x + [lindex $member 2]}]; set y [expr {$y + [lindex $member 3]}] }
    dict set centres $gate [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set box [[lindex [[$block findBTerm "scan_in\[[lindex $chain_list 0]\]"] getBPins] 0] getBBox]
  set here [list [$box xMin] [$box yMin]]
  set sequence {}
  set left [dict keys $groups]
  while {[llength $left]} {
    set best ""
    foreach gate $left {
      lassign [dict get $centres $gate] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $gate] }
    }
    set gate [lindex $best 1]
    set left [lsearch -all -inline -not -exact $left $gate]

    set leaves {}
    foreach member [dict get $groups $gate] { dict lappend leaves [lindex $member 0] $member }
    set leaf_order [lsort -real -decreasing -index 1 [lmap {leaf members} $leaves {
      list $leaf [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    }]]
    foreach item $leaf_order {
      set members [dict get $leaves [lindex $item 0]]
      while {[llength $members]} {
        set nearest 0
        set shortest ""
        for {set index 0} {$index < [llength $members]} {incr index} {
          lassign [lrange [lindex $members $index] 2 3] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$shortest eq "" || $distance < $shortest} { set shortest $distance; set nearest $index }
        }
        set member [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend sequence [list [lindex $member 4] [lindex $member 0] $gate]
        set here [lrange $member 2 3]
      }
    }
  }

  # dealt back out: each chain starts with lane chains of the lengths it had, nearest its first flop, then its
  # own count of flops
  set taken 0
  foreach chain $chain_list {
    lassign [dict get $chains $chain] head elements tail tail_term
    set block_lengths {}
    set count_flops 0
    foreach element $elements {
      if {[lane_element [lindex $element 0]]} {
        lappend block_lengths [element_flops {*}$element]
      } else {
        incr count_flops
      }
    }
    set segment [lrange $sequence $taken [expr {$taken + $count_flops - 1}]]
    incr taken $count_flops

    # a chain may not end on a synchronizer's first stage, whose output only its second stage may read
    for {set last [expr {[llength $segment] - 1}]} {$last > 0} {incr last -1} {
      if {![string match *stage1* [[lindex $segment $last 0 0] getName]]} break
    }
    set segment [concat [lreplace $segment $last $last] [list [lindex $segment $last]]]

    set lead {}
    foreach length $block_lengths {
      lassign [element_xy {*}[lindex $segment 0 0]] x y
      set best ""
      foreach element $blocks {
        if {[element_flops {*}$element] != $length} continue
        lassign [element_xy {*}$element] block_x block_y
        set distance [expr {abs($x - $block_x) + abs($y - $block_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $element] }
      }
      if {$best eq ""} { error "scan order: no lane chain of $length flops is left for chain $chain" }
      set element [lindex $best 1]
      set blocks [lsearch -all -inline -not -exact $blocks $element]
      lappend lead [list $element [[lindex $element 0] getName] block]
    }
    dict set new_chains $chain [list $head [concat $lead $segment] $tail $tail_term]
  }
}

# the new connections
set stitched 0
set report {}
dict for {chain entry} $new_chains {
  lassign $entry head sequence tail tail_term
  set previous $head
  set previous_leaf ""
  set previous_gate ""
  set leaves 0
  set gates 0
  set flops 0
  foreach item $sequence {
    lassign $item element leaf gate
    lassign $element inst pin
    set input [$inst findITerm $pin]
    if {[$input getNet] ne $previous} {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
    }
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaves
      if {$gate ne $previous_gate} { incr gates }
    }
    set previous_leaf $leaf
    set previous_gate $gate
    set output [element_output $inst $pin]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_order${chain}_[incr stitched]"]
      $output connect $previous
    }
    incr flops [element_flops $inst $pin]
  }
  if {$tail_term ne ""} {
    # the port buffer is kept untouched by repair, and only its input moves here
    set port_buffer [$tail_term getInst]
    set kept [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    $tail_term disconnect
    $tail_term connect $previous
    $port_buffer setDoNotTouch $kept
  } else {
    $tail disconnect
    $tail connect $previous
  }
  incr leaf_steps $leaves
  incr gate_steps $gates
  lappend report [format "%-6s %-14s %7d %9d %11d %11d" $chain [dict get $chain_clock $chain] $flops [llength $sequence] $leaves $gates]
}

# buffers left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![buffer_master [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [driven_net $inst]
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [llength [$net getITerms]] > 1} continue
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}

file mkdir $results/reports
set channel [open $results/reports/scan_order.rpt w]
puts $channel [format "%-6s %-14s %7s %9s %11s %11s" chain clock flops elements leaf_steps gate_steps]
puts $channel [join [lsort -integer -index 0 $report] \n]
puts $channel "steps between leaves $leaf_steps, of which across clock gates $gate_steps; buffers removed $removed"
close $channel
puts "scan order: steps between leaves $leaf_steps, across clock gates $gate_steps, $removed buffers removed"
