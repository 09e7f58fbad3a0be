// ============================================================================
// pause_ctl.sv  Receive buffer occupancy and pause frame requests
// ============================================================================

module pause_ctl
  import mhfe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset_n,

  // Receive buffer events
  input  logic [HOSTS-1:0]        rxbuf_write,
  input  logic [HOSTS-1:0]        rxbuf_read,
  input  logic [HOSTS-1:0]        rxbuf_discard,
  input  logic [HOSTS-1:0][9:0]   rxbuf_discard_beats,
  input  logic [HOSTS-1:0]        rxbuf_commit,
  input  logic [HOSTS-1:0]        rxbuf_release,

  // Thresholds
  input  logic [9:0]              cfg_xoff_beats,
  input  logic [9:0]              cfg_xon_beats,
  input  logic [8:0]              cfg_xoff_frames,
  input  logic [8:0]              cfg_xon_frames,
  input  logic [23:0]             cfg_refresh_cycles,

  // Pause state and request
  output logic [HOSTS-1:0]        pause_xoff,
  output logic                    pause_request,
  input  logic                    pause_taken,

  // Beat counts
  output logic [HOSTS-1:0][9:0]   rxbuf_beats
);

  assign pause_xoff    = '0;
  assign pause_request = 1'b0;
  assign rxbuf_beats   = '0;

endmodule
