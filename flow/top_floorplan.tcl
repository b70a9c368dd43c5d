source [file dirname [info script]]/load.tcl
read_constraints $::env(SDC_FUNC) {set_case_analysis}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# lanes, in ring order by their index
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qse_lane" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] { lindex $item 1 }]
set count [llength $lanes]
set columns [expr {($count + 1) / 2}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# outline
# Two rows of lanes about the spine. Channels and end strips are 9.936 um (23 steps of 0.432 um, on the site
# and M5 grids), under the 10 um that the second revision allows, and the strips north and south are 8.1 um
# (30 rows). The second revision keeps the width and gives up 10 um of spine, so the spine is set for the two
# outlines to straddle 2.2:1: 47.52 um (176 rows) gives 2.16:1 here and 2.25:1 with a spine of 37.52 um.
# SPINE_HEIGHT gives a derivative with another lane count the spine that its own cells need.
set channel 9.936
set strip 8.1
set spine [expr {[info exists ::env(SPINE_HEIGHT)] ? $::env(SPINE_HEIGHT) : 47.52}]
set ceded 10.0
set width [expr {$columns * $lane_width + ($columns + 1) * $channel}]
set height [expr {2 * $strip + 2 * $lane_height + $spine}]
puts [format "die %.3f x %.3f um (%.2f:1), lanes %.3f x %.3f um" $width $height [expr {$width / $height}] $lane_width $lane_height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# South row west to east R0, north row east to west mirrored (MX), so that every lane's pin edge faces the
# spine and the ring runs round the die: head, lane 0 in the south-west, lane 3 in the south-east, lane 4 in
# the north-east, the last lane in the north-west, head.
set north_y [expr {$strip + $lane_height + $spine}]
for {set index 0} {$index < $count} {incr index} {
  set inst [lindex $lanes $index]
  if {$index < $columns} {
    set column $index
    set y $strip
    set orientation R0
  } else {
    set column [expr {2 * $columns - 1 - $index}]
    set y $north_y
    set orientation MX
  }
  set x [expr {$channel + $column * ($lane_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

# ring head
# Its ring_clk side frames the bytes of the north pins, so it is fenced into the middle channel of the north row
# and the strip above it, under the ring pins. With an odd number of columns a lane stands at the middle, and the
# strip above it holds the head alone. The ring master stays in the spine with the core logic.
set halo 1.08
set region [odb::dbRegion_create $block ring_head]
$region setRegionType INCLUSIVE
if {$columns % 2 == 0} {
  set channel_west [expr {$channel + ($columns / 2) * ($lane_width + $channel) - $channel + $halo}]
  set channel_east [expr {$channel_west + $channel - 2 * $halo}]
  odb::dbBox_create $region [expr {round($channel_west * $dbu)}] [expr {round(($north_y - $spine / 2) * $dbu)}] \
    [expr {round($channel_east * $dbu)}] [expr {round($height * $dbu)}]
}
odb::dbBox_create $region [expr {round(($width / 2 - 30) * $dbu)}] [expr {round(($height - $strip + $halo) * $dbu)}] \
  [expr {round(($width / 2 + 30) * $dbu)}] [expr {round($height * $dbu)}]
set group [odb::dbGroup_create $region ring_head]
foreach inst [$block getInsts] {
  if {[string match u_ring_head.* [$inst getName]]} { $group addInst $inst }
}

# Rows are cut 1.08 um round the lanes, so that the spine registers can sit right at the lanes' pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
# West: pricing, the core clock and reset and the test inputs, across the spine next to the west input and
# steering. East: gateway, monitor and scan outputs across the spine next to the merge. Both groups stay within
# the part of the spine that the second revision keeps, so that they keep their coordinates there. North: the
# ring, above the middle channel where the ring head sits. None goes south.
# PIN_SOURCE takes every pin from another layout of the top, as a second speed grade keeps them.
if {[info exists ::env(PIN_SOURCE)]} {
  source [file dirname [info script]]/pins_from.tcl
  place_pins_from $::env(PIN_SOURCE)
} else {
  set spine_low [expr {$strip + $lane_height}]
  set spine_high [expr {$spine_low + $spine - $ceded}]
  set middle [expr {$width / 2}]
  set_io_pin_constraint -region left:$spine_low-$spine_high \
    -pin_names [get_ports {clk rst_n prc_* scan_en test_mode scan_in*}]
  set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [get_ports {gw_* mon_* scan_out*}]
  set_io_pin_constraint -region top:[expr {$middle - 30}]-[expr {$middle + 30}] -pin_names [get_ports {ring_*}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -exclude bottom:*
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
