source [file dirname [info script]]/../flow/load.tcl
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC) {set_case_analysis}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

set period [get_property [get_clocks clk] period]
set uncertainty 30
set reference [mean_arrival [register_clock_pins] $corner]

# a lane pin's port, or nothing for other pins
proc lane_port {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "qse_lane"} { return "" }
  return [get_property $pin lib_pin_name]
}

# Each lane input takes the latest arrival at its pin after the clock reference, and each lane output the
# time that the top's path after it needs before the next edge, less the setup uncertainty.
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -slack_max 1e6]
if {![llength $paths]} { error "lane budgets: no paths found" }
set inputs {}
set outputs {}
foreach path $paths {
  set points [get_property $path points]
  set end [get_property $path endpoint]
  set class [lane_port $end]
  if {$class ne ""} {
    set delay [expr {[get_property [lindex $points end] arrival] - $reference}]
    if {![dict exists $inputs $class] || $delay > [lindex [dict get $inputs $class] 0]} {
      dict set inputs $class [list $delay [get_full_name $end]]
    }
  }
  set start [get_property $path startpoint]
  set class [lane_port $start]
  if {$class ne ""} {
    set required [expr {[get_property [lindex $points 0] arrival] + [get_property $path slack]}]
    set delay [expr {$period + $reference - $uncertainty - $required}]
    if {![dict exists $outputs $class] || $delay > [lindex [dict get $outputs $class] 0]} {
      dict set outputs $class [list $delay [get_full_name $start]]
    }
  }
}
if {![dict size $inputs] || ![dict size $outputs]} { error "lane budgets: no path starts or ends at a lane pin" }

set channel [open $::env(OUT) w]
puts $channel [format "reference %.1f ps at %s, period %.0f ps, %d paths" $reference $corner $period [llength $paths]]
puts $channel [format "%-6s %-16s %9s  %s" side port top_ps "worst lane pin"]
foreach {side table} [list input $inputs output $outputs] {
  foreach class [lsort [dict keys $table]] {
    lassign [dict get $table $class] delay pin
    puts $channel [format "%-6s %-16s %9.1f  %s" $side $class $delay $pin]
  }
}
close $channel
