# ============================================================================
# groute.tcl  Global route and repair on its parasitics
# ============================================================================

set ::env(FLOW_FROM)    10_cts
set ::env(FLOW_CORNERS) 1
source flow/load.tcl

set_dont_use $dont_use

# Routing resources
# M2 is derated most, because it loses capacity to the rails and the
# cells' pins
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# First global route
global_route -congestion_iterations 100 -congestion_report_file $results/11_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed estimates
if {![info exists routed_design_repair] || $routed_design_repair} {
    repair_limits
} else {
    repair_test_nets
}
repair_timing -setup -skip_pin_swap -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Routes of the repaired nets
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stage results
write_db  $results/11_groute.odb
write_def $results/11_groute.def
