source [file dirname [info script]]/load.tcl
tree_timing
set_dont_use $::env(DONT_USE)
source $::env(ECO_CHANGE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/reports

# the base: each cell's master, place and orientation
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# registers by their RTL names
source [file dirname [info script]]/eco_common.tcl
set registers [rtl_registers]

# A register output is read from a buffered copy of it whose wires stay on the change's layers, where there is one:
# a flop's output is weak, and new loads on its own net broke the slew limit there (runs/r37); and a new load
# reroutes the net that it joins, which must not climb above those layers. Without such a copy the register's own
# net serves if it stays on them.
proc low_copy {net} {
  set seen [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    if {$candidate ne $net && ![llength [layers_outside $candidate $::env(ECO_WIRE_LAYERS)]]} { return $candidate }
    foreach term [$candidate getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set copy [driven_net $inst]
      if {$copy ne "NULL" && $copy ni $seen && [llength $seen] < 8} { lappend seen $copy; lappend queue $copy }
    }
  }
  return $net
}

# the change's inputs: inverted register outputs and the reset synchronizers
set inputs {}
dict set inputs core_reset [low_copy [register_net u_core_reset.stage2_n QN]]
dict set inputs ring_reset [low_copy [register_net u_ring_head.u_ring_reset_core.stage2_n QN]]
dict set inputs abort_wait_n [low_copy [register_net u_ring_master.abort_wait QN]]
foreach {bus width} {returned 10 body_count 6 frame_op 2 frame_target 2 frame_node 4 frame_address 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set inputs ${bus}_n\[$bit\] [low_copy [register_net u_ring_master.$bus\[$bit\] QN]]
  }
}
dict set inputs gw_valid_n [low_copy [register_net u_quote_merge.gw_valid QN]]
dict set inputs read_pointer_n [low_copy [register_net u_quote_merge.read_pointer QN]]
dict set inputs entry_valid_n\[0\] [low_copy [register_net u_quote_merge.entry_valid\[0\] QN]]
dict set inputs entry_valid_n\[1\] [low_copy [register_net u_quote_merge.entry_valid\[1\] QN]]

# take: the net behind the output gate's enable, through its buffers; the enable gets a gate of its own at the far
# end of that wire
set enable_term [[[ord::get_db_block] findInst u_quote_merge.u_out_gate.u_icg] findITerm ENA]
set take [$enable_term getNet]
dict set inputs take_far $take
set branch ""
for {set depth 0} {$depth < 8} {incr depth} {
  set driver [$take getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set branch [$driver getInst]
  set take [[$branch findITerm A] getNet]
}
dict set inputs take $take
puts "eco2: take is [$take getName], driven by [[[$take getFirstOutput] getInst] getName]"

# Where the enable's wire climbs above the change's layers, that net keeps the enable and its wiring and takes the
# new gate's output, and its driver moves to a net of its own that the change reads; the wire is then cut at the
# driver, in the change's layers, rather than at the enable, on M6 and M7. ECO_KEEP_ENABLE=0 cuts it at the enable.
set aliases {}
set far [dict get $inputs take_far]
set far_driver [[$far getFirstOutput] getInst]
if {$::env(ECO_KEEP_ENABLE) && [llength [layers_outside $far $::env(ECO_WIRE_LAYERS)]]} {
  set driver_term [$far getFirstOutput]
  set moved [odb::dbNet_create $block eco2_take_far]
  $driver_term disconnect
  $driver_term connect $moved
  if {$take eq $far} { dict set inputs take $moved }
  dict set inputs take_far $moved
  dict set aliases out_enable $far
  puts "eco2: [$far getName] keeps the enable and its wiring, [$far_driver getName] drives [$moved getName]"
}

# the old D nets of the registers that the change takes over, whose D pins move to its outputs
set outputs {}
foreach {port register} {
  word_next\[0\] u_ring_master.word\[0\]
  word_next\[1\] u_ring_master.word\[1\]
  serve_next u_ring_master.serve
  word_valid_next u_ring_master.word_valid
  read_pointer_next u_quote_merge.read_pointer
  entry_valid_next\[0\] u_quote_merge.entry_valid\[0\]
  entry_valid_next\[1\] u_quote_merge.entry_valid\[1\]
} {
  regsub {_next} $port {_next_base} base
  dict set inputs $base [register_net $register D]
  dict set outputs $port [list [register_term $register D]]
}
# gw_valid's new D replaces its old one, whose logic is left without a load
dict set outputs gw_valid_next [list [register_term u_quote_merge.gw_valid D]]
if {![dict exists $aliases out_enable]} { dict set outputs out_enable [list $enable_term] }
foreach {direction port} $change_ports {
  if {$port ne "clk" && ![dict exists $inputs $port] && ![dict exists $outputs $port] && ![dict exists $aliases $port]} {
    error "eco2: the change's port $port has no place in the layout"
  }
}

# the free spares, by master
# The change is synthesized into the spare kinds alone, and its flop, a plain DFFHQN, takes a spare scan flop.
# A spare whose tie net runs on a layer that the change may not touch is passed by, since freeing its inputs
# reroutes that net. ECO_AVOID names spares whose pins the router can't reach together on those layers.
set free {}
set passed {}
set avoid [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : {}}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
  if {[$inst getName] in $avoid} {
    lappend passed [$inst getName]
    continue
  }
  set usable 1
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL" || ![string match spare_*_low_* [$net getName]]} continue
    if {[llength [layers_outside $net $::env(ECO_WIRE_LAYERS)]]} { set usable 0 }
  }
  if {$usable} {
    dict lappend free [[$inst getMaster] getName] $inst
  } else {
    lappend passed [$inst getName]
  }
}
puts "eco2: [llength $passed] spares passed by, named in ECO_AVOID or their ties running outside $::env(ECO_WIRE_LAYERS)"
proc spare_master {master} {
  if {[regexp {^DFFHQNx1(_ASAP7_75t_[LR])$} $master -> suffix]} { return SDFHx1$suffix }
  return $master
}

