# ============================================================================
# load.tcl  Reads settings, libraries and the previous stage
# ============================================================================

source flow/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/checks.tcl

set results   $::env(FLOW_RESULTS)
set netlist   $::env(FLOW_NETLIST)
set sdc_file  $::env(FLOW_SDC)

# Libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

# Design
if {[info exists ::env(FLOW_FROM)]} {
    read_db $results/$::env(FLOW_FROM).odb
    read_checked_sdc $sdc_file
    source $rc_script
}
