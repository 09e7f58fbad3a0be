// ============================================================================
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Asserts at once and releases on the second edge. These are the only
  // flip-flops with an asynchronous clear, and they stay out of the chains.
  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin drives the logic's reset directly in test mode. The two terms are
  // kept apart, so that no merged gate lets the pin reach the logic while
  // test_mode is low, where only the synchronizer may pass it.
  (* keep *) logic pin_term;
  (* keep *) logic synchronized_term;

  assign pin_term          = test_mode & async_reset_n;
  assign synchronized_term = ~test_mode & second_stage;
  assign reset_n           = pin_term | synchronized_term;

endmodule
