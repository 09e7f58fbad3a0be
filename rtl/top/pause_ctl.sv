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

  // ==========================================================================
  // Event registers
  // ==========================================================================
  // The receive buffers lie up to 250 um away along the spine, so their
  // events take a cycle of their own to get here and reach the counts one
  // cycle later. Each host's events are folded into the signed change of
  // its two counts on the way, which leaves the counter cycle one addition.
  logic [HOSTS-1:0][10:0] beats_change;
  logic [HOSTS-1:0][1:0]  frames_change;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      beats_change  <= '0;
      frames_change <= '0;
    end else begin
      for (int host = 0; host < HOSTS; host++) begin
        beats_change[host]  <= {10'b0, rxbuf_write[host]}
                             - {10'b0, rxbuf_read[host]}
                             - (rxbuf_discard[host] ? {1'b0, rxbuf_discard_beats[host]} : 11'd0);
        frames_change[host] <= {1'b0, rxbuf_commit[host]}
                             - {1'b0, rxbuf_release[host]};
      end
    end
  end

  // ==========================================================================
  // Settings registers
  // ==========================================================================
  // The thresholds and the refresh period come from cfg_regs, which is
  // placed apart from this unit, so they are copied here every cycle and
  // reach the compares from local flops. A register write takes effect one
  // cycle later than it would without the copy.
  logic [9:0]  xoff_beats;
  logic [9:0]  xon_beats;
  logic [8:0]  xoff_frames;
  logic [8:0]  xon_frames;
  logic [23:0] refresh_cycles;

  always_ff @(posedge core_clk) begin
    xoff_beats     <= cfg_xoff_beats;
    xon_beats      <= cfg_xon_beats;
    xoff_frames    <= cfg_xoff_frames;
    xon_frames     <= cfg_xon_frames;
    refresh_cycles <= cfg_refresh_cycles;
  end

  // ==========================================================================
  // Counts and state
  // ==========================================================================
  logic [HOSTS-1:0][10:0] beats_sum;
  logic [HOSTS-1:0][9:0]  frames_sum;
  logic [HOSTS-1:0][9:0]  beats_next;
  logic [HOSTS-1:0][8:0]  frames_next;
  logic [HOSTS-1:0][8:0]  frames;
  logic [HOSTS-1:0]       xoff_next;

  // Counter update and threshold compare
  // Both work on the updated counts, so a crossing is registered in the
  // same cycle as the count that causes it.
  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      beats_sum[host]   = {1'b0, rxbuf_beats[host]} + beats_change[host];
      frames_sum[host]  = {1'b0, frames[host]}
                        + {{8{frames_change[host][1]}}, frames_change[host]};
      beats_next[host]  = beats_sum[host][9:0];
      frames_next[host] = frames_sum[host][8:0];

      xoff_next[host] = pause_xoff[host];
      if (beats_next[host] >= xoff_beats || frames_next[host] >= xoff_frames) begin
        xoff_next[host] = 1'b1;
      end else if (beats_next[host] <= xon_beats && frames_next[host] <= xon_frames) begin
        xoff_next[host] = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rxbuf_beats <= '0;
      frames      <= '0;
      pause_xoff  <= '0;
    end else begin
      rxbuf_beats <= beats_next;
      frames      <= frames_next;
      pause_xoff  <= xoff_next;
    end
  end

  // Refresh timer
  // Counts the cycles since the last request while any host is in XOFF.
  // A state change is seen here one cycle after the state register moves.
  // The arbiter sees the change itself, so the request for it is not on
  // the pause loop's path.
  logic [HOSTS-1:0] xoff_previous;
  logic [23:0]      refresh_count;
  logic [24:0]      refresh_elapsed;
  logic             state_changed;
  logic             refresh_due;
  logic             request_event;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      xoff_previous <= '0;
    end else begin
      xoff_previous <= pause_xoff;
    end
  end

  assign state_changed = pause_xoff != xoff_previous;

  assign refresh_elapsed = {1'b0, refresh_count} + 25'd1;
  assign refresh_due     = !state_changed && (|pause_xoff)
                        && refresh_elapsed >= {1'b0, refresh_cycles};
  assign request_event   = state_changed || refresh_due;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || request_event || !(|pause_xoff)) begin
      refresh_count <= '0;
    end else begin
      refresh_count <= refresh_elapsed[23:0];
    end
  end

  // Request handshake
  // The request drops for at least one cycle after pause_taken, which is
  // how the arbiter tells a new request from the old one. An event while
  // the request is out needs nothing more, because the arbiter forms the
  // frame from the state it sees and sends a further frame itself when the
  // state it sees moves away from the one it sent.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pause_request <= 1'b0;
    end else if (pause_request) begin
      pause_request <= !pause_taken;
    end else begin
      pause_request <= request_event;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the synchronized reset has been low at an edge,
  // because the state is arbitrary before that. The flag is two-state, so
  // it starts at 0 in simulation from any state.
  bit core_reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // Counter range
  for (genvar host = 0; host < HOSTS; host++) begin : g_range
    assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                     beats_sum[host] <= 11'(RXBUF_BEATS));
    assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                     frames_sum[host] <= 10'(RXBUF_FRAMES));
  end

endmodule
