# ============================================================================
# final.tcl  Extraction, final views and timing of the routed level
# ============================================================================

if {![info exists ::env(FLOW_FROM)]} {
    set ::env(FLOW_FROM) 15_eco_shift
}
set ::env(FLOW_CORNERS) 1
source flow/load.tcl

# Extraction
# Every corner takes the same parasitics, since the kit has one set of
# extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final_SS.spef
foreach view_corner $repair_corners {
    if {$view_corner ne "SS"} {
        file copy -force $results/final_SS.spef $results/final_$view_corner.spef
    }
    read_spef -corner $view_corner $results/final_$view_corner.spef
}

# Port budgets on the extracted wires
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Routed views
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# Timing on the extracted wires
set lines {}
foreach view_corner $repair_corners {
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack -$delay -corner $view_corner]
        lappend lines [format "%-3s %-6s %8.1f ps" $view_corner $check $slack]
    }
}
set handle [open $results/final_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# Timing reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $results/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/final_timing.rpt
report_clock_skew -digits 1 >> $results/final_timing.rpt
