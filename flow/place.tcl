# ============================================================================
# place.tcl  Timing-driven placement with the chains in place
# ============================================================================

set ::env(FLOW_FROM) 8_stitch
source flow/load.tcl

# The stitched scan outputs are cut in the functional constraints and timed
# in the shift mode's, so they are the only open endpoints here
check_endpoints [concat $open_endpoints {scan_out*}]
set_dont_use $dont_use

# Placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on the placed wires
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

write_db  $results/9_placed.odb
write_def $results/9_placed.def
