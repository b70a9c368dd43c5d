source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 for the top's own cells, a mesh of M6 and M7 over everything, and the
# top's supply pins on M7
# The lanes draw about 30 mW each from M7 through M6 onto their M5 pins; at 10.8 um between the straps the
# top's share of the drop stays well under its 1.8%.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array is 34 nm apart where the rules ask for 45
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# lanes: M6 straps at 2.7 um over each lane land on its M5 supply pins
# The drop check draws each lane's 34 mW at one point of its pins. With only the mesh's M6 straps, 10.8 um apart,
# that current ran along one 0.12 um M5 strap to the nearest crossing, and the top's drop was 2.0%; at 2.7 um it
# is 0.5% of the 1.8% that the top may take.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells qse_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# The M5 straps reach the die's edges, where the north pins stand on M5 too. A pin that a strap covers moves
# along the edge to the nearest track that keeps a track clear of every strap and of the other pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[$block getTech] findLayer M5]
set pitch [lindex [[$block findTrackGrid $m5] getGridPatternX 0] 2]
set taken {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} { lappend pins [list [$bterm getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
    }
  }
}
proc clear_of {shapes x_min x_max y_min y_max gap} {
  foreach shape $shapes {
    lassign $shape left right bottom top
    if {$x_min < $right + $gap && $left - $gap < $x_max && $y_min < $top && $bottom < $y_max} { return 0 }
  }
  return 1
}
for {set index 0} {$index < [llength $pins]} {incr index} {
  lassign [lindex $pins $index] name x_min x_max y_min y_max
  if {[clear_of $taken $x_min $x_max $y_min $y_max 0]} continue
  set others [lmap other $pins { if {[lindex $other 0] eq $name} continue; lrange $other 1 end }]
  for {set step 1} {$step < 200} {incr step} {
    foreach shift [list [expr {$step * $pitch}] [expr {-$step * $pitch}]] {
      if {[clear_of $taken [expr {$x_min + $shift}] [expr {$x_max + $shift}] $y_min $y_max $pitch]
          && [clear_of $others [expr {$x_min + $shift}] [expr {$x_max + $shift}] $y_min $y_max $pitch]} {
        break
      }
      set shift {}
    }
    if {$shift ne ""} break
  }
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set center_x [expr {($x_min + $x_max) / 2.0 + $shift}]
  set center_y [expr {($y_min + $y_max) / 2.0}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]] \
    -pin_size [list [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
  lset pins $index [list $name [expr {$x_min + $shift}] [expr {$x_max + $shift}] $y_min $y_max]
  puts [format "pdn: pin %s moved %.3f um off a strap" $name [expr {$shift / double($dbu)}]]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
