# ============================================================================
# cts.tcl  Clock trees, macro clock taps and repair
# ============================================================================

set ::env(FLOW_FROM)    9_placed
set ::env(FLOW_CORNERS) 1
source flow/load.tcl

set block [ord::get_db_block]
set_dont_use $dont_use

# Clock gates may be sized up, because a gate that drives its registers
# straight gives them the slowest edges of the tree
unset_dont_use [get_lib_cells ICGx*]

# Clock wires
# The estimates take M5's values in place of the platform's pessimistic
# clock wire, since the trees route on M4 and above
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# Macro clock pins are taken off their nets here and hung back on the
# register tree once it is built, each at the arrival that it needs. Left
# on, every macro would get a tree of its own, clocked far from the registers.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && ![string match *clk* [$mterm getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$net isDoNotTouch]} {
            continue
        }
        lappend macro_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off their nets"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Sink slew bound
set tree_options {}
if {[info exists tree_max_sink_slew]} {
    lappend tree_options -max_sink_slew $tree_max_sink_slew
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -max_skew $tree_max_skew -max_slew $tree_max_slew \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
    {*}$tree_options

# Constraints behind the tree
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Tree walking, block latency and tap candidates
source flow/clock_taps.tcl

# Mean register arrival by clock
set dbu       [$block getDbUnitsPerMicron]
set taps      0
set tap_nets  {}
set register_mean {}
foreach clock [all_clocks] {
    if {[llength [all_registers -clock $clock -edge_triggered]]} {
        dict set register_mean [get_name $clock] [mean_register_arrival $clock]
    }
}

foreach pair $macro_pins {
    lassign $pair iterm root
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name   [[$iterm getMTerm] getName]
    set box    [$iterm getBBox]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]

    # A pin without registers on its tree, such as a block's clock that
    # arrives straight from its port, goes back where it was
    set candidates [tap_candidates $root $pin_x $pin_y]
    if {![llength $candidates]} {
        $iterm connect $root
        puts "cts: [$inst getName]/$name stays on [$root getName]"
        continue
    }

    # Target arrival
    set clock [get_name [lindex [get_property [get_pins "[[lindex $candidates 0 1] getName]/A"] clocks] 0]]
    set latency [block_latency $master $name middle]
    if {$latency eq ""} {
        set advance $memory_advance
        set tap_master $memory_tap_buffer
    } else {
        set advance $latency
        set tap_master $block_tap_buffer
    }
    set target [expr {[dict get $register_mean $clock] - $advance}]

    # Tap buffers
    set chain {}
    set previous "NULL"
    lassign [centre_of [lindex $candidates 0 1]] anchor_x anchor_y
    set far [expr {(abs($anchor_x - $pin_x) + abs($anchor_y - $pin_y)) > $tap_reach * $dbu}]
    foreach where [expr {$far ? "anchor pin" : "anchor"}] {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] "macro_clock_tap_$taps"]
        set net [odb::dbNet_create $block "macro_clock_$taps"]
        $net setSigType CLOCK
        if {$where eq "anchor"} {
            $tap setLocation $anchor_x $anchor_y
        } else {
            $tap setLocation $pin_x [expr {max($pin_y - 2 * $dbu, 0)}]
        }
        $tap setPlacementStatus PLACED
        [$tap findITerm Y] connect $net
        if {$previous ne "NULL"} {
            [$tap findITerm A] connect $previous
        }
        lappend chain $tap
        set previous $net
        incr taps
    }
    $iterm connect $previous
    set head [lindex $chain 0]

    # Tap level
    # A memory's tap climbs at most memory_tap_levels above its leaf. The
    # routed leaf nets add 35 to 55 ps to the registers and little to a tap
    # hung higher, which then led them by 85 ps where 32 ps was estimated.
    set highest [expr {$latency eq "" ? min($memory_tap_levels, [llength $candidates] - 1) : [llength $candidates] - 1}]
    set level 0
    [$head findITerm A] connect [lindex $candidates $level 0]
    estimate_parasitics -placement
    set error [expr {[get_property [pin_of $iterm] arrival_max_rise] - $target}]
    while {1} {
        set step [expr {$error > 0 ? 1 : -1}]
        set next [expr {$level + $step}]
        if {$next < 0 || $next > $highest} {
            break
        }
        [$head findITerm A] disconnect
        [$head findITerm A] connect [lindex $candidates $next 0]
        estimate_parasitics -placement
        set trial [expr {[get_property [pin_of $iterm] arrival_max_rise] - $target}]
        if {abs($trial) >= abs($error)} {
            [$head findITerm A] disconnect
            [$head findITerm A] connect [lindex $candidates $level 0]
            break
        }
        set level $next
        set error $trial
    }
    estimate_parasitics -placement
    puts [format "cts: %s/%s %.1f ps ahead of the %s registers (asked %.1f), %d levels above its leaf, %d buffers" \
        [$inst getName] $name [expr {[dict get $register_mean $clock] - [get_property [pin_of $iterm] arrival_max_rise]}] \
        $clock $advance $level [llength $chain]]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair on the built trees
# ----------------------------------------------------------------------------

repair_limits
repair_timing -setup -skip_pin_swap -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Skew and slack
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Stage results
write_db  $results/10_cts.odb
write_def $results/10_cts.def
