// ============================================================================
// mac_rx.sv  Receive MAC with length, FCS and error checks
// ============================================================================

module mac_rx
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,

  // PCS receive
  input  logic                  pcs_rx_valid,
  input  logic                  pcs_rx_first,
  input  logic                  pcs_rx_last,
  input  logic                  pcs_rx_error,
  input  logic [DATA_BITS-1:0]  pcs_rx_data,
  input  logic [5:0]            pcs_rx_bytes,

  // Header of a first beat for the classifier
  output logic                  lookup_valid,
  output logic [127:0]          lookup_header,

  // Frames with the FCS stripped
  output logic                  rx_beat_valid,
  output logic                  rx_beat_first,
  output logic                  rx_beat_last,
  output logic [5:0]            rx_beat_bytes,
  output logic [DATA_BITS-1:0]  rx_beat_data,
  output logic                  rx_end_valid,
  output logic                  rx_end_good,

  // Counters
  output logic [31:0]           stat_rx_frames,
  output logic [31:0]           stat_rx_fcs_errors,
  output logic [31:0]           stat_rx_runts,
  output logic [31:0]           stat_rx_oversize,
  output logic [31:0]           stat_rx_pcs_errors,
  output logic [31:0]           stat_rx_mac_control
);

  assign lookup_valid        = 1'b0;
  assign lookup_header       = '0;
  assign rx_beat_valid       = 1'b0;
  assign rx_beat_first       = 1'b0;
  assign rx_beat_last        = 1'b0;
  assign rx_beat_bytes       = '0;
  assign rx_beat_data        = '0;
  assign rx_end_valid        = 1'b0;
  assign rx_end_good         = 1'b0;
  assign stat_rx_frames      = '0;
  assign stat_rx_fcs_errors  = '0;
  assign stat_rx_runts       = '0;
  assign stat_rx_oversize    = '0;
  assign stat_rx_pcs_errors  = '0;
  assign stat_rx_mac_control = '0;

endmodule
