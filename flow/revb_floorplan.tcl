source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ceded [expr {round($::env(REVB_CEDED_UM) * $dbu)}]
set die [$block getDieArea]

# wires, fill, taps and the grid of revision A
# Every top cell will move, so every signal net is routed again and the grid is built anew for the new outline.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# spine of revision A, between the rows of lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qse_lane"} { lappend lanes $inst }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_top {}
set north_bottom {}
foreach inst $lanes {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle} {
    lappend south_top [$box yMax]
  } else {
    lappend north_bottom [$box yMin]
  }
}
set spine_low [tcl::mathfunc::max {*}$south_top]
set spine_high [tcl::mathfunc::min {*}$north_bottom]
set spine [expr {$spine_high - $spine_low}]
puts [format "revb: die %.3f x %.3f um, spine %.3f um from %.3f, %.3f um ceded at the north" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {$spine / double($dbu)}] \
  [expr {$spine_low / double($dbu)}] [expr {$ceded / double($dbu)}]]

# Heights map from revision A to revision B: everything south of the spine stays, everything north of it moves
# down by the ceded strip, and the spine between them is squeezed so that each cell keeps its order.
proc revb_y {y} {
  global spine_low spine_high spine ceded
  if {$y <= $spine_low} { return $y }
  if {$y >= $spine_high} { return [expr {$y - $ceded}] }
  expr {$spine_low + round(double($y - $spine_low) * ($spine - $ceded) / $spine)}
}

# north row of lanes
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_high} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $ceded}]
    $inst setPlacementStatus FIRM
  }
}

# top cells, by their centres
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + [revb_y $centre] - $centre}]
}

# ring head fence, mapped the same way
set region [$block findRegion ring_head]
set group [$block findGroup ring_head]
set boxes [lmap box [$region getBoundaries] { list [$box xMin] [revb_y [$box yMin]] [$box xMax] [revb_y [$box yMax]] }]
set members [$group getInsts]
set type [$region getRegionType]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block ring_head]
$region setRegionType $type
foreach box $boxes { odb::dbBox_create $region {*}$box }
set group [odb::dbGroup_create $region ring_head]
foreach inst $members { $group addInst $inst }

# Ring pins move down by the ceded strip at the same x; every other pin keeps its shape.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set north 0
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box yMax] >= [$die yMax]} { set north 1 }
    }
    if {!$north} continue
    if {![string match ring_* [$bterm getName]]} {
      error "revb: [$bterm getName] stands on the north edge, which revision B cedes"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x_min y_min x_max y_max
      odb::dbBox_create $bpin $layer $x_min [expr {$y_min - $ceded}] $x_max [expr {$y_max - $ceded}]
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "revb: $moved ring pins moved down"

# outline, rows and tracks
set width [expr {[$die dx] / double($dbu)}]
set height [expr {([$die dy] - $ceded) / double($dbu)}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "revb: die %.3f x %.3f um (%.2f:1), spine %.3f um" $width $height [expr {$width / $height}] \
  [expr {($spine - $ceded) / double($dbu)}]]
check_macros

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# the squeezed cells find their rows again
set_dont_use $::env(DONT_USE)
detailed_placement
check_placement -verbose

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
