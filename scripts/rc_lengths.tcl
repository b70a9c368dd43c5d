source [file dirname [info script]]/../flow/load.tcl

# One estimate a layer with a capacitance of 1 fF/um on that layer alone, so that each net's capacitance
# in the written file is its global-route length on the layer; a last one with 1 ohm a via counts the vias.
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6 V7 V8}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 1e-06 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  foreach via $vias { set_layer_rc -via $via -resistance 0 }
  estimate_parasitics -global_routing -spef_file $::env(OUT)_$layer.spef
}
foreach layer $layers { set_layer_rc -layer $layer -resistance 0 -capacitance 0 }
foreach via $vias { set_layer_rc -via $via -resistance 0.001 }
estimate_parasitics -global_routing -spef_file $::env(OUT)_vias.spef
