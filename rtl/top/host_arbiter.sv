// ============================================================================
// host_arbiter.sv  Frame scheduler, merge buffer and line pacing
// ============================================================================

module host_arbiter
  import mhfe_pkg::*;
#(
  // Edges from the tx_pull_valid register to the edge that writes the beat
  // into the merge buffer: the bus stages out and back plus 4 (the
  // partition's three cycles and this unit's input)
  parameter int unsigned PULL_LATENCY = 6
) (
  input  logic                              core_clk,
  input  logic                              core_reset_n,
  input  logic                              scan_en,

  // Partition frames and pulls
  input  logic [HOSTS-1:0]                  tx_frame_valid,
  input  logic [HOSTS-1:0][11:0]            tx_frame_len,
  input  logic [HOSTS-1:0]                  tx_frame_flush,
  input  logic [HOSTS-1:0]                  tx_frame_data_valid,
  input  logic [HOSTS-1:0][DATA_BITS-1:0]   tx_frame_data,
  input  logic [HOSTS-1:0]                  tx_frame_data_error,
  output logic [HOSTS-1:0]                  tx_pull_valid,
  output logic [HOSTS-1:0]                  tx_pull_flush_ack,

  // Pause control
  input  logic [HOSTS-1:0]                  pause_xoff,
  input  logic                              pause_request,
  output logic                              pause_taken,

  // Merge stream
  output logic                              mrg_valid,
  output logic                              mrg_first,
  output logic                              mrg_last,
  output logic [DATA_BITS-1:0]              mrg_data,
  output logic [11:0]                       mrg_len,
  output logic                              mrg_error,
  output logic                              mrg_pause,
  output logic [HOSTS-1:0]                  mrg_xoff
);

  assign tx_pull_valid     = '0;
  assign tx_pull_flush_ack = '0;
  assign pause_taken       = 1'b0;
  assign mrg_valid         = 1'b0;
  assign mrg_first         = 1'b0;
  assign mrg_last          = 1'b0;
  assign mrg_data          = '0;
  assign mrg_len           = '0;
  assign mrg_error         = 1'b0;
  assign mrg_pause         = 1'b0;
  assign mrg_xoff          = '0;

endmodule
