# ============================================================================
# scan_stitch.tcl  Stitches the scan chains by location
# ============================================================================

set ::env(FLOW_FROM) 7_global
source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port of a flop
proc clock_source {iterm} {
    set rising [expr {![string match SDFL* [[[$iterm getInst] getMaster] getName]]}]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "none"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "[$bterm getName] [expr {$rising ? "rise" : "fall"}]"
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "none"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master kind]} {
            if {$kind in {INV CKINV}} {
                set rising [expr {!$rising}]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return "$master"
        }
    }
    return "none"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {[llength $source] != 2} {
        error "scan: clock of [$inst getName] traced to $source, not to a port"
    }
    dict lappend domains $source $inst
}
if {![dict size $domains]} {
    error "scan: no scan flip-flops"
}

# Order
# Within a domain the flops are taken along bands band_height tall, west to
# east in even bands and east to west in odd ones, so that neighbours in a
# chain are neighbours on the die.
set band_height [expr {5.0 * $dbu}]
set ordered {}
foreach source [lsort [dict keys $domains]] {
    set keyed {}
    foreach inst [dict get $domains $source] {
        lassign [centre $inst] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst $source]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lrange $entry 2 3]
    }
}

# Nets of pins and ports
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Constant scan output drivers
# Synthesis drives a constant port from a tie cell, or a buffer after one.
# Both are removed with the port's old net, as is a tie cell left unloaded.
proc unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            return 0
        }
    }
    expr {![llength [$net getBTerms]]}
}

proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL" && [unloaded $input]} {
                remove_constant_driver $input
            }
        } else {
            error "scan: [$net getName] is driven by [$driver getName] ($master), not by a constant"
        }
    }
    odb::dbNet_destroy $net
}

proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[unloaded $old]} {
            remove_constant_driver $old
        }
    }
    $bterm connect $net
}

# Chains
# Where a chain passes from one domain to another, a latch open while the
# launching clock is low holds the bit for the half period that covers the
# skew.
set lockup [$db findMaster $lockup_master]
set total  [llength $ordered]
set chains {}
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members [lrange $ordered $first $last]
    set feed [port_net "scan_in\[$chain\]"]
    set previous ""
    set flops {}
    foreach member $members {
        lassign $member inst source
        if {$previous ne "" && [lindex $previous 1] ne $source} {
            set from [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$latches]
            [$latch findITerm D] connect $feed
            [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
            set feed [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
            [$latch findITerm Q] connect $feed
            lassign [centre $from] x0 y0
            lassign [centre $inst] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            set_dont_touch [$latch getName]
            incr latches
        }
        [$inst findITerm SI] connect $feed
        set feed [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
        set previous $member
        lappend flops $inst
    }
    drive_port "scan_out\[$chain\]" $feed
    lappend chains $flops
    puts [format "scan: chain %d %5d flops, %s to %s" $chain [llength $flops] \
        [lindex [lindex $members 0] 1] [lindex [lindex $members end] 1]]
}
puts "scan: $total flops in $scan_chains chains, $latches lockup latches"

# Scan enable tree
# Each buffer takes tree_fanout enable pins in chain order, so that it
# serves flops that lie together
set buffer [$db findMaster $tree_buffer]
set enable [port_net scan_en]
set tree   0

# Span of an enable group
# A group of enable pins also closes before it spans scan_enable_span um,
# because at the top a band of chain order runs across the partitions (16
# pins over 270 um took 480 ps edges). The levels above group by count alone.
if {![info exists scan_enable_span]} {
    set scan_enable_span 1e9
}

# Groups by count and span
proc span_groups {sinks fanout span} {
    set limit  [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups {}
    set group  {}
    foreach sink $sinks {
        lassign [centre [$sink getInst]] x y
        if {[llength $group]} {
            set wide [expr {(max($right, $x) - min($left, $x)) + (max($top, $y) - min($bottom, $y))}]
        }
        if {![llength $group] || [llength $group] >= $fanout || $wide > $limit} {
            if {[llength $group]} {
                lappend groups $group
            }
            set group {}
            set left $x
            set right $x
            set bottom $y
            set top $y
        }
        lappend group $sink
        set left   [expr {min($left, $x)}]
        set right  [expr {max($right, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set top    [expr {max($top, $y)}]
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# One level of buffers
proc tree_level {sinks fanout prefix {span 1e9}} {
    upvar buffer buffer tree tree
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach group [span_groups $sinks $fanout $span] {
        set name ${prefix}_$index
        incr index [llength $group]
        set inst [odb::dbInst_create $block $buffer $name]
        set net  [odb::dbNet_create $block ${name}_out]
        [$inst findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            $sink disconnect
            $sink connect $net
            lassign [centre [$sink getInst]] sx sy
            incr x $sx
            incr y $sy
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend inputs [$inst findITerm A]
        incr tree
    }
    return $inputs
}

# Trees of the chains
set tree_fanout 16
set roots {}
set index 0
foreach flops $chains {
    set sinks [lmap inst $flops {$inst findITerm SE}]
    set level 0
    while {[llength $sinks] > 1} {
        set span [expr {$level ? 1e9 : $scan_enable_span}]
        set count [llength $sinks]
        set sinks [tree_level $sinks $tree_fanout scan_en_tree_${index}_$level $span]
        if {$level && [llength $sinks] >= $count} {
            error "scan: the enable tree of chain $index does not narrow at level $level"
        }
        incr level
    }
    lappend roots {*}$sinks
    incr index
}

# Other enable loads
# The clock gates' enable pins and any other load of the port get a tree of
# their own in band order. The top leaves them to the placement's repair,
# because they lie across the whole die and such buffers drove 2.9 ns edges.
if {![info exists scan_enable_other_tree]} {
    set scan_enable_other_tree 1
}
set keyed {}
foreach iterm [$enable getITerms] {
    if {$iterm in $roots} {
        continue
    }
    lassign [centre [$iterm getInst]] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
}
set sinks [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
if {$scan_enable_other_tree} {
    set level 0
    while {[llength $sinks] > 1} {
        set sinks [tree_level $sinks $tree_fanout scan_en_tree_other_$level]
        incr level
    }
    lappend roots {*}$sinks
} else {
    puts "scan: [llength $sinks] other enable pins left to the repair"
}

# Roots on the port
set level 0
while {[llength $roots] > $tree_fanout} {
    set roots [tree_level $roots $tree_fanout scan_en_tree_root_$level]
    incr level
}
foreach root $roots {
    if {[$root getNet] ne $enable} {
        $root connect $enable
    }
}
# Tree kept from repair
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
puts "scan: enable tree of $tree buffers"

global_connect

# Stage results
write_db  $results/8_stitch.odb
write_def $results/8_stitch.def
