# ============================================================================
# slack.tcl  Routed level's timing at one mode and corner
# ============================================================================

# One corner a session, as the sign-off timer reads it
set mode $::env(FLOW_MODE)
if {$mode eq "shift"} {
    set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
}
set ::env(FLOW_FROM) final
source flow/load.tcl

# Extracted wires, then the constraints again. FLOW_SLACK_ORDER=release_1.0
# leaves out the second reading, as the ECO stages of release 1.0 did, whose
# port budgets then count from registers chosen without the extracted wires;
# the run record's table of the budgets before and after uses it.
read_spef $results/final_$corner.spef
set slack_order [expr {[info exists ::env(FLOW_SLACK_ORDER)] ? $::env(FLOW_SLACK_ORDER) : "extracted"}]
if {$slack_order eq "extracted"} {
    read_checked_sdc $sdc_file
} elseif {$slack_order ne "release_1.0"} {
    error "slack: unknown FLOW_SLACK_ORDER $slack_order"
}
set_propagated_clock [all_clocks]

# Test inputs padded by the shift pass, timed in the shift mode
set padded_patterns [expr {[info exists shift_padded_ports] ? $shift_padded_ports : {scan_in*}}]
set padded {}
if {$mode eq "shift"} {
    foreach pattern $padded_patterns {
        lappend padded {*}[get_ports $pattern]
    }
}

# Worst slack of each check
set lines [list [format "%-5s %-3s %-10s %8.1f ps" $mode $corner setup [worst_slack -max]] \
               [format "%-5s %-3s %-10s %8.1f ps" $mode $corner hold [worst_slack -min]]]
# A port that only enters a hardened partition has its check in the
# partition's own run, and is listed as having none at this level
set checked 0
foreach port $padded {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend lines [format "%-5s %-3s %-10s %s" $mode $corner port_none [get_full_name $port]]
        continue
    }
    incr checked
    set slack [get_property [lindex $paths 0] slack]
    lappend lines [format "%-5s %-3s %-10s %8.1f ps %s" $mode $corner port_hold $slack [get_full_name $port]]
}
if {[llength $padded] && !$checked} {
    error "slack: no hold or removal check from any padded input"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set words [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $words -reference_pin]
        if {$at >= 0} {
            lappend lines [format "%-5s %-3s %-10s %s %s" $mode $corner reference [get_name $clock] \
                               [get_full_name [lindex $words [expr {$at + 1}]]]]
        }
    }
}

set handle [open $::env(FLOW_SLACK_OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
