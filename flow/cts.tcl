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

# Each memory clock pin gets a buffer of its own, fed from the tree two
# levels above the registers nearest to it: the input net of the buffer
# that drives their leaf buffer. The memory is then clocked about one
# buffer ahead of those registers, which meets its hold need at the inputs
# by the clock and not by hold buffers, and the tree carries one buffer
# input in place of the memory's pin and wire.
proc driven_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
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

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tap_master [[ord::get_db] findMaster $memory_tap_buffer]
set early_taps 0
foreach pair $memory_pins {
    lassign $pair iterm root
    lassign [centre_of [$iterm getInst]] pin_x pin_y
    set box_pin [$iterm getBBox]
    if {[$box_pin dx] > 0} {
        set pin_x [expr {([$box_pin xMin] + [$box_pin xMax]) / 2}]
        set pin_y [expr {([$box_pin yMin] + [$box_pin yMax]) / 2}]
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
                    lassign [centre_of $buffer] x y
                    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$best eq "NULL" || $length < $best_distance} {
                        set best $buffer
                        set best_distance $length
                    }
                }
            }
        }
        set front $next
    }

    # Two levels up where the tree has them, else as high as it goes
    set feed $root
    set anchor [$iterm getInst]
    if {$best ne "NULL"} {
        set feed [[$best findITerm A] getNet]
        set anchor $best
        set upper [net_driver $feed]
        if {$upper ne "NULL" && [regexp {^(BUF|CKBUF)} [[$upper getMaster] getName]]} {
            set feed [[$upper findITerm A] getNet]
            set anchor $upper
        }
    }

    set tap [odb::dbInst_create $block $tap_master "memory_clock_tap_$early_taps"]
    lassign [centre_of $anchor] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "memory_clock_$early_taps"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $feed
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    incr early_taps
}
puts "cts: $early_taps memory clock pins on buffers of their own"
detailed_placement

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
repair_timing -setup -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db  $results/10_cts.odb
write_def $results/10_cts.def
