# registers by their RTL names, without the suffix that synthesis adds
proc rtl_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}
proc rtl_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {\$_[A-Z0-9_]+_$} [$inst getName]]} { dict set registers [rtl_name $inst] $inst }
  }
  return $registers
}
proc register_net {name pin} {
  if {![dict exists $::registers $name]} { error "eco: no register $name in the layout" }
  set net [[[dict get $::registers $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
  return $net
}
proc register_term {name pin} { [dict get $::registers $name] findITerm $pin }

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The 16 clk chains, each traced from its scan input: a list of {inst pin} elements a chain, the lanes' chains
# (blocks as read_block_chains gives them) among them.
proc clk_chains {blocks} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set elements {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while 1 {
      lassign [next_scan_element $net $blocks] inst pin
      if {$inst eq "port"} break
      lappend elements [list $inst $pin]
      if {[dict exists $blocks [[$inst getMaster] getName] $pin]} {
        set net [[$inst findITerm [lindex [dict get $blocks [[$inst getMaster] getName] $pin] 0]] getNet]
      } else {
        set net [driven_net $inst]
      }
    }
    lappend chains $elements
  }
  return $chains
}

# the layers that a net's wires lie on, vias by the layers that they join, and M1 only where a wire or patch is on it
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    set name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_RECT || ($op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && $previous eq $name)} {
      dict set layers $name 1
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set previous $name
      if {$name ne "M1"} { dict set layers $name 1 }
    }
  }
  dict keys $layers
}

# the layers of a net's wires outside the ones given
proc layers_outside {net allowed} {
  lmap layer [wire_layers $net] { expr {$layer in $allowed ? [continue] : $layer} }
}
