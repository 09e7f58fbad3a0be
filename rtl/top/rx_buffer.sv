// ============================================================================
// rx_buffer.sv  Receive frame store of one host
// ============================================================================

module rx_buffer
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Frames from the classifier
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [5:0]            beat_bytes,
  input  logic [DATA_BITS-1:0]  beat_data,
  input  logic                  beat_select,
  input  logic                  end_valid,
  input  logic                  end_good,

  // Partition receive port
  output logic                  rx_frame_valid,
  output logic [DATA_BITS-1:0]  rx_frame_data,
  output logic                  rx_frame_first,
  output logic                  rx_frame_last,
  output logic [5:0]            rx_frame_bytes,
  output logic                  rx_frame_flush_ack,
  input  logic [2:0]            rx_credit_count,
  input  logic                  rx_credit_flush,

  // Occupancy events
  output logic                  rxbuf_write,
  output logic                  rxbuf_read,
  output logic                  rxbuf_discard,
  output logic [9:0]            rxbuf_discard_beats,
  output logic                  rxbuf_commit,
  output logic                  rxbuf_release,

  // Counter
  output logic [31:0]           stat_rx_full_drops
);

  assign rx_frame_valid      = 1'b0;
  assign rx_frame_data       = '0;
  assign rx_frame_first      = 1'b0;
  assign rx_frame_last       = 1'b0;
  assign rx_frame_bytes      = '0;
  assign rx_frame_flush_ack  = 1'b0;
  assign rxbuf_write         = 1'b0;
  assign rxbuf_read          = 1'b0;
  assign rxbuf_discard       = 1'b0;
  assign rxbuf_discard_beats = '0;
  assign rxbuf_commit        = 1'b0;
  assign rxbuf_release       = 1'b0;
  assign stat_rx_full_drops  = '0;

endmodule
