source [file dirname [info script]]/load.tcl
tree_timing
set_dont_use $::env(DONT_USE)
source $::env(ECO_CHANGE)

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/reports

# the start: each cell's master, place, orientation and status, and the nets it holds
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_nets {}
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }

# registers by their RTL names
source [file dirname [info script]]/eco_common.tcl
set registers [rtl_registers]

# the change's inputs: inverted register outputs, the reset synchronisers, the test enable and the gw_ready port
# buffer's net
set inputs {}
dict set inputs core_reset [register_net u_core_reset.stage2_n QN]
dict set inputs ring_reset [register_net u_ring_head.u_ring_reset_core.stage2_n QN]
dict set inputs gate_test [[[$block findInst u_quote_merge.u_out_gate.u_icg] findITerm SE] getNet]
dict set inputs spine_valid_n [register_net u_steering.spine_valid QN]
dict set inputs upd_theo_n [register_net u_steering.upd_theo QN]
dict set inputs gw_valid_n [register_net u_quote_merge.gw_valid QN]
dict set inputs abort_wait_n [register_net u_ring_master.abort_wait QN]
foreach {bus width} {returned 10 body_count 6 frame_op 2 frame_target 2 frame_node 4 frame_address 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set inputs ${bus}_n\[$bit\] [register_net u_ring_master.$bus\[$bit\] QN]
  }
}
set ready_loads [[[$block findBTerm gw_ready] getNet] getITerms]
if {[llength $ready_loads] != 1 || ![string match BUF* [[[[lindex $ready_loads 0] getInst] getMaster] getName]]} {
  error "eco1: gw_ready does not reach a single port buffer"
}
dict set inputs gw_ready [driven_net [[lindex $ready_loads 0] getInst]]

# the old D nets of the three registers, whose D pins move to the change's outputs
set outputs {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set inputs word_next_base\[$bit\] [register_net u_ring_master.word\[$bit\] D]
  dict set outputs word_next\[$bit\] [register_term u_ring_master.word\[$bit\] D]
}
foreach name {serve word_valid} {
  dict set inputs ${name}_next_base [register_net u_ring_master.$name D]
  dict set outputs ${name}_next [register_term u_ring_master.$name D]
}
foreach {direction port} $change_ports {
  if {$port ne "clk" && ![dict exists $inputs $port] && ![dict exists $outputs $port]} {
    error "eco1: the change's port $port has no place in the layout"
  }
}

# new cells: registers and clock gates keep the RTL's names, the rest take the prefix eco1_
proc new_name {name} {
  if {[string first . $name] < 0} { set name eco1_$name }
  set name [string map {[ \\[ ] \\]} $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "eco1: the name $name is taken" }
  return $name
}
proc new_net {name} {
  set block [ord::get_db_block]
  set name eco1_[string map {[ _ ] {}} $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}
set added {}
set clock_sinks {}
foreach cell $change_cells {
  lassign $cell master name pins
  # flops become their scan twins
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[LRS]+)$} $master -> size suffix]} { set master SDFH$size$suffix }
  set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
  if {$inst eq "NULL"} { error "eco1: no master $master" }
  lappend added $inst
  foreach {pin net} $pins {
    set term [$inst findITerm $pin]
    if {$net eq "clk"} {
      lappend clock_sinks $term
    } elseif {[dict exists $inputs $net]} {
      $term connect [dict get $inputs $net]
    } else {
      $term connect [new_net $net]
    }
  }
}
dict for {port term} $outputs {
  $term disconnect
  $term connect [new_net $port]
}
puts "eco1: [llength $added] cells of the change added, [llength $clock_sinks] clock pins to connect"

# clocks
# Each new clock pin takes the leaf of the register beside which its logic sits: the gates of the fill and
# theo counts that of u_steering.spine_valid, the quote count's gate and the two handshake registers that of
# u_quote_merge.gw_valid, the clear registers that of u_ring_master.refused_clear. A gate moves up the same
# clock path below.
set clock_partners {
  u_recon_counts.u_fill_gate.u_icg u_steering.spine_valid
  u_recon_counts.u_theo_gate.u_icg u_steering.spine_valid
  u_recon_counts.u_quote_gate.u_icg u_quote_merge.gw_valid
  u_recon_counts.valid_seen u_quote_merge.gw_valid
  u_recon_counts.ready_seen u_quote_merge.gw_valid
  u_ring_master.count_clear u_ring_master.refused_clear
}
foreach term $clock_sinks {
  regsub {\[[0-9]+\]$} [rtl_name [$term getInst]] {} rtl_name
  if {![dict exists $clock_partners $rtl_name]} { error "eco1: no clock for [[$term getInst] getName]" }
  set partner [lindex [dict get $clock_partners $rtl_name] 0]
  lassign [clock_path [register_term $partner CLK]] path gates
  if {[llength $gates]} { error "eco1: $partner is behind a clock gate" }
  $term connect [register_net $partner CLK]
}

