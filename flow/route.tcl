# ============================================================================
# route.tcl  Detailed route and fill
# ============================================================================

set ::env(FLOW_FROM)    12_shift
set ::env(FLOW_CORNERS) 1
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
detailed_route -output_drc $results/13_route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1

# Fill the rows that the cells left
# The placement keep-outs have served their turn, and fill skips the sites
# under them, which would leave wells without a tap
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
check_placement -verbose
global_connect

write_db  $results/13_route.odb
write_def $results/13_route.def
