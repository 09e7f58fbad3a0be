# ============================================================================
# settings.tcl  Kit and library settings shared by both levels
# ============================================================================

# Kit
set platform_dir         $::env(FLOW_HOME)/platforms/asap7
set tech_lef             $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script            $platform_dir/setRC.tcl
set track_script         $platform_dir/openRoad/make_tracks.tcl
set site                 asap7sc7p5t
set row_height           0.270
set site_width           0.054

# Standard cells in every threshold flavour that synthesis may pick
set cell_lefs            {}
foreach flavour {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Timing corner of this session: SS for placement, one corner per abstract
set corner               [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set cell_libs            {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend cell_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    }
}

# Cells the repair steps must not add
set dont_use             {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHL* DLL*}

# Physical cells
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25
set lockup_master        DLLx1_ASAP7_75t_R
set tree_buffer          BUFx4_ASAP7_75t_R

# Signal pins
set pin_layer(south)     M5
set pin_layer(north)     M5
set pin_layer(west)      M4
set pin_layer(east)      M4
set pin_depth            0.300
