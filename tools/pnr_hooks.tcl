# ============================================================================
# pnr_hooks.tcl  Layout steps that use the router's own commands
# ============================================================================

# Repair on extracted parasitics
# laypnr's repair_routed_timing extracts, repairs, routes the changed nets
# and extracts again, round by round, and undoes a round that loses.
# With limits 0, repair_design is not called, so the round mends hold and
# setup alone; the router's own aim for sharp edges on nets over hardened
# blocks then buffers nothing either.
proc repair_extracted_timing {setup_margin hold_margin extract_args route_args {limits 1}} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args]
    if {!$limits} {
        lappend options -skip_design
    }
    repair_routed_timing {*}$options
}
