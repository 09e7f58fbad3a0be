// ============================================================================
// mac_tx.sv  Transmit MAC with padding, FCS and pause frames
// ============================================================================

module mac_tx
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Merge stream
  input  logic                  mrg_valid,
  input  logic                  mrg_first,
  input  logic                  mrg_last,
  input  logic [DATA_BITS-1:0]  mrg_data,
  input  logic [11:0]           mrg_len,
  input  logic                  mrg_error,
  input  logic                  mrg_pause,
  input  logic [HOSTS-1:0]      mrg_xoff,

  // Pause frame fields
  input  logic [47:0]           cfg_mac_addr,
  input  logic [15:0]           cfg_pause_quanta,
  input  logic [11:0]           cfg_host_prio,

  // PCS transmit
  output logic                  pcs_tx_valid,
  output logic                  pcs_tx_first,
  output logic                  pcs_tx_last,
  output logic [DATA_BITS-1:0]  pcs_tx_data,
  output logic [5:0]            pcs_tx_bytes,

  // Counters
  output logic [31:0]           stat_tx_frames,
  output logic [31:0]           stat_tx_pause_frames
);

  assign pcs_tx_valid         = 1'b0;
  assign pcs_tx_first         = 1'b0;
  assign pcs_tx_last          = 1'b0;
  assign pcs_tx_data          = '0;
  assign pcs_tx_bytes         = '0;
  assign stat_tx_frames       = '0;
  assign stat_tx_pause_frames = '0;

endmodule
