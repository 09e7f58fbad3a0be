# ============================================================================
# settings.tcl  Floorplan and placement settings of mhfe_host
# ============================================================================

set design               mhfe_host
set pin_file             pins/mhfe_host.pins

# Die outline
# At 53% utilization the 4,650 um2 of cells from the first full synthesis
# and the 3,464 um2 of macros ask for 15,310 um2 of core. The core is
# 124.2 um wide for the macro row and the south pin field, and 457 rows tall.
set die_width            126.360
set die_height           125.550
set core_margin_x        1.080
set core_margin_y        1.080

# Routing layers
set min_layer            M2
set max_layer            M6
set min_clock_layer      M4
set supply_pin_layer     M6

# Pin fields in um
set pin_field(host)      {2.000 124.360}
set pin_field(core)      {2.000 124.360}

# Macro masters
set desc_master          fakeram_256x128
set tx_master            fakeregfile_128x64
set rx_master            fakeregfile_64x64
set sram_row_bottom      71.010
# Macros that stand back to back keep this gap, or the obstructions of
# their lower metals break the spacing rules
set macro_back_gap       0.200

# Macro keep-outs
# In front of each pin edge the cell density is held to pin_density over
# pin_keepout, to leave room for the hold buffers that the macros' 50 ps
# hold asks for at every corner
set macro_halo           1.000
set pin_keepout          3.000
set pin_density          50

# Open endpoints
set open_endpoints       {}

# Placement density
set place_density        0.62

# Scan chains
set scan_chains          8
set scan_exclude         {*first_stage*}

# Macro views
set macro_lefs           {}
set macro_libs           {}
foreach master [list $desc_master $tx_master $rx_master] {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# The sign-off timer also reads the top's memories, which the partition's
# bench builds, so every session reads them too
set unused_macro_libs    [list $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]
