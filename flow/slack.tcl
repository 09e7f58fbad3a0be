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

# Extracted wires, then the constraints again
read_spef $results/final_$corner.spef
read_checked_sdc $sdc_file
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
foreach port $padded {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "slack: no hold or removal check from [get_full_name $port]"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend lines [format "%-5s %-3s %-10s %8.1f ps %s" $mode $corner port_hold $slack [get_full_name $port]]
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
