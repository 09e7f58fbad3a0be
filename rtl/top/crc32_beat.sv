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

  logic [PARTS-1:0][31:0] part_next;
  logic [PARTS-1:0][31:0] part_sum;
  logic                   sum_valid;
  logic                   sum_first;
  logic [31:0]            state;

  // Data terms of the four quarter beats
  // The update is linear, so each quarter is summed alone from a zero
  // register and the quarters are joined in the next stage.
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      logic [DATA_BITS-1:0] quarter;
      quarter                                = '0;
      quarter[part*PART_BITS +: PART_BITS]   = beat_data[part*PART_BITS +: PART_BITS];
      part_next[part]                        = advance(32'h0, quarter);
    end
  end

  always_ff @(posedge core_clk) begin
    sum_valid <= beat_valid;
    sum_first <= beat_first;
    part_sum  <= part_next;
  end

  // Register term and join
  always_comb begin
    crc_next = state;
    if (sum_valid) begin
      crc_next = part_sum[0] ^ part_sum[1] ^ part_sum[2] ^ part_sum[3];
      if (!sum_first) begin
        crc_next = crc_next ^ advance(state, '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    state <= crc_next;
  end

  assign crc_value = state;

endmodule
