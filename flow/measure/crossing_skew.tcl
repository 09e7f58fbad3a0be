# ============================================================================
# crossing_skew.tcl  Datapath delay and bit-to-bit skew of crossing buses
# ============================================================================

source flow/measure/load.tcl
source $::env(MEASURE_BUSES)

set delay_limit $::env(MEASURE_DELAY_LIMIT_PS)
set skew_limit  $::env(MEASURE_SKEW_LIMIT_PS)
set lines {}
set faults {}

# Registers by name
# The bit index and the suffix that synthesis adds are taken off a
# register's name to find its bus
set registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    dict lappend registers $name $cell
}

# Register clock pin
proc clock_pin_of {cell} {
    set found [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $found] != 1} {
        error "measure: [get_full_name $cell] has [llength $found] register clock pins"
    }
    return [lindex $found 0]
}

# Buses of each copy
# A flat top holds the partition's buses once for each of its copies
set scopes [expr {[llength $partitions] ? [lmap instance $partitions {string cat $instance /}] : {{}}}]
set instances {}
foreach bus $crossing_buses {
    lassign $bus name scope members
    if {$scope eq "partition" && $measure_design eq "mhfe_top"} {
        foreach prefix $scopes {
            lappend instances [list $prefix$name [lmap member $members {list $prefix[lindex $member 0] [lindex $member 1]}]]
        }
    } else {
        lappend instances [list $name $members]
    }
}

foreach bus $instances {
    lassign $bus name members
    set label [string map {/ .} $name]

    # Bits of the bus
    set bits {}
    foreach member $members {
        lassign $member pattern kind
        if {![dict exists $registers $pattern]} {
            lappend faults "FAIL bus $name: $pattern matches no register"
            continue
        }
        foreach cell [dict get $registers $pattern] {
            lappend bits [list $cell $kind]
        }
    }
    if {![llength $bits]} {
        continue
    }

    # Crossing path of each bit
    # The crossings are bounded by set_max_delay -ignore_clock_latency, so a
    # path's arrival counts from its launch clock pin and is the datapath
    # delay. The synchronizer wrapper names its capture register first_stage.
    set delays {}
    set arrivals {}
    set launch_clocks {}
    foreach bit $bits {
        lassign $bit cell kind
        set bit_name [get_full_name $cell]
        set pin [clock_pin_of $cell]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            lappend faults "FAIL bus $name: $bit_name is clocked by [llength $clocks] clocks"
            continue
        }
        set launch_clock [lindex $clocks 0]
        if {$launch_clock ni $launch_clocks} {
            lappend launch_clocks $launch_clock
        }
        set worst ""
        foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set capture [get_property $path endpoint_clock]
            if {$capture eq "" || [get_name $capture] eq $launch_clock} {
                continue
            }
            set endpoint [get_full_name [get_property $path endpoint]]
            if {$kind eq "synchronized" && ![string match *.first_stage* $endpoint]} {
                lappend faults "FAIL bus $name: $bit_name reaches $endpoint of [get_name $capture] without a synchronizer"
            }
            set delay [get_property $path arrival]
            if {$worst eq "" || $delay > $worst} {
                set worst $delay
            }
        }
        if {$worst eq ""} {
            lappend faults "FAIL bus $name: $bit_name reaches no register of another clock"
            continue
        }
        lappend delays $worst
        set launch [expr {$measure_clocks eq "ideal" ? 0.0 : [get_property $pin arrival_max_rise]}]
        lappend arrivals [list [expr {$launch + $worst}] $bit_name]
    }
    if {[llength $launch_clocks] > 1} {
        lappend faults "FAIL bus $name: launched by [join $launch_clocks {, }]"
    }
    if {![llength $delays]} {
        continue
    }

    # Bus figures
    # Skew is the spread of launch clock arrival plus datapath delay
    set longest  [tcl::mathfunc::max {*}$delays]
    set shortest [tcl::mathfunc::min {*}$delays]
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_bit
    lassign [lindex $arrivals end] latest latest_bit
    set skew [expr {$latest - $earliest}]
    puts [format "%s: earliest %.1f ps from %s, latest %.1f ps from %s" $name $earliest $earliest_bit $latest $latest_bit]
    lappend lines [format "FIGURE %-44s %d" ${label}_bits [llength $delays]] \
        [figure ${label}_max_delay_ps $longest] [figure ${label}_min_delay_ps $shortest] \
        [figure ${label}_skew_ps $skew]
    if {$longest > $delay_limit} {
        lappend faults [format "FAIL bus %s: datapath %.1f ps over %.1f ps" $name $longest $delay_limit]
    }
    if {$skew > $skew_limit} {
        lappend faults [format "FAIL bus %s: skew %.1f ps over %.1f ps" $name $skew $skew_limit]
    }
}

# Crossings outside the list
# Every register of one clock that reaches a synchronizer of another must
# belong to a bus, so a bit renamed or a crossing left out of the list fails
set listed {}
foreach bus $instances {
    foreach member [lindex $bus 1] {
        set pattern [lindex $member 0]
        if {[dict exists $registers $pattern]} {
            foreach cell [dict get $registers $pattern] {
                dict set listed [get_full_name $cell] 1
            }
        }
    }
}
set unlisted {}
dict for {name cells} $registers {
    if {![string match *.first_stage $name]} {
        continue
    }
    foreach cell $cells {
        set capture [lmap clock [get_property [clock_pin_of $cell] clocks] {get_name $clock}]
        set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
                continue
            }
            set source [get_full_name [get_cells -of_objects $start]]
            set launch [lmap clock [get_property $start clocks] {get_name $clock}]
            if {$launch ne $capture && ![dict exists $listed $source] && $source ni $unlisted} {
                lappend unlisted $source
            }
        }
    }
}
if {[llength $unlisted]} {
    lappend faults "FAIL [llength $unlisted] registers reach a synchronizer of another clock on no listed bus: [join [lrange [lsort $unlisted] 0 19] {, }]"
}

write_results [concat $lines $faults]
