# Places every signal pin as another layout of the same level has it: the same layer, centre and size.
proc place_pins_from {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} { error "pins: no units in $def" }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} { error "pins: no PINS section in $def" }
  set placed 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins] {
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} continue
    if {![regexp {^\s*- (\S+) } $entry -> name]} { error "pins: unreadable entry $entry" }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*;} $entry -> x y]} {
      error "pins: $name in $def has no single shape placed north"
    }
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "pins: $name of $def is not a port here" }
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    incr placed
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$placed != $ports} { error "pins: $def places $placed pins, the design has $ports signal ports" }
  puts "pins: $placed pins placed as in $def"
}
