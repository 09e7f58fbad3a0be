# ============================================================================
# settings.tcl  Kit and library settings shared by both levels
# ============================================================================

# Kit files
set platform_dir         $::env(FLOW_HOME)/platforms/asap7
set tech_lef             $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script            $platform_dir/setRC.tcl
set track_script         $platform_dir/openRoad/make_tracks.tcl
set site                 asap7sc7p5t
set row_height           0.270
set site_width           0.054

# Standard cell views
set cell_lefs            {}
foreach flavour {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Session corner
set corner               [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# Cell libraries of a corner
# Each group's first issue is read, and the sequential cells from the
# run-time copies in FLOW_LIBERTY, the files that the sign-off timer loads.
# The kit's second issue of the RVT SIMPLE group at FF is left out.
proc corner_libs {corner} {
    if {![info exists ::env(FLOW_LIBERTY)]} {
        error "settings: FLOW_LIBERTY names no folder of sequential cell libraries"
    }
    set libs {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set pattern asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*
            if {$group eq "SEQ"} {
                set issues [lsort [glob -nocomplain $::env(FLOW_LIBERTY)/$pattern]]
            } else {
                set issues [lsort [glob -nocomplain $::platform_dir/lib/NLDM/$pattern]]
            }
            if {![llength $issues]} {
                error "settings: no $group $flavour library at $corner"
            }
            lappend libs [lindex $issues 0]
        }
    }
    return $libs
}
set cell_libs            [corner_libs $corner]

# Repair corners after the tree
set repair_corners       {SS TT FF}

# Cells barred from repair
set dont_use             {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHL* DLL*}

# Physical cells
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25
set lockup_master        DLLx1_ASAP7_75t_R
set tree_buffer          BUFx4_ASAP7_75t_R
set port_buffer          BUFx4_ASAP7_75t_R

# Signal pins
set pin_layer(south)     M5
set pin_layer(north)     M5
set pin_layer(west)      M4
set pin_layer(east)      M4
set pin_depth            0.300

# Clock trees
# The trees take LVT buffers, to keep the insertion short without adding
# to the SLVT share
set tree_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer     BUFx16f_ASAP7_75t_L
set tree_cluster_size    24
set tree_cluster_diameter 40
set tree_max_skew        40
set tree_max_slew        35
# Macro clock taps
# A memory is clocked memory_advance ahead of its registers, and a hardened
# block ahead by its own tree's latency
set memory_advance       30
set memory_tap_buffer    BUFx8_ASAP7_75t_L
set memory_tap_levels    2
set block_tap_buffer     BUFx16f_ASAP7_75t_L
set tap_reach            80

# Hold margin before routing
set hold_margin          12

# Repair on the extracted wires
# The routed repair keeps 5 ps in hand, because hold inside a partition
# reads a few ps worse in the top's flat timing than in its own
set routed_setup_margin  5
set routed_hold_margin   5

# Hold repair cells
# The xp delay cells pad hold at a fraction of a buffer chain's area, and
# are freed for hold repair alone. Setup and limit repair took them as slow
# buffers, 1,376 of them at the top in run 32.
set hold_cells           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global route
set route_adjustments    {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

# Fill cells
set filler_masters       {}
foreach flavour {R L SL} {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${filler}_ASAP7_75t_$flavour
    }
}
