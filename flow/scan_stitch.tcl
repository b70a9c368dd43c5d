set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {term} {
  set net [$term getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc term_center {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chain elements, {domain x y inst in_pin out_pin}: scan flops, and the chains of hardened blocks, whose pins
# SCAN_BLOCK_CHAINS names by master
set elements {}
set block_chains [expr {[info exists ::env(SCAN_BLOCK_CHAINS)] ? $::env(SCAN_BLOCK_CHAINS) : {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    set domain [clock_source [$inst findITerm CLK]]
    lassign [term_center [$inst findITerm SI]] x y
    lappend elements [list $domain $x $y $inst SI QN]
  } elseif {[dict exists $block_chains $master_name]} {
    set domain [clock_source [$inst findITerm clk]]
    foreach {in_pin out_pin} [dict get $block_chains $master_name] {
      lassign [[$inst findITerm $in_pin] getAvgXY] found x y
      lappend elements [list $domain $x $y $inst $in_pin $out_pin]
    }
  }
}

# SCAN_CHAINS gives each clock port the numbers of its chains
set band [expr {round(5.0 * $dbu)}]
set stitched 0
set tied {}
dict for {domain chains} $::env(SCAN_CHAINS) {
  set members [lsearch -all -inline -index 0 -exact $elements $domain]
  if {![llength $members]} {
    error "scan: no register on clock $domain"
  }

  # one snake over bands 5 um wide, from west to east, down one band and up the next, cut into equal chains
  set keyed {}
  foreach member $members {
    lassign $member domain x y
    set column [expr {$x / $band}]
    set height [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $height $member]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set count [llength $chains]
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

    # a chain may not end on a synchronizer's first stage, whose output only its second stage may read
    set segment [lrange $order $first $last]
    for {set tail [expr {[llength $segment] - 1}]} {$tail > 0} {incr tail -1} {
      if {![string match *stage1* [[lindex $segment $tail 3] getName]]} break
    }
    set segment [concat [lreplace $segment $tail $tail] [list [lindex $segment $tail]]]

    foreach member $segment {
      lassign $member domain x y inst in_pin out_pin
      set input [$inst findITerm $in_pin]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set output [$inst findITerm $out_pin]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[incr stitched]"]
        $output connect $previous
      }
    }

    # the port, tied low in the RTL, now takes the last element of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    lappend tied [$port getNet]
    $port disconnect
    $port connect $previous
    puts "scan: chain $chain on $domain, [expr {$last - $first + 1}] elements"
  }
}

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
