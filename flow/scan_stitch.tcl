set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc term_center {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# hardened blocks' chains from their scan reports
set block_chains [read_block_chains]

# chain elements, {domain x y inst in_pin out_pin flops}: scan flops, and the chains of hardened blocks
set elements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    set domain [clock_source [$inst findITerm CLK]]
    lassign [term_center [$inst findITerm SI]] x y
    lappend elements [list $domain $x $y $inst SI QN 1]
  } elseif {[dict exists $block_chains $master_name]} {
    set domain [clock_source [$inst findITerm clk]]
    dict for {in_pin entry} [dict get $block_chains $master_name] {
      lassign $entry out_pin length
      lassign [[$inst findITerm $in_pin] getAvgXY] found x y
      lappend elements [list $domain $x $y $inst $in_pin $out_pin $length]
    }
  }
}

# SCAN_CHAINS gives each clock port the numbers of its chains
set band [expr {round(5.0 * $dbu)}]
set stitched 0
set tied {}
set report {}
dict for {domain chains} $::env(SCAN_CHAINS) {
  set members [lsearch -all -inline -index 0 -exact $elements $domain]
  if {![llength $members]} {
    error "scan: no register on clock $domain"
  }

  # one snake over bands 5 um wide, from west to east, down one band and up the next
  set keyed {}
  foreach member $members {
    lassign $member domain x y
    set column [expr {$x / $band}]
    set height [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $height $member]
  }
  set order {}
  set rank 0
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list [incr rank] [lindex $item 2]]
  }
  set flops {}
  set blocks {}
  set total 0
  foreach item $order {
    if {[lindex $item 1 4] eq "SI"} { lappend flops $item } else { lappend blocks $item }
    incr total [lindex $item 1 6]
  }

  # Block chains are dealt out in snake order, one or more to a chain, and the flops are then cut in snake order
  # so that every chain comes to an equal share of the domain's flops.
  set count [llength $chains]
  set parts [lrepeat $count {}]
  set loads [lrepeat $count 0]
  for {set index 0} {$index < [llength $blocks]} {incr index} {
    set item [lindex $blocks $index]
    set part [expr {$index * $count / [llength $blocks]}]
    lset parts $part [linsert [lindex $parts $part] end $item]
    lset loads $part [expr {[lindex $loads $part] + [lindex $item 1 6]}]
  }

  # A chain whose block chains alone exceed the equal share takes no flops, and the others share what is left.
  # With fewer block chains than chains (six lanes on sixteen), the longest chain is then one block chain.
  set shares [lrepeat $count 0]
  set open [lsearch -all [lrepeat $count 1] 1]
  set left $total
  while {1} {
    set over {}
    set rank 0
    foreach index $open {
      set share [expr {($rank + 1) * $left / [llength $open] - $rank * $left / [llength $open]}]
      lset shares $index $share
      if {[lindex $loads $index] > $share} { lappend over $index }
      incr rank
    }
    if {![llength $over] || [llength $over] == [llength $open]} break
    foreach index $over {
      lset shares $index [lindex $loads $index]
      set left [expr {$left - [lindex $loads $index]}]
      set open [lsearch -all -inline -not -exact $open $index]
    }
  }

  set taken 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set share [lindex $shares $index]
    set room [expr {$share - [lindex $loads $index]}]
    if {$room < 0} {
      error "scan: chain $chain on $domain takes [lindex $loads $index] flops of block chains, over its share of $share"
    }
    set segment [concat [lindex $parts $index] [lrange $flops $taken [expr {$taken + $room - 1}]]]
    incr taken $room
    set segment [lmap item [lsort -integer -index 0 $segment] { lindex $item 1 }]

    # a chain may not end on a synchronizer's first stage, whose output only its second stage may read
    for {set tail [expr {[llength $segment] - 1}]} {$tail > 0} {incr tail -1} {
      if {![string match *stage1* [[lindex $segment $tail 3] getName]]} break
    }
    set segment [concat [lreplace $segment $tail $tail] [list [lindex $segment $tail]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach member $segment {
      lassign $member domain x y inst in_pin out_pin size
      set input [$inst findITerm $in_pin]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set output [$inst findITerm $out_pin]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[incr stitched]"]
        $output connect $previous
      }
      incr length $size
    }

    # the port, tied low in the RTL, now takes the last element of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    lappend tied [$port getNet]
    $port disconnect
    $port connect $previous
    puts "scan: chain $chain on $domain, $length flops in [llength $segment] elements"
    lappend report [format "%-6s %-9s %-13s %-14s %7d %9d" $chain $domain "scan_in\[$chain\]" "scan_out\[$chain\]" \
      $length [llength $segment]]
  }
}

file mkdir $results/reports
set channel [open $results/reports/scan_chains.rpt w]
puts $channel [format "%-6s %-9s %-13s %-14s %7s %9s" chain clock input output flops elements]
puts $channel [join $report \n]
close $channel

# the constant drivers that the scan outputs leave behind
set removed 0
while {[llength $tied]} {
  set tied [lassign $tied net]
  if {[$net getBTermCount] > 0} continue
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend drivers [$term getInst] } else { incr loads }
  }
  if {$loads} continue
  odb::dbNet_destroy $net
  foreach inst $drivers {
    foreach term [$inst getITerms] {
      set input [$term getNet]
      if {$input ne "NULL" && [$term isInputSignal]} {
        $term disconnect
        lappend tied $input
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: $removed constant drivers removed"
