# ============================================================================
# reset_order.tcl  Functional ECO: register crossing that takes resets in any order
# ============================================================================

# Routed partition with the stopped-host ECO, and its trees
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
# Netlist helpers
# ----------------------------------------------------------------------------

# The change is found from the registers' names and the structure of their
# next-state logic, and every step checks what it finds, so that a netlist
# that differs from the one this script was written for stops it.

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Output pin of the cell that drives NET
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no cell driver"
}

# Input pins of INST, as a list of pin name and net
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $pins
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)[^_]*_ASAP7} [master_of $inst]]
}

proc is_inverter {inst} {
    return [regexp {^INV[^_]*_ASAP7} [master_of $inst]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [master_of $inst]]
}

# Nets of a signal's buffer and inverter tree from ROOT, each with its
# polarity: 0 for the signal, 1 for its complement
proc polarity_tree {root} {
    set tree [dict create [$root getName] 0]
    set nets [dict create [$root getName] $root]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {![is_buffer $load] && ![is_inverter $load]} {
                continue
            }
            set out [pin_net $load Y]
            if {[dict exists $tree [$out getName]]} {
                continue
            }
            set next [expr {[is_inverter $load] ? 1 - $polarity : $polarity}]
            dict set tree [$out getName] $next
            dict set nets [$out getName] $out
            lappend queue $out $next
        }
    }
    return [list $tree $nets]
}

# Moves every load of FROM, but the pins in KEEP, to the net TO
proc move_loads {from to keep} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact $keep $iterm] >= 0} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    return $moved
}

proc new_cell {master name} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: $name of $master not created"
    }
    return $cell
}

