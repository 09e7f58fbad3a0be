# ============================================================================
# mhfe_host.func.sdc  Host partition constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Clock periods
set core_period 888.9
set host_period 1000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

# Clock uncertainty
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -hold  10 [get_clocks host_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shifting and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# host_clk ports
# ----------------------------------------------------------------------------

set host_inputs [get_ports {
  host_req_ready
  host_cpl_valid host_cpl_data* host_cpl_first host_cpl_last host_cpl_bytes* host_cpl_tag*
  host_rx_ready
  host_db_valid host_db_queue* host_db_index*
  host_done_ready
}]
set host_outputs [get_ports {
  host_req_valid host_req_addr* host_req_len* host_req_tag*
  host_cpl_ready
  host_rx_valid host_rx_data* host_rx_first host_rx_last host_rx_bytes*
  host_db_ready
  host_done_valid host_done_queue* host_done_index* host_done_status*
}]

# Budgets from the host_clk registers
set host_outside [at_mean_arrival host_clk]
set_input_delay  {*}$host_outside -max 400 $host_inputs
set_input_delay  {*}$host_outside -min 0   $host_inputs
set_output_delay {*}$host_outside -max 400 $host_outputs
set_output_delay {*}$host_outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

# At the top each core-side pin meets a bus stage or a unit register within
# 200 um, and the 888.9 ps period is split as
#   uncertainty                                        25.0 ps
#   partition, port register to or from the pin       263.9 ps
#   top, its register and the repeated wire           600.0 ps
set core_inputs [get_ports {
  tx_pull_valid tx_pull_flush_ack
  rx_frame_valid rx_frame_data* rx_frame_first rx_frame_last rx_frame_bytes* rx_frame_flush_ack
  reg_req_valid reg_req_write reg_req_addr* reg_req_wdata*
}]
set core_outputs [get_ports {
  tx_frame_valid tx_frame_len* tx_frame_flush tx_frame_data_valid tx_frame_data* tx_frame_data_error
  rx_credit_count* rx_credit_flush
  reg_ack_valid reg_ack_rdata* reg_ack_error
}]

# Budgets from the core_clk registers
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 600 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry nothing in this mode, so the scan ports take the host
# ports' budget only to stay constrained once the chains are stitched
set_input_delay  {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Gray pointers and handshakes cross between the two clocks through
# synchronizers. Their datapath is bounded to 700 ps so that the bits of one
# word arrive together, and hold is not timed.
set_max_delay 700 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# The register handshake's fields are read two synchronizer stages after
# their toggle, but every bus between the domains is held to 150 ps of
# bit-to-bit skew, so the fields' paths are kept near the toggle's
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_regs.request_write* u_regs.request_word* u_regs.request_wdata*}] -to [get_clocks host_clk]
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_regs.answer_rdata* u_regs.answer_error*}] -to [get_clocks core_clk]

# The scan inputs are held at 0, because no register samples them with
# scan_en at 0, and nothing reads the scan outputs in this mode. The shift
# mode times both.
set_case_analysis 0 [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# The raw resets reach only their synchronizers' clear pins, which are
# asynchronous to every clock, and take the same bound
set_max_delay 700 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
