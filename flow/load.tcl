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
    read_lef $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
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

source $platform/setRC.tcl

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
  if {[regexp -line {^.*STA-0366.*$|^.*not found.*$} $log missed]} {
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
  if {[regexp -line {^Warning: There (are|is) \d+ .*$|^.*generated clock.*$} $log fault]} {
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
