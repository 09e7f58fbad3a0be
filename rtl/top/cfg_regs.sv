// ============================================================================
// cfg_regs.sv  Register port, top registers and partition register bus
// ============================================================================

module cfg_regs
  import mhfe_pkg::*;
(
  input  logic                    mgmt_clk,
  input  logic                    mgmt_reset_n,
  input  logic                    core_clk,
  input  logic                    core_reset_n,

  // Register port (mgmt_clk)
  input  logic                    cfg_req_valid,
  output logic                    cfg_req_ready,
  input  logic                    cfg_req_write,
  input  logic [15:0]             cfg_req_addr,
  input  logic [31:0]             cfg_req_wdata,
  output logic                    cfg_ack_valid,
  output logic [31:0]             cfg_ack_rdata,
  output logic                    cfg_ack_error,

  // Configuration
  output logic [47:0]             cfg_mac_addr,
  output logic [15:0]             cfg_pause_quanta,
  output logic [23:0]             cfg_refresh_cycles,
  output logic [11:0]             cfg_host_prio,
  output logic [9:0]              cfg_xoff_beats,
  output logic [9:0]              cfg_xon_beats,
  output logic [8:0]              cfg_xoff_frames,
  output logic [8:0]              cfg_xon_frames,
  output logic [HOSTS-1:0]        cfg_default_mask,

  // Classifier table
  output logic                    cls_req_valid,
  output logic                    cls_req_write,
  output logic                    cls_req_way,
  output logic [7:0]              cls_req_index,
  output logic [63:0]             cls_req_data,
  input  logic                    cls_ack_valid,
  input  logic [63:0]             cls_ack_data,

  // Counters and state
  input  logic [31:0]             stat_tx_frames,
  input  logic [31:0]             stat_tx_pause_frames,
  input  logic [31:0]             stat_rx_frames,
  input  logic [31:0]             stat_rx_fcs_errors,
  input  logic [31:0]             stat_rx_runts,
  input  logic [31:0]             stat_rx_oversize,
  input  logic [31:0]             stat_rx_pcs_errors,
  input  logic [31:0]             stat_rx_class_miss,
  input  logic [31:0]             stat_rx_mac_control,
  input  logic [HOSTS-1:0][31:0]  stat_rx_full_drops,
  input  logic [HOSTS-1:0][9:0]   rxbuf_beats,
  input  logic [HOSTS-1:0]        pause_xoff,

  // Partition register bus (core_clk)
  output logic [HOSTS-1:0]        reg_req_valid,
  output logic                    reg_req_write,
  output logic [11:0]             reg_req_addr,
  output logic [31:0]             reg_req_wdata,
  input  logic [HOSTS-1:0]        reg_ack_valid,
  input  logic [HOSTS-1:0][31:0]  reg_ack_rdata,
  input  logic [HOSTS-1:0]        reg_ack_error
);

  assign cfg_req_ready      = 1'b0;
  assign cfg_ack_valid      = 1'b0;
  assign cfg_ack_rdata      = '0;
  assign cfg_ack_error      = 1'b0;
  assign cfg_mac_addr       = '0;
  assign cfg_pause_quanta   = 16'hFFFF;
  assign cfg_refresh_cycles = 24'd65536;
  assign cfg_host_prio      = 12'o3210;
  assign cfg_xoff_beats     = 10'd96;
  assign cfg_xon_beats      = 10'd64;
  assign cfg_xoff_frames    = 9'd96;
  assign cfg_xon_frames     = 9'd64;
  assign cfg_default_mask   = '0;
  assign cls_req_valid      = 1'b0;
  assign cls_req_write      = 1'b0;
  assign cls_req_way        = 1'b0;
  assign cls_req_index      = '0;
  assign cls_req_data       = '0;
  assign reg_req_valid      = '0;
  assign reg_req_write      = 1'b0;
  assign reg_req_addr       = '0;
  assign reg_req_wdata      = '0;

endmodule
