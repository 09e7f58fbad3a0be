# ============================================================================
# shift_hold.tcl  Hold repair in the scan shift mode
# ============================================================================

# The shift mode clocks every domain from the tester, with the core clock
# late by the top's insertion, so paths between the domains need hold
# padding that the functional mode never asks for
set ::env(FLOW_FROM)    10_cts
set ::env(FLOW_CORNERS) 1
set ::env(FLOW_SDC)     $::env(FLOW_SHIFT_SDC)
source flow/load.tcl

set_dont_use $dont_use
unset_dont_use $hold_cells
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db  $results/11_shift.odb
write_def $results/11_shift.def
