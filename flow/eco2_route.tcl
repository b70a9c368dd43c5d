# A scratch session on the patched layout in which every other net is special wiring: the touched nets are the only
# ones to route, on the layers that the change may use, and keep clear of the rest as they stand.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

lassign [split $::env(ECO_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(RESULTS)/reports/eco2_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
write_def $::env(OUT)
