# ============================================================================
# synth.tcl  gatesyn synthesis of one level at the slow corner
# ============================================================================

# Settings from the Makefile
set top         $::env(SYNTH_TOP)
set out_dir     $::env(SYNTH_OUT)
set file_list   $::env(SYNTH_FILES)
set sdc_file    $::env(SYNTH_SDC)
set resets      $::env(SYNTH_RESETS)
set black_boxes $::env(SYNTH_BOXES)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner. RVT comes first, since the first library sets the units and
# gives the clock gate that the wrapper instantiates. The sequential cells
# come from the run-time copies that every timing session reads.
set seq_dir $::env(FLOW_LIBERTY)
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Memories, typical view only, read last
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef -library $lef_dir/$macro.lef
}

# The layout's own bars, plus DFFHQx4, which has no scan twin, and the scan
# flops, which layout swaps in itself
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list

foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files
set_reset_inputs $resets

# Registers stay as the source names them, in their own polarity, so that
# the register-by-register checks of the netlist against the RTL can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart, so that cells carry their unit's path
set_keep_hierarchy -all -min_size 200

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cells_by_module.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/synth.v
