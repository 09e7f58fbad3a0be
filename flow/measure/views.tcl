# ============================================================================
# views.tcl  Netlist and estimated parasitics of an unfinished stage
# ============================================================================

# Stage database
# Until the routed views exist the checks read a stage's own database, with
# wire estimates from the placement in place of extraction
set ::env(FLOW_FROM) $::env(MEASURE_STAGE)
source flow/load.tcl

# Netlist and estimates
set views $::env(MEASURE_VIEWS)
file mkdir [file dirname $views]
estimate_parasitics -placement -spef_file $views.spef
write_verilog $views.v
