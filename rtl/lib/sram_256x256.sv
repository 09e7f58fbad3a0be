// ============================================================================
// sram_256x256.sv  Single-port 256 x 256 memory macro
// ============================================================================

module sram_256x256 (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Read data is valid only in the cycle after a read. The macro drives it
  // unknown after a write or an idle cycle, so a reader keeps its own copy.
  fakeram7_256x256 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
