# ============================================================================
# route.tcl  Detailed route and fill
# ============================================================================

set ::env(FLOW_FROM)    12_shift
set ::env(FLOW_CORNERS) 1
source flow/load.tcl

set_dont_use $dont_use
unset_dont_use $hold_cells

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set route_options [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
detailed_route -output_drc $results/13_route_drc.rpt {*}$route_options -verbose 1

# Repair on the extracted wires
# The global route's estimates and the extracted wires part by up to 50 ps
# on the top's long buses, where hold buffers that the estimates asked for
# sat on paths that then missed setup. Each round repairs on extracted
# parasitics, routes the changed nets again and is undone if it loses.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args $route_options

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
