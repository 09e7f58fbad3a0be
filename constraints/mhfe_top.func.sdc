# ============================================================================
# mhfe_top.func.sdc  Top-level constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Clock periods
set core_period 888.9
set host_period 1000.0
set mgmt_period 4000.0

create_clock -name core_clk  -period $core_period [get_ports core_clk]
create_clock -name host_clk0 -period $host_period [get_ports host_clk0]
create_clock -name host_clk1 -period $host_period [get_ports host_clk1]
create_clock -name host_clk2 -period $host_period [get_ports host_clk2]
create_clock -name host_clk3 -period $host_period [get_ports host_clk3]
create_clock -name mgmt_clk  -period $mgmt_period [get_ports mgmt_clk]

set host_clocks [get_clocks {host_clk0 host_clk1 host_clk2 host_clk3}]

# Clock uncertainty
set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 30  $host_clocks
set_clock_uncertainty -setup 100 [get_clocks mgmt_clk]
set_clock_uncertainty -hold  10  [all_clocks]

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
# Host ports
# ----------------------------------------------------------------------------

# Each host's ports run straight to its partition and count from that
# partition's host_clk registers
foreach host {0 1 2 3} {
  set inputs [get_ports [list \
    host${host}_req_ready \
    host${host}_cpl_valid host${host}_cpl_data* host${host}_cpl_first host${host}_cpl_last \
    host${host}_cpl_bytes* host${host}_cpl_tag* \
    host${host}_rx_ready \
    host${host}_db_valid host${host}_db_queue* host${host}_db_index* \
    host${host}_done_ready]]
  set outputs [get_ports [list \
    host${host}_req_valid host${host}_req_addr* host${host}_req_len* host${host}_req_tag* \
    host${host}_cpl_ready \
    host${host}_rx_valid host${host}_rx_data* host${host}_rx_first host${host}_rx_last host${host}_rx_bytes* \
    host${host}_db_ready \
    host${host}_done_valid host${host}_done_queue* host${host}_done_index* host${host}_done_status*]]

  # Host port budgets
  set outside [at_mean_arrival host_clk${host}]
  set_input_delay  {*}$outside -max 400 $inputs
  set_input_delay  {*}$outside -min 0   $inputs
  set_output_delay {*}$outside -max 400 $outputs
  set_output_delay {*}$outside -min 0   $outputs
}

# ----------------------------------------------------------------------------
# PCS port
# ----------------------------------------------------------------------------

set pcs_inputs  [get_ports {pcs_rx_valid pcs_rx_first pcs_rx_last pcs_rx_error pcs_rx_data* pcs_rx_bytes*}]
set pcs_outputs [get_ports {pcs_tx_valid pcs_tx_first pcs_tx_last pcs_tx_data* pcs_tx_bytes*}]

# PCS port budgets
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 355 $pcs_inputs
set_input_delay  {*}$core_outside -min 0   $pcs_inputs
set_output_delay {*}$core_outside -max 355 $pcs_outputs
set_output_delay {*}$core_outside -min 0   $pcs_outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata*}]
set cfg_outputs [get_ports {cfg_req_ready cfg_ack_valid cfg_ack_rdata* cfg_ack_error}]

# Register port budgets
set mgmt_outside [at_mean_arrival mgmt_clk]
set_input_delay  {*}$mgmt_outside -max 2000 $cfg_inputs
set_input_delay  {*}$mgmt_outside -min 0    $cfg_inputs
set_output_delay {*}$mgmt_outside -max 2000 $cfg_outputs
set_output_delay {*}$mgmt_outside -min 0    $cfg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry nothing in this mode, so the scan ports take the host
# ports' budget only to stay constrained once the chains are stitched
set_input_delay  {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# The scan inputs are held at 0, because no register samples them with
# scan_en low. Their paths into the partitions' host_clk chains would
# otherwise be timed as crossings from core_clk.
set_case_analysis 0 [get_ports scan_in*]

# The last flop of a chain is a functional register, and nothing reads its
# copy on scan_out in this mode. The shift mode times these paths.
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The register port's request and acknowledge cross between mgmt_clk and
# core_clk by toggle handshake. The held words and toggles are bounded to
# 700 ps so that they arrive together, and hold is not timed.
set_max_delay 700 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# The register handshake's fields are read two synchronizer stages after
# their level changes, but each bus between the domains is also held to
# 150 ps of skew between its bits, so the fields' paths are kept near the
# levels'
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_cfg_regs.hold_addr* u_cfg_regs.hold_wdata* u_cfg_regs.hold_write*}] -to [get_clocks core_clk]
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_cfg_regs.core_answer_rdata* u_cfg_regs.core_answer_error*}] -to [get_clocks mgmt_clk]

# The raw resets reach only their synchronizers' clear pins, here and in
# the partitions, which are asynchronous to every clock, and take the same
# bound
set reset_ports [get_ports {rst_core_n rst_host0_n rst_host1_n rst_host2_n rst_host3_n rst_mgmt_n}]
set_max_delay 700 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
