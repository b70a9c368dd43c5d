source [file dirname [info script]]/../flow/load.tcl
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC) {set_case_analysis}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# a pin's unit: the port, a macro by its master, or the first level of the hierarchy
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set master [[$inst getMaster] getName]
    return [expr {[string match fake* $master] ? [lindex [split [get_full_name [$pin instance]] .] 0] : $master}]
  }
  set name [get_full_name [$pin instance]]
  set parts [split $name .]
  if {[llength $parts] < 2} { return top }
  return [lindex $parts 0]
}

# the worst path to every endpoint, then the worst slack by pair of units
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1]
if {![llength $paths]} { error "path classes: no paths found" }
set classes {}
foreach path $paths {
  set start [unit_of [get_property $path startpoint]]
  set end [unit_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "$start $end"
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 1 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    dict set classes $key [lreplace [dict get $classes $key] 1 1 [expr {[lindex [dict get $classes $key] 1] + 1}]]
  }
}

set channel [open $::env(OUT) w]
puts $channel [format "%-22s %-22s %9s %6s  %s" from to slack_ps ends "worst path"]
foreach {key value} $classes {
  lassign $key start end
  lassign $value slack count from to
  puts $channel [format "%-22s %-22s %9.1f %6d  %s -> %s" $start $end $slack $count $from $to]
}
puts $channel "paths read: [llength $paths], worst [format %.1f [get_property [lindex $paths 0] slack]] ps"
close $channel
