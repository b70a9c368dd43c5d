source [file dirname [info script]]/load.tcl
read_constraints $::env(SDC_FUNC) {set_case_analysis}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
if {[info exists ::env(LANE_OUTLINE)]} {
  lassign $::env(LANE_OUTLINE) width height
} else {
  # an even number of rows, so that the north-row copies at the top can be mirrored
  set height [expr {2 * round($::env(LANE_HEIGHT) / (2 * $row_height)) * $row_height}]
  # widths in steps of 1.728 um stay on the site, M5 and M7 grids
  set step 1.728
  set width [expr {ceil(($cell_area + $macro_area) / $utilization / $height / $step) * $step}]
}
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Two rows at the north and south edges stay free of rows and straps, so that the M5 signal pins on the north
# edge keep clear of the M5 supply straps and no rail or via reaches past the outline.
set margin [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]] -site asap7sc7p5t -row_parity EVEN
source $platform/openRoad/make_tracks.tcl

# memories
# The curve memory and the last quotes (requote pipe, ring writes) stand on the west edge, the theo memory,
# fees and positions (updates, requote reads) on the east edge, all against the south edge. Their pins are on
# the left edge of the LEF, so the west column is mirrored (MY) to face the logic in the middle.
proc find_memory {master {name *}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $name [$inst getName]]} {
      return $inst
    }
  }
  error "no instance of $master named $name"
}
set west [list [find_memory fakeram7_64x256] [find_memory fakeregfile_128x64 *quote*]]
set east [list [find_memory fakeram_256x64] [find_memory fakeram7_64x28] [find_memory fakeregfile_128x64 *pos*]]

# memories start on an M4 track (0.048 um) so that their pins are on track, stacked with a gap
set gap 1.2
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
foreach {column orientation} [list $west MY $east R0] {
  set y [snap_up $margin 0.048]
  foreach inst $column {
    set master [$inst getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$orientation eq "MY" ? 0.0 : $width - $macro_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [snap_up [expr {$y + $macro_height + $gap}] 0.048]
  }
}

check_macros

# keep-outs
# Rows are cut 2 um around every memory, which leaves a channel along the pin edges for the memory pins' wiring
# and closes the gaps between stacked memories.
set channel 2.0

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel -halo_width_y $channel

# pins
# Every signal pin is on the north edge, which faces the spine. The ring node and the static inputs sit above
# the curve memory, the class broadcast, the quote port and the monitor in the middle, and the update port and
# exposure output above the theo memory and positions, so that each group is near the logic it feeds.
# PIN_SOURCE takes every pin from another layout of the lane, as a second speed grade keeps them.
if {[info exists ::env(PIN_SOURCE)]} {
  source [file dirname [info script]]/pins_from.tcl
  place_pins_from $::env(PIN_SOURCE)
} else {
  set ring_end [expr {0.3 * $width}]
  set requote_end [expr {0.6 * $width}]
  set_io_pin_constraint -region top:0-$ring_end \
    -pin_names [get_ports {rn_in* rn_out* lane_id* rst_n scan_en test_mode scan_in* scan_out* lane_rdy}]
  set_io_pin_constraint -region top:$ring_end-$requote_end -pin_names [get_ports {clk cls_* qt_* mon_*}]
  set_io_pin_constraint -region top:$requote_end-$width -pin_names [get_ports {upd_* exp_*}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude bottom:*
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
