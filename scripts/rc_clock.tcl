source [file dirname [info script]]/../flow/load.tcl
tree_timing

set corner [lindex $corners 0]
set stage $::env(STAGE)

if {$design eq "qse_top"} {
  set groups [top_clock_groups]
} else {
  set groups [list registers [register_clock_pins]]
}

set channel [open $::env(OUT) w]
proc measure {mode} {
  foreach {name pins} $::groups {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin $::corner]
      if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "$mode: no clock arrival in group $name" }
    puts $::channel [format "%-7s %-6s %-22s %-10s %6d %8.2f" $::stage $::corner $mode $name [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  # worst setup slack at the slow corner, worst hold slack at the fast one
  set check [expr {$::corner eq "slow" ? "max" : "min"}]
  with_output_to_variable text [list report_worst_slack -$check -digits 2]
  if {![regexp {worst slack (?:max|min) ([-0-9.]+)} $text -> slack]} { error "$mode: no worst slack in '$text'" }
  puts $::channel [format "%-7s %-6s %-22s %-10s %6d %8.2f" $::stage $::corner $mode wns_$check 0 $slack]
  flush $::channel
}

proc estimate {mode args} {
  if {[info exists ::env(ESTIMATES)] && $::corner eq "slow"} {
    estimate_parasitics {*}$args -spef_file $::env(ESTIMATES)/${::stage}_$mode.spef
  } else {
    estimate_parasitics {*}$args
  }
  measure $mode
}

# platform values, clock wires as the tree stage of release 1.0 set them
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(WIRE_LAYER)
estimate platform_groute -global_routing
estimate platform_place -placement

# fitted values
source $::env(RC_FILE)
estimate fitted_groute -global_routing
estimate fitted_place -placement
set_wire_rc -clock -layer $::env(WIRE_LAYER)
estimate fitted_place_layer -placement

# fitted values, clock nets' layer fit
set ::clock_wire_rc 1
source $::env(RC_FILE)
estimate fitted_clock_groute -global_routing

# extraction, last, so that no estimate is left on a net
read_spef $::env(SPEF)
measure extraction
close $channel