# placement
# The new registers and clock gates start on the register whose clock they take, so that each count stands
# beside its source (fill and theo counts at the steering, the quote count at the quote merge's output register,
# the clear registers at the ring master), and the cells that drive the ring master's three registers start on
# them. Every other new cell starts at the mean place of the cells that it
# connects to, over nets of at most 40 pins and without the clocks, in rounds while the new cells settle. The
# rows are then cleared of fill and decap cells, every start cell is locked, and the new cells are legalized into
# the free sites near their places.
set places {}
set anchored {}
foreach inst $added {
  dict set places $inst {}
  regsub {\[[0-9]+\]$} [rtl_name $inst] {} rtl_name
  if {[regexp {^u_recon_counts\.(fill|theo|quote)_count$} $rtl_name -> kind]} {
    set rtl_name u_recon_counts.u_${kind}_gate.u_icg
  }
  if {[dict exists $clock_partners $rtl_name]} {
    dict set places $inst [cell_center [dict get $registers [dict get $clock_partners $rtl_name]]]
    dict set anchored $inst 1
  }
}
dict for {port term} $outputs {
  set driver [[$term getNet] getFirstOutput]
  dict set places [$driver getInst] [cell_center [$term getInst]]
  dict set anchored [$driver getInst] 1
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $added {
    if {[dict exists $anchored $inst]} continue
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $neighbour]} {
          set place [dict get $places $neighbour]
          if {$place eq {}} continue
        } else {
          set place [cell_center $neighbour]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  set place [dict get $places $inst]
  if {$place eq {}} { error "eco1: [$inst getName] connects to nothing placed" }
  $inst setLocation {*}[lmap value $place { expr {int($value)} }]
  $inst setPlacementStatus PLACED
}

