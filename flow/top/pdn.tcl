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
# Rails and M5 and M6 straps serve the top's own cells. M7 straps run over
# the whole die, the partitions included, and M8 and M9 form the mesh under
# the bumps, whose M9 straps are the supply pins. Each rail has a bump every
# 50 um, 16 um wide. M8 and M9 straps are 1.9 um wide, under the deck's 2 um,
# every 6.25 um in each net, a divisor of the bump pitch, so that every
# bump sees its straps in the same place; the offsets put three straps of
# its own net under each bump on both layers. At 1.6 um every 12.5 um
# a VSS bump covered one strap on each layer, and the mesh and the straps
# leading out from the bumps dropped up to 17.3 mV in the spine (run 31).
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

# The default via arrays between these straps break the cut spacing rules
# of V6 and V8, so their cuts are spread
add_pdn_connect -grid cells -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cells -layers {M7 M8}
add_pdn_connect -grid cells -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their supply pins are M6 straps, 5.4 um apart in each net, reached by M7
# straps of their own over each partition, at half the cells' pitch. The
# drop analysis feeds a block's current into the middle of each supply pin,
# and one pair of straps stands there; at 10.8 um, with the middle between
# two pairs, 36.7 mV fell along the M6 pins alone.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 5.400 -offset 3.460
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# Memories
# M4 supply bars across each macro, crossed by M5 straps. The receive
# buffers take them 2.7 um apart, leaving M5 tracks for the buses that pass
# over them to the spine. The classifier's memories take them 1.35 um apart
# as in the partition: at 2.7 um they dropped 15.0 mV, the most of any
# instance of the top's own.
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

pdngen
check_supplies

write_db  $results/5_pdn.odb
write_def $results/5_pdn.def
