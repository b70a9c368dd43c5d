# env: FLAT_MODE FLAT_SDC FLAT_CORNER FLAT_REPORTS [FLAT_BUILD] [FLAT_TOP] [FLAT_LANE] [FLAT_LANES] [FLAT_PARASITICS auto|signoff|flow]
#      [FLAT_TOP_PARASITICS open] [FLAT_EXTRA_SDC]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set reports $::env(FLAT_REPORTS)
set source [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "auto"}]
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
# top folder and sign-off run
set top_level [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "qse_top"}]
set lane_level [expr {[info exists ::env(FLAT_LANE)] ? $::env(FLAT_LANE) : "qse_lane"}]
set memories {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28}
file mkdir $reports
source [file join [file dirname [info script]] .. tools messages.tcl]

proc same_file {first second} {
  if {![file exists $first] || ![file exists $second] || [file size $first] != [file size $second]} { return 0 }
  set channels [list [open $first rb] [open $second rb]]
  set same 1
  while {$same} {
    set one [read [lindex $channels 0] 1048576]
    set other [read [lindex $channels 1] 1048576]
    if {$one ne $other} { set same 0 }
    if {$one eq ""} break
  }
  foreach channel $channels { close $channel }
  return $same
}

# Each level is read as one layout: sign-off's netlist and extraction of it where sign-off has run on this
# very DEF, else the flow's final netlist and its own extraction, or with source open the open extraction that a
# top's last flow stage times.
proc level_views {level source} {
  global tag build
  if {$source eq "open"} {
    set views [list $build/$level/9_final.v $build/$level/9_final_open.spef open]
  } else {
    set signoff $build/signoff/$level
    set current [same_file $signoff/layout/final.def $build/$level/9_final.def]
    if {$source ne "flow" && $current && [file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$tag.spef]} {
      return [list $signoff/layout/final.v $signoff/parasitics/$tag.spef signoff]
    }
    if {$source eq "signoff"} {
      error "flat timing: no sign-off extraction of $build/$level/9_final.def at $signoff/parasitics/$tag.spef"
    }
    set views [list $build/$level/9_final.v $build/$level/9_final.spef flow]
  }
  foreach file [lrange $views 0 1] {
    if {![file exists $file]} { error "flat timing: $file is missing" }
  }
  return $views
}
set top_source [expr {[info exists ::env(FLAT_TOP_PARASITICS)] && $::env(FLAT_TOP_PARASITICS) eq "open" ? "open" : $source}]
lassign [level_views $top_level $top_source] top_netlist top_spef top_source
lassign [level_views $lane_level $source] lane_netlist lane_spef lane_source
puts "flat timing $mode $corner: top $top_netlist $top_spef ($top_source), lane $lane_netlist $lane_spef ($lane_source)"

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# The timer finds no instance for read_spef -path whose name holds brackets, so the top's netlist and
# extraction are copied with each lane instance renamed (g_lane[0].u_lane becomes g_lane_0__u_lane).
set text [read [set channel [open $top_netlist]]]
close $channel
set renames {}
foreach {match name} [regexp -all -inline -line {^\s*qse_lane\s+(\\\S+|\S+)\s} $text] {
  set plain [string trimleft $name \\]
  dict set renames $plain [regsub -all {[^A-Za-z0-9_]} $plain _]
}
set lane_count [expr {[info exists ::env(FLAT_LANES)] ? $::env(FLAT_LANES) : 8}]
if {[dict size $renames] != $lane_count} {
  error "flat timing: [dict size $renames] lane instances in $top_netlist, not $lane_count"
}
set netlist_map {}
set spef_map {}
dict for {plain renamed} $renames {
  lappend netlist_map "\\$plain " "$renamed "
  lappend spef_map " [regsub -all {[\[\]./]} $plain {\\&}]\n" " $renamed\n"
}
set channel [open $reports/qse_top.v w]
puts -nonewline $channel [string map $netlist_map $text]
close $channel
set channel [open $top_spef]
set text [read $channel]
close $channel
set channel [open $reports/qse_top_$tag.spef w]
puts -nonewline $channel [string map $spef_map $text]
close $channel
unset text

# both levels, the lane as a module of the top; a top built on an older lane joins its ports wrongly
utl::teeStringBegin
read_verilog $lane_netlist
read_verilog $reports/qse_top.v
link_design -hier qse_top
set log [utl::teeStringEnd]
if {[regexp -line $::messages(link_mismatch) $log mismatch]} {
  error "flat timing: the top's netlist does not match the lane's ($mismatch)"
}
set lanes [dict values $renames]

read_spef $reports/qse_top_$tag.spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# The port delays refer to the mean clock arrival, which the SDC measures once the tree is built. Its set_load
# comes after the top's extraction, so that is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $reports/qse_top_$tag.spef

# the lanes' memories have a typical view only, as in the lane's own constraints
set memory_cells [get_lib_cells [lmap memory $memories { string cat */ $memory }]]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "flat timing: adding $::env(FLAT_EXTRA_SDC)"
  read_sdc $::env(FLAT_EXTRA_SDC)
}

# Port delays count from the mean clock arrival at the registers, which here takes in the lanes' registers too.
# Paths from and to ports are grouped apart, and both groups are judged.
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]