proc place_at {cell x y} {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

set new_cells {}
set changed_nets {}

proc changed {args} {
    global changed_nets
    foreach net $args {
        if {[lsearch -exact $changed_nets $net] < 0} {
            lappend changed_nets $net
        }
    }
}

# ----------------------------------------------------------------------------
# Core side: the request toggle keeps its value through a core reset
# ----------------------------------------------------------------------------

# The toggle's next state is an AO33: a hold term (reset, not send, toggle)
# and a flip term (reset, send, toggle's complement). The new netlist sends
# nothing in reset, and takes the reset out of the hold term, so that
#   next = toggle & !(send & reset_n) | reset_n & send & !toggle
set toggle     [find_inst {u_regs.request_toggle$_SDFFE_PP0P_}]
set toggle_n   [pin_net $toggle QN]
set next_gate  [[driver_of [pin_net $toggle D]] getInst]
if {![string match AO33x* [master_of $next_gate]]} {
    error "eco: request toggle's next state is [master_of $next_gate], not an AO33"
}
set terms [dict create A {} B {}]
set toggle_term ""
set flip_term ""
set toggle_net ""
foreach {pin net} [input_pins $next_gate] {
    set term [string index $pin 0]
    dict lappend terms $term $pin $net
    if {$net eq $toggle_n} {
        set flip_term $term
    } else {
        set source [[driver_of $net] getInst]
        if {[is_inverter $source] && [pin_net $source A] eq $toggle_n} {
            set toggle_term $term
            set toggle_net  $net
        }
    }
}
if {$toggle_term eq "" || $flip_term eq "" || $toggle_term eq $flip_term} {
    error "eco: request toggle's hold and flip terms not found"
}
set hold_rest {}
foreach {pin net} [dict get $terms $toggle_term] {
    if {$net ne $toggle_net} {
        lappend hold_rest $pin $net
    }
}
set flip_rest {}
foreach {pin net} [dict get $terms $flip_term] {
    if {$net ne $toggle_n} {
        lappend flip_rest $net
    }
}
# The reset is the net that both terms read
set reset_pin ""
set send_n ""
foreach {pin net} $hold_rest {
    if {[lsearch -exact $flip_rest $net] >= 0} {
        set reset_pin $pin
        set reset_n   $net
    } else {
        set send_n $net
    }
}
if {$reset_pin eq "" || $send_n eq ""} {
    error "eco: reset and send not told apart in the request toggle's terms"
}
# The reset is the core domain's synchronized reset through two inverters;
# the first of them gives its complement
set reset_source [[driver_of $reset_n] getInst]
if {![is_inverter $reset_source]} {
    error "eco: core reset [$reset_n getName] comes from [master_of $reset_source], not an inverter"
}
set reset [pin_net $reset_source A]
puts "eco: request toggle [$toggle getName], send complement [$send_n getName], core reset [$reset_n getName]"

# Send, held low in reset: its complement ORed with the reset's complement
set send_gate [new_cell OR2x2_ASAP7_75t_R eco_reset_send_gate]
set send_held_n [odb::dbNet_create $block eco_reset_send_held_n]
set moved [move_loads $send_n $send_held_n {}]
[$send_gate findITerm A] connect $send_n
[$send_gate findITerm B] connect $reset
[$send_gate findITerm Y] connect $send_held_n
lassign [$next_gate getLocation] x y
place_at $send_gate $x $y
lappend new_cells $send_gate
changed $send_n $send_held_n $reset
puts "eco: send held in the core reset, $moved loads moved"

# The hold term reads the toggle in place of the reset
set iterm [$next_gate findITerm $reset_pin]
$iterm disconnect
$iterm connect $toggle_net
changed $reset_n $toggle_net
puts "eco: [$next_gate getName]/$reset_pin reads the toggle in place of the core reset"

# ----------------------------------------------------------------------------
# Host side: requests taken one edge after the host reset ends
# ----------------------------------------------------------------------------

# The host domain's reset: the OR of the reset synchronizer's two terms
set term_net [$block findNet u_host_reset.synchronized_term]
if {$term_net eq "NULL"} {
    error "eco: no net u_host_reset.synchronized_term"
}
set host_reset ""
foreach iterm [$term_net getITerms] {
    if {[$iterm isInputSignal] && [string match OR2x* [master_of [$iterm getInst]]]} {
        set host_reset [pin_net [$iterm getInst] Y]
    }
}
if {$host_reset eq ""} {
    error "eco: the host reset's OR gate not found"
}
lassign [polarity_tree $host_reset] host_polarity host_nets

# Registers whose reset becomes the live state, and their next-state logic
set live_registers {
    u_regs.answer_toggle$_DFFE_PP_
    u_regs.access_busy$_SDFFE_PP0P_
    u_regs.access_decode$_SDFF_PP0_
    u_regs.access_result$_SDFF_PP0_
}
set cone {}
set cone_roots {}
foreach name $live_registers {
    set register [find_inst $name]
    lappend cone_roots $register
    set queue [list [pin_net $register D] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        set source [[driver_of $net] getInst]
        if {[is_register $source] || [lsearch -exact $cone $source] >= 0} {
            continue
        }
        # The reset's own tree is not part of the logic
        if {[dict exists $host_polarity [$net getName]]} {
            continue
        }
        if {$depth > 3} {
            error "eco: next state of $name deeper than expected at [$source getName]"
        }
        lappend cone $source
        foreach {pin input} [input_pins $source] {
            lappend queue $input [expr {$depth + 1}]
        }
    }
}

# A gate changes in place only if everything that it drives belongs to the
# changed registers' logic, since the host reset keeps its role everywhere
# else. A gate that also drives other logic is cloned for the changed
# registers, and the original keeps its other loads.
proc inside {load} {
    global pure cone_roots
    return [expr {[lsearch -exact $cone_roots $load] >= 0 || [dict exists $pure $load]}]
}
set pure [dict create]
foreach gate $cone {
    dict set pure $gate 1
}
set dropped 1
while {$dropped} {
    set dropped 0
    foreach gate [dict keys $pure] {
        foreach iterm [[pin_net $gate Y] getITerms] {
            if {[$iterm isInputSignal] && ![inside [$iterm getInst]]} {
                dict unset pure $gate
                set dropped 1
                break
            }
        }
    }
}

set reset_pins {}
set clones {}
foreach gate $cone {
    set reads {}
    foreach {pin net} [input_pins $gate] {
        if {[dict exists $host_polarity [$net getName]]} {
            lappend reads $pin [dict get $host_polarity [$net getName]] $net
        }
    }
    # A gate that does not read the reset keeps its function. Only pure gates
    # and the registers take a changed or cloned gate's output, so nothing
    # outside sees the change.
    if {![llength $reads]} {
        continue
    }
    if {![dict exists $pure $gate]} {
        # Clone with the same inputs, for the changed registers' loads
        set clone [new_cell [master_of $gate] eco_reset_[string map {. _ $ _} [$gate getName]]_live]
        set clone_out [odb::dbNet_create $block [$clone getName]_y]
        foreach {pin net} [input_pins $gate] {
            [$clone findITerm $pin] connect $net
        }
        set moved 0
        foreach iterm [[pin_net $gate Y] getITerms] {
            if {[$iterm isInputSignal] && [inside [$iterm getInst]]} {
                $iterm disconnect
                $iterm connect $clone_out
                incr moved
            }
        }
        [$clone findITerm Y] connect $clone_out
        lassign [$gate getLocation] x y
        place_at $clone $x $y
        lappend new_cells $clone
        lappend clones $clone
        changed [pin_net $gate Y] $clone_out
        foreach {pin net} [input_pins $gate] {
            changed $net
        }
        puts "eco: [$gate getName] ([master_of $gate]) cloned for the live state, $moved loads moved"
        set gate $clone
    }
    foreach {pin polarity net} $reads {
        lappend reset_pins $gate $pin $polarity $net
    }
}
if {[llength $reset_pins] < 4 * 6} {
    error "eco: only [expr {[llength $reset_pins] / 4}] reset inputs found in the host side's access logic"
}

# The armed register, beside the answer toggle on its clock leaf. Its data
# is the host reset as the answer toggle's logic reads it.
set answer [find_inst {u_regs.answer_toggle$_DFFE_PP_}]
set host_clock [pin_net $answer CLK]
set armed_data ""
set reset_complement ""
foreach {gate pin polarity net} $reset_pins {
    if {$polarity == 0 && $armed_data eq ""} {
        set armed_data $net
    }
    if {$polarity == 1 && $reset_complement eq ""} {
        set reset_complement $net
    }
}
if {$reset_complement eq ""} {
    foreach {name polarity} $host_polarity {
        if {$polarity == 1} {
            set reset_complement [dict get $host_nets $name]
            break
        }
    }
}
if {$armed_data eq "" || $reset_complement eq ""} {
    error "eco: the host reset or its complement not found"
}
set armed   [new_cell DFFHQNx1_ASAP7_75t_R {u_regs.host_armed$_DFF_P_}]
set armed_n [odb::dbNet_create $block eco_reset_host_armed_n]
[$armed findITerm CLK] connect $host_clock
[$armed findITerm D]   connect $armed_data
[$armed findITerm QN]  connect $armed_n
lassign [$answer getLocation] x y
place_at $armed $x $y
lappend new_cells $armed
changed $host_clock $armed_data $armed_n

# live = reset_n & armed, and its complement
set live_gate   [new_cell NOR2x1_ASAP7_75t_R eco_reset_host_live_gate]
set live_n_gate [new_cell OR2x2_ASAP7_75t_R eco_reset_host_live_n_gate]
set live   [odb::dbNet_create $block eco_reset_host_live]
set live_n [odb::dbNet_create $block eco_reset_host_live_n]
foreach {gate out} [list $live_gate $live $live_n_gate $live_n] {
    [$gate findITerm A] connect $reset_complement
    [$gate findITerm B] connect $armed_n
    [$gate findITerm Y] connect $out
    place_at $gate $x $y
    lappend new_cells $gate
}
changed $reset_complement $live $live_n

foreach {gate pin polarity net} $reset_pins {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect [expr {$polarity ? $live_n : $live}]
    changed $net
    puts "eco: [$gate getName]/$pin reads the live state[expr {$polarity ? { complement} : {}}] in place of [$net getName]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill comes out and goes back, and every other cell is locked, so that only
# the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
        continue
    }
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
remove_fillers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts [format "eco: %s (%s) at %.3f %.3f um" [$cell getName] [master_of $cell] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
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

# Paths through the new cells on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_reset_order.spef
read_spef $results/eco_reset_order.spef
foreach cell $new_cells {
    set out [expr {[string match *DFF* [master_of $cell]] ? "QN" : "Y"}]
    foreach delay {max min} {
        report_checks -through [get_pins [$cell getName]/$out] -path_delay $delay -format end -digits 1
    }
}

# Cells and nets changed
set cells_after [llength [$block getInsts]]
puts [format "eco: %d cells added, %d nets rerouted, %d cells before fill and %d after" \
          [llength $new_cells] [llength $changed_nets] $cells_before $cells_after]
puts "eco: nets rerouted: [join [lmap net $changed_nets {$net getName}] {, }]"

# Stage results
write_db  $results/eco_reset_order.odb
write_def $results/eco_reset_order.def
