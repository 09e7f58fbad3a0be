// ============================================================================
// sync_bit_late.v  Synchronizer model with a first stage that settles late
// ============================================================================

// A flip-flop that samples its input while the input changes can settle to
// the old value, and it takes the new one at the next edge. Here the first
// stage may keep its value at an edge, as the solver picks, where the input
// changed after the previous edge. A change in the step of the previous edge
// does not count, because that edge sampled the old value and the change
// came just after it, a period before this edge. Every trace that this adds
// to the library synchronizer can therefore occur in silicon, so a failure
// is a real one. A pass would prove nothing, because a pulse shorter than a
// period that the first stage catches is left out, as is a change that an
// edge in the same step takes at once.

module sync_bit (
  input  wire clock,
  input  wire data_in,
  output wire data_out
);

  (* gclk *) wire global_clock;

  // Input value in the step after the last edge, or at power-up
  reg clock_before;
  reg reference_loaded = 1'b0;
  reg reference;

  wire edge_passed = clock && !clock_before;

  always @(posedge global_clock) begin
    clock_before <= clock;
    if (!reference_loaded || edge_passed) begin
      reference_loaded <= 1'b1;
      reference        <= data_in;
    end
  end

  // Stages
  reg first_stage;
  reg second_stage;

  wire input_changed = reference_loaded && data_in != reference;
  wire settle_late   = $anyseq;
  wire keep_old      = input_changed && settle_late;

  always @(posedge clock) begin
    if (!keep_old) begin
      first_stage <= data_in;
    end
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
