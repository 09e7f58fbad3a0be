// ============================================================================
// crc32_beat.sv  CRC-32 register update, one 256-bit beat a cycle
// ============================================================================

module crc32_beat
  import mhfe_pkg::*;
(
  input  logic                  core_clk,

  // Beat in, bit 0 first on the wire
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic [DATA_BITS-1:0]  beat_data,

  // Register after a beat, in the next cycle. crc_next comes straight from
  // the sum registers, so a user can place a checksum in that same cycle;
  // crc_value is the register and holds while no beat comes.
  output logic [31:0]           crc_next,
  output logic [31:0]           crc_value
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int unsigned PARTS      = 4;
  localparam int unsigned PART_BITS  = DATA_BITS / PARTS;

  // Reflected register, one data bit a step
  function automatic logic [31:0] advance(input logic [31:0]          start,
                                          input logic [DATA_BITS-1:0] data);
    logic [31:0] value;
    value = start;
    for (int index = 0; index < DATA_BITS; index++) begin
      value = (value >> 1) ^ ({32{value[0] ^ data[index]}} & POLYNOMIAL);
    end
    return value;
  endfunction

  // Terms of each register bit after a beat
  // The update is linear, so every bit is the parity of a fixed set of
  // register and data bits. The sets are worked out here as constants and
  // each parity is written as one reduction, which synthesis builds as a
  // balanced tree; the bit-serial loop itself would leave a long chain.
  function automatic logic [31:0][31:0] register_terms();
    logic [31:0][31:0] terms;
    logic [31:0]       column;
    for (int source = 0; source < 32; source++) begin
      column = advance(32'h1 << source, '0);
      for (int target = 0; target < 32; target++) begin
        terms[target][source] = column[target];
      end
    end
    return terms;
  endfunction

  function automatic logic [31:0][DATA_BITS-1:0] data_terms();
    logic [31:0][DATA_BITS-1:0] terms;
    logic [DATA_BITS-1:0]       single;
    logic [31:0]                column;
    for (int source = 0; source < DATA_BITS; source++) begin
      single         = '0;
      single[source] = 1'b1;
      column         = advance(32'h0, single);
      for (int target = 0; target < 32; target++) begin
        terms[target][source] = column[target];
      end
    end
    return terms;
  endfunction

  localparam logic [31:0][31:0]          REGISTER_TERMS = register_terms();
  localparam logic [31:0][DATA_BITS-1:0] DATA_TERMS     = data_terms();

  logic [PARTS-1:0][31:0] part_next;
  logic [PARTS-1:0][31:0] part_sum;
  logic                   sum_valid;
  logic                   sum_first;
  logic [31:0]            state;
  logic [31:0]            state_term;

  // Data terms of the four quarter beats, one stage ahead of the register
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int target = 0; target < 32; target++) begin
        part_next[part][target] = ^(beat_data[part*PART_BITS +: PART_BITS]
                                    & DATA_TERMS[target][part*PART_BITS +: PART_BITS]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    sum_valid <= beat_valid;
    sum_first <= beat_first;
    part_sum  <= part_next;
  end

  // Register term and join
  always_comb begin
    for (int target = 0; target < 32; target++) begin
      state_term[target] = ^(state & REGISTER_TERMS[target]);
    end

    crc_next = state;
    if (sum_valid) begin
      crc_next = part_sum[0] ^ part_sum[1] ^ part_sum[2] ^ part_sum[3];
      if (!sum_first) begin
        crc_next = crc_next ^ state_term;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    state <= crc_next;
  end

  assign crc_value = state;

endmodule
