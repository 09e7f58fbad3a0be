# ============================================================================
# settings.tcl  Floorplan and placement settings of mhfe_host
# ============================================================================

set design               mhfe_host
set pin_file             pins/mhfe_host.pins

# Outline
# The first full synthesis gave 4,650 um2 of cells and the macros take
# 3,464 um2, so 53% asks for 15,310 um2 of core. The width is kept at the
# 124.2 um core that the macro row and the south pin field need; 457 rows
# make the height.
set die_width            126.360
set die_height           125.550
set core_margin_x        1.080
set core_margin_y        1.080

# Routing
set min_layer            M2
set max_layer            M6
set min_clock_layer      M4
set supply_pin_layer     M6

# Pin fields along each edge, from and to in um
set pin_field(host)      {2.000 124.360}
set pin_field(core)      {2.000 124.360}

# Macros
set desc_master          fakeram_256x128
set tx_master            fakeregfile_128x64
set rx_master            fakeregfile_64x64
set sram_row_bottom      71.010
# Macros that stand back to back keep this gap, or the obstructions of
# their lower metals break the spacing rules
set macro_back_gap       0.200

# Keep-outs
# No row within macro_halo of a macro. In front of each pin edge the cell
# density is held to pin_density over pin_keepout, which keeps room for the
# hold buffers that the macros' 50 ps hold asks at every corner.
set macro_halo           1.000
set pin_keepout          3.000
set pin_density          50

# Constraints
set open_endpoints       {}

# Placement
set place_density        0.62

# Scan
set scan_chains          8
set scan_exclude         {*first_stage*}

# Views
set macro_lefs           {}
set macro_libs           {}
foreach master [list $desc_master $tx_master $rx_master] {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