proc group_slack {side internal} {
  set worst ""
  set total 0.0
  set count 0
  set groups [expr {$internal ? [lsearch -all -inline -not -exact [sta::path_group_names] ports] : {ports}}]
  foreach group $groups {
    foreach path [find_timing_paths -path_delay $side -path_group [list $group] -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    foreach path [find_timing_paths -path_delay $side -path_group [list $group] -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
  }
  list $worst $total $count
}

set failures 0
set summary {}
foreach side {max min} check {setup hold} {
  foreach internal {1 0} label {registers ports} {
    lassign [group_slack $side $internal] worst total count
    if {$worst eq ""} {
      lappend summary "$check $label none"
      continue
    }
    lappend summary [format "%s %s WNS %.1f ps TNS %.1f ps (%d endpoints)" $check $label $worst $total $count]
    if {$worst < 0} { incr failures }
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_$check.rpt
}
puts "flat $mode $corner: [join $summary {, }]"

# clock arrival at the register clock pins, midway between early and late, by group
proc clock_arrival {pin {clock_name ""} {late_name ""}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    if {$clock_name ne ""} { upvar $clock_name found; set found $clock }
    if {$late_name ne ""} { upvar $late_name latest; set latest $late }
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc port_registers {inputs outputs} {
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from [get_ports $inputs] -endpoints_only] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only] }
  set names {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[string match SDFH* [get_property $inst ref_name]]} { dict set names [get_full_name $inst]/CLK 1 }
  }
  return [dict keys $names]
}

proc spread {pins} {
  set times {}
  set latest 0.0
  foreach pin $pins {
    set time [clock_arrival $pin "" late]
    if {$time ne ""} {
      lappend times $time
      set latest [expr {max($latest, $late)}]
    }
  }
  if {![llength $times]} { return {} }
  set times [lsort -real $times]
  list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] $latest
}

if {$mode eq "func"} {
  set west [port_registers {prc_valid prc_data*} prc_ready]
  set east [port_registers gw_ready {gw_valid gw_data*}]
  set ports [dict create]
  foreach pin [concat $west $east] { dict set ports $pin 1 }
  set core {}
  set ring {}
  set lane_registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {![string match SDFH* [get_property [$pin instance] ref_name]] || [dict exists $ports $name]} continue
    if {[string first / [string range $name 0 end-4]] >= 0} {
      dict lappend lane_registers [lindex [split $name /] 0] $name
    } elseif {[string match u_ring_head.* $name]} {
      clock_arrival $name clock
      if {[info exists clock] && $clock eq "ring_clk"} { lappend ring $name } else { lappend core $name }
    } else {
      lappend core $name
    }
  }

  set channel [open $reports/clocks_$corner.rpt w]
  puts $channel "arrival midway between early and late, and the latest late arrival, in ps"
  puts $channel [format "%-22s %6s %8s %8s %8s %8s %8s" group pins least mean largest spread late]
  set groups [list "west port registers" $west "east port registers" $east "top core registers" $core \
    "ring_clk registers" $ring "lane clock pins" [lmap lane $lanes { string cat $lane /clk }]]
  foreach lane $lanes {
    lappend groups "$lane" [dict get $lane_registers $lane]
  }
  set measured {}
  foreach {name pins} $groups {
    set figures [spread $pins]
    if {![llength $figures]} {
      puts $channel [format "%-22s %6d %8s" $name 0 none]
      continue
    }
    lassign $figures count least mean largest late
    dict set measured $name $figures
    puts $channel [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $count $least $mean $largest [expr {$largest - $least}] $late]
  }

  # the port reference, over the top's own registers and over every register of clk
  set top_pins [concat $west $east $core]
  set all_pins $top_pins
  dict for {lane pins} $lane_registers { lappend all_pins {*}$pins }
  puts $channel ""
  puts $channel [format "port reference: mean clk arrival %.1f ps at the top's own registers, %.1f ps with the lanes' (the SDC's reference here)" \
    [lindex [spread $top_pins] 2] [lindex [spread $all_pins] 2]]

  # inside each lane, from its clock pin
  puts $channel ""
  puts $channel [format "%-22s %8s %8s %8s %8s" "lane, from its pin" least mean largest skew]
  set insertion {}
  foreach lane $lanes {
    set pin [clock_arrival $lane/clk]
    lassign [dict get $measured $lane] count least mean largest late
    lappend insertion [expr {$mean - $pin}]
    puts $channel [format "%-22s %8.1f %8.1f %8.1f %8.1f" $lane [expr {$least - $pin}] [expr {$mean - $pin}] \
      [expr {$largest - $pin}] [expr {$largest - $least}]]
  }
  puts $channel [format "lane insertion from the pin, mean over the lanes: %.1f ps" \
    [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]]
  close $channel
  puts [read [set channel [open $reports/clocks_$corner.rpt]]]
  close $channel

  # One balanced tree for the block: every group of registers, port registers and each lane included, has
  # its mean arrival within 10 ps of the mean over every register, which the port budgets count from.
  set reference [lindex [spread $all_pins] 2]
  foreach {name pins} $groups {
    if {$name in {"ring_clk registers" "lane clock pins"}} continue
    if {![dict exists $measured $name]} {
      puts "FAIL clock: no $name found"
      incr failures
      continue
    }
    set offset [expr {[lindex [dict get $measured $name] 2] - $reference}]
    if {abs($offset) > 10.0} {
      puts [format "FAIL clock: %s mean %+.1f ps from the mean over every register at %s, beyond 10 ps" $name $offset $corner]
      incr failures
    } else {
      puts [format "clock: %s mean %+.1f ps from the mean over every register at %s" $name $offset $corner]
    }
  }
}

puts "flat timing $mode $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
