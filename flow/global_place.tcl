# ============================================================================
# global_place.tcl  First global placement, before the chains exist
# ============================================================================

set ::env(FLOW_FROM) 6_scan
source flow/load.tcl

# Input checks
check_macros
check_supplies
check_endpoints [concat $open_endpoints {*/SI}]

# Global placement
set_dont_use $dont_use
global_placement -density $place_density

# Stage results
write_db  $results/7_global.odb
write_def $results/7_global.def