# the routing layers of the start: clock nets that the change touches are routed again on the clock layers
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places $inst] || [[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
estimate_parasitics -placement

# clock gate taps
set top_pins [lmap pin [register_clock_pins] { expr {[string match u_recon_counts* $pin] || [string match {u_ring_master.count_clear*} $pin] ? [continue] : $pin} }]
set top_means [lmap corner $corners { mean_arrival $top_pins $corner }]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qse_lane"} { lappend lane_pins [$inst getName]/clk }
}
# A gate adds its own insertion (some 60 ps at SS unloaded) ahead of its registers, so it takes its clock from
# higher up its partner's clock path: from the partner's leaf, or from one of the four nets above it, through a new
# tap buffer beside that net's driver, so that the net carries one more input pin and no long wire (on the first
# layouts a gate's wire on a branch that a BUFx4 drives made a quarter of the tree 15 to 20 ps later). Behind the
# gate a clock buffer drives its flops, or none. The gate keeps the RTL's cell. Each gate takes the tap and the
# buffer that bring its registers' mean arrival nearest the mean over the top's other registers, at the worse of the
# two corners, with a slew at its registers of at most 60 ps at SS, as the tree's leaves have; a tap that moves the
# port registers' or the partner's clock by more than 1 ps counts 3 ps for each ps more. On extracted wires the top's
# mean lies within a few ps of the lanes' registers (flat timing); the estimate here reads the lanes some 17 ps
# later, since their insertion comes from their extracted views, so the top's own registers are the fairer
# reference.
set watched {}
foreach inst [concat [port_registers {prc_valid prc_data*} prc_ready] [port_registers gw_ready {gw_valid gw_data*}]] {
  lappend watched [$inst getName]/CLK
}
foreach gate [lmap term $clock_sinks { expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? [$term getInst] : [continue]} }] {
  set name [$gate getName]
  set partner [dict get $clock_partners $name]
  set sinks {}
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term getInst] ne $gate} { lappend sinks $term }
  }
  set pins [lmap term $sinks { expr {"[[$term getInst] getName]/CLK"} }]
  set taps [list [register_net $partner CLK]]
  for {set level 0} {$level < 4} {incr level} {
    set driver [[lindex $taps end] getFirstOutput]
    if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL" || [$input getNet] eq "NULL"} break
    if {[[$input getNet] getBTermCount] || ![string match clkbuf_* [[$driver getInst] getName]]} break
    lappend taps [$input getNet]
  }
  set clock_term [$gate findITerm CLK]
  lassign [cell_center $gate] x y
  $clock_term disconnect
  set watch [concat [list [[dict get $registers $partner] getName]/CLK] $watched]
  set watch_times [lmap corner $corners { lmap pin $watch { clock_arrival $pin $corner } }]
  set tap_name [new_name clkbuf_tap_[string map {. _} $name]]
  set best ""
  foreach buffer {none BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    set cell ""
    if {$buffer ne "none"} { set cell [insert_cell $buffer [new_name clkbuf_[string map {. _} $name]] $sinks $x $y] }
    foreach tap $taps {
      $clock_term connect $tap
      set tap_cell [insert_cell BUFx4_ASAP7_75t_L $tap_name [list $clock_term] {*}[[[$tap getFirstOutput] getInst] getLocation]]
      set gaps [lmap corner $corners mean $top_means { expr {[mean_arrival $pins $corner] - $mean} }]
      set worst [worst_gap $gaps]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins { pin_slew $pin [lindex $corners 0] }]]
      set shift 0.0
      foreach corner $corners times $watch_times {
        foreach pin $watch time $times { set shift [expr {max($shift, abs([clock_arrival $pin $corner] - $time))}] }
      }
      set cost [expr {$worst + 3.0 * max(0.0, $shift - 1.0) + ($slew > 60.0 ? 1000.0 : 0.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $buffer $tap $gaps $slew $shift] }
      remove_cell $tap_cell
      $clock_term disconnect
    }
    if {$cell ne ""} { remove_cell $cell }
  }
  lassign $best cost buffer tap gaps slew shift
  if {$cost >= 1000.0} { error "eco1: no tap gives $name a slew within 60 ps" }
  if {$buffer ne "none"} {
    set cell [insert_cell $buffer [new_name clkbuf_[string map {. _} $name]] $sinks $x $y]
    lappend added $cell
    dict set places $cell [list $x $y]
  }
  $clock_term connect $tap
  set tap_cell [insert_cell BUFx4_ASAP7_75t_L $tap_name [list $clock_term] {*}[[[$tap getFirstOutput] getInst] getLocation]]
  lappend added $tap_cell
  dict set places $tap_cell [cell_center $tap_cell]
  puts [format "eco1: %s on %s through %s, with %s behind it: its registers %+.1f ps slow and %+.1f ps fast from the top's registers, slew %.1f ps; the port registers' and partner's clocks move up to %.1f ps" \
    $name [$tap getName] $tap_name $buffer {*}$gaps $slew $shift]
}

# the new groups and the top's registers against the lanes' registers
puts [format "eco1: the top's other registers' mean clock %+.1f ps slow and %+.1f ps fast from the lanes' registers" \
  {*}[gaps_to_lanes $top_pins $lane_pins]]
foreach {group pattern} {fill u_recon_counts.fill_count* theo u_recon_counts.theo_count* quote u_recon_counts.quote_count* \
    handshake u_recon_counts.*_seen* clear u_ring_master.count_clear*} {
  set pins [lmap inst $added { expr {[string match $pattern [$inst getName]] ? "[$inst getName]/CLK" : [continue]} }]
  puts [format "eco1: %s registers' mean clock %+.1f ps slow and %+.1f ps fast from the lanes' registers, %+.1f and %+.1f from the top's" \
    $group {*}[gaps_to_lanes $pins $lane_pins] {*}[lmap corner $corners mean $top_means { expr {[mean_arrival $pins $corner] - $mean} }]]
}

