// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Behavioural model of the kit clock gate cell
// ============================================================================

// The kit's own model routes its inputs through timing-check nets that a
// simulator without timing checks leaves undriven, so the unit benches use
// this one.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
