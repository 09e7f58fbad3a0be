# ============================================================================
# write_netlist.tcl  Verilog netlist of the placed partition
# ============================================================================

set ::env(FLOW_FROM) 9_placed
source flow/load.tcl

write_verilog $results/9_placed.v
