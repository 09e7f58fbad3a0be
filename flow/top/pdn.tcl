# ============================================================================
# pdn.tcl  Power grid of the top
# ============================================================================

set ::env(FLOW_FROM) 4_taps
source flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The M8 and M9 straps are 1.9 um wide, under the deck's 2 um, and repeat
# every 6.25 um in each net, so that every 16 um bump on its 50 um pitch
# covers three straps of its own net on both layers. At 1.6 um every 12.5 um
# a VSS bump covered one strap a layer, and the spine dropped up to 17.3 mV.
define_pdn_grid -name cells -voltage_domains CORE -pins M9
add_pdn_stripe -grid cells -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.120 -spacing 0.072 -pitch 10.800 -offset 0.300
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 0.513
add_pdn_stripe -grid cells -layer M7 -width 0.544 -spacing 0.096 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid cells -layer M8 -width 1.900 -spacing 1.225 -pitch 6.250 -offset 2.900
add_pdn_stripe -grid cells -layer M9 -width 1.900 -spacing 1.225 -pitch 6.250 -offset 1.850
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}

# The V6 and V8 cuts are spread, because the default via arrays between
# these straps break their spacing rules
add_pdn_connect -grid cells -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cells -layers {M7 M8}
add_pdn_connect -grid cells -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Each partition gets M7 straps of its own at half the cells' pitch, with a
# pair over the middle of its M6 supply pins, where the drop analysis feeds
# in the block's current. At 10.8 um, with the middle between two pairs,
# 36.7 mV fell along the M6 pins alone.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 5.400 -offset 3.460
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# Memories
# The receive buffers take their M5 straps 2.7 um apart, to leave M5 tracks
# for the buses over them to the spine. The classifier's memories take them
# 1.35 um apart, because at 2.7 um they dropped 15.0 mV, the most of any of
# the top's own instances.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name buffers -macro -cells [list $buffer_master] \
    -voltage_domains CORE -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid buffers -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.600
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
define_pdn_grid -name classifier -macro -cells [list $class_master] \
    -voltage_domains CORE -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid classifier -layer M5 -width 0.120 -spacing 0.072 -pitch 1.350 -offset 0.600
add_pdn_connect -grid classifier -layers {M4 M5}
add_pdn_connect -grid classifier -layers {M5 M6}

# Grid and check
pdngen
check_supplies

# Stage results
write_db  $results/5_pdn.odb
write_def $results/5_pdn.def
