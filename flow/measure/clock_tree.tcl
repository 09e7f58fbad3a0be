# ============================================================================
# clock_tree.tcl  Insertion delay and skew of each clock over its sinks
# ============================================================================

source flow/measure/load.tcl

if {$measure_clocks ne "propagated"} {
    error "measure: tree figures need propagated clocks, not $measure_clocks"
}

# Limits: clock pattern, insertion and skew in ps, or - for figures alone
# The functional mode at the slow corner gives the figures their plain
# names, and every other session's names start with its mode and corner.
set limits $::env(MEASURE_TREE_LIMITS)
set prefix [expr {$measure_mode eq "func" && $corner eq "SS" ? "" : "${measure_mode}_${corner}_"}]
set lines {}
set faults {}

# Clock sinks
# Memory pins are taken by their clocks rather than as register clocks,
# because a memory's write clock has checks but no arc to an output. Clock
# gates are nodes of the tree and are left out.
set sinks {}
foreach cell [all_registers -cells] {
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set memory [get_property $cell is_memory]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {$memory ? ![get_property $pin is_clock] : ![get_property $pin is_register_clock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_name $clock] $pin
        }
    }
}

foreach {pattern insertion_limit skew_limit} $limits {
    set clocks [lsort [lmap clock [get_clocks -quiet $pattern] {get_name $clock}]]
    if {![llength $clocks]} {
        lappend faults "FAIL no clock matches $pattern"
        continue
    }
    foreach clock $clocks {
        if {![dict exists $sinks $clock]} {
            lappend faults "FAIL $clock reaches no sink"
            continue
        }
        set pins [dict get $sinks $clock]

        # Tree cells
        # An inverter in the tree fails the clock, because the figures take
        # each sink's rising arrival as its insertion from the rising edge
        set inverters {}
        foreach cell [get_fanin -to $pins -flat -only_cells] {
            if {[get_full_name $cell] ne "" && [get_property $cell is_inverter]} {
                lappend inverters [get_full_name $cell]
            }
        }
        if {[llength $inverters]} {
            lappend faults "FAIL $clock passes [llength $inverters] inverters: [join [lrange $inverters 0 4] {, }]"
        }

        # Rising arrival at each sink
        set arrivals {}
        set registers {}
        set memories {}
        foreach pin $pins {
            set rise [get_property $pin arrival_max_rise]
            lappend arrivals [list $rise [get_full_name $pin]]
            if {[get_property [get_cells -of_objects $pin] is_memory]} {
                lappend memories $rise
            } else {
                lappend registers $rise
            }
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set insertion $latest
        set skew [expr {$latest - $earliest}]
        puts [format "%s: earliest %.1f ps at %s, latest %.1f ps at %s" $clock $earliest $earliest_pin $latest $latest_pin]

        set name $prefix$clock
        lappend lines [format "FIGURE %-44s %d" ${name}_sinks [llength $pins]] \
            [figure ${name}_insertion_ps $insertion] [figure ${name}_skew_ps $skew]
        if {[llength $registers]} {
            set register_skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
            lappend lines [figure ${name}_register_skew_ps $register_skew]
        }

        # Memory taps
        # Memory pins are tapped early on purpose, so their mean lead on the
        # registers is given too
        if {[llength $memories] && [llength $registers]} {
            set early [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] \
                - [tcl::mathop::+ {*}$memories] / [llength $memories]}]
            lappend lines [format "FIGURE %-44s %d" ${name}_memory_pins [llength $memories]] \
                [figure ${name}_memory_early_ps $early]
        }

        # Against the limits
        if {$insertion_limit eq "-"} {
            continue
        }
        if {$insertion > $insertion_limit} {
            lappend faults [format "FAIL %s insertion %.1f ps over %.1f ps, at %s" $clock $insertion $insertion_limit $latest_pin]
        }
        if {$skew > $skew_limit} {
            lappend faults [format "FAIL %s skew %.1f ps over %.1f ps, %s to %s" $clock $skew $skew_limit $earliest_pin $latest_pin]
        }
    }
}

write_results [concat $lines $faults]
