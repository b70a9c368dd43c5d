source [file dirname [info script]]/load.tcl
read_constraints $::env(SDC_FUNC) {set_case_analysis}
set_dont_use $::env(DONT_USE)
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/reports

# the clk chains, by number
source [file dirname [info script]]/eco_common.tcl
set chains {}
foreach elements [clk_chains [read_block_chains]] { dict set chains [dict size $chains] $elements }
set clock_net [[$block findBTerm clk] getNet]

# A cluster given as at:PATTERN,... and a north offset in um is centred on the cells of those names, as placed.
proc cluster_centre {x y} {
  if {![string match at:* $x]} { return [list $x $y] }
  set patterns [split [string range $x 3 end] ,]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [cell_center $inst] cx cy
        set sum_x [expr {$sum_x + $cx}]
        set sum_y [expr {$sum_y + $cy}]
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "spares: no cell matches $x" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {round($sum_x / $count / $dbu * 10) / 10.0}] [expr {round(($sum_y / $count / $dbu + $y) * 10) / 10.0}]
}

# cells of each cluster, in rows of eight around its centre
set spares {}
set spare_flops {}
foreach {cluster kind x y} $spare_clusters {
  lassign [cluster_centre $x $y] x y
  set kinds [expr {$kind eq "full" ? $spare_full : $spare_logic}]
  set cells {}
  foreach {master count} $kinds {
    regsub {_ASAP7_75t_[LR]$} $master {} short
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_[string tolower $short]_$index]
      if {$inst eq "NULL"} { error "spares: no master $master" }
      lappend cells $inst
    }
  }

  # inputs tied low, one tie for every few cells
  set loads {}
  foreach inst $cells {
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {![$term isInputSignal] || $pin in {CLK SE SI}} continue
      lappend loads $term
    }
  }
  set ties [expr {([llength $cells] + $spare_tie_group - 1) / $spare_tie_group}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tie_$tie]
    set net [odb::dbNet_create $block spare_${cluster}_low_$tie]
    [$inst findITerm L] connect $net
    lappend cells $inst
    foreach term [lrange $loads [expr {$tie * [llength $loads] / $ties}] [expr {($tie + 1) * [llength $loads] / $ties - 1}]] {
      $term connect $net
    }
  }

  # rows of eight cells, cluster centre in the middle, then legalized with the base locked
  set row_height [expr {round(0.27 * $dbu)}]
  set rows [expr {([llength $cells] + 7) / 8}]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    set column [expr {$index % 8}]
    set row [expr {$index / 8}]
    $inst setLocation [expr {round(($x + ($column - 4) * 0.8) * $dbu)}] \
      [expr {round($y * $dbu) + ($row - $rows / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend spare_flops $inst }
  }
  dict set spares $cluster [list $kind $x $y $cells]
}

# spare flops: on the clock from the start, and dealt out evenly over the chains that hold top flops
# Each goes between two top flops of the chain whose step passes nearest it, so that the chains keep their balance;
# the scan order after the tree then puts them in the tree's order with the rest. A chain that holds a lane chain
# alone (six lanes) takes none, since it is already the longest.
set open_chains {}
dict for {chain elements} $chains {
  foreach element $elements {
    if {[lindex $element 1] eq "SI"} { lappend open_chains $chain; break }
  }
}
set per_chain [expr {([llength $spare_flops] + [llength $open_chains] - 1) / [llength $open_chains]}]
set taken {}
foreach flop $spare_flops {
  [$flop findITerm CLK] connect $clock_net
  lassign [cell_center $flop] x y
  set best ""
  dict for {chain elements} $chains {
    if {$chain ni $open_chains || ([dict exists $taken $chain] && [dict get $taken $chain] >= $per_chain)} continue
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
      lassign [lindex $elements $index] before before_pin
      lassign [lindex $elements $index+1] after after_pin
      if {$before_pin ne "SI" || $after_pin ne "SI"} continue
      lassign [cell_center $before] x1 y1
      lassign [cell_center $after] x2 y2
      set cost [expr {abs($x - $x1) + abs($y - $y1) + abs($x - $x2) + abs($y - $y2)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $index] }
    }
  }
  if {$best eq ""} { error "spares: no chain step for [$flop getName]" }
  lassign $best cost chain index
  set elements [dict get $chains $chain]
  lassign [lindex $elements $index] before
  lassign [lindex $elements $index+1] after
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  set scan_in [$after findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $net
  set link [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $link
  $scan_in connect $link
  dict set chains $chain [linsert $elements $index+1 [list $flop SI]]
  dict incr taken $chain
  puts [format "spares: %s joins chain %d between %s and %s" [$flop getName] $chain [$before getName] [$after getName]]
}
if {[dict size $taken] != [llength $open_chains]} {
  error "spares: [dict size $taken] chains take spare flops, not [llength $open_chains]"
}

# legalize the spares alone, then fix them; the flops stay free of dont_touch, which the tree builder refuses
set locked {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}

# The output clock gate stays beside the merge logic that drives its enable, where the tree builder would move it
# towards the port registers it clocks: a late change of the enable then has its spares and its driver within a few
# um of the gate, rather than a wire of some 70 um on M6 that a metal change can only lengthen.
set output_gate [$block findInst u_quote_merge.u_out_gate.u_icg]
if {$output_gate eq "NULL"} { error "spares: no output clock gate u_quote_merge.u_out_gate.u_icg" }
$output_gate setPlacementStatus FIRM
global_connect
check_placement -verbose

# spare map: each cluster's place, kinds and spread, and the farthest logic cell from a full cluster
set report [open $results/reports/spares.rpt w]
set total 0
set area 0.0
dict for {cluster entry} $spares {
  lassign $entry kind x y cells
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [cell_center $inst] cx cy
    lappend xs [expr {$cx / double($dbu)}]
    lappend ys [expr {$cy / double($dbu)}]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  puts $report [format "cluster %-3s %-5s centre %6.1f %6.1f um, %2d cells within %4.1f um" $cluster $kind $x $y [llength $cells] $spread]
  incr total [llength $cells]
}
# Repeaters on the scan ports' nets carry only shift data, which no change in metal touches, and follow the
# ports' wires wherever they run, so the reach leaves them out and gives them apart.
set repeaters {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} { lappend nets [$bterm getNet] }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[dict exists $repeaters [$inst getName]] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    dict set repeaters [$inst getName] 0.0
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} { lappend nets [$other getNet] }
    }
  }
}
set farthest 0.0
set farthest_cell ""
set farthest_repeater 0.0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr logic
  lassign [cell_center $inst] cx cy
  set nearest ""
  dict for {cluster entry} $spares {
    lassign $entry kind x y
    if {$kind ne "full"} continue
    set distance [expr {abs($cx / double($dbu) - $x) + abs($cy / double($dbu) - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {[dict exists $repeaters [$inst getName]]} {
    set farthest_repeater [expr {max($farthest_repeater, $nearest)}]
  } elseif {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
puts $report [format "spares: %d cells in %d clusters, %.1f um2, against %d logic cells placed before the tree (%.2f%%)" \
  $total [dict size $spares] $area $logic [expr {100.0 * $total / $logic}]]
puts $report [format "spares: the farthest logic cell from a full cluster is %s, %.1f um away (Manhattan)" $farthest_cell $farthest]
puts $report [format "spares: %d repeaters on the scan ports' nets left out, the farthest %.1f um from a full cluster" \
  [dict size $repeaters] $farthest_repeater]
close $report
puts [exec cat $results/reports/spares.rpt]

write_db $results/5_spares.odb
write_def $results/5_spares.def
