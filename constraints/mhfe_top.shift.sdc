# ============================================================================
# mhfe_top.shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set test_period 10000.0

# The management pin and each host clock pin take their own copy of the
# test clock, because their registers run far ahead of the core's and only
# the chains may cross between them. A host pin's ports count from its own
# registers, about 200 ps ahead of the core's, since on the one clock they
# missed output hold by 70 ps.
create_clock -name test_clk      -period $test_period [get_ports core_clk]
create_clock -name test_clk_mgmt -period $test_period [get_ports mgmt_clk]
foreach host {0 1 2 3} {
  create_clock -name test_clk_host$host -period $test_period [get_ports host_clk$host]
}
set test_clocks [get_clocks {test_clk test_clk_mgmt test_clk_host*}]

# Clock uncertainty
set_clock_uncertainty -setup 100 $test_clocks
set_clock_uncertainty -hold  10  $test_clocks

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan path and the reset bypass
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

# Cell and net derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they get twice the derate
set memory_cells [get_lib_cells {fakeram7_256x256 fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# Mean arrival helper
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester gives every port a fifth of the shift period, resets included,
# since the reset bypass makes them plain inputs here
set test_budget 2000

# The top's own chains come first, then eight for each partition
set test_inputs  [get_ports {rst_core_n pcs_rx_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {pcs_tx_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set mgmt_inputs  [get_ports {rst_mgmt_n cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata*}]
set mgmt_outputs [get_ports {cfg_req_ready cfg_ack_*}]

# Core clock ports
set test_outside [at_mean_arrival test_clk]
set_input_delay  {*}$test_outside -max $test_budget $test_inputs
set_input_delay  {*}$test_outside -min 0            $test_inputs
set_output_delay {*}$test_outside -max $test_budget $test_outputs
set_output_delay {*}$test_outside -min 0            $test_outputs

# A partition's first chain runs on its core clock from end to end, and its
# second starts there, so those three ports count from the core's registers
# like the top's own chains. The partition's stitch log gives the order.
foreach host {0 1 2 3} {
  set first [expr {8 * ($host + 1)}]
  set core_inputs  [get_ports [list "scan_in\[$first\]" "scan_in\[[expr {$first + 1}]\]"]]
  set core_outputs [get_ports "scan_out\[$first\]"]
  set_input_delay  {*}$test_outside -max $test_budget $core_inputs
  set_input_delay  {*}$test_outside -min 0            $core_inputs
  set_output_delay {*}$test_outside -max $test_budget $core_outputs
  set_output_delay {*}$test_outside -min 0            $core_outputs

  # Host ports and chains
  set input_chains  {}
  set output_chains {}
  for {set chain [expr {$first + 1}]} {$chain < $first + 8} {incr chain} {
    if {$chain > $first + 1} {
      lappend input_chains $chain
    }
    lappend output_chains $chain
  }
  set inputs [get_ports [concat [list rst_host${host}_n \
    host${host}_req_ready host${host}_cpl_valid host${host}_cpl_data* host${host}_cpl_first \
    host${host}_cpl_last host${host}_cpl_bytes* host${host}_cpl_tag* host${host}_rx_ready \
    host${host}_db_valid host${host}_db_queue* host${host}_db_index* host${host}_done_ready] \
    [lmap chain $input_chains {string cat "scan_in\[" $chain "\]"}]]]
  set outputs [get_ports [concat [list \
    host${host}_req_valid host${host}_req_addr* host${host}_req_len* host${host}_req_tag* \
    host${host}_cpl_ready host${host}_rx_valid host${host}_rx_data* host${host}_rx_first \
    host${host}_rx_last host${host}_rx_bytes* host${host}_db_ready host${host}_done_valid \
    host${host}_done_queue* host${host}_done_index* host${host}_done_status*] \
    [lmap chain $output_chains {string cat "scan_out\[" $chain "\]"}]]]
  set outside [at_mean_arrival test_clk_host$host]
  set_input_delay  {*}$outside -max $test_budget $inputs
  set_input_delay  {*}$outside -min 0            $inputs
  set_output_delay {*}$outside -max $test_budget $outputs
  set_output_delay {*}$outside -min 0            $outputs
}

# Management ports
set mgmt_outside [at_mean_arrival test_clk_mgmt]
set_input_delay  {*}$mgmt_outside -max $test_budget $mgmt_inputs
set_input_delay  {*}$mgmt_outside -min 0            $mgmt_inputs
set_output_delay {*}$mgmt_outside -max $test_budget $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0            $mgmt_outputs

# ----------------------------------------------------------------------------
# Functional inputs
# ----------------------------------------------------------------------------

# Only the chains cross between the core and management copies of the test
# clock, through their lockup latches, and the flops left out of the chains
# hold nothing that the shift reads. The flops' functional inputs therefore
# take the crossing bound and no hold check from the other copy, since
# padding them would break the functional bounds. The bound starts at
# registers, so that a reset port keeps its own setup check, and the pins
# are named as endpoints because the same list as -through points took the
# timer over an hour.
proc functional_inputs {clock} {
    get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered -cells] -filter "name == D"
}
set_max_delay 700 -ignore_clock_latency -from [all_registers -clock [get_clocks test_clk]] -to [functional_inputs test_clk_mgmt]
set_false_path -hold -from [get_clocks test_clk] -to [functional_inputs test_clk_mgmt]
set_max_delay 700 -ignore_clock_latency -from [all_registers -clock [get_clocks test_clk_mgmt]] -to [functional_inputs test_clk]
set_false_path -hold -from [get_clocks test_clk_mgmt] -to [functional_inputs test_clk]
