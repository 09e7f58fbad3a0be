# ============================================================================
# route.tcl  Detailed route
# ============================================================================

set ::env(FLOW_FROM)    12_shift
set ::env(FLOW_CORNERS) 1
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
detailed_route -output_drc $results/13_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Stage results
write_db  $results/13_route.odb
write_def $results/13_route.def
