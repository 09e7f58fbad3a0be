// ============================================================================
// bus_stage.sv  Register stage for a long bus
// ============================================================================

module bus_stage #(
  parameter int unsigned WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] stage_in,
  output logic [WIDTH-1:0] stage_out
);

  // No reset: every source of a stage is cleared by the same reset, which
  // lasts far longer than the stages it has to empty.
  always_ff @(posedge clock) begin
    stage_out <= stage_in;
  end

endmodule
