# ============================================================================
# eco.tcl  Repair of the routed level on extracted wires
# ============================================================================

set ::env(FLOW_FROM)    13_route
set ::env(FLOW_CORNERS) 1
source flow/load.tcl
source $::env(FLOW_PNR_HOOKS)

# The rounds repair setup, limits and hold together, so the delay cells
# stay barred and hold takes plain buffers here
set_dont_use $dont_use

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set route_options [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair on the extracted wires
# The global route's estimates and the extracted wires part by up to 50 ps
# on the top's long buses, where hold buffers that the estimates asked for
# sat on paths that then missed setup. Each round repairs on extracted
# parasitics, routes only the changed nets again and is undone if it
# loses. A later netlist or metal-only change is made here, ahead of it.
repair_extracted_timing $routed_setup_margin $routed_hold_margin \
    [list -ext_model_file $platform_dir/rcx_patterns.rules] $route_options

set cells_after [llength [[ord::get_db_block] getInsts]]
puts [format "eco: %d cells added" [expr {$cells_after - $cells_before}]]

# Fill the rows that the cells left
# The placement keep-outs have served their turn, and fill skips the sites
# under them, which would leave wells without a tap
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
check_placement -verbose
global_connect

write_db  $results/14_eco.odb
write_def $results/14_eco.def
