// ============================================================================
// mac_tx.sv  Transmit MAC with padding, FCS and pause frames
// ============================================================================

module mac_tx
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Merge stream
  input  logic                  mrg_valid,
  input  logic                  mrg_first,
  input  logic                  mrg_last,
  input  logic [DATA_BITS-1:0]  mrg_data,
  input  logic [11:0]           mrg_len,
  input  logic                  mrg_error,
  input  logic                  mrg_pause,
  input  logic [HOSTS-1:0]      mrg_xoff,

  // Pause frame fields
  input  logic [47:0]           cfg_mac_addr,
  input  logic [15:0]           cfg_pause_quanta,
  input  logic [11:0]           cfg_host_prio,

  // PCS transmit
  output logic                  pcs_tx_valid,
  output logic                  pcs_tx_first,
  output logic                  pcs_tx_last,
  output logic [DATA_BITS-1:0]  pcs_tx_data,
  output logic [5:0]            pcs_tx_bytes,

  // Counters
  output logic [31:0]           stat_tx_frames,
  output logic [31:0]           stat_tx_pause_frames
);

  localparam int unsigned LANES      = DATA_BITS / 8;
  localparam logic [47:0] PAUSE_DA   = 48'h01_80_C2_00_00_01;
  localparam logic [15:0] PAUSE_TYPE = 16'h8808;
  localparam logic [15:0] PFC_OPCODE = 16'h0101;
  localparam logic [11:0] MIN_PADDED = 12'd60;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                  in_valid;
  logic                  in_first;
  logic                  in_last;
  logic                  in_error;
  logic                  in_pause;
  logic [DATA_BITS-1:0]  in_data;
  logic [11:0]           in_len;
  logic [HOSTS-1:0]      in_xoff;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_error <= 1'b0;
      in_pause <= 1'b0;
    end else begin
      in_valid <= mrg_valid;
      in_first <= mrg_first;
      in_last  <= mrg_last;
      in_error <= mrg_error;
      in_pause <= mrg_pause;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= mrg_data;
    in_len  <= mrg_len;
    in_xoff <= mrg_xoff;
  end

  // ==========================================================================
  // Stage A: frame geometry, pause bytes, shift to the beat boundary
  // ==========================================================================

  // Geometry of the padded frame
  // lead is the count of zero bytes put ahead of the frame for the checksum,
  // end_lane the lane of the first FCS byte, crc_beats the beats the
  // checksum covers.
  logic [11:0] padded_first;
  logic [4:0]  lead_first;
  logic [6:0]  crc_beats_first;

  logic [4:0]  lead_hold;
  logic [4:0]  end_lane_hold;
  logic [6:0]  crc_beats_hold;
  logic [6:0]  beat_index_hold;
  logic [HOSTS-1:0] xoff_hold;

  logic [4:0]  lead;
  logic [4:0]  end_lane;
  logic [6:0]  crc_beats;
  logic [6:0]  beat_index;
  logic [HOSTS-1:0] xoff;

  assign padded_first    = (in_pause || in_len < MIN_PADDED) ? MIN_PADDED : in_len;
  assign lead_first      = 5'd0 - padded_first[4:0];
  assign crc_beats_first = padded_first[11:5] + {6'd0, |padded_first[4:0]};

  assign lead       = in_first ? lead_first          : lead_hold;
  assign end_lane   = in_first ? padded_first[4:0]   : end_lane_hold;
  assign crc_beats  = in_first ? crc_beats_first     : crc_beats_hold;
  assign beat_index = in_first ? 7'd0                : beat_index_hold;
  assign xoff       = in_first ? in_xoff             : xoff_hold;

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      lead_hold       <= lead;
      end_lane_hold   <= end_lane;
      crc_beats_hold  <= crc_beats;
      beat_index_hold <= beat_index + 7'd1;
      xoff_hold       <= xoff;
    end
  end

  // Priority classes of the pause frame
  logic [7:0]  class_enable;
  logic [7:0]  class_xoff;

  always_comb begin
    class_enable = '0;
    class_xoff   = '0;
    for (int host = 0; host < HOSTS; host++) begin
      class_enable[cfg_host_prio[3*host +: 3]] = 1'b1;
      if (xoff[host]) begin
        class_xoff[cfg_host_prio[3*host +: 3]] = 1'b1;
      end
    end
  end

  // Pause frame bytes
  // The arbiter sends pause beats with zero data, so the fields are ORed in.
  logic [LANES-1:0][7:0] pause_bytes;
  logic [7:0][15:0]      class_time;

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      class_time[class_index] = class_xoff[class_index] ? cfg_pause_quanta : 16'h0;
    end

    pause_bytes = '0;
    if (in_pause && in_first) begin
      for (int lane = 0; lane < 6; lane++) begin
        pause_bytes[lane]     = PAUSE_DA[8*(5-lane) +: 8];
        pause_bytes[6 + lane] = cfg_mac_addr[8*(5-lane) +: 8];
      end
      pause_bytes[12] = PAUSE_TYPE[15:8];
      pause_bytes[13] = PAUSE_TYPE[7:0];
      pause_bytes[14] = PFC_OPCODE[15:8];
      pause_bytes[15] = PFC_OPCODE[7:0];
      pause_bytes[17] = class_enable;
      for (int class_index = 0; class_index < 7; class_index++) begin
        pause_bytes[18 + 2*class_index] = class_time[class_index][15:8];
        pause_bytes[19 + 2*class_index] = class_time[class_index][7:0];
      end
    end else if (in_pause) begin
      pause_bytes[0] = class_time[7][15:8];
      pause_bytes[1] = class_time[7][7:0];
    end
  end

  // Frame beat and checksum input
  // The preset of the FCS is folded into the first four bytes, so the
  // checksum starts from zero and the leading zero bytes leave it at zero.
  logic [DATA_BITS-1:0]   frame_beat;
  logic [DATA_BITS-1:0]   folded_beat;
  logic [2*DATA_BITS-1:0] doubled_beat;
  logic [DATA_BITS-1:0]   rotated_beat;
  logic [DATA_BITS-1:0]   rotated_previous;
  logic [DATA_BITS-1:0]   shifted_beat;

  assign frame_beat   = in_data | pause_bytes;
  assign folded_beat  = frame_beat ^ {{(DATA_BITS-32){1'b0}}, {32{in_first}}};
  assign doubled_beat = {folded_beat, folded_beat};
  assign rotated_beat = doubled_beat[(DATA_BITS - 8*lead) +: DATA_BITS];

  // Lanes below lead come from the previous beat of the frame
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane >= lead) begin
        shifted_beat[8*lane +: 8] = rotated_beat[8*lane +: 8];
      end else if (in_first) begin
        shifted_beat[8*lane +: 8] = 8'h0;
      end else begin
        shifted_beat[8*lane +: 8] = rotated_previous[8*lane +: 8];
      end
    end
  end

  logic rotation_clock;

  clock_gate u_rotation_gate (
    .clock       (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clock (rotation_clock)
  );

  always_ff @(posedge rotation_clock) begin
    rotated_previous <= rotated_beat;
  end

  // Stage A register
  logic                  a_valid;
  logic                  a_first;
  logic                  a_last;
  logic                  a_error;
  logic                  a_pause;
  logic                  a_crc_valid;
  logic                  a_crc_last;
  logic                  a_tail;
  logic [4:0]            a_end_lane;
  logic [DATA_BITS-1:0]  a_data;
  logic [DATA_BITS-1:0]  a_shifted;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      a_valid     <= 1'b0;
      a_first     <= 1'b0;
      a_last      <= 1'b0;
      a_error     <= 1'b0;
      a_pause     <= 1'b0;
      a_crc_valid <= 1'b0;
      a_crc_last  <= 1'b0;
      a_tail      <= 1'b0;
    end else begin
      a_valid     <= in_valid;
      a_first     <= in_first;
      a_last      <= in_last;
      a_error     <= in_error;
      a_pause     <= in_pause;
      a_crc_valid <= in_valid && beat_index < crc_beats;
      a_crc_last  <= in_valid && beat_index == crc_beats - 7'd1;
      a_tail      <= in_valid && beat_index == crc_beats;
    end
  end

  always_ff @(posedge core_clk) begin
    a_end_lane <= end_lane;
    a_data     <= frame_beat;
    a_shifted  <= shifted_beat;
  end

  // ==========================================================================
  // Stage B: checksum sums, FCS lane selects
  // ==========================================================================

  logic [31:0] crc_next;
  logic [31:0] crc_value;

  crc32_beat u_crc (
    .core_clk   (core_clk),
    .beat_valid (a_crc_valid),
    .beat_first (a_first),
    .beat_data  (a_shifted),
    .crc_next   (crc_next),
    .crc_value  (crc_value)
  );

  // FCS byte for each lane
  // The FCS starts at end_lane of the last checksum beat; an end lane of 0
  // is taken as 32, so that all four bytes fall into the tail beat.
  logic [5:0]             fcs_start;
  logic [LANES-1:0][3:0]  lane_select;
  logic [5:0]             last_bytes;

  assign fcs_start  = (a_end_lane == 5'd0) ? 6'd32 : {1'b0, a_end_lane};
  assign last_bytes = {1'b0, a_end_lane + 5'd3} + 6'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int fcs_byte = 0; fcs_byte < 4; fcs_byte++) begin
        lane_select[lane][fcs_byte] =
             (a_crc_last && lane == int'(fcs_start) + fcs_byte)
          || (a_tail     && lane == int'(fcs_start) + fcs_byte - LANES);
      end
    end
  end

  logic                  b_valid;
  logic                  b_first;
  logic                  b_last;
  logic                  b_error;
  logic                  b_pause;
  logic                  b_tail;
  logic [5:0]            b_bytes;
  logic [LANES-1:0][3:0] b_lane_select;
  logic [DATA_BITS-1:0]  b_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      b_valid    <= 1'b0;
      b_first    <= 1'b0;
      b_last     <= 1'b0;
      b_error    <= 1'b0;
      b_pause    <= 1'b0;
      b_tail     <= 1'b0;
      b_bytes    <= 6'd0;
    end else begin
      b_valid    <= a_valid;
      b_first    <= a_first;
      b_last     <= a_last;
      b_error    <= a_error;
      b_pause    <= a_pause;
      b_tail     <= a_tail;
      b_bytes    <= a_last ? last_bytes : 6'd32;
    end
  end

  always_ff @(posedge core_clk) begin
    b_lane_select <= lane_select;
    b_data        <= a_data;
  end

  // ==========================================================================
  // Stage C: FCS into its lanes, PCS output register
  // ==========================================================================

  // A frame with an error beat leaves with its FCS inverted
  // The tail beat carries no checksum data, so the register still holds
  // the frame's final value there.
  logic        error_seen;
  logic        frame_error;
  logic [31:0] crc_word;
  logic [31:0] fcs_word;

  assign frame_error = b_error || (error_seen && !b_first);
  assign crc_word    = b_tail ? crc_value : crc_next;
  assign fcs_word    = frame_error ? crc_word : ~crc_word;

  always_ff @(posedge core_clk) begin
    if (b_valid) begin
      error_seen <= frame_error;
    end
  end

  logic [DATA_BITS-1:0] fcs_lanes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fcs_lanes[8*lane +: 8] = 8'h0;
      for (int fcs_byte = 0; fcs_byte < 4; fcs_byte++) begin
        if (b_lane_select[lane][fcs_byte]) begin
          fcs_lanes[8*lane +: 8] = fcs_lanes[8*lane +: 8] | fcs_word[8*fcs_byte +: 8];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_first <= 1'b0;
      pcs_tx_last  <= 1'b0;
      pcs_tx_bytes <= 6'd0;
    end else begin
      pcs_tx_valid <= b_valid;
      pcs_tx_first <= b_first;
      pcs_tx_last  <= b_last;
      pcs_tx_bytes <= b_bytes;
    end
  end

  always_ff @(posedge core_clk) begin
    pcs_tx_data <= b_data | fcs_lanes;
  end

  // Counters
  // Each half counts on its own, the upper one when the lower is all ones,
  // which halves the carry path of the increment.
  function automatic logic [31:0] count_up(input logic [31:0] count);
    return {count[31:16] + {15'd0, &count[15:0]}, count[15:0] + 16'd1};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stat_tx_frames       <= '0;
      stat_tx_pause_frames <= '0;
    end else if (b_valid && b_last) begin
      if (b_pause) begin
        stat_tx_pause_frames <= count_up(stat_tx_pause_frames);
      end else begin
        stat_tx_frames <= count_up(stat_tx_frames);
      end
    end
  end

endmodule
