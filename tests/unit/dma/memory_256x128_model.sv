// ============================================================================
// memory_256x128_model.sv  Bench model of the 256x128 memory macro
// ============================================================================

// The kit's own model ORs write data into the old word, which a memory
// that rewrites its slots cannot use, so the unit bench takes this one.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] words [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
