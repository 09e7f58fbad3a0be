# ============================================================================
# eco.tcl  Repair of the routed level on extracted wires
# ============================================================================

# The functional pass reads the routed database at every repair corner.
# The shift pass reads its result under the shift constraints, since the
# functional rounds leave the scan paths' hold as the global routes had
# it, and then fills. Hold binds at FF there, and it runs at that corner
# alone: with one corner loaded, each port budget counts from the register
# nearest that corner's mean arrival, as in the sign-off timer's session
# of the corner. With all three, the partition's host test clock counted
# from a register 19 ps later at FF, and scan_in[7] missed hold by 5.4 ps
# in the sign-off run after passing here.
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

# The rounds repair setup, limits and hold together, so the delay cells
# stay barred and hold takes plain buffers here
set_dont_use $dont_use

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set route_options [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair on the extracted wires
# The global route's estimates and the extracted wires part by up to 50 ps
# on the top's long buses, where hold buffers that the estimates asked for
# sat on paths that then missed setup. Each round repairs on extracted
# parasitics, routes only the changed nets again and is undone if it
# loses. A later netlist or metal-only change is made here, ahead of it.
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_extracted_timing $routed_setup_margin $routed_hold_margin $extract_options $route_options

# Scan inputs
# The flow's timer counts an input's reference register at its late
# arrival in hold checks, and the sign-off timer at its early one, which
# at FF is about 19 ps sooner: the partition's scan_in[7] read +16.0 ps
# here and -5.4 ps there. The scan inputs reach only scan paths, so they
# are padded by that much more, with every other hold check set aside for
# this round.
if {$eco_shift} {
    set other_inputs {}
    foreach port [all_inputs] {
        if {![string match scan_in* [get_full_name $port]]} {
            lappend other_inputs $port
        }
    }
    set_false_path -hold -from [all_registers]
    set_false_path -hold -from $other_inputs
    repair_extracted_timing $routed_setup_margin [expr {$routed_hold_margin + $scan_hold_allowance}] \
        $extract_options $route_options
}

set cells_after [llength [[ord::get_db_block] getInsts]]
puts [format "eco: %s %d cells added" [expr {$eco_shift ? "shift" : "func"}] [expr {$cells_after - $cells_before}]]

# Fill the rows that the cells left
# The placement keep-outs have served their turn, and fill skips the sites
# under them, which would leave wells without a tap
if {$eco_shift} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    filler_placement $filler_masters
    check_placement -verbose
    global_connect
}

write_db  $results/$eco_stage.odb
write_def $results/$eco_stage.def
