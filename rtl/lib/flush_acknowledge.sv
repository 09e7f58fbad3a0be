// ============================================================================
// flush_acknowledge.sv  Host-side flush and restart of a two-clock FIFO
// ============================================================================

module flush_acknowledge (
  input  logic clock,
  input  logic reset_n,

  // Core side, synchronized here
  input  logic partner_flushing,

  output logic request,
  output logic flushing,
  output logic acknowledge,
  output logic active
);

  logic partner_synced;
  logic settled;

  sync_bit u_flushing_sync (
    .clock    (clock),
    .data_in  (partner_flushing),
    .data_out (partner_synced)
  );

  // After a reset this side asks for a flush until the core side is seen
  // flushing. A reset too short to be sampled there is not lost that way.
  // The acknowledge rises an edge after the pointers are cleared.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request     <= 1'b1;
      flushing    <= 1'b1;
      settled     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request     <= request & ~partner_synced;
      flushing    <= (request & ~partner_synced) | partner_synced;
      settled     <= flushing;
      acknowledge <= partner_synced & flushing & settled;
    end
  end

  assign active = ~flushing & ~partner_synced;

endmodule
