# ============================================================================
# load.tcl  Reads settings, libraries and the previous stage
# ============================================================================

source flow/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/checks.tcl

set results   $::env(FLOW_RESULTS)
set netlist   $::env(FLOW_NETLIST)
set sdc_file  $::env(FLOW_SDC)

# Libraries that no cell of the level uses
if {![info exists unused_macro_libs]} {
    set unused_macro_libs {}
}

# LEF views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# Liberty views by corner
# The memories' typical view stands in at every corner
if {[info exists ::env(FLOW_CORNERS)]} {
    define_corners {*}$repair_corners
    foreach view_corner $repair_corners {
        # Block view of this corner
        set corner_macro_libs [string map [list _${corner}.lib _${view_corner}.lib] $macro_libs]
        foreach lib [concat [corner_libs $view_corner] $corner_macro_libs $unused_macro_libs] {
            read_liberty -corner $view_corner $lib
        }
    }
} else {
    foreach lib [concat $cell_libs $macro_libs $unused_macro_libs] {
        read_liberty $lib
    }
}

# Stage database
if {[info exists ::env(FLOW_FROM)]} {
    read_db $results/$::env(FLOW_FROM).odb
    # Stages behind the tree set clock_tree_built, so that the constraints
    # count the port delays from the mean arrival at the port registers
    if {[regexp {^(1[0-9]|final|eco_)} $::env(FLOW_FROM)]} {
        set ::clock_tree_built 1
    }

    # Constraints and wire RC
    read_checked_sdc $sdc_file
    source $rc_script
    if {[info exists ::clock_tree_built]} {
        set_wire_rc -clock -layer M5
        set_propagated_clock [all_clocks]
    }
}
