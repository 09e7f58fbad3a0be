// ============================================================================
// mac_rx.sv  Receive MAC with length, FCS and error checks
// ============================================================================

module mac_rx
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // PCS receive
  input  logic                  pcs_rx_valid,
  input  logic                  pcs_rx_first,
  input  logic                  pcs_rx_last,
  input  logic                  pcs_rx_error,
  input  logic [DATA_BITS-1:0]  pcs_rx_data,
  input  logic [5:0]            pcs_rx_bytes,

  // Header of a first beat for the classifier
  output logic                  lookup_valid,
  output logic [47:0]           lookup_destination,
  output logic [15:0]           lookup_type,
  output logic [11:0]           lookup_vlan,

  // Frames with the FCS stripped
  output logic                  rx_beat_valid,
  output logic                  rx_beat_first,
  output logic                  rx_beat_last,
  output logic [5:0]            rx_beat_bytes,
  output logic [DATA_BITS-1:0]  rx_beat_data,
  output logic                  rx_end_valid,
  output logic                  rx_end_good,

  // Counters
  output logic [31:0]           stat_rx_frames,
  output logic [31:0]           stat_rx_fcs_errors,
  output logic [31:0]           stat_rx_runts,
  output logic [31:0]           stat_rx_oversize,
  output logic [31:0]           stat_rx_pcs_errors,
  output logic [31:0]           stat_rx_mac_control
);

  localparam logic [31:0] POLYNOMIAL  = 32'hEDB88320;
  localparam logic [31:0] GOOD_RESIDUE = 32'hDEBB20E3;
  localparam int unsigned FCS_BYTES   = 4;
  localparam int unsigned MAX_BEATS   = (MAX_FRAME + FCS_BYTES + DATA_BYTES - 1) / DATA_BYTES;

  // Residues of a good frame followed by 0 to 31 zero bytes
  // A good frame leaves the register at GOOD_RESIDUE. The zeroed tail of a
  // short last beat moves it on by a known amount, so one constant for each
  // byte count stands in for any shifting of the last beat.
  typedef logic [DATA_BYTES-1:0][31:0] residue_table_t;

  function automatic residue_table_t residue_table();
    residue_table_t table_value;
    logic [31:0]    value;
    value = GOOD_RESIDUE;
    for (int zeros = 0; zeros < DATA_BYTES; zeros++) begin
      table_value[zeros] = value;
      for (int step = 0; step < 8; step++) begin
        value = (value >> 1) ^ ({32{value[0]}} & POLYNOMIAL);
      end
    end
    return table_value;
  endfunction

  localparam residue_table_t RESIDUES = residue_table();

  // Valid bytes of a beat as a byte mask
  function automatic logic [DATA_BYTES-1:0] byte_mask(input logic [5:0] bytes);
    logic [DATA_BYTES-1:0] mask;
    for (int index = 0; index < DATA_BYTES; index++) begin
      mask[index] = index < bytes;
    end
    return mask;
  endfunction

  function automatic logic [DATA_BITS-1:0] keep_bytes(input logic [DATA_BITS-1:0]  data,
                                                      input logic [DATA_BYTES-1:0] mask);
    logic [DATA_BITS-1:0] kept;
    for (int index = 0; index < DATA_BYTES; index++) begin
      kept[8*index +: 8] = data[8*index +: 8] & {8{mask[index]}};
    end
    return kept;
  endfunction

  // Counter step of 0 to 2 in 8-bit segments
  // A plain 32-bit increment becomes one carry chain, far too slow for the
  // core clock. Each segment here carries from a registered flag that
  // segments 1 and 2 are all ones, so no path is longer than one segment.
  typedef struct packed {
    logic [2:1]  full;
    logic [31:0] value;
  } counter_t;

  function automatic counter_t count_up(input counter_t counter,
                                        input logic [1:0] amount);
    counter_t   next;
    logic [3:1] carry;
    carry[1] = &counter.value[7:1] && (counter.value[0] ? amount != 2'd0 : amount[1]);
    carry[2] = carry[1] && counter.full[1];
    carry[3] = carry[2] && counter.full[2];
    next.value[7:0] = counter.value[7:0] + 8'(amount);
    for (int segment = 1; segment < 4; segment++) begin
      next.value[8*segment +: 8] = counter.value[8*segment +: 8] + 8'(carry[segment]);
    end
    for (int segment = 1; segment < 3; segment++) begin
      next.full[segment] = carry[segment] ? counter.value[8*segment +: 8] == 8'hFE
                                          : counter.full[segment];
    end
    return next;
  endfunction

  // ==========================================================================
  // Port register
  // ==========================================================================
  logic                 port_valid;
  logic                 port_first;
  logic                 port_last;
  logic                 port_error;
  logic [DATA_BITS-1:0] port_data;
  logic [5:0]           port_bytes;
  logic                 port_live;

  // Taken from the pins every cycle; a beat that arrived while the domain
  // was in reset is ignored through port_live.
  always_ff @(posedge core_clk) begin
    port_valid <= pcs_rx_valid;
    port_first <= pcs_rx_first;
    port_last  <= pcs_rx_last;
    port_error <= pcs_rx_error;
    port_data  <= pcs_rx_data;
    port_bytes <= pcs_rx_bytes;
    port_live  <= core_reset_n;
  end

  // ==========================================================================
  // Frame checks
  // ==========================================================================
  logic       frame_open;
  logic       frame_ok;
  logic       frame_emitted;
  logic       frame_pcs_error;
  logic       frame_control;
  logic [6:0] frame_beats;

  logic       beat_in;
  logic       starts;
  logic       continues;
  logic       orphan;
  logic       ends;
  logic       kills;
  logic [6:0] beat_number;
  logic       is_control;
  logic       is_runt;
  logic       is_oversize;
  logic       too_long;
  logic       has_pcs_error;
  logic       checks_fcs;
  logic       goes_bad;
  logic       ends_bad;

  assign beat_in     = port_valid && port_live;
  assign starts      = beat_in && port_first;
  assign continues   = beat_in && !port_first && frame_open;
  assign orphan      = beat_in && !port_first && !frame_open;
  assign ends        = (starts || continues) && port_last;
  assign kills       = starts && frame_open;
  assign beat_number = starts ? 7'd1
                     : (frame_beats == 7'(MAX_BEATS + 1)) ? frame_beats
                     : frame_beats + 7'd1;

  // EtherType at bytes 12 and 13
  assign is_control = port_data[103:96] == 8'h88 && port_data[111:104] == 8'h08;

  // Wire length of a frame that ends in this beat
  logic [11:0] wire_length;

  assign wire_length = {beat_number - 7'd1, 5'd0} + 12'(port_bytes);
  assign is_runt     = wire_length < 12'(MIN_RX_WIRE);
  assign is_oversize = wire_length > 12'(MAX_FRAME + FCS_BYTES);

  // A 65th beat that is not the last already makes the frame oversize
  assign too_long    = !port_last && beat_number >= 7'(MAX_BEATS);

  assign has_pcs_error = port_error || (continues && frame_pcs_error);
  assign checks_fcs    = ends && !has_pcs_error && !is_runt && !is_oversize;

  // A frame stops being delivered at the first sign that it is bad
  assign goes_bad = continues && frame_ok && (port_error || too_long);
  assign ends_bad = continues && frame_ok && port_last
                 && (port_error || is_runt || is_oversize);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_open <= 1'b0;
      frame_ok   <= 1'b0;
    end else if (starts) begin
      frame_open <= !port_last;
      frame_ok   <= !port_last && !port_error && !is_control;
    end else if (continues) begin
      frame_open <= !port_last;
      frame_ok   <= frame_ok && !port_last && !port_error && !too_long;
    end
  end

  always_ff @(posedge core_clk) begin
    if (starts) begin
      frame_beats     <= 7'd1;
      frame_pcs_error <= port_error;
      frame_control   <= is_control;
    end else if (continues) begin
      frame_beats     <= beat_number;
      frame_pcs_error <= frame_pcs_error || port_error;
    end
  end

  // ==========================================================================
  // FCS
  // ==========================================================================
  // The register starts at 0 with the first four bytes inverted, which is the
  // same as the standard preset of all ones.
  logic [DATA_BITS-1:0] crc_data;
  logic [31:0]          crc_next;

  always_comb begin
    crc_data = keep_bytes(port_data, port_last ? byte_mask(port_bytes) : '1);
    if (port_first) begin
      crc_data[31:0] = ~crc_data[31:0];
    end
  end

  crc32_beat u_crc (
    .core_clk   (core_clk),
    .beat_valid (starts || continues),
    .beat_first (port_first),
    .beat_data  (crc_data),
    .crc_next   (crc_next),
    .crc_value  ()
  );

  // Frame status, one cycle after the last beat
  logic       status_valid;
  logic       status_control;
  logic [4:0] status_zeros;
  logic       fcs_good;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= checks_fcs;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_fcs) begin
      status_control <= starts ? is_control : frame_control;
      status_zeros   <= 5'(6'd32 - port_bytes);
    end
  end

  assign fcs_good = crc_next == RESIDUES[status_zeros];

  // ==========================================================================
  // FCS strip
  // ==========================================================================
  // Each beat waits in the hold register until the next one shows whether
  // it is the last to deliver. A last beat of four bytes or fewer holds only
  // FCS and ends the frame with the held beat.
  logic                 hold_valid;
  logic                 hold_first;
  logic                 hold_last;
  logic [5:0]           hold_bytes;
  logic [DATA_BITS-1:0] hold_data;
  logic                 hold_clock;

  logic                 hold_load;
  logic                 emit;
  logic                 emit_last;
  logic [5:0]           emit_bytes;
  logic                 short_last;
  logic                 hold_drop;

  assign short_last = port_bytes <= 6'(FCS_BYTES);

  always_comb begin
    emit       = 1'b0;
    emit_last  = 1'b0;
    emit_bytes = 6'd32;
    if (hold_valid && hold_last) begin
      emit       = 1'b1;
      emit_last  = 1'b1;
      emit_bytes = hold_bytes - 6'(FCS_BYTES);
    end else if (continues && frame_ok && !goes_bad && !ends_bad) begin
      emit = 1'b1;
      if (port_last && short_last) begin
        emit_last  = 1'b1;
        emit_bytes = 6'(DATA_BYTES - FCS_BYTES) + port_bytes;
      end
    end
  end

  assign hold_load = (starts && !port_last && !port_error && !is_control)
                  || (continues && frame_ok && !goes_bad && !ends_bad
                      && !(port_last && short_last));
  assign hold_drop = kills || goes_bad || ends_bad || emit;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_drop) begin
      hold_valid <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clock       (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_first <= starts;
    hold_last  <= port_last;
    hold_bytes <= port_bytes;
    hold_data  <= port_data;
  end

  // Frames already partly delivered end with a bad status
  logic abort;

  assign abort = frame_emitted && frame_ok && (kills || goes_bad || ends_bad);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || starts) begin
      frame_emitted <= 1'b0;
    end else if (emit) begin
      frame_emitted <= 1'b1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic output_clock;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_beat_valid <= 1'b0;
      rx_end_valid  <= 1'b0;
    end else begin
      rx_beat_valid <= emit;
      rx_end_valid  <= abort || (status_valid && !status_control);
    end
  end

  always_ff @(posedge core_clk) begin
    rx_end_good <= !abort && fcs_good;
  end

  clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rx_beat_first <= hold_first;
    rx_beat_last  <= emit_last;
    rx_beat_bytes <= emit_bytes;
    rx_beat_data  <= keep_bytes(hold_data, byte_mask(emit_bytes));
  end

  // Lookups only for frames that may be delivered
  assign lookup_valid       = starts && !port_last && !port_error && !is_control;
  assign lookup_destination = {port_data[7:0],   port_data[15:8],  port_data[23:16],
                               port_data[31:24], port_data[39:32], port_data[47:40]};
  assign lookup_type        = {port_data[103:96], port_data[111:104]};
  assign lookup_vlan        = {port_data[115:112], port_data[127:120]};

  // ==========================================================================
  // Counters
  // ==========================================================================
  // A first beat can end an open frame and be a whole frame itself, so the
  // PCS error count can rise by two in one cycle.
  logic [1:0] pcs_errors_now;

  assign pcs_errors_now = 2'(orphan) + 2'(kills) + 2'(ends && has_pcs_error);

  // The FCS outcome is counted a cycle late, off the compare's path
  logic     counted_status;
  logic     counted_good;
  logic     counted_control;
  counter_t frames_count;
  counter_t fcs_errors_count;
  counter_t runts_count;
  counter_t oversize_count;
  counter_t pcs_errors_count;
  counter_t mac_control_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frames_count      <= '0;
      fcs_errors_count  <= '0;
      runts_count       <= '0;
      oversize_count    <= '0;
      pcs_errors_count  <= '0;
      mac_control_count <= '0;
      counted_status    <= 1'b0;
    end else begin
      counted_status <= status_valid;
      pcs_errors_count <= count_up(pcs_errors_count, pcs_errors_now);
      if (ends && !has_pcs_error && is_runt) begin
        runts_count <= count_up(runts_count, 2'd1);
      end
      if (ends && !has_pcs_error && !is_runt && is_oversize) begin
        oversize_count <= count_up(oversize_count, 2'd1);
      end
      if (counted_status && !counted_good) begin
        fcs_errors_count <= count_up(fcs_errors_count, 2'd1);
      end
      if (counted_status && counted_good && counted_control) begin
        mac_control_count <= count_up(mac_control_count, 2'd1);
      end
      if (counted_status && counted_good && !counted_control) begin
        frames_count <= count_up(frames_count, 2'd1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    counted_good    <= fcs_good;
    counted_control <= status_control;
  end

  assign stat_rx_frames      = frames_count.value;
  assign stat_rx_fcs_errors  = fcs_errors_count.value;
  assign stat_rx_runts       = runts_count.value;
  assign stat_rx_oversize    = oversize_count.value;
  assign stat_rx_pcs_errors  = pcs_errors_count.value;
  assign stat_rx_mac_control = mac_control_count.value;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the synchronized reset has been low at an edge,
  // because the state is arbitrary before that. The flag is two-state, so
  // it starts at 0 in simulation from any state.
  bit core_reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // The status of a frame and an abort never meet in one cycle
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   !(abort && status_valid));

endmodule
