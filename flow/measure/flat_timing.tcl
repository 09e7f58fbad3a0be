# ============================================================================
# flat_timing.tcl  Setup and hold by path group across the hierarchy
# ============================================================================

source flow/measure/load.tcl

set lines {}
set faults {}

proc count_figure {name value} {
    format "FIGURE %-44s %d" $name $value
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A loaded driver without parasitics fails the run before any path is
# timed, because it would be timed as a bare pin load. Unloaded and tie cell
# outputs have no wire to extract, and are counted and listed beside the result.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
        $annotation -> unannotated unannotated_list partial partial_list]} {
    error "measure: parasitic annotation not read: [string range $annotation 0 200]"
}
set drivers [regexp -all -inline -line {^ \S+$} $unannotated_list]
set partial_drivers [regexp -all -inline -line {^ \S+$} $partial_list]
if {[llength $drivers] != $unannotated || [llength $partial_drivers] != $partial} {
    error "measure: $unannotated unannotated and $partial partially annotated drivers reported,\
        [llength $drivers] and [llength $partial_drivers] listed"
}

# Drivers by kind
set unloaded {}
set constant {}
set loaded {}
set kinds {}
foreach name $drivers {
    set name [string trim $name]
    if {[string first / $name] >= 0} {
        set object [get_pins $name]
        set pin $object
    } else {
        set object [get_ports $name]
        set pin [sta::get_port_pin $object]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
            incr loads
        }
    }
    $connected finish
    set net [get_nets -quiet -of_objects $object]
    set net [expr {[llength $net] && $net ne "NULL" ? [get_full_name $net] : "no net"}]
    set port [$pin liberty_port]
    set function [expr {$port ne "NULL" ? [get_property $port function] : ""}]
    set cell port
    if {$port ne "NULL"} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]/[regsub {\[\d+\]$} [get_name $port] {[*]}]
    }
    if {$loads == 0} {
        set kind unloaded
        lappend unloaded "$name ($net)"
    } elseif {$function in {0 1}} {
        set kind constant
        lappend constant "$name ($net)"
    } else {
        set kind loaded
        lappend loaded "$name ($net, $loads loads)"
    }
    dict incr kinds "$kind $cell"
}
foreach name $partial_drivers {
    lappend loaded "[string trim $name] (partly annotated)"
}

# Partition edges
# The timer joins a net across a partition's edge from both files, and
# counts its driver annotated when either part is missing. Each part that
# reaches a cell or port must therefore name the partition's port or pin
# among its own file's connections.
proc spef_connections {file pattern} {
    set map {}
    set names {}
    set source [open |[list grep -E "^\\*\[0-9\]+ |$pattern" $file]]
    while {[gets $source line] >= 0} {
        regexp {^(\S+) (\S+)} $line -> key name
        if {[regexp {^\*\d+$} $key]} {
            dict set map $key $name
            continue
        }
        set parts [split $name :]
        set first [lindex $parts 0]
        if {[dict exists $map $first]} {
            lset parts 0 [dict get $map $first]
        }
        dict set names [string map {\\ {}} [join $parts :]] 1
    }
    close $source
    return $names
}
set host_ports [spef_connections $::env(MEASURE_HOST_SPEF) {^\*P }]
set top_pins   [spef_connections $::env(MEASURE_TOP_SPEF) {^\*I .* \*D mhfe_host$}]
set edges {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set inside 0
        set outside 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_hierarchical]} {
                continue
            }
            if {[string match $instance/* [get_full_name $other]]} {
                incr inside
            } else {
                incr outside
            }
        }
        $connected finish
        set port [get_name $pin]
        if {$inside && ![dict exists $host_ports $port]} {
            lappend edges "[get_full_name $pin] (inside)"
        }
        if {$outside && ![dict exists $top_pins $instance:$port]} {
            lappend edges "[get_full_name $pin] (outside)"
        }
    }
}

# The list beside the result
set listing [file rootname $::env(MEASURE_OUT)]_unannotated.txt
set handle [open $listing w]
foreach kind {loaded edges constant unloaded} {
    foreach driver [set $kind] {
        puts $handle "$kind $driver"
    }
}
close $handle
foreach {kind number} [lsort -stride 2 -index 0 $kinds] {
    puts [format "measure: %-9s %-30s %6d" {*}$kind $number]
}
puts "measure: unannotated drivers and edge nets listed in $listing"

# Annotation figures
set prefix ${measure_mode}_${corner}
lappend lines [count_figure ${prefix}_unannotated_drivers $unannotated] \
    [count_figure ${prefix}_unannotated_unloaded [llength $unloaded]] \
    [count_figure ${prefix}_unannotated_constant [llength $constant]] \
    [count_figure ${prefix}_unannotated_loaded [expr {[llength $loaded] - $partial}]] \
    [count_figure ${prefix}_partially_annotated $partial] \
    [count_figure ${prefix}_unannotated_edge_nets [llength $edges]]
if {[llength $loaded] || [llength $edges]} {
    set annotation_faults {}
    if {[llength $loaded]} {
        lappend annotation_faults [format "FAIL %s %s annotation: %d loaded drivers have no parasitics, first %s" \
            $measure_mode $corner [llength $loaded] [join [lrange $loaded 0 4] {, }]]
    }
    if {[llength $edges]} {
        lappend annotation_faults [format "FAIL %s %s annotation: %d partition edge nets have no parasitics, first %s" \
            $measure_mode $corner [llength $edges] [join [lrange $edges 0 4] {, }]]
    }
    write_results [concat $lines $annotation_faults]
    error "measure: [llength $loaded] loaded drivers and [llength $edges] edge nets have no parasitics, listed in $listing"
}

# ----------------------------------------------------------------------------
# Slack of every path group
# ----------------------------------------------------------------------------

# Setup and hold by corner
# Paths under set_max_delay and to asynchronous pins form groups of their
# own beside the clocks
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set floor  $::env(MEASURE_SLACK_FLOOR_PS)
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
        set name ${prefix}_${check}_[string map {" " _} $group]
        lappend lines [figure ${name}_wns_ps $wns] [figure ${name}_tns_ps $tns] \
            [count_figure ${name}_failing [llength $failing]]
        if {$wns < $floor} {
            lappend faults [format "FAIL %s %s %s %s: WNS %.1f ps under %.1f ps, %d endpoints below 0" \
                $measure_mode $corner $check $group $wns $floor [llength $failing]]
        }
    }
}

# Worst paths for the log
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

write_results [concat $lines $faults]
