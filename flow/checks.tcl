# ============================================================================
# checks.tcl  Stage checks that stop the flow on a bad input
# ============================================================================

# Constraints
# The object queries are wrapped while the SDC is read, so that a query
# without -quiet that finds nothing fails the stage instead of leaving a
# path untimed
proc read_checked_sdc {path} {
    set ::sdc_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::checked_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::sdc_misses "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
    if {$failed} {
        error "constraints: $path does not read: $message"
    }
    if {[llength $::sdc_misses]} {
        error "constraints: [llength $::sdc_misses] queries in $path match nothing: [join [lrange $::sdc_misses 0 9] {; }]"
    }
}

# Unconstrained endpoints
# Pins that match an open pattern (scan inputs before stitching) are allowed
proc check_endpoints {{open {}}} {
    tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}
    if {![string match -nocase "*unconstrained*" $text]} {
        puts "check: every endpoint is constrained"
        return
    }
    if {![regexp {(\d+) unconstrained endpoint} $text -> count]} {
        error "constraints: unconstrained endpoints reported, count not read: [string range $text 0 200]"
    }
    set listed 0
    set faults {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} {
            continue
        }
        incr listed
        set allowed 0
        foreach pattern $open {
            if {[string match $pattern $pin]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend faults $pin
        }
    }
    if {$listed != $count} {
        error "constraints: $count unconstrained endpoints reported, $listed listed"
    }
    if {[llength $faults]} {
        error "constraints: [llength $faults] unconstrained endpoints: [join [lrange $faults 0 9] {, }]"
    }
    puts "check: every endpoint is constrained but $count open pins of the stage"
}

# Macro legality
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is in [$inst getOrient], not N or FN"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "check: [llength $boxes] macros legal"
}

# Supply connections
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins on no supply net: [join [lrange $open 0 9] {, }]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message] || $message == 0} {
            error "supplies: $net fails the grid check $message"
        }
    }
    puts "check: every supply pin reaches the grid"
}

# Limits on every net
# The test ports' case analysis is lifted for the repair, and the
# constraints are read again after it. repair_design skips nets held
# constant, and at the top the test nets kept edges of up to 2.9 ns.
proc repair_limits {} {
    foreach port [get_ports -quiet {scan_en test_mode scan_in*}] {
        unset_case_analysis $port
    }
    repair_design
    read_checked_sdc $::sdc_file
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}

# Nets behind the test ports
proc test_nets {} {
    set found {}
    set front {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name in {scan_en test_mode} || [string match scan_in* $name]} {
            if {[$bterm getNet] ne "NULL"} {
                lappend front [$bterm getNet]
            }
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $found [$net getName]]} {
                continue
            }
            dict set found [$net getName] $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Test nets repaired alone
proc repair_test_nets {} {
    set nets [test_nets]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "repair: [dict size $nets] test nets, [llength $held] nets held"
    repair_limits
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Regions
# The unit regions are removed after global placement. The legalizer keeps
# cells of no group out of a region, and the tree and repair cells join no
# group, so they were pushed 20 to 35 um away from the units they serve.
proc drop_regions {} {
    set block [ord::get_db_block]
    set dropped 0
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr dropped
    }
    puts "regions: $dropped removed after global placement"
    return $dropped
}