# the mapping: each cell of the change takes a free spare of its master, the new flops first placed beside the
# registers that they serve (the hold at the ring master's write decode, the held flag at the merge's gw_valid
# register), and the rest moved and swapped among the spares while the change's wire length falls; the cone of
# take, which gw_ready reaches 450 ps into the cycle, counts four times
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc json_point {inst} { lassign [cell_center $inst] x y; return "\[$x, $y\]" }
set fixed {}
dict for {net input} $inputs {
  set term [$input getFirstOutput]
  if {$term ne "NULL"} { dict lappend fixed $net [json_point [$term getInst]] }
}
dict for {net terms} $outputs {
  foreach term $terms { dict lappend fixed $net [json_point [$term getInst]] }
}
if {[dict exists $aliases out_enable]} { dict lappend fixed out_enable [json_point $far_driver] }
set anchors {}
set cells_json {}
foreach cell $change_cells {
  lassign $cell master name pins
  set nets {}
  set driven {}
  foreach {pin net} $pins {
    if {$pin eq "CLK"} continue
    lappend nets [json_string $net]
    if {$pin in {Y QN}} { lappend driven [json_string $net] }
  }
  lappend cells_json "\{\"name\": [json_string $name], \"kind\": [json_string [spare_master $master]], \"nets\": \[[join $nets {, }]\], \"outputs\": \[[join $driven {, }]\]\}"
  if {[string match DFF* $master]} {
    set partner [expr {[string match *held* $name] && ![string match *quote_hold* $name] ? "u_quote_merge.gw_valid" : "u_ring_master.refused_clear"}]
    lappend anchors "[json_string $name]: [json_point [dict get $registers $partner]]"
  }
}
set spares_json {}
dict for {kind insts} $free {
  foreach inst $insts {
    lassign [cell_center $inst] x y
    lappend spares_json "\{\"name\": [json_string [$inst getName]], \"kind\": [json_string $kind], \"x\": $x, \"y\": $y\}"
  }
}
set channel [open $results/reports/eco2_map.json w]
puts $channel "\{\"cells\": \[[join $cells_json {, }]\],"
puts $channel " \"fixed\": \{[join [lmap {net points} $fixed { expr {"[json_string $net]: \[[join $points {, }]\]"} }] {, }]\},"
puts $channel " \"anchors\": \{[join $anchors {, }]\},"
puts $channel " \"late\": \[[join [lmap net $::env(ECO_LATE) { json_string $net }] {, }]\],"
puts $channel " \"registers\": \[[join [lmap net [dict keys $inputs] { expr {[string match *_n* $net] ? [json_string $net] : [continue]} }] {, }]\],"
puts $channel " \"spares\": \[[join $spares_json {, }]\]\}"
close $channel
puts [exec python3 [file dirname [info script]]/../scripts/eco_map.py $results/reports/eco2_map.json $results/reports/eco2_map.txt]

