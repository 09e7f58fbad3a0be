# ============================================================================
# abstract.tcl  LEF and Liberty view of the routed partition at one corner
# ============================================================================

# Constraints without drivers
# The view is timed from a copy of the constraints without set_driving_cell,
# because the model would otherwise count the port driver into every arc.
set results $::env(FLOW_RESULTS)
set sdc_source $::env(FLOW_SDC)
file mkdir $results/abstract
set copy $results/abstract/[file rootname [file tail $sdc_source]].no_driver.sdc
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
write_timing_model -library_name ${design}_$corner $results/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
