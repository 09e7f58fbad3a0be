# ============================================================================
# settings.tcl  Floorplan and placement settings of mhfe_top
# ============================================================================

set design               mhfe_top
set pin_file             pins/mhfe_top.pins

# Die outline
# Four 126.36 um partitions and their 10.15 um channels make a 535.9 um row,
# with the PCS side and the classifier in the east bay beside it. The height
# holds a partition, the receive buffers and a 43 um spine, because a 24 um
# spine left 2,518 east-west routes for 2,043 tracks beside the arbiter.
set die_width            652.752
set die_height           261.090
set core_margin_x        1.080
set core_margin_y        1.080

# Signal routing layers
set min_layer            M2
set max_layer            M7
set min_clock_layer      M4

# Pin fields in um
# The host fields are aligned under the partition pins that they feed
set pin_align_fields     {host0 host1 host2 host3}
set pin_field(pcs)       {540.000 651.000}
set pin_field(register)  {110.000 232.000}
set pin_field(test)      {262.616 342.616}

# Partition row
# Partition x positions are multiples of 0.432 um, the step common to the
# sites and the M5 tracks, so that the partition's pins stay on the top's
# tracks
set partition_master     mhfe_host
set partition_step       136.512
set partition_x0         1.296
set partition_grid       0.432

# Memory masters
set buffer_master        fakeram7_256x256
set buffer_host_regexp   {g_rx_buffer\D*(\d+)}
set buffer_gap           6.210
set class_master         fakeram_256x64
set class_bottom         110.160
set class_gap            4.320

# Spine boxes
# The west stage of the classifier's bus is held between the buffer channels
# of hosts 0 and 1, so that no span is much over 200 um. The arbiter sits
# mid-spine where the four transmit buses meet, with pause_ctl beside it.
# Units are named by their paths without escapes, and boxes must not overlap.
set stage_regions {
    u_receive_west      {96.0 216.9 140.0 260.0}
    u_pause_ctl         {214.0 216.9 256.0 260.0}
    u_arbiter           {258.0 216.9 350.0 260.0}
}

# Macro keep-outs
set macro_halo           1.000
set pin_keepout          3.000
set pin_density          50
set keepout_masters      [list $buffer_master $class_master]

# Raw reset trunks
# The core reset runs from the middle of the top edge to the four
# partitions' pins and the top's own synchronizer; the register port's reset
# from the west edge to its synchronizer. Buffers stand about 70 um apart,
# where each stage of a strong buffer and its wire takes 20 to 30 ps at SS.
set reset_trunk_ports    {rst_core_n rst_mgmt_n}
set reset_trunk_root     BUFx16f_ASAP7_75t_L
set reset_trunk_buffer   BUFx12f_ASAP7_75t_L
set reset_trunk_spacing  70

# Test inputs that the shift ECO pass pads, with the scan inputs. The trunks
# reach the top's synchronizers within 75 ps of the port, and their removal
# checks in the shift mode missed by 7 to 10 ps at sign-off after the shift
# stage's repair on global routes.
set shift_padded_ports   {scan_in* rst_core_n rst_mgmt_n}

# Macro clock taps on extracted wires
# The functional ECO stage moves a tap that is more than the tolerance from
# its target, by tree levels and then by the smaller buffers of its family
set tap_retune_tolerance 6
set tap_sizes            {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Open endpoints
# The partitions' raw reset pins are reached only from the reset ports,
# whose hold is cut and whose setup takes the crossing bound
set open_endpoints       {u_host*/rst_core_n u_host*/rst_host_n}

# Global route
# The top repairs its limits at placement and behind the tree only. On its
# global routes repair_design took the long buses for long wires and added
# 362,353 buffers.
set routed_design_repair 0

# Placement density
set place_density        0.40

# Clock tree
# Clusters are kept small and the sink slew is bounded, because leaves in the
# spine's crowded rows gave the arbiter's merge registers 113.5 ps of slew
# (76 ps at TT, against the specification's 60).
set tree_cluster_diameter 25
set tree_max_sink_slew   50

# Scan chains
set scan_chains          8
set scan_exclude         {*first_stage*}
set scan_enable_other_tree 0
set scan_enable_span     40

# Macro views
# A session that times the shift constraints reads the partition's shift
# views, in which the scan inputs keep their setup and hold checks and the
# resets are plain inputs; every other session reads the functional views.
set host_abstract        $::env(FLOW_RESULTS)/../mhfe_host/abstract
set host_view_mode       [expr {[info exists ::env(FLOW_SDC)]
                                && [regexp {\.shift\.} [file tail $::env(FLOW_SDC)]] ? "shift_" : ""}]
set macro_lefs           [list $platform_dir/lef/$buffer_master.lef $platform_dir/lef/$class_master.lef \
    $host_abstract/mhfe_host.lef]
set macro_libs           [list $platform_dir/lib/NLDM/$buffer_master.lib $platform_dir/lib/NLDM/$class_master.lib \
    $host_abstract/mhfe_host_${host_view_mode}$corner.lib]

# The sign-off timer also reads the partition's memories, which the top
# holds only inside the partition's view, so every session reads them too
set unused_macro_libs    [list $platform_dir/lib/NLDM/fakeram_256x128.lib \
    $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
