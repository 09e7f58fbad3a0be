# ============================================================================
# shift_hold.tcl  Hold repair in the scan shift mode
# ============================================================================

# Shift constraints
# Paths between the domains are padded for hold under the shift
# constraints, after the functional repair, which would take the padding out.
# The tester clocks every domain there, with the core clock late by the
# top's insertion.
set ::env(FLOW_FROM)    11_groute
set ::env(FLOW_CORNERS) 1
set ::env(FLOW_SDC)     $::env(FLOW_SHIFT_SDC)
source flow/load.tcl

# Cells and routing estimates
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Hold repair
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Routes of the padded nets
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Stage results
write_db  $results/12_shift.odb
write_def $results/12_shift.def
