// ============================================================================
// sync_bit.sv  Two-stage synchronizer for one bit
// ============================================================================

module sync_bit (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // No reset, so the first stage takes nothing but the foreign bit
  always_ff @(posedge clock) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
