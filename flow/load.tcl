set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set design $::env(DESIGN)
set memories {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28}
set vts [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : {LVT RVT}}]
file mkdir $results

# corners: slow for setup, fast for hold, one alone for a timing view
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vts {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # the memories have one typical view, used at both corners
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
      read_liberty -corner $corner [string map [list %CORNER% $corner] $view]
    }
  }
}

if {[info exists ::env(PREVIOUS)]} {
  read_db $::env(PREVIOUS)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# A cell of a threshold that VT_LIST leaves out has no timing, and every path through it would go untimed.
set untimed {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[[ord::get_db] findMaster $master] isBlock]} continue
  if {![llength [get_lib_cells -quiet */$master]]} { lappend untimed $master }
}
if {[llength $untimed]} {
  error "[llength $untimed] cell masters have no timing view, such as [lrange $untimed 0 4] (VT_LIST is $vts)"
}

# wire values fitted to the sign-off extraction
source [file join [file dirname [info script]] wire_rc.tcl]

# the layout tool's messages that the checks below stop on
source [file join [file dirname [info script]] .. tools messages.tcl]

# Reads an SDC with the commands in drop left out, and stops on any name that matches nothing.
proc read_constraints {sdc {drop {}}} {
  set lines {}
  foreach line [split [read [set channel [open $sdc]]] \n] {
    set word [lindex [split [string trim $line]] 0]
    if {$word ni $drop} { lappend lines $line }
  }
  close $channel
  set copy $::results/[file rootname [file tail $sdc]][expr {[llength $drop] ? ".less" : ""}].sdc
  set channel [open $copy w]
  puts $channel [join $lines \n]
  close $channel
  utl::teeStringBegin
  read_sdc $copy
  set log [utl::teeStringEnd]
  if {[regexp -line $::messages(unmatched_name) $log missed]} {
    error "$sdc: a constraint matches nothing ($missed)"
  }
}

# Stops on a supply pin left open and on a register or output that no constraint reaches.
proc check_design_rules {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]

  # Once the tree is built and the port delays refer to a register's clock pin, the timer lists inputs that
  # nothing reads as unconstrained endpoints; those are left to the structure check.
  set unread {}
  foreach port [get_ports -quiet *] {
    set bterm [[ord::get_db_block] findBTerm [get_name $port]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      dict set unread [get_name $port] 1
    }
  }
  set kept {}
  set skipping 0
  foreach line [split $log \n] {
    if {[regexp $::messages(unconstrained_list) $line]} {
      set skipping 1
      continue
    }
    if {$skipping && [regexp $::messages(unconstrained_item) $line -> name]} {
      if {![dict exists $unread $name]} { lappend kept "unconstrained endpoint $name" }
      continue
    }
    set skipping 0
    lappend kept $line
  }
  set log [join $kept \n]
  if {[regexp -line [join [list $::messages(setup_finding) {^unconstrained endpoint .*$}] |] $log fault]} {
    error "constraints are incomplete: $fault"
  }
}

# Stops on a macro that is unplaced, leaves the core or overlaps another.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      lappend faults "[$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
      set edge [$other getBBox]
      if {[$other getName] > [$inst getName] && [$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax]
          && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# The clock's rising edge at a pin at one corner, midway between its early and late arrival.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# The registers at the ends of paths from the given input ports and to the given output ports.
proc port_registers {inputs outputs} {
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from [get_ports $inputs] -endpoints_only] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only] }
  set registers {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { dict set registers $name $inst }
  }
  return [dict values $registers]
}

# Writes the least, mean and largest clock arrival of each group of pins, {name pins ...}, at each corner.
proc report_clock_groups {file groups} {
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %6s %8s %8s %8s" group corner pins least mean largest]
  foreach {name pins} $groups {
    foreach corner $::corners {
      set times {}
      foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} { lappend times $time }
      }
      if {![llength $times]} continue
      set times [lsort -real $times]
      puts $channel [format "%-10s %-6s %6d %8.1f %8.1f %8.1f" $name $corner [llength $times] [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
  }
  close $channel
}

# The top's groups: the west and east port registers, the rest of the core clock's registers, and the lanes'
# clock pins, which the lanes' models extend by their own insertion delay.
proc top_clock_groups {} {
  set west [port_registers {prc_valid prc_data*} prc_ready]
  set east [port_registers gw_ready {gw_valid gw_data*}]
  set skip {}
  foreach inst [concat $west $east] { dict set skip [$inst getName] 1 }
  set core {}
  set ring {}
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "qse_lane"} {
      lappend lanes [$inst getName]/clk
    } elseif {[string match SDFH* $master] && ![dict exists $skip [$inst getName]]} {
      if {[string match u_ring_head.* [$inst getName]]} { lappend ring [$inst getName]/CLK } else { lappend core [$inst getName]/CLK }
    }
  }
  list west [lmap inst $west { string cat [$inst getName] /CLK }] east [lmap inst $east { string cat [$inst getName] /CLK }] \
    core $core lane_pins $lanes ring_head $ring
}

# The test inputs are left free so that repair sees the shift paths too. They are held in functional mode and
# switch at the tester's rate in shift, so their own paths get ten cycles, also into the ring clock's registers,
# whose crossing bound would otherwise take them.
proc free_test_inputs {} {
  set inputs [get_ports {scan_en test_mode}]
  set_multicycle_path 10 -setup -from $inputs
  set_multicycle_path 9 -hold -from $inputs
  foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk"} { set_max_delay 10000 -from $inputs -to $clock }
  }
}

