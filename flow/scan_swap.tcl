# ============================================================================
# scan_swap.tcl  Replaces plain flip-flops by scan flip-flops
# ============================================================================

set ::env(FLOW_FROM) 5_pdn
source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan: $design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Exclusion patterns
proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Swap
# Each DFFHQN and DFFLQN becomes its scan twin, which keeps D, CLK, QN and
# their polarity and adds SE and SI. SI stays open until the chains are
# stitched, and flops with an asynchronous clear have no twin.
set swapped 0
set grouped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[excluded $name $scan_exclude]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin of $master"
    }
    set box [$inst getBBox]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    # The scan flop takes the plain one's place in its placement group, so
    # that a unit held to a box keeps its flip-flops there too
    set group [$inst getGroup]
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
        $group addInst $scan
        incr grouped
    }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

# Supplies and summary
global_connect
puts "scan: $swapped flip-flops swapped, $grouped of them in placement groups, [llength $kept] kept out of the chains"
foreach name $kept {
    puts "scan: kept $name"
}

# Stage results
write_db  $results/6_scan.odb
write_def $results/6_scan.def
