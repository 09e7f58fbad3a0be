# ============================================================================
# floorplan.tcl  Die, core, rows, tracks and routing layers
# ============================================================================

source flow/load.tcl

# Netlist and constraints
read_verilog $netlist
link_design $design
read_checked_sdc $sdc_file
check_endpoints $open_endpoints

# Die and rows
set core_box [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area $core_box
source $track_script

# Routing layers
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Pass-through nets
# A port wired straight to a hardened block's pin keeps its bare wire,
# since the pin order puts the two on one track a micron apart. The scan
# ports are left to repair, because their north pins lie up to 250 um from
# the partitions and bare wires broke the partition pins' limits.
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] != 1 || ![llength [$net getITerms]] || [string match scan_* [$net getName]]} {
        continue
    }
    set bare 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set bare 0
        }
    }
    if {$bare} {
        set_dont_touch [$net getName]
        incr kept
    }
}
puts "floorplan: $kept pass-through nets kept bare"

# Area report
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Stage results
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
