# ============================================================================
# pdn.tcl  Power grid of the partition
# ============================================================================

set ::env(FLOW_FROM) 4_taps
source flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The M6 straps are the partition's supply pins, where the top's M7 straps
# land. The M5 pairs stand 2.7 um apart, because at 5.4 um the rails between
# them dropped 1.18% at a clock buffer against the partition's 1.0% share.
define_pdn_grid -name cells -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid cells -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}

# Memory grid
# M5 straps cross every macro and drop onto its M4 supply bars. The grid's
# halo is half the rows' halo, to let the cell straps reach the first row
# beside each macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name memories -macro -cells [list $desc_master $tx_master $rx_master] \
    -voltage_domains CORE -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 1.350 -offset 0.600
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Grid and check
pdngen
check_supplies

# Stage results
write_db  $results/5_pdn.odb
write_def $results/5_pdn.def
