source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# every flop becomes its scan twin of the same size and threshold (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L)
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[LRS]+)$} $name -> size suffix]} continue
  set scan_master [$db findMaster SDFH$size$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  # the twin has two more pins, so the flop is made anew in place and under its own name
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set twin [odb::dbInst_create $block $scan_master ${inst_name}_scan]
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $twin rename $inst_name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: $swapped flops swapped"

write_db $results/2_scan.odb
write_def $results/2_scan.def
