# ============================================================================
# pnr_hooks.tcl  Layout steps that use the router's own commands
# ============================================================================

# Repair on extracted parasitics
# laypnr's repair_routed_timing extracts, repairs, routes the changed nets
# and extracts again, round by round, and undoes a round that loses.
proc repair_extracted_timing {setup_margin hold_margin extract_args route_args} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args
}
