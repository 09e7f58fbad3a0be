// ============================================================================
// stream_slice_out.sv  Two-entry output slice for an outbound stream
// ============================================================================

module stream_slice_out #(
  parameter int unsigned     WIDTH   = 8,
  parameter logic [WIDTH-1:0] CLEARED = '0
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
  logic             fill_valid;
  logic [WIDTH-1:0] fill_data;
  logic [WIDTH-1:0] move_data;
  logic [WIDTH-1:0] keep_data;
  logic [WIDTH-1:0] spare_load;

  // Registered ready: room while the spare entry is empty
  assign in_ready = ~spare_valid;
  assign take     = in_valid & in_ready;

  // The beat that moves into the main entry next, the spare one first
  assign fill_valid = spare_valid | take;
  assign fill_data  = spare_valid ? spare_data : in_data;

  // Next values for a high and for a low ready pin, from flip-flops and the
  // inside alone. The pin only picks between them and sets the flags, the
  // one input with logic before a flip-flop.
  assign move_data  = fill_valid ? fill_data : main_data;
  assign keep_data  = main_valid ? main_data : move_data;
  assign spare_load = (take && main_valid) ? in_data : spare_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_ready) begin
      main_valid  <= fill_valid;
      spare_valid <= 1'b0;
    end else begin
      main_valid  <= main_valid | fill_valid;
      spare_valid <= spare_valid | (take & main_valid);
    end
  end

  // Delimiter bits named in CLEARED leave reset low, so that the pins show
  // no unknown control bit before the first beat
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      main_data <= main_data & ~CLEARED;
    end else if (out_ready) begin
      main_data <= move_data;
    end else begin
      main_data <= keep_data;
    end
  end

  // The spare entry may take a beat it does not need. It loads without the
  // pin, which halves the pin's load.
  always_ff @(posedge clock) begin
    spare_data <= spare_load;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
