# ============================================================================
# cts.tcl  Clock trees, early memory clock taps and repair
# ============================================================================

set ::env(FLOW_FROM)    9_placed
set ::env(FLOW_CORNERS) 1
source flow/load.tcl

set block [ord::get_db_block]
set_dont_use $dont_use
unset_dont_use $hold_cells

# Clock wires
# The trees route on M4 and above, so their estimates take M5's values
# in place of the platform's pessimistic clock wire
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put every memory on a macro tree of its own,
# clocked far from its registers. Their clock pins are taken off the nets
# here and hung back on the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend memory_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $memory_pins] memory clock pins taken off their nets"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -max_skew $tree_max_skew -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------

# Each memory clock pin joins the input net of the nearest leaf buffer
# that clocks flip-flops below its old net, so it is clocked one buffer
# ahead of the registers there. Gates are not passed. This meets the memories' hold need at their inputs by the clock
# and not by hold buffers.
proc driven_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

set early_taps 0
foreach pair $memory_pins {
    lassign $pair iterm root
    set box [[$iterm getInst] getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set box_pins [$iterm getBBox]
    if {[$box_pins dx] > 0} {
        set pin_x [expr {([$box_pins xMin] + [$box_pins xMax]) / 2}]
        set pin_y [expr {([$box_pins yMin] + [$box_pins yMax]) / 2}]
    }

    # Leaf buffers under the old net, down through buffers alone
    set best "NULL"
    set best_distance 0
    set front [list $root]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach buffer [driven_buffers $net] {
                set out [output_net $buffer]
                if {$out eq "NULL" || [dict exists $seen [$out getName]]} {
                    continue
                }
                dict set seen [$out getName] 1
                lappend next $out
                if {[drives_registers $out]} {
                    set length [distance $buffer $pin_x $pin_y]
                    if {$best eq "NULL" || $length < $best_distance} {
                        set best $buffer
                        set best_distance $length
                    }
                }
            }
        }
        set front $next
    }

    if {$best eq "NULL"} {
        $iterm connect $root
        puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on [$root getName]"
        continue
    }
    set tap [[$best findITerm A] getNet]
    $iterm connect $tap
    incr early_taps
}
puts "cts: $early_taps memory clock pins tapped ahead of their leaf buffers"

# ----------------------------------------------------------------------------
# Repair on the built trees
# ----------------------------------------------------------------------------

# The constraints are read again, so that the port delays follow the tree
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db  $results/10_cts.odb
write_def $results/10_cts.def