# scan
# The 101 new flops join the 16 clk chains in segments of 6 or 7: each group of one clock, its flops in order of
# their clock arrival, late first, is cut into segments, and each segment goes into a chain of its own at the
# nearest step between two top flops whose first flop is clocked no earlier than the segment and whose second no
# later, within 2 ps; a step that breaks that order counts 5 um further for each ps.
set blocks [read_block_chains]
set chains [clk_chains $blocks]
set fast [lindex $corners end]
set arrivals {}
proc arrival_of {inst} {
  if {![dict exists $::arrivals $inst]} { dict set ::arrivals $inst [clock_arrival [$inst getName]/CLK $::fast] }
  dict get $::arrivals $inst
}
set groups {}
foreach {pattern sizes} {
  {u_recon_counts.fill_count*} {7 7 6 6 6}
  {u_recon_counts.theo_count*} {7 7 6 6 6}
  {u_recon_counts.quote_count* u_recon_counts.*_seen* u_ring_master.count_clear*} {7 6 6 6 6 6}
} {
  set flops {}
  foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach item $pattern {
      if {[string match $item [$inst getName]]} { lappend flops [list $inst [arrival_of $inst]]; break }
    }
  }
  set flops [lmap item [lsort -real -decreasing -index 1 $flops] { lindex $item 0 }]
  foreach size $sizes {
    lappend groups [lrange $flops 0 $size-1]
    set flops [lrange $flops $size end]
  }
  if {[llength $flops]} { error "eco1: [llength $flops] flops left out of the segments" }
}
proc distance {first second} {
  lassign [cell_center $first] x1 y1
  lassign [cell_center $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
# the best step of every chain for every segment, then the chains dealt out, and improved by swaps; a step whose
# scan net also drives a port, directly or through buffers and inverters, is left alone, since a scan input there
# loads a port path (on the first layouts it cost prc_ready 16 ps of setup)
set port_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "OUTPUT"} continue
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    dict set port_nets $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc best_step {segment elements} {
  set first [lindex $segment 0]
  set last [lindex $segment end]
  set late [arrival_of $first]
  set early [arrival_of $last]
  set best ""
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] before before_pin
    lassign [lindex $elements $index+1] after after_pin
    if {$before_pin ne "SI" || $after_pin ne "SI" || [dict exists $::port_nets [[$after findITerm SI] getNet]]} continue
    set cost [expr {[distance $before $first] + [distance $after $last]}]
    if {$best ne "" && $cost >= [lindex $best 0]} continue
    set order [expr {max(0.0, $late - [arrival_of $before]) + max(0.0, [arrival_of $after] - $early)}]
    set rank [expr {$cost + ($order > 2.0 ? 5000.0 * $order : 0)}]
    if {$best eq "" || $rank < [lindex $best 0]} { set best [list $rank $cost $before $after $order] }
  }
  return $best
}
set steps {}
for {set segment 0} {$segment < [llength $groups]} {incr segment} {
  for {set chain 0} {$chain < 16} {incr chain} {
    dict set steps $segment $chain [best_step [lindex $groups $segment] [lindex $chains $chain]]
  }
}
set deal {}
for {set segment 0} {$segment < [llength $groups]} {incr segment} { lappend deal $segment }
proc deal_rank {deal} {
  set total 0
  set chain 0
  foreach segment $deal {
    set total [expr {$total + [lindex [dict get $::steps $segment $chain] 0]}]
    incr chain
  }
  return $total
}
set improved 1
while {$improved} {
  set improved 0
  for {set first 0} {$first < 16} {incr first} {
    for {set second [expr {$first + 1}]} {$second < 16} {incr second} {
      set trial [lreplace [lreplace $deal $first $first [lindex $deal $second]] $second $second [lindex $deal $first]]
      if {[deal_rank $trial] < [deal_rank $deal] - 1} { set deal $trial; set improved 1 }
    }
  }
}
set inserted 0
for {set chain 0} {$chain < 16} {incr chain} {
  set segment [lindex $groups [lindex $deal $chain]]
  lassign [dict get $steps [lindex $deal $chain] $chain] rank cost before after order
  set tail [[$after findITerm SI] getNet]
  set enable [[$after findITerm SE] getNet]
  foreach inst $segment {
    [$inst findITerm SI] connect $tail
    [$inst findITerm SE] connect $enable
    set tail [driven_net $inst]
  }
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $tail
  incr inserted [llength $segment]
  puts [format "eco1: chain %d takes %d flops from %s between %s and %s (%.1f um, %.1f ps out of the tree's order)" \
    $chain [llength $segment] [[lindex $segment 0] getName] [$before getName] [$after getName] [expr {$cost / 1000.0}] $order]
}

