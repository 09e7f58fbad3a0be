# ============================================================================
# stopped_host.tcl  Functional ECO: flush acknowledge held in host reset
# ============================================================================

# Routed partition with its trees
set ::env(FLOW_FROM)    base
set ::env(FLOW_CORNERS) 1
set ::clock_tree_built  1
source flow/load.tcl
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Global routes of the routed nets, kept in step with the changes below
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Each FIFO's flush control takes the port's flush acknowledge only while
# the core side's copy of the host reset reads the host as running. The
# registers give their complements (QN), so the gate is an OR of the two
# complements, and it takes every load of the acknowledge but the next scan
# cell's SI, which keeps the chain as it was.
set gate_master OR2x2_ASAP7_75t_R

proc register_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: $name drives nothing"
    }
    return $net
}

set running_n [register_output {u_regs.u_host_reset_sync.second_stage$_DFF_P_}]
set changed_nets [list $running_n]
set gates {}

foreach {side flop} {
    tx {u_tx_fifo.flush_ack_in$_DFF_P_}
    rx {u_rx_fifo.flush_ack_in$_DFF_P_}
} {
    set acknowledge_n [register_output $flop]
    set gate  [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] eco_${side}_flush_acknowledge_gate]
    set gated [odb::dbNet_create $block eco_${side}_flush_acknowledge_gated_n]

    # Functional loads move to the gate
    set moved 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$acknowledge_n getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set load [$iterm getInst]
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $gated
        incr moved
    }
    if {!$moved} {
        error "eco: $flop has no functional load"
    }
    if {[llength [$acknowledge_n getBTerms]]} {
        error "eco: $flop drives a port"
    }
    [$gate findITerm A] connect $acknowledge_n
    [$gate findITerm B] connect $running_n
    [$gate findITerm Y] connect $gated

    # Gate at the middle of its loads, legalized below
    $gate setLocation [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]
    $gate setPlacementStatus PLACED
    lappend gates $gate
    lappend changed_nets $acknowledge_n $gated
    puts "eco: $side flush acknowledge gated, $moved loads moved"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill comes out and goes back, and every other cell is locked, so that only
# the new gates move
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
        continue
    }
    if {[lsearch -exact $gates $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
remove_fillers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach gate $gates {
    lassign [$gate getLocation] x y
    puts [format "eco: %s at %.3f %.3f um" [$gate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
filler_placement $filler_masters
check_placement -verbose
global_connect
detailed_route -output_drc $results/eco_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# Paths through the gates on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_stopped_host.spef
read_spef $results/eco_stopped_host.spef
foreach gate $gates {
    foreach delay {max min} {
        report_checks -through [get_pins [$gate getName]/Y] -path_delay $delay -format end -digits 1
    }
}

# Cells added
set cells_after [llength [$block getInsts]]
puts [format "eco: %d gates added, %d cells before fill and %d after" [llength $gates] $cells_before $cells_after]

# Stage results
write_db  $results/eco_stopped_host.odb
write_def $results/eco_stopped_host.def
