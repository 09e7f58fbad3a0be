# ============================================================================
# flat_timing.tcl  Setup and hold by path group across the hierarchy
# ============================================================================

source flow/measure/load.tcl

# Setup at the slow corner only, hold at every corner
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set floor  $::env(MEASURE_SLACK_FLOOR_PS)
set lines {}
set faults {}

# Slack of every path group
# Paths under set_max_delay and to asynchronous pins form groups of their
# own beside the clocks
set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {{path delay} asynchronous}]
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach group $groups {
        set worst [find_timing_paths -path_group [list $group] -path_delay $side -sort_by_slack -group_path_count 1]
        if {![llength $worst]} {
            if {$group ni {{path delay} asynchronous}} {
                lappend faults "FAIL $measure_mode $corner $check: clock $group times no path"
            }
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_group [list $group] -path_delay $side -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set name ${measure_mode}_${corner}_${check}_[string map {" " _} $group]
        lappend lines [figure ${name}_wns_ps $wns] [figure ${name}_tns_ps $tns] \
            [format "FIGURE %-44s %d" ${name}_failing [llength $failing]]
        if {$wns < $floor} {
            lappend faults [format "FAIL %s %s %s %s: WNS %.1f ps under %.1f ps, %d endpoints below 0" \
                $measure_mode $corner $check $group $wns $floor [llength $failing]]
        }
    }
}

# Annotation
# An extracted net without parasitics would be timed as a bare pin load
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "measure: parasitic annotation not read: [string range $annotation 0 200]"
}
lappend lines [format "FIGURE %-44s %d" ${measure_mode}_${corner}_unannotated_drivers $unannotated]

# Worst paths for the log
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

write_results [concat $lines $faults]
