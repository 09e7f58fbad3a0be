# ============================================================================
# global_place.tcl  First global placement, before the chains exist
# ============================================================================

set ::env(FLOW_FROM) 6_scan
source flow/load.tcl

# Inputs
check_macros
check_supplies
check_endpoints [concat $open_endpoints {*/SI}]

set_dont_use $dont_use
global_placement -density $place_density

write_db  $results/7_global.odb
write_def $results/7_global.def
