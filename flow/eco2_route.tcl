# A scratch session on the patched layout in which every other net is special wiring, and the touched nets hold
# what the base leaves of their wiring below the change's top layer: the router adds only their new branches, on
# the layers that the change may use.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

lassign [split $::env(ECO_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(RESULTS)/reports/eco2_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
source [file join [file dirname [info script]] .. tools wiring.tcl]
check_routed_wiring $::env(RESULTS)/reports/eco2_scratch_check.rpt
write_def $::env(OUT)
