# ============================================================================
# reset_trunks.tcl  Buffered trunks for the raw reset ports
# ============================================================================

# A raw reset reaches its synchronizers here and in each partition within
# one bound, ignoring the clocks. Repair buffers such a net as one chain in
# the order of its Steiner tree, with small cells sized for slew, and on
# the top that chain took 742 ps of the 700 ps bound on the way to the
# farthest partition (run 37). Each group of loads therefore gets its own
# string of strong buffers from a root at the port, spaced along an L-shaped
# path, horizontal first. A partition's pin is a group of its own, and the
# level's own cells form one group at their centre. The trunk's cells and
# inner nets are kept from repair, which would otherwise rebuffer them.

# Buffers on a net's tree and the loads behind them
proc trunk_tree {net} {
    set buffers {}
    set loads {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } else {
                    lappend loads $iterm
                }
            }
        }
        set front $next
    }
    list $buffers $loads
}

# Point at a distance along the path from (x0 y0) to (x1 y1), horizontal first
proc trunk_point {x0 y0 x1 y1 distance} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$distance <= abs($dx)} {
        return [list [expr {$x0 + ($dx < 0 ? -1 : 1) * $distance}] $y0]
    }
    list $x1 [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
}

# New buffer, placed
proc trunk_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "trunks: $name not created"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# New net
# Its name differs from every cell's, since a netlist holds nets and
# instances in one name space
proc trunk_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "trunks: net $name not created"
    }
    return $net
}

proc build_reset_trunks {ports root_master buffer_master spacing_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set root_cell   [[ord::get_db] findMaster $root_master]
    set buffer_cell [[ord::get_db] findMaster $buffer_master]
    if {$root_cell eq "NULL" || $buffer_cell eq "NULL"} {
        error "trunks: no master $root_master or $buffer_master"
    }
    set spacing [expr {$spacing_um * $dbu}]

    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "trunks: no port $port"
        }
        set net [$bterm getNet]
        lassign [$bterm getFirstPinLocation] found root_x root_y
        if {!$found} {
            error "trunks: port $port has no placed pin"
        }

        # Loads, with the buffers in front of them removed
        lassign [trunk_tree $net] buffers loads
        if {![llength $loads]} {
            error "trunks: $port reaches no load"
        }
        set groups {}
        set own {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set box [$iterm getBBox]
                dict set groups [$inst getName] [list [list $iterm] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                lappend own $iterm
            }
        }
        if {[llength $own]} {
            set sum_x 0
            set sum_y 0
            foreach iterm $own {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            dict set groups cells [list $own [expr {$sum_x / [llength $own]}] [expr {$sum_y / [llength $own]}]]
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $kept
        }
        set inner {}
        foreach buffer $buffers {
            set out [[$buffer findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend inner $out
            }
            $buffer setDoNotTouch 0
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
        }
        foreach buffer $buffers {
            odb::dbInst_destroy $buffer
        }
        foreach out $inner {
            $out setDoNotTouch 0
            odb::dbNet_destroy $out
        }

        # Root at the port
        set root [trunk_buffer $block $root_cell "reset_trunk_${port}_root" $root_x $root_y]
        [$root findITerm A] connect $net
        set root_net [trunk_net $block "reset_trunk_${port}"]
        [$root findITerm Y] connect $root_net
        set trunk [list $root]
        set nets  [list $net $root_net]

        # One string of buffers for each group, the first beside the root
        set count 1
        foreach name [lsort [dict keys $groups]] {
            lassign [dict get $groups $name] group_loads x y
            set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
            set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
            set feed $root_net
            set tag [string map {/ _} $name]
            for {set stage 0} {$stage < $stages} {incr stage} {
                lassign [trunk_point $root_x $root_y $x $y [expr {$stage * $spacing}]] px py
                set inst [trunk_buffer $block $buffer_cell "reset_trunk_${port}_${tag}_$stage" $px $py]
                [$inst findITerm A] connect $feed
                set feed [trunk_net $block "reset_trunk_${port}_${tag}_net$stage"]
                [$inst findITerm Y] connect $feed
                lappend trunk $inst
                lappend nets $feed
                incr count
            }
            # The last net of each string stays free, so that hold repair in
            # the shift mode, where the resets are plain test inputs, can pad
            # it ahead of a load
            set nets [lreplace $nets end end]
            foreach iterm $group_loads {
                set inst [$iterm getInst]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm connect $feed
                $inst setDoNotTouch $kept
            }
            puts [format "trunks: %s to %s, %.1f um, %d buffers, %d loads" $port $name \
                [expr {double($length) / $dbu}] $stages [llength $group_loads]]
        }
        # Kept from repair once connected
        foreach inst $trunk {
            $inst setDoNotTouch 1
        }
        foreach kept $nets {
            $kept setDoNotTouch 1
        }
        puts "trunks: $port has $count buffers in place of [llength $buffers]"
    }
}
