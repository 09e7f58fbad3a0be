# ============================================================================
# report.tcl  Placed timing, area and utilization at the session's corner
# ============================================================================

if {![info exists ::env(FLOW_FROM)]} {
    set ::env(FLOW_FROM) 9_placed
}
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# The placed stage keeps its report's old name, which the flow's targets use
set report_name [expr {$::env(FLOW_FROM) eq "9_placed" ? "placed" : $::env(FLOW_FROM)}]
set report $results/${report_name}_timing_$corner.rpt
estimate_parasitics -placement

# Cell and macro area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Slack by group
set lines {}
lappend lines [format "design      %s" $design]
lappend lines [format "corner      %s" $corner]
lappend lines [format "cells       %d" $cells]
lappend lines [format "cell area   %.1f um2" $cell_area]
lappend lines [format "macro area  %.1f um2" $macro_area]
lappend lines [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
# Paths under set_max_delay and to asynchronous pins form groups of their own
set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {{path delay} asynchronous}]
foreach group $groups {
    set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    lappend lines [format "%-12s WNS %s ps  TNS %.1f ps  failing %d" $group $wns $tns [llength $paths]]
}

# Worst hold
set holds [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
set worst [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
lappend lines [format "%-12s WNS %s ps  failing %d" hold $wns [llength $holds]]

# Failing paths by unit pair
lappend lines "" [format "%-10s %-44s %6s %9s" group "from unit -> to unit" paths worst]
foreach group $groups {
    set units {}
    foreach path [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set ends {}
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [string map {\\ {}} [get_full_name $end]]
            if {[regexp {[./]} $name]} {
                regsub {^([^./]+(\[[0-9]+\])?)[./].*$} $name {\1} unit
            } else {
                regsub {\[[0-9]+\]$} $name {} unit
            }
            lappend ends $unit
        }
        dict lappend units [join $ends " -> "] [get_property $path slack]
    }
    dict for {pair slacks} $units {
        lappend lines [format "%-10s %-44s %6d %9.1f" $group $pair [llength $slacks] \
            [tcl::mathfunc::min {*}$slacks]]
    }
}

# Summary file
set handle [open $results/${report_name}_summary_$corner.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# Worst paths of each clock
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