# the cells that the change added so far, and the nets that they touch, by name
proc new_cells {} {
  lmap inst [$::block getInsts] { expr {[dict exists $::base_cells [$inst getName]] ? [continue] : $inst} }
}
proc change_nets {} {
  set nets {}
  foreach inst [new_cells] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# repair
# Only the change is repaired: every start cell, and every net that touches no new cell, is held from here to the
# end. The hold is set once, since the repair reads it when it first runs.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held_cells $inst }
}
set touched [change_nets]
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# The new registers' outputs run to the ring master at the spine's middle; their wires are buffered at half the
# slew limit and every 80 um, since a weak flop output on 100 um of wire costs 200 ps. The second round, on the
# extracted wires, repairs only what fails (no margin): with a margin the repair also reached start cells on the
# start's own paths, whatever their hold. A start cell that it resized anyway takes its own master back, and one
# that the legalizing of its new buffers shifted, locked or not, goes back to its place.
proc repair {setup_margin hold_margin {design 1}} {
  if {$design} { repair_design -slew_margin 50 -cap_margin 20 -max_wire_length 80 }
  repair_timing -setup -setup_margin $setup_margin
  if {[info exists ::env(HOLD_CELLS)]} { unset_dont_use $::env(HOLD_CELLS) }
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_dont_use $::env(DONT_USE)
  set restored 0
  set returned 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} continue
    lassign [dict get $::base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [$::db findMaster $master]; incr restored }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setLocation $x $y
      $inst setOrient $orient
      incr returned
    }
  }
  if {$restored} { puts "eco1: $restored start cells that the repair resized take their own masters back" }
  if {$returned} { puts "eco1: $returned start cells that the repair's buffering moved go back to their places" }
  foreach inst $::locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $::locked { $inst setPlacementStatus PLACED }
}

# nothing of the start may have moved or changed
proc check_start {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} continue
    if {[dict get $::base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} { error "eco1: [llength $moved] start cells moved or changed, such as [lrange $moved 0 4]" }
}

# the nets of every new cell, and those whose pins changed, routed again; the rest keep their wires
proc route_change {} {
  set touched [change_nets]
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)
  return [dict size $touched]
}

# The slacks on the routed wires, as the open extractor that sign-off uses gives them. This one's own extraction read
# a west port register's hold 6.5 ps better than sign-off on revision B (runs/r37), so no second round ran.
proc routed_slacks {} {
  write_def $::results/8_eco_round.def
  set ::env(LEFS) $::env(ECO_OPEN_LEFS)
  set ::env(DEF) $::results/8_eco_round.def
  set ::env(SPEF) $::results/8_eco_round.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit scripts/extract_rc.tcl \
    > $::results/reports/eco_round_extract.log 2>@1
  foreach name {LEFS DEF SPEF} { unset ::env($name) }
  foreach corner $::corners { read_spef -corner $corner $::results/8_eco_round.spef }
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  with_output_to_variable setup { report_worst_slack -max -digits 2 }
  with_output_to_variable hold { report_worst_slack -min -digits 2 }
  regexp {(-?[0-9.]+)\s*$} [string trim $setup] -> setup
  regexp {(-?[0-9.]+)\s*$} [string trim $hold] -> hold
  list $setup $hold
}

repair $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
check_start
set rerouted [route_change]
puts "eco1: [llength [new_cells]] logic cells added, $inserted flops in the chains, $rerouted nets routed again"

# a second round on the extracted wires, where the estimate missed, by timing repair alone: the design repair on
# extracted wires also reaches the start's nets into the lanes
lassign [routed_slacks] setup hold
puts "eco1: routed, worst setup $setup ps and hold $hold ps"
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair 0 0 0
  check_start
  set rerouted [route_change]
  lassign [routed_slacks] setup hold
  puts "eco1: after a second repair, worst setup $setup ps and hold $hold ps; [llength [new_cells]] logic cells added, $rerouted nets routed again"
}

# An endpoint that still misses hold on the extracted wires takes one delay cell in front of its pin. On revision
# B the repair's hold fixes at the west port registers were taken back for their setup cost (runs/r37).
if {$hold < 0} {
  global_route -start_incremental
  if {[info exists ::env(HOLD_CELLS)]} { unset_dont_use $::env(HOLD_CELLS) }
  set mended 0
  foreach end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    set term [$::block findITerm [get_full_name $pin]]
    set held [list [$term getInst] [$term getNet]]
    foreach object $held { $object setDoNotTouch 0 }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco1_hold -net_name eco1_hold
    foreach object $held { $object setDoNotTouch 1 }
    incr mended
  }
  set_dont_use $::env(DONT_USE)
  foreach inst $::locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $::locked { $inst setPlacementStatus PLACED }
  check_start
  set rerouted [route_change]
  lassign [routed_slacks] setup hold
  puts "eco1: $mended endpoints short of hold take a delay cell each; worst setup $setup ps and hold $hold ps, $rerouted nets routed again"
}

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_design_rules

write_db $results/8_eco.odb
write_def $results/8_eco.def
