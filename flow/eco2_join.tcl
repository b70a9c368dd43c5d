# The base's nets with the touched nets' new wiring, read back as one database; each touched net's wires must lie
# on the change's layers.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set outside 0
foreach name [split [string trim [read [set channel [open $::env(TOUCHED)]]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2: the touched net $name is missing" }
  if {[$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL" || $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} continue
    if {[$layer getName] ni [split $::env(ECO_WIRE_LAYERS)] && [$layer getName] ne "M1"} {
      puts "eco2: $name is routed on [$layer getName]"
      incr outside
    }
  }
}
close $channel
if {$outside} { error "eco2: $outside wires of the touched nets lie outside $::env(ECO_WIRE_LAYERS)" }

check_placement -verbose
write_db $::env(RESULTS)/8_eco2.odb
write_def $::env(RESULTS)/8_eco2.def