set mapping {}
set used {}
set channel [open $results/reports/eco2_map.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name spare
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} { error "eco2: no spare $spare" }
  dict set mapping $name $inst
  lappend used $inst
  puts "eco2: $name takes $spare"
}
close $channel
if {[dict size $mapping] != [llength $change_cells]} { error "eco2: [dict size $mapping] of [llength $change_cells] cells mapped" }

# the nets whose pins change: the spares' ties, and the old D nets and inputs that gain or lose a pin
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
# a spare flop's output already drives the next scan input, and that net takes the change's loads too
foreach cell $change_cells {
  lassign $cell master name pins
  if {![string match DFF* $master]} continue
  foreach {pin net} $pins {
    if {$pin eq "QN"} { dict set aliases $net [[[dict get $mapping $name] findITerm QN] getNet] }
  }
}
proc new_net {name} {
  if {[dict exists $::aliases $name]} { return [dict get $::aliases $name] }
  set block [ord::get_db_block]
  set name eco2_[string map {[ _ ] {} . _} $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}
foreach inst $used { $inst setDoNotTouch 0 }
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach cell $change_cells {
  lassign $cell master name pins
  set inst [dict get $mapping $name]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ni {CLK SE SI}} {
      touch [$term getNet]
      $term disconnect
    }
  }
  foreach {pin net} $pins {
    if {$pin eq "CLK"} continue
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
    if {$pin eq "QN"} {
      touch [$term getNet]
      continue
    }
    if {[dict exists $inputs $net]} {
      $term connect [dict get $inputs $net]
    } else {
      $term connect [new_net $net]
    }
    touch [$term getNet]
  }
}
dict for {port terms} $outputs {
  foreach term $terms {
    touch [$term getNet]
    $term disconnect
    $term connect [new_net $port]
  }
  touch [new_net $port]
}
dict for {port net} $aliases { touch $net }
touch [dict get $inputs take_far]
set spares_used [open $results/reports/spares_used.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] { puts $spares_used [$inst getName] }
close $spares_used

foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 1 }
}

# nothing of the base may have moved, changed or gone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} { lappend changed "$name (new)"; continue }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "eco2: [llength $changed] cells added, moved or changed, such as [lrange $changed 0 4]"
}

# the touched nets lose their wires, and the router takes them on their own (flow/eco2_route.tcl)
set high {}
dict for {name net} $touched {
  foreach layer [layers_outside $net $::env(ECO_WIRE_LAYERS)] { dict set high $name $layer }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
dict for {name layer} $high { puts "eco2: $name had wires on $layer in the base" }
puts "eco2: [dict size $high] touched nets had wires outside $::env(ECO_WIRE_LAYERS) in the base, which the change moves onto them"
set listing [open $results/reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $listing $name }
close $listing
puts "eco2: [llength $used] spares used, [dict size $touched] nets to route again"

# the D pins of the new paths, which the final timing reports on the open extraction
set new_pins [open $results/reports/new_paths.txt w]
dict for {port terms} $outputs {
  if {$port ne "out_enable"} { puts $new_pins "[[[lindex $terms 0] getInst] getName]/D" }
}
puts $new_pins u_quote_merge.u_out_gate.u_icg/ENA
foreach inst $used {
  if {[string match SDFH* [[$inst getMaster] getName]]} { puts $new_pins "[$inst getName]/D" }
}
close $new_pins

global_connect
write_db $results/8_eco2_open.odb
write_def $results/8_eco2_open.def
