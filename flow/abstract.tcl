# ============================================================================
# abstract.tcl  LEF and Liberty view of the routed partition at one corner
# ============================================================================

# Mode
# FLOW_MODE names the constraints that the view is timed with: func (the
# default) writes DESIGN_CORNER.lib and, at SS, the LEF; shift writes
# DESIGN_shift_CORNER.lib from the shift constraints, where scan_en and
# test_mode are 1, so that the scan inputs keep their setup and hold checks
# and the resets are plain inputs.
set view_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
switch -- $view_mode {
    func    { set sdc_source $::env(FLOW_SDC) }
    shift   { set sdc_source $::env(FLOW_SHIFT_SDC) }
    default { error "abstract: unknown mode $view_mode" }
}
set view_tag [expr {$view_mode eq "func" ? "" : "${view_mode}_"}]

# Constraints without drivers
# The view is timed from a copy of the constraints without set_driving_cell,
# because the model would otherwise count the port driver into every arc.
# Each mode and corner has its own copy, because the sessions run side by side.
set results $::env(FLOW_RESULTS)
file mkdir $results/abstract
set copy $results/abstract/[file rootname [file tail $sdc_source]].no_driver_$::env(FLOW_CORNER).sdc
set input  [open $sdc_source]
set output [open $copy w]
foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::env(FLOW_SDC)  $copy
set ::env(FLOW_FROM) final
source flow/load.tcl
read_spef $results/final_$corner.spef

# Timing model and abstract
set library $results/abstract/${design}_${view_tag}$corner.lib
write_timing_model -library_name ${design}_${view_tag}$corner $library.partial
file rename -force $library.partial $library
puts "abstract: $library"
if {$view_mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
