# ============================================================================
# views.tcl  Hand-off timing views and constraints of one level
# ============================================================================

# View, mode and folder
# FLOW_MODE shift names the Liberty view DESIGN_shift_CORNER.lib, which
# must be timed with the shift constraints
set view    $::env(FLOW_VIEW)
set view_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {$view eq "liberty" && ($view_mode ni {func shift}
    || ($view_mode eq "shift") != [regexp {\.shift\.} [file tail $::env(FLOW_SDC)]])} {
    error "views: a $view_mode view with the constraints $::env(FLOW_SDC)"
}
set view_tag [expr {$view_mode eq "func" ? "" : "${view_mode}_"}]
set views   $::env(FLOW_VIEWS)
set spef    $::env(FLOW_SPEF)
file mkdir $views

# Routed layout with its trees
set ::clock_tree_built 1
if {![info exists ::env(FLOW_FROM)]} {
    set ::env(FLOW_FROM) final
}

# ----------------------------------------------------------------------------
# Liberty: constraints without set_driving_cell
# ----------------------------------------------------------------------------

# The model would otherwise count the port driver into every arc. Each
# corner's session has its own copy, because the sessions run side by side.
if {$view eq "liberty"} {
    set sdc_source $::env(FLOW_SDC)
    file mkdir $views/logs
    set copy $views/logs/[file rootname [file tail $sdc_source]].no_driver_$::env(FLOW_CORNER).sdc
    set input  [open $sdc_source]
    set output [open $copy w]
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $output $line
        }
    }
    close $input
    close $output
    set ::env(FLOW_SDC) $copy
}

source flow/load.tcl

# Propagated clocks
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

read_spef $spef
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "views: annotation report not read: [string range $annotation 0 200]"
}

# A driver whose net reaches nothing else has no wire to extract
set listed 0
set open {}
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr listed
    if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        set net [get_nets -quiet -of_objects [get_ports $name]]
    }
    set reached 0
    if {[llength $net] && $net ne "NULL"} {
        set reached [expr {[llength [get_pins -quiet -of_objects $net]]
                           + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$reached > 0} {
        lappend missing $name
    } else {
        lappend open $name
    }
}
if {$listed != $unannotated + $partial} {
    error "views: [expr {$unannotated + $partial}] drivers without full parasitics reported, $listed listed"
}
if {[llength $missing]} {
    error "views: $spef has no parasitics for [llength $missing] drivers: [join [lrange $missing 0 9] {, }]"
}
puts "views: every connected driver annotated from $spef, [llength $open] drive nothing"

# ----------------------------------------------------------------------------
# Liberty and abstract
# ----------------------------------------------------------------------------

if {$view eq "liberty"} {
    set library $views/${design}_${view_tag}$corner.lib
    write_timing_model -library_name ${design}_${view_tag}$corner $library.partial
    set input [open $library.partial]
    set text [read $input]
    close $input
    if {![regexp "cell *\\(\"?$design\"?\\)" $text]} {
        error "views: $library.partial holds no cell $design"
    }
    file rename -force $library.partial $library
    puts "views: $library"

    if {[info exists ::env(FLOW_ABSTRACT)]} {
        set abstract $views/$design.lef
        write_abstract_lef -bloat_occupied_layers $abstract.partial
        set input [open $abstract.partial]
        set text [read $input]
        close $input
        if {![regexp "MACRO $design\\M" $text]} {
            error "views: $abstract.partial holds no macro $design"
        }
        file rename -force $abstract.partial $abstract
        puts "views: $abstract"
    }
}

# ----------------------------------------------------------------------------
# Constraints with their reference registers written out
# ----------------------------------------------------------------------------

# The constraints take each port budget from the register nearest the mean
# clock arrival, through the sign-off helper that they source. The copy
# defines at_mean_arrival itself, from the registers chosen here on the
# routed layout, so that it sources nothing.
if {$view eq "constraints"} {
    set reference {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[$clock is_virtual]} {
            continue
        }
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            continue
        }
        set pin [get_full_name [lindex $words $at+1]]
        if {[llength [get_pins $pin]] != 1} {
            error "views: reference register $pin of $name is not found again by its name"
        }
        lappend reference $name $pin
    }
    if {![llength $reference]} {
        error "views: no clock of $sdc_file reaches a register"
    }

    # Copy with the helper replaced
    set source_sdc $::env(FLOW_SDC)
    set resolved $views/[file tail $source_sdc]
    set input  [open $source_sdc]
    set lines  [split [string trimright [read $input] "\n"] "\n"]
    close $input
    set output [open $resolved.partial w]
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
            if {[file tail $sourced] ne "sdc.tcl" || $replaced} {
                error "views: $source_sdc sources $sourced, which the copy cannot resolve"
            }
            puts $output "# Registers nearest the mean clock arrival of the routed layout, at the"
            puts $output "# $corner corner, written by flow/views.tcl in place of the helper"
            puts $output "proc at_mean_arrival {clock} {"
            puts $output "    set reference {"
            foreach {name pin} $reference {
                puts $output [format "        %-14s %s" $name [list $pin]]
            }
            puts $output "    }"
            puts $output "    if {!\[dict exists \$reference \$clock\]} {"
            puts $output "        return \[list -clock \$clock\]"
            puts $output "    }"
            puts $output "    list -clock \$clock -reference_pin \[get_pins \[dict get \$reference \$clock\]\]"
            puts $output "}"
            incr replaced
            continue
        }
        puts $output $line
    }
    close $output
    file rename -force $resolved.partial $resolved
    puts "views: $resolved with [expr {[llength $reference] / 2}] reference registers"
}
