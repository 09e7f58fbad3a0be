# ============================================================================
# shift_hold.tcl  Hold repair in the scan shift mode
# ============================================================================

# The shift mode clocks every domain from the tester, with the core clock
# late by the top's insertion, so paths between the domains need hold
# padding that the functional mode never asks for. It comes after the
# functional repair on global routes, which would take the padding out.
set ::env(FLOW_FROM)    11_groute
set ::env(FLOW_CORNERS) 1
set ::env(FLOW_SDC)     $::env(FLOW_SHIFT_SDC)
source flow/load.tcl

set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Routes of the padded nets
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db  $results/12_shift.odb
write_def $results/12_shift.def
