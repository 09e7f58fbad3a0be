# ============================================================================
# eco.tcl  Repair of the routed level on extracted wires
# ============================================================================

# Pass and corners
# The functional pass runs at every repair corner, and the shift pass at FF
# alone, where hold binds in the shift mode
set eco_stage $::env(FLOW_STAGE)
set eco_shift [expr {$eco_stage eq "15_eco_shift"}]
set ::env(FLOW_FROM) [expr {$eco_shift ? "14_eco" : "13_route"}]
if {$eco_shift} {
    set ::env(FLOW_SDC)    $::env(FLOW_SHIFT_SDC)
    set ::env(FLOW_CORNER) FF
} else {
    set ::env(FLOW_CORNERS) 1
}
source flow/load.tcl
source $::env(FLOW_PNR_HOOKS)

# The delay cells stay barred and hold takes plain buffers here, because
# the rounds repair setup, limits and hold together
set_dont_use $dont_use

# Routing layers and cell count
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set route_options [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair on the extracted wires
# Each round repairs on extracted parasitics, routes the changed nets again
# and is undone if it loses. On the top's long buses the global routes were
# up to 50 ps off, and hold buffers that they asked for broke setup. A later
# netlist or metal-only change goes ahead of this call.
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]

# Constraints on extracted wires
# The constraints are sourced again once the extracted parasitics are read,
# as the sign-off timer reads them, so that each port budget counts from
# the register nearest the mean clock arrival on the extracted wires. Read
# before extraction, the budgets counted from a register chosen on
# estimated arrivals, 19 ps off the sign-off timer's at FF on the partition.
extract_parasitics {*}$extract_options
write_spef $results/${eco_stage}_extracted.spef
if {$eco_shift} {
    read_spef $results/${eco_stage}_extracted.spef
} else {
    foreach view_corner $repair_corners {
        read_spef -corner $view_corner $results/${eco_stage}_extracted.spef
    }
}
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set words [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $words -reference_pin]
        if {$at >= 0} {
            puts "eco: budgets of [get_name $clock] count from [get_full_name [lindex $words [expr {$at + 1}]]]"
        }
    }
}

# Macro clock taps
# A level that sets a tap tolerance has its taps measured on the extracted
# wires and moved where they are off, ahead of the repair, which routes
# the moved nets again. On the top, the tree stage's estimates left a
# classifier memory 39 ps ahead of its target and a partition's pin 27 ps
# behind it (run 37). The budgets keep the registers chosen above, since
# the moved nets have no wires until the repair routes them.
if {!$eco_shift && [info exists tap_retune_tolerance]} {
    source flow/clock_taps.tcl
    retune_macro_taps [ord::get_db_block] $tap_retune_tolerance $tap_sizes
}

if {!$eco_shift} {
    repair_extracted_timing $routed_setup_margin $routed_hold_margin $extract_options $route_options
}

# Scan inputs
# The shift pass repairs the scan inputs alone, with every other hold check
# set aside, and leaves hold between registers to the shift stage on global
# routes. A pass over every check padded the top's host inputs, which the
# top's view reads as missing hold, and cost 50 ps of functional setup. A
# level may add other test inputs to the list: the top's raw resets, whose
# trunks reach the synchronizers' clear pins fast enough for removal to
# bind in the shift mode. Limits are left to the functional pass, since
# this one sees no functional setup: in run 43 it buffered 730 nets over
# the partitions for sharper edges, which no limit asks for, and the top's
# functional setup fell to -142 ps.
if {$eco_shift} {
    set padded_ports [expr {[info exists shift_padded_ports] ? $shift_padded_ports : {scan_in*}}]
    set other_inputs {}
    foreach port [all_inputs] {
        set padded 0
        foreach pattern $padded_ports {
            if {[string match $pattern [get_full_name $port]]} {
                set padded 1
            }
        }
        if {!$padded} {
            lappend other_inputs $port
        }
    }
    set_false_path -hold -from [all_registers]
    set_false_path -hold -from $other_inputs
    repair_extracted_timing $routed_setup_margin $routed_hold_margin $extract_options $route_options 0
}

# Cells added
set cells_after [llength [[ord::get_db_block] getInsts]]
puts [format "eco: %s %d cells added" [expr {$eco_shift ? "shift" : "func"}] [expr {$cells_after - $cells_before}]]

# Filler cells
# The placement keep-outs are removed first, because fill skips the sites
# under them and would leave wells without a tap
if {$eco_shift} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    filler_placement $filler_masters
    check_placement -verbose
    global_connect
}

# Stage results
write_db  $results/$eco_stage.odb
write_def $results/$eco_stage.def
