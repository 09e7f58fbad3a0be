# ============================================================================
# mhfe_host.shift.sdc  Host partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set test_period 10000.0

# The tester's edge reaches the core_clk pin through the top's tree, about
# 250 ps late, while host_clk comes straight from its south pin. In the
# routed top of run 26 the partition's core registers were clocked at 408 ps
# at SS, less about 160 ps of its own tree, and the top's flat timing in this
# mode checks the figure.
set core_clk_arrival 250

create_clock -name test_clk      -period $test_period [get_ports host_clk]
create_clock -name test_clk_core -period $test_period [get_ports core_clk]
set_clock_latency -source $core_clk_arrival [get_clocks test_clk_core]

# Clock uncertainty
set_clock_uncertainty -setup 100 [get_clocks {test_clk test_clk_core}]
set_clock_uncertainty -hold  10  [get_clocks {test_clk test_clk_core}]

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
set memory_cells [get_lib_cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}]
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

# The tester gives every port a fifth of the shift period
set test_budget 2000

set host_inputs [get_ports {
  host_req_ready
  host_cpl_valid host_cpl_data* host_cpl_first host_cpl_last host_cpl_bytes* host_cpl_tag*
  host_rx_ready
  host_db_valid host_db_queue* host_db_index*
  host_done_ready
  rst_host_n
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set host_outputs [get_ports {
  host_req_valid host_req_addr* host_req_len* host_req_tag*
  host_cpl_ready
  host_rx_valid host_rx_data* host_rx_first host_rx_last host_rx_bytes*
  host_db_ready
  host_done_valid host_done_queue* host_done_index* host_done_status*
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
# The first chain and the head of the second run on the core clock
set core_inputs [get_ports {
  tx_pull_valid tx_pull_flush_ack
  rx_frame_valid rx_frame_data* rx_frame_first rx_frame_last rx_frame_bytes* rx_frame_flush_ack
  reg_req_valid reg_req_write reg_req_addr* reg_req_wdata*
  rst_core_n
  scan_in[0] scan_in[1]
}]
set core_outputs [get_ports {
  tx_frame_valid tx_frame_len* tx_frame_flush tx_frame_data_valid tx_frame_data* tx_frame_data_error
  rx_credit_count* rx_credit_flush
  reg_ack_valid reg_ack_rdata* reg_ack_error
  scan_out[0]
}]

# Budgets by clock pin
set host_outside [at_mean_arrival test_clk]
set_input_delay  {*}$host_outside -max $test_budget $host_inputs
set_input_delay  {*}$host_outside -min 0            $host_inputs
set_output_delay {*}$host_outside -max $test_budget $host_outputs
set_output_delay {*}$host_outside -min 0            $host_outputs

set core_outside [at_mean_arrival test_clk_core]
set_input_delay  {*}$core_outside -max $test_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $test_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ----------------------------------------------------------------------------
# Functional inputs
# ----------------------------------------------------------------------------

# Only the chains cross between the two copies of the test clock, through
# their lockup latches, and the flops left out of the chains hold nothing
# that the shift reads. The flops' functional inputs therefore take the
# crossing bound and no hold check from the other copy, since padding them
# would break the functional bounds. The bound starts at registers, so that
# a reset port keeps its own setup check, and the pins are named as
# endpoints because the same list as -through points took the timer over
# an hour.
proc functional_inputs {clock} {
    get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered -cells] -filter "name == D"
}
set_max_delay 700 -ignore_clock_latency -from [all_registers -clock [get_clocks test_clk]] -to [functional_inputs test_clk_core]
set_false_path -hold -from [get_clocks test_clk] -to [functional_inputs test_clk_core]
set_max_delay 700 -ignore_clock_latency -from [all_registers -clock [get_clocks test_clk_core]] -to [functional_inputs test_clk]
set_false_path -hold -from [get_clocks test_clk_core] -to [functional_inputs test_clk]
