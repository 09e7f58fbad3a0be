// ============================================================================
// flush_control.sv  Core-side flush and restart of a two-clock FIFO
// ============================================================================

module flush_control (
  input  logic clock,
  input  logic reset_n,

  // Host side, synchronized here
  input  logic partner_request,
  input  logic partner_acknowledge,

  // Top side and pointers
  input  logic port_acknowledge,
  input  logic partner_pointer_zero,

  output logic flushing,
  output logic active
);

  logic request_synced;
  logic acknowledge_synced;
  logic running;
  logic enter;
  logic leave;

  // Handshake bits from the host side
  sync_bit u_request_sync (
    .clock    (clock),
    .data_in  (partner_request),
    .data_out (request_synced)
  );

  sync_bit u_acknowledge_sync (
    .clock    (clock),
    .data_in  (partner_acknowledge),
    .data_out (acknowledge_synced)
  );

  // A new flush waits until the top has dropped its last acknowledge
  assign enter = ~flushing & (~running | request_synced) & ~port_acknowledge;

  // Restart once the top has finished, the host side holds its own side
  // flushed and its pointer reads zero
  assign leave = flushing
               & port_acknowledge
               & acknowledge_synced
               & ~request_synced
               & partner_pointer_zero;

  // Reset comes up flushing
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flushing <= 1'b1;
      running  <= 1'b0;
    end else begin
      flushing <= enter | (flushing & ~leave);
      running  <= leave | (running & ~request_synced);
    end
  end

  // The partner's pointer may be used only in this state
  assign active = running & ~request_synced;

endmodule
