# The base's nets with the touched nets' new wiring, read back as one database; each touched net's wires must lie
# on the change's layers.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

source [file dirname [info script]]/eco_common.tcl
set block [ord::get_db_block]
set outside 0
foreach name [split [string trim [read [set channel [open $::env(TOUCHED)]]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2: the touched net $name is missing" }
  foreach layer [layers_outside $net [concat M1 $::env(ECO_WIRE_LAYERS)]] {
    puts "eco2: $name is routed on $layer"
    incr outside
  }
}
close $channel
if {$outside} { error "eco2: $outside wires of the touched nets lie outside $::env(ECO_WIRE_LAYERS)" }

check_placement -verbose
write_db $::env(RESULTS)/8_eco2.odb
write_def $::env(RESULTS)/8_eco2.def
