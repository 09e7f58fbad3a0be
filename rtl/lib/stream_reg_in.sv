// ============================================================================
// stream_reg_in.sv  Input register and skid buffer for an inbound stream
// ============================================================================

module stream_reg_in #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,

  // Pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Inside
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             capture_valid;
  logic             capture_ready;
  logic [WIDTH-1:0] capture_data;
  logic             arrived;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             pop;
  logic             pop_entry;
  logic             push;
  logic             ready_register;

  // Pins straight into flip-flops. The ready of the same cycle is kept
  // beside them, and a captured beat counts only if it was a transfer.
  always_ff @(posedge clock) begin
    capture_valid <= in_valid;
    capture_data  <= in_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= ready_register;
    end
  end

  assign arrived = capture_valid & capture_ready;

  // Output, bypassing the skid entries when they are empty
  assign out_valid = (count != 2'd0) | arrived;
  assign out_data  = (count != 2'd0) ? head_data : capture_data;
  assign pop       = out_valid & out_ready;
  assign push      = arrived & ~((count == 2'd0) & out_ready);

  // Skid occupancy; a bypassed beat never enters it
  assign pop_entry = pop & (count != 2'd0);

  always_comb begin
    count_next = count;
    if (push && !pop_entry) begin
      count_next = count + 2'd1;
    end else if (pop_entry && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Skid entries, head first. The ready rule never lets a beat arrive
  // while both entries are full.
  always_ff @(posedge clock) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      head_data <= capture_data;
    end else if (count == 2'd2 && pop) begin
      head_data <= tail_data;
    end
  end

  always_ff @(posedge clock) begin
    if (push && count == 2'd1 && !pop) begin
      tail_data <= capture_data;
    end
  end

  // Ready for the next cycle only if the beat that may still arrive and one
  // more both fit, whatever the inside takes meanwhile
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= (count_next == 2'd0) | ((count_next == 2'd1) & ~ready_register);
    end
  end

  assign in_ready = ready_register;

endmodule
