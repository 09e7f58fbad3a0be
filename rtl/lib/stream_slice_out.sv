// ============================================================================
// stream_slice_out.sv  Two-entry output slice for an outbound stream
// ============================================================================

module stream_slice_out #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,

  // Inside
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Pins
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_load;

  // Registered ready: room while the spare entry is empty
  assign in_ready = ~spare_valid;
  assign take     = in_valid & in_ready;

  // The ready pin is the only input with logic before a flip-flop. It
  // reaches no further than these enables and the main entry's select.
  assign main_load = ~main_valid | out_ready;

  // Valid flags
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | take;
      end
      if (spare_valid) begin
        spare_valid <= ~main_load;
      end else begin
        spare_valid <= take & ~main_load;
      end
    end
  end

  // Main entry drives the pins
  always_ff @(posedge clock) begin
    if (main_load && spare_valid) begin
      main_data <= spare_data;
    end else if (main_load && take) begin
      main_data <= in_data;
    end
  end

  // Spare entry takes a beat while the pins hold one
  always_ff @(posedge clock) begin
    if (take && !main_load) begin
      spare_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
