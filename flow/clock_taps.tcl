# ============================================================================
# clock_taps.tcl  Macro clock taps: tree walking, targets and retuning
# ============================================================================

# The tree stage hangs each macro clock pin on the register tree through a
# tap at the arrival that it needs, on estimated wires. The functional ECO
# stage measures the taps again on extracted wires and moves those that
# are off.

# Tree walking
proc is_buffer {inst} {
    regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]
}

proc driven_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_buffer [$iterm getInst]]} {
            lappend buffers [$iterm getInst]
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

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts: no register arrivals of [get_name $clock]"
    }
    expr {$total / $count}
}

# Hardened block latency
# Taken from the view's shortest and longest clock tree paths at the typical
# input slew: their middle, or the longest, which ends at the block's latest
# registers
proc block_latency {master pin which} {
    foreach lib $::macro_libs {
        if {![string match *$master* [file tail $lib]]} {
            continue
        }
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {[string first clock_tree_path $text] < 0} {
            return ""
        }
        set start [string first "pin(\"$pin\")" $text]
        if {$start < 0} {
            error "cts: $lib has no pin $pin"
        }
        set values {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $kind" $text $start]
            if {$at < 0 || ![regexp -start $at {values\("([^"]+)"\)} $text -> row]} {
                error "cts: $lib gives no $kind for $pin"
            }
            lappend values [lindex [split $row ,] 2]
        }
        if {$which eq "longest"} {
            return [lindex $values 1]
        }
        return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    return ""
}

# Tap nets, nearest first
proc tap_candidates {root x y} {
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
                    lassign [centre_of $buffer] bx by
                    set length [expr {abs($bx - $x) + abs($by - $y)}]
                    if {$best eq "NULL" || $length < $best_distance} {
                        set best $buffer
                        set best_distance $length
                    }
                }
            }
        }
        set front $next
    }
    set candidates {}
    set anchor $best
    while {$anchor ne "NULL"} {
        set net [[$anchor findITerm A] getNet]
        lappend candidates [list $net $anchor]
        set anchor [net_driver $net]
        if {$anchor ne "NULL" && ![is_buffer $anchor]} {
            break
        }
    }
    return $candidates
}

# ----------------------------------------------------------------------------
# Retuning on extracted wires
# ----------------------------------------------------------------------------

# Tap chains: each macro clock pin fed by a tap, with the chain's head
proc tap_chains {block} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$mterm getSigType] ne "CLOCK" && ![string match *clk* [$mterm getName]]} {
                continue
            }
            set head [net_driver [$iterm getNet]]
            if {$head eq "NULL" || ![string match macro_clock_tap_* [$head getName]]} {
                continue
            }
            while {1} {
                set up [net_driver [[$head findITerm A] getNet]]
                if {$up eq "NULL" || ![string match macro_clock_tap_* [$up getName]]} {
                    break
                }
                set head $up
            }
            lappend chains [list $iterm $head]
        }
    }
    return $chains
}

proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "taps: no arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Target arrival of a tapped pin, from its clock's mean register arrival
# A block's pin is aimed by the view's longest path here, on extracted
# wires. The view gives its paths at the typical slew, and they fell short
# of the partition's registers in flat timing, by 10 ps at the longest and
# 37 ps at the middle, to which the tree stage aims on estimated wires
# (run 37).
proc tap_target {iterm head register_mean} {
    set clocks [get_property [get_pins "[$head getName]/A"] clocks]
    if {![llength $clocks]} {
        error "taps: [$head getName] carries no clock"
    }
    set clock [get_name [lindex $clocks 0]]
    set master [[[$iterm getInst] getMaster] getName]
    set latency [block_latency $master [[$iterm getMTerm] getName] longest]
    set advance [expr {$latency eq "" ? $::memory_advance : $latency}]
    expr {[dict get $register_mean $clock] - $advance}
}

