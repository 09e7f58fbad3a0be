// ============================================================================
// gray_pointer_sync.sv  Gray pointer synchronizer with binary output
// ============================================================================

module gray_pointer_sync #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_synced;
  logic [WIDTH-1:0] binary;

  // One synchronizer per bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_bit u_sync (
      .clock    (clock),
      .data_in  (gray_in[bit_index]),
      .data_out (gray_synced[bit_index])
    );
  end

  // Gray to binary
  always_comb begin
    binary[WIDTH-1] = gray_synced[WIDTH-1];
    for (int index = WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray_synced[index];
    end
  end

  // The extra stage keeps the pointer one edge behind the flush bits that
  // cross beside it. A pointer cleared by a reset is then never used before
  // the flush that goes with it is seen.
  always_ff @(posedge clock) begin
    binary_out <= binary;
  end

endmodule
