source [file dirname [info script]]/load.tcl
tree_timing

# Every row is filled before the wires go in, decaps included, because decaps laid later can break spacing
# to the wires on M1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $results/reports
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $::env(TOP_LAYER) -verbose 1

write_db $results/8_route.odb
write_def $results/8_route.def