# Nets that a tap's head can move to, one level up or down the tree, with
# the arrival at a load of each. Down, the buffer nearest to the head leads
# on, and the arrival is that of its output net's load nearest to the head.
proc tap_moves {head} {
    set net [[$head findITerm A] getNet]
    lassign [centre_of $head] hx hy
    set moves {}
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_buffer $driver]} {
        lappend moves [list [[$driver findITerm A] getNet] [rise_arrival [pin_of [$driver findITerm A]]]]
    }
    set best "NULL"
    set best_distance 0
    foreach buffer [driven_buffers $net] {
        if {[string match macro_clock_tap_* [$buffer getName]] || [output_net $buffer] eq "NULL"} {
            continue
        }
        lassign [centre_of $buffer] bx by
        set distance [expr {abs($bx - $hx) + abs($by - $hy)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        set out [output_net $best]
        set load "NULL"
        set load_distance 0
        foreach iterm [$out getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            lassign [centre_of [$iterm getInst]] lx ly
            set distance [expr {abs($lx - $hx) + abs($ly - $hy)}]
            if {$load eq "NULL" || $distance < $load_distance} {
                set load $iterm
                set load_distance $distance
            }
        }
        if {$load ne "NULL"} {
            lappend moves [list $out [rise_arrival [pin_of $load]]]
        }
    }
    return $moves
}

# Report of every tap against its target
proc report_taps {block label} {
    set register_mean {}
    foreach clock [all_clocks] {
        if {![$clock is_virtual] && [llength [all_registers -clock $clock -edge_triggered]]} {
            dict set register_mean [get_name $clock] [mean_register_arrival $clock]
        }
    }
    set worst 0.0
    foreach chain [tap_chains $block] {
        lassign $chain iterm head
        set error [expr {[rise_arrival [pin_of $iterm]] - [tap_target $iterm $head $register_mean]}]
        set worst [expr {max($worst, abs($error))}]
        puts [format "taps: %s %s/%s %+.1f ps from its target" $label [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $error]
    }
    puts [format "taps: %s worst %.1f ps from target" $label $worst]
    return $register_mean
}

# Each tap further than tolerance from its target walks up or down the tree
# while the arrivals measured at the nets' loads say that it gets closer,
# and its head then takes the smaller size of its family that comes
# closest. A smaller cell fits where the larger stood.
# The moved nets lose their wires and are routed again by the repair that
# follows.
proc retune_macro_taps {block tolerance sizes} {
    set register_mean [report_taps $block extracted]
    set beyond  0
    set changed 0
    foreach chain [tap_chains $block] {
        lassign $chain iterm head
        set pin    [pin_of $iterm]
        set target [tap_target $iterm $head $register_mean]
        set error  [expr {[rise_arrival $pin] - $target}]
        if {abs($error) <= $tolerance} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

        # Levels
        set start [rise_arrival [pin_of [$head findITerm A]]]
        set level_step 0.0
        set steps 0
        while {$steps < 4} {
            set best {}
            foreach move [tap_moves $head] {
                lassign $move net arrival
                set trial [expr {$error + $arrival - $start}]
                if {![llength $best] || abs($trial) < abs([lindex $best 1])} {
                    set best [list $net $trial $arrival]
                }
            }
            if {![llength $best] || abs([lindex $best 1]) >= abs($error + $level_step)} {
                break
            }
            lassign $best net trial arrival
            [$head findITerm A] disconnect
            [$head findITerm A] connect $net
            set level_step [expr {$arrival - $start}]
            incr steps
        }

        # Sizing, by the change that the timer gives at the pin on the
        # present wires, from the level's predicted error
        set master  [[$head getMaster] getName]
        set current [lsearch -exact $sizes $master]
        set size_step 0.0
        if {$current > 0} {
            set expected [expr {$error + $level_step}]
            set before [rise_arrival $pin]
            set best_master $master
            set best_error  $expected
            foreach smaller [lrange $sizes 0 [expr {$current - 1}]] {
                replace_cell [get_cells [$head getName]] [lindex [get_lib_cells */$smaller] 0]
                set trial [expr {$expected + [rise_arrival $pin] - $before}]
                if {abs($trial) < abs($best_error)} {
                    set best_master $smaller
                    set best_error  $trial
                }
            }
            replace_cell [get_cells [$head getName]] [lindex [get_lib_cells */$best_master] 0]
            set size_step [expr {$best_error - $expected}]
        }

        puts [format "taps: %s %+.1f ps, %d levels %s (%+.1f), sized to %s (%+.1f)" $name $error \
            $steps [expr {$level_step < 0 ? "up" : "down"}] $level_step [[$head getMaster] getName] $size_step]
        incr beyond
        if {$steps > 0 || [[$head getMaster] getName] ne $master} {
            incr changed
        }
    }
    puts "taps: $beyond taps beyond the tolerance read, $changed of them moved or resized"
}