# The usual start of a timing session once the clock tree stands: the function mode's constraints without case
# analysis, propagated clocks, and the test inputs free, so that shift paths are timed and repaired too.
proc tree_timing {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC) {set_case_analysis}
  set_propagated_clock [all_clocks]
  free_test_inputs
}

# Puts a cell of the given master in front of the pins, on a net of its own; returns the cell.
proc insert_cell {master name pins x y} {
  set block [ord::get_db_block]
  set net [[lindex $pins 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  [$cell findITerm Y] connect $inner
  foreach pin $pins {
    $pin disconnect
    $pin connect $inner
  }
  return $cell
}

# Takes the cell out again and joins its pins to its input net; returns that net.
proc remove_cell {cell} {
  set net [[$cell findITerm A] getNet]
  set inner [[$cell findITerm Y] getNet]
  foreach pin [$inner getITerms] {
    if {[$pin getInst] ne $cell} { $pin disconnect; $pin connect $net }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $inner
  return $net
}

# The clock pins of the level's registers.
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend pins [$inst getName]/CLK }
  }
  return $pins
}

# Mean clock arrival over the pins at one corner.
proc mean_arrival {pins corner} {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The rising slew at a pin at one corner, midway between early and late.
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no slew at $pin: $text" }
  expr {($early + $late) / 2}
}

# The lanes' mean clock insertion from a pin with the given slew at one corner, interpolated in the table that
# the lane's views stage wrote (slew and insertion a line), which is read once a corner.
proc lane_insertion {corner slew} {
  if {![info exists ::lane_insertion_tables($corner)]} {
    set channel [open [string map [list %CORNER% $corner] $::env(LANE_INSERTION)]]
    set table [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $table] < 2} { error "lane insertion at $corner: the table has [llength $table] lines" }
    foreach line $table {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
        error "lane insertion at $corner: unreadable line '$line'"
      }
    }
    set ::lane_insertion_tables($corner) $table
  }
  set table $::lane_insertion_tables($corner)
  set index 0
  while {$index < [llength $table] - 2 && $slew > [lindex $table $index+1 0]} { incr index }
  lassign [lindex $table $index] low_slew low
  lassign [lindex $table $index+1] high_slew high
  expr {$low + ($high - $low) * ($slew - $low_slew) / ($high_slew - $low_slew)}
}

# The lanes' registers' mean arrival at one corner: each lane pin's arrival plus the insertion at its slew.
proc lane_registers {lane_pins corner} {
  set times [lmap pin $lane_pins { expr {[clock_arrival $pin $corner] + [lane_insertion $corner [pin_slew $pin $corner]]} }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The pins' mean arrival less that of the lanes' registers, slow and fast.
proc gaps_to_lanes {pins lane_pins} {
  lmap corner {slow fast} {
    set lanes [lane_registers $lane_pins $corner]
    expr {[mean_arrival $pins $corner] - $lanes}
  }
}

proc worst_gap {gaps} { lindex [lsort -real [lmap gap $gaps { expr {abs($gap)} }]] end }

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

# The net that a cell drives.
proc driven_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

# The chains of hardened blocks: SCAN_BLOCK_CHAINS gives each block master its scan report, whose lines name a
# chain's input pin, output pin and flop count; returns {master {in_pin {out_pin flops} ...} ...}.
proc read_block_chains {} {
  set chains {}
  if {![info exists ::env(SCAN_BLOCK_CHAINS)]} { return $chains }
  dict for {master report} $::env(SCAN_BLOCK_CHAINS) {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[llength $line] >= 5 && [string is integer -strict [lindex $line 0]]} {
        lassign $line chain clock in_pin out_pin length
        dict set chains $master $in_pin [list $out_pin $length]
      }
    }
    close $channel
    if {![dict exists $chains $master]} { error "scan: $report lists no chain of $master" }
  }
  return $chains
}

# A cell that passes a scan or data bit on unchanged or inverted: a buffer, an inverter or a hold (HB) cell. The
# scan order, the chains' tracing and the hold census read cells by these two tests.
proc buffer_master {master} {
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}
# A hold cell: one that hold repair named, or an HB cell.
proc hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# The next element of a scan chain from a net, through buffers and inverters: {inst in_pin hold_cells} of a scan
# flop or of a block's chain (blocks as read_block_chains gives them), or {port name hold_cells} of a scan output.
proc next_scan_element {net blocks} {
  set holds 0
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $holds] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || [dict exists $blocks $master $pin]} {
        lappend found [list $load $pin $holds]
      } elseif {[buffer_master $master]} {
        if {[hold_cell $load]} { incr holds }
        lappend nets [driven_net $load]
      }
    }
  }
  if {[llength $found] != 1} { error "scan chain: [llength $found] next elements from [$net getName]" }
  lindex $found 0
}

# The clock path of a clock pin: the cells from its leaf up to the port, and the clock gates among them
proc clock_path {term} {
  set cells {}
  set gates {}
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && [$net getBTermCount] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
    set next NULL
    foreach pin {CLK A} {
      if {[set input [$inst findITerm $pin]] ne "NULL"} { set next $input; break }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  list $cells $gates
}
