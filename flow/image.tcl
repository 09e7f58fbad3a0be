# ============================================================================
# image.tcl  Layout picture of a saved stage
# ============================================================================

source flow/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

# Layout views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supply wires and pins are taken out of this session's copy, unless
# FLOW_IMAGE_SUPPLY is set, because they hide the cells
if {![info exists ::env(FLOW_IMAGE_SUPPLY)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            foreach wire [$net getSWires] {
                odb::dbSWire_destroy $wire
            }
            foreach bterm [$net getBTerms] {
                foreach shape [$bterm getBPins] {
                    odb::dbBPin_destroy $shape
                }
            }
        }
    }
}

# Layout picture
save_image -width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}] $::env(FLOW_IMAGE)
