// ============================================================================
// tx_unit_tb.sv  Unit bench of the transmit path in the top
// ============================================================================

`timescale 1ps/1ps

module tx_unit_tb;

  import mhfe_pkg::*;

  localparam int          PERIOD_PS      = 888;
  localparam int          PULL_LATENCY   = 6;
  localparam int          VECTOR_WORDS   = 1024;
  localparam int          WATCHDOG       = 400000;

  // Sections of the vector file
  localparam int          SIZES          = 1;
  localparam int          RATE_60        = 2;
  localparam int          RATE_14        = 3;
  localparam int          RATE_54        = 4;
  localparam int          LONG           = 5;
  localparam int          RANDOM         = 6;
  localparam int          FLUSH          = 7;
  localparam int          PAUSE          = 8;
  localparam int          PULLED         = 9;
  localparam int          REPLACE        = 10;

  // Settings the vectors were written for
  localparam logic [47:0] STATION_MAC    = 48'h02_11_22_33_44_55;
  localparam logic [11:0] HOST_PRIORITY  = {3'd0, 3'd5, 3'd5, 3'd3};
  localparam logic [15:0] QUANTA         = 16'hABCD;

  // Line model in ninths of a byte
  localparam int          LINE_GAIN      = 200;
  localparam int          BACKLOG_BOUND  = (32 + 52) * 9;

  // ==========================================================================
  // Clock, reset and units
  // ==========================================================================

  logic core_clk = 1'b0;
  logic core_reset_n;
  longint cycle = 0;

  always #(PERIOD_PS / 2) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Partition side, count_before the bus stages
  logic [HOSTS-1:0]                 part_frame_valid;
  logic [HOSTS-1:0][11:0]           part_frame_len;
  logic [HOSTS-1:0]                 part_flush;
  logic [HOSTS-1:0]                 part_data_valid;
  logic [HOSTS-1:0][DATA_BITS-1:0]  part_data;
  logic [HOSTS-1:0]                 part_data_error;
  logic [HOSTS-1:0]                 part_pull;
  logic [HOSTS-1:0]                 part_ack;

  // Arbiter side, after the bus stages
  logic [HOSTS-1:0]                 tx_frame_valid;
  logic [HOSTS-1:0][11:0]           tx_frame_len;
  logic [HOSTS-1:0]                 tx_frame_flush;
  logic [HOSTS-1:0]                 tx_frame_data_valid;
  logic [HOSTS-1:0][DATA_BITS-1:0]  tx_frame_data;
  logic [HOSTS-1:0]                 tx_frame_data_error;
  logic [HOSTS-1:0]                 tx_pull_valid;
  logic [HOSTS-1:0]                 tx_pull_flush_ack;

  // One bus stage each way, as on the floorplan
  always_ff @(posedge core_clk) begin
    tx_frame_valid      <= part_frame_valid;
    tx_frame_len        <= part_frame_len;
    tx_frame_flush      <= part_flush;
    tx_frame_data_valid <= part_data_valid;
    tx_frame_data       <= part_data;
    tx_frame_data_error <= part_data_error;
    part_pull           <= tx_pull_valid;
    part_ack            <= tx_pull_flush_ack;
  end

  // Pause loop with two transport stages each way
  logic [HOSTS-1:0]       rxbuf_write;
  logic [HOSTS-1:0]       rxbuf_read;
  logic [HOSTS-1:0]       rxbuf_discard;
  logic [HOSTS-1:0][9:0]  rxbuf_discard_beats;
  logic [HOSTS-1:0]       rxbuf_commit;
  logic [HOSTS-1:0]       rxbuf_release;
  logic [HOSTS-1:0][9:0]  rxbuf_beats;
  logic [23:0]            refresh_cycles;

  logic [HOSTS-1:0]       pause_xoff;
  logic                   pause_request;
  logic                   pause_taken;
  logic [1:0][HOSTS-1:0]  xoff_stage;
  logic [1:0]             request_stage;
  logic [1:0]             taken_stage;

  always_ff @(posedge core_clk) begin
    xoff_stage    <= {xoff_stage[0], pause_xoff};
    request_stage <= {request_stage[0], pause_request};
    taken_stage   <= {taken_stage[0], pause_taken};
  end

  pause_ctl u_pause (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .rxbuf_write         (rxbuf_write),
    .rxbuf_read          (rxbuf_read),
    .rxbuf_discard       (rxbuf_discard),
    .rxbuf_discard_beats (rxbuf_discard_beats),
    .rxbuf_commit        (rxbuf_commit),
    .rxbuf_release       (rxbuf_release),
    .cfg_xoff_beats      (10'd96),
    .cfg_xon_beats       (10'd64),
    .cfg_xoff_frames     (9'd96),
    .cfg_xon_frames      (9'd64),
    .cfg_refresh_cycles  (refresh_cycles),
    .pause_xoff          (pause_xoff),
    .pause_request       (pause_request),
    .pause_taken         (taken_stage[1]),
    .rxbuf_beats         (rxbuf_beats)
  );

  // Merge stream, one bus stage to the MAC
  logic                  mrg_valid;
  logic                  mrg_first;
  logic                  mrg_last;
  logic [DATA_BITS-1:0]  mrg_data;
  logic [11:0]           mrg_len;
  logic                  mrg_error;
  logic                  mrg_pause;
  logic [HOSTS-1:0]      mrg_xoff;

  logic                  mac_valid;
  logic                  mac_first;
  logic                  mac_last;
  logic [DATA_BITS-1:0]  mac_data;
  logic [11:0]           mac_len;
  logic                  mac_error;
  logic                  mac_pause;
  logic [HOSTS-1:0]      mac_xoff;

  host_arbiter #(
    .PULL_LATENCY (PULL_LATENCY)
  ) u_arbiter (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .tx_frame_valid      (tx_frame_valid),
    .tx_frame_len        (tx_frame_len),
    .tx_frame_flush      (tx_frame_flush),
    .tx_frame_data_valid (tx_frame_data_valid),
    .tx_frame_data       (tx_frame_data),
    .tx_frame_data_error (tx_frame_data_error),
    .tx_pull_valid       (tx_pull_valid),
    .tx_pull_flush_ack   (tx_pull_flush_ack),
    .pause_xoff          (xoff_stage[1]),
    .pause_request       (request_stage[1]),
    .pause_taken         (pause_taken),
    .mrg_valid           (mrg_valid),
    .mrg_first           (mrg_first),
    .mrg_last            (mrg_last),
    .mrg_data            (mrg_data),
    .mrg_len             (mrg_len),
    .mrg_error           (mrg_error),
    .mrg_pause           (mrg_pause),
    .mrg_xoff            (mrg_xoff)
  );

  always_ff @(posedge core_clk) begin
    mac_valid <= mrg_valid;
    mac_first <= mrg_first;
    mac_last  <= mrg_last;
    mac_data  <= mrg_data;
    mac_len   <= mrg_len;
    mac_error <= mrg_error;
    mac_pause <= mrg_pause;
    mac_xoff  <= mrg_xoff;
  end

  logic                  pcs_tx_valid;
  logic                  pcs_tx_first;
  logic                  pcs_tx_last;
  logic [DATA_BITS-1:0]  pcs_tx_data;
  logic [5:0]            pcs_tx_bytes;
  logic [31:0]           stat_tx_frames;
  logic [31:0]           stat_tx_pause_frames;

  mac_tx u_mac (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (1'b0),
    .mrg_valid            (mac_valid),
    .mrg_first            (mac_first),
    .mrg_last             (mac_last),
    .mrg_data             (mac_data),
    .mrg_len              (mac_len),
    .mrg_error            (mac_error),
    .mrg_pause            (mac_pause),
    .mrg_xoff             (mac_xoff),
    .cfg_mac_addr         (STATION_MAC),
    .cfg_pause_quanta     (QUANTA),
    .cfg_host_prio        (HOST_PRIORITY),
    .pcs_tx_valid         (pcs_tx_valid),
    .pcs_tx_first         (pcs_tx_first),
    .pcs_tx_last          (pcs_tx_last),
    .pcs_tx_data          (pcs_tx_data),
    .pcs_tx_bytes         (pcs_tx_bytes),
    .stat_tx_frames       (stat_tx_frames),
    .stat_tx_pause_frames (stat_tx_pause_frames)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [255:0]  vectors [VECTOR_WORDS];
  int            frame_total;
  int            frame_section [];
  int            frame_host    [];
  int            frame_length  [];
  int unsigned   frame_fcs     [];
  int unsigned   frame_seed    [];
  logic [255:0]  pause_wire    [32];

  function automatic int unsigned seeded_next(input int unsigned state);
    return state * 32'd1103515245 + 32'd12345;
  endfunction

  // Wire bytes of a vector frame: padding and FCS from the vector
  function automatic void expected_wire(input int index, output byte unsigned bytes [$]);
    int unsigned state;
    int          padded;
    state  = frame_seed[index];
    padded = (frame_length[index] < 60) ? 60 : frame_length[index];
    bytes  = {};
    for (int offset = 0; offset < padded; offset++) begin
      if (offset < frame_length[index]) begin
        state = seeded_next(state);
        bytes.push_back(state[31:24]);
      end else begin
        bytes.push_back(8'h00);
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      bytes.push_back(8'(frame_fcs[index] >> (8 * offset)));
    end
  endfunction

  // Reflected CRC-32 register over a byte string, for inverted FCS checks
  function automatic int unsigned crc32(input byte unsigned data [$], input int count);
    int unsigned value;
    value = 32'hFFFFFFFF;
    for (int offset = 0; offset < count; offset++) begin
      value = value ^ 32'(data[offset]);
      for (int step = 0; step < 8; step++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
    end
    return ~value;
  endfunction

  initial begin
    $readmemh("tests/cases/tx_frames.hex", vectors);
    if ($isunknown(vectors[0]) || vectors[0] == '0) begin
      $fatal(1, "no vectors in tests/cases/tx_frames.hex");
    end
    frame_total   = int'(vectors[0][31:0]);
    frame_section = new[frame_total];
    frame_host    = new[frame_total];
    frame_length  = new[frame_total];
    frame_fcs     = new[frame_total];
    frame_seed    = new[frame_total];
    for (int index = 0; index < frame_total; index++) begin
      frame_section[index] = int'(vectors[1 + index][7:0]);
      frame_host[index]    = int'(vectors[1 + index][15:8]);
      frame_length[index]  = int'(vectors[1 + index][31:16]);
      frame_fcs[index]     = vectors[1 + index][63:32];
      frame_seed[index]    = vectors[1 + index][95:64];
    end
    for (int word = 0; word < 32; word++) begin
      pause_wire[word] = vectors[1 + frame_total + word];
    end
  end

  // ==========================================================================
  // Partition models
  // ==========================================================================

  // Each answers a pull seen in cycle t with a beat in cycle t+3, keeps at
  // most eight frames reported and not started, and during a flush reports
  // nothing and answers pulls with error beats.
  int            todo         [HOSTS][$];
  int            reported     [HOSTS][$];
  int            expected     [HOSTS][$];
  int            not_started  [HOSTS];
  int            pull_beat    [HOSTS];
  int unsigned   pull_state   [HOSTS];
  bit            report_open  [HOSTS];
  int            report_gap   [HOSTS];
  bit            flush_wanted [HOSTS];
  bit            flushing     [HOSTS];
  int            pulls_seen   [HOSTS];

  logic [HOSTS-1:0][2:0]  answer_valid;
  logic [HOSTS-1:0][2:0]  answer_error;
  logic [DATA_BITS-1:0]   answer_data [HOSTS][3];

  // Partly pulled frame of a flush
  int            flushed_index;
  int            flushed_beats;
  bit            flushed_pending;

  initial begin
    for (int host = 0; host < HOSTS; host++) begin
      not_started[host]  = 0;
      pull_beat[host]    = 0;
      report_open[host]  = 1'b1;
      report_gap[host]   = 0;
      flush_wanted[host] = 1'b0;
      flushing[host]     = 1'b0;
      pulls_seen[host]   = 0;
    end
    flushed_pending = 1'b0;
  end

  always @(posedge core_clk) begin
    for (int host = 0; host < HOSTS; host++) begin
      logic [DATA_BITS-1:0] beat;
      logic                 beat_error;
      logic                 report;
      int                   index;

      // Pull answers
      beat       = '0;
      beat_error = 1'b0;
      if (part_pull[host]) begin
        pulls_seen[host]++;
        if (flushing[host]) begin
          beat_error = 1'b1;
        end else if (reported[host].size() == 0) begin
          $error("host %0d pulled with no frame reported", host);
        end else begin
          index = reported[host][0];
          if (pull_beat[host] == 0) begin
            pull_state[host] = frame_seed[index];
            not_started[host]--;
          end
          for (int lane = 0; lane < 32; lane++) begin
            if (32 * pull_beat[host] + lane < frame_length[index]) begin
              pull_state[host]  = seeded_next(pull_state[host]);
              beat[8*lane +: 8] = pull_state[host][31:24];
            end
          end
          pull_beat[host]++;
          if (32 * pull_beat[host] >= frame_length[index]) begin
            void'(reported[host].pop_front());
            pull_beat[host] = 0;
          end
        end
      end
      answer_valid[host] <= {answer_valid[host][1:0], part_pull[host]};
      answer_error[host] <= {answer_error[host][1:0], beat_error};
      answer_data[host][0] <= beat;
      answer_data[host][1] <= answer_data[host][0];
      answer_data[host][2] <= answer_data[host][1];

      // Flush: start, wait for the acknowledge, end, wait for it to drop
      if (flush_wanted[host] && !flushing[host] && !part_ack[host]) begin
        flushing[host] = 1'b1;
        if (reported[host].size() != 0 && pull_beat[host] != 0) begin
          flushed_index   = reported[host][0];
          flushed_beats   = pull_beat[host];
          flushed_pending = 1'b1;
          void'(reported[host].pop_front());
        end
        pull_beat[host] = 0;
        // Frames not started are dropped by the arbiter
        while (reported[host].size() != 0) begin
          index = reported[host].pop_front();
          for (int entry = 0; entry < expected[host].size(); entry++) begin
            if (expected[host][entry] == index) begin
              expected[host].delete(entry);
              break;
            end
          end
        end
        not_started[host] = 0;
      end else if (flushing[host] && part_ack[host]) begin
        flushing[host]     = 1'b0;
        flush_wanted[host] = 1'b0;
      end

      // Reports
      report = 1'b0;
      if (report_gap[host] > 0) begin
        report_gap[host]--;
      end else if (report_open[host] && !flushing[host] && !part_ack[host]
                   && todo[host].size() != 0 && not_started[host] < TX_REPORT_LIMIT
                   && $urandom_range(99) < 80) begin
        index = todo[host].pop_front();
        reported[host].push_back(index);
        expected[host].push_back(index);
        not_started[host]++;
        report = 1'b1;
        part_frame_len[host] <= 12'(frame_length[index]);
      end
      part_frame_valid[host] <= report;
      part_flush[host]       <= flushing[host];
    end
  end

  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      part_data_valid[host] = answer_valid[host][2];
      part_data_error[host] = answer_error[host][2];
      part_data[host]       = answer_data[host][2];
    end
  end

  // ==========================================================================
  // PCS monitor and scoreboard
  // ==========================================================================

  byte unsigned  received [$];
  bit            frame_open;
  longint        frame_start;
  int            backlog;
  int            backlog_worst;
  longint        last_beat_cycle;
  int            errors;

  // Frames seen, for rates and pause checks
  int            seen_section [$];
  longint        seen_cycle   [$];
  int            seen_line    [$];
  int            pause_count;
  logic [15:0]   pause_states [$];
  longint        pause_starts [$];
  longint        pause_cycle;
  longint        frame_end_cycle;
  int            good_frames;
  int            bad_frames;

  initial begin
    frame_open      = 1'b0;
    backlog         = 0;
    backlog_worst   = 0;
    last_beat_cycle = 0;
    errors          = 0;
    pause_count     = 0;
    good_frames     = 0;
    bad_frames      = 0;
    frame_end_cycle = 0;
  end

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  function automatic void pause_bytes(input int state, output byte unsigned bytes [$]);
    bytes = {};
    for (int offset = 0; offset < 64; offset++) begin
      bytes.push_back(pause_wire[2*state + offset / 32][8*(offset % 32) +: 8]);
    end
  endfunction

  function automatic bit wire_equal(input byte unsigned left [$], input byte unsigned right [$]);
    if (left.size() != right.size()) begin
      return 1'b0;
    end
    for (int offset = 0; offset < left.size(); offset++) begin
      if (left[offset] != right[offset]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pause_equal(input int state);
    byte unsigned reference [$];
    pause_bytes(state, reference);
    return wire_equal(received, reference);
  endfunction

  task automatic check_frame(input longint start);
    byte unsigned reference [$];
    int           body;
    int unsigned  fcs_field;
    int unsigned  body_crc;
    int           state;
    bit           matched;
    logic [15:0]  states;

    body      = received.size() - 4;
    fcs_field = {received[body + 3], received[body + 2], received[body + 1], received[body]};
    body_crc  = crc32(received, body);

    // Pause frames
    // Hosts that share a priority give the same frame, so a frame is
    // checked against the state the sequence expects.
    if (received.size() == 64 && received[0] == 8'h01 && received[1] == 8'h80
        && received[12] == 8'h88) begin
      states = '0;
      for (state = 0; state < 16; state++) begin
        states[state] = pause_equal(state);
      end
      if (states == '0) begin
        fail("pause frame matches no host state");
      end
      pause_count++;
      pause_states.push_back(states);
      pause_starts.push_back(start);
      return;
    end

    // Frames of the hosts
    if (fcs_field == body_crc) begin
      matched = 1'b0;
      for (int host = 0; host < HOSTS; host++) begin
        if (expected[host].size() != 0) begin
          expected_wire(expected[host][0], reference);
          if (wire_equal(received, reference)) begin
            seen_section.push_back(frame_section[expected[host][0]]);
            seen_cycle.push_back(start);
            seen_line.push_back(received.size() + 20);
            last_frame_start = start;
            void'(expected[host].pop_front());
            matched = 1'b1;
            break;
          end
        end
      end
      if (!matched) begin
        for (int host = 0; host < HOSTS; host++) begin
          if (expected[host].size() != 0) begin
            expected_wire(expected[host][0], reference);
            for (int offset = 0; offset < reference.size() && offset < received.size(); offset++) begin
              if (reference[offset] != received[offset]) begin
                $display("host %0d head length %0d: first difference at byte %0d: %02x against %02x",
                         host, reference.size(), offset, received[offset], reference[offset]);
                break;
              end
            end
          end
        end
        fail($sformatf("frame of %0d bytes is at the head of no host", received.size()));
      end
      good_frames++;
    end else if (fcs_field == ~body_crc) begin
      // Only the partly pulled frame of a flush may leave with an error
      if (!flushed_pending) begin
        fail("frame with an inverted FCS and no flush");
      end else begin
        expected_wire(flushed_index, reference);
        if (received.size() != reference.size()) begin
          fail("flushed frame has the wrong length");
        end
        for (int offset = 0; offset < body && offset < reference.size(); offset++) begin
          if (offset < 32 * flushed_beats && received[offset] != reference[offset]) begin
            fail("flushed frame lost a beat pulled count_before the flush");
            break;
          end
          if (offset >= 32 * flushed_beats && offset < frame_length[flushed_index]
              && received[offset] != 8'h00) begin
            fail("flushed frame carries data after the flush");
            break;
          end
        end
        for (int entry = 0; entry < expected[frame_host[flushed_index]].size(); entry++) begin
          if (expected[frame_host[flushed_index]][entry] == flushed_index) begin
            expected[frame_host[flushed_index]].delete(entry);
            break;
          end
        end
        flushed_pending = 1'b0;
      end
      bad_frames++;
    end else begin
      fail("FCS is neither right nor inverted");
    end
  endtask

  always @(posedge core_clk) begin
    if (core_reset_n && pcs_tx_valid) begin
      int charge;

      // Beat rules
      if (pcs_tx_first == frame_open) begin
        fail("first beat does not match the frame state");
      end
      if (pcs_tx_first) begin
        received        = {};
        frame_start = cycle;
      end
      if (!pcs_tx_last && pcs_tx_bytes != 6'd32) begin
        fail("beat count_before the last is not full");
      end
      if (pcs_tx_bytes == 6'd0 || pcs_tx_bytes > 6'd32) begin
        fail("byte count out of range");
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (lane < int'(pcs_tx_bytes)) begin
          received.push_back(pcs_tx_data[8*lane +: 8]);
        end else if (pcs_tx_data[8*lane +: 8] != 8'h00) begin
          fail("byte past the end of the last beat is not zero");
        end
      end

      // Line backlog, charged as the arbiter does
      charge  = pcs_tx_last ? (int'(pcs_tx_bytes) + 20) * 9 : 32 * 9;
      backlog = backlog - LINE_GAIN * int'(cycle - last_beat_cycle);
      if (backlog < 0) begin
        backlog = 0;
      end
      backlog = backlog + charge;
      if (backlog > backlog_worst) begin
        backlog_worst = backlog;
      end
      last_beat_cycle = cycle;

      frame_open = !pcs_tx_last;
      if (pcs_tx_last) begin
        frame_end_cycle = cycle;
        check_frame(frame_start);
      end
    end
  end

  // Control outputs are known from the first edge after reset
  always @(posedge core_clk) begin
    if (core_reset_n && $isunknown({pcs_tx_valid, pcs_tx_first, pcs_tx_last, pcs_tx_bytes,
                                    tx_pull_valid, tx_pull_flush_ack, pause_taken,
                                    mrg_valid, mrg_first, mrg_last, mrg_pause, mrg_error,
                                    pause_request, pause_xoff, stat_tx_frames,
                                    stat_tx_pause_frames})) begin
      fail("control output unknown");
    end
  end

  // Pause state changes, seen one edge after the register moves
  logic [HOSTS-1:0] xoff_seen;
  longint           xoff_cycle;
  longint           xoff_changes [$];

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      xoff_seen <= '0;
    end else if (pause_xoff != xoff_seen) begin
      xoff_seen  <= pause_xoff;
      xoff_cycle <= cycle;
      xoff_changes.push_back(cycle);
    end
  end

  // Occupancy reference: counts from the events, state from the counts
  // The counters register each event on arrival and count it on the next
  // edge, so the model applies the events of the cycle before.
  int                    beats_model  [HOSTS];
  int                    frames_model [HOSTS];
  logic [HOSTS-1:0]      xoff_model;
  logic [HOSTS-1:0]      write_late;
  logic [HOSTS-1:0]      read_late;
  logic [HOSTS-1:0]      discard_late;
  logic [HOSTS-1:0][9:0] discard_beats_late;
  logic [HOSTS-1:0]      commit_late;
  logic [HOSTS-1:0]      release_late;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int host = 0; host < HOSTS; host++) begin
        beats_model[host]  = 0;
        frames_model[host] = 0;
      end
      xoff_model         = '0;
      write_late         = '0;
      read_late          = '0;
      discard_late       = '0;
      discard_beats_late = '0;
      commit_late        = '0;
      release_late       = '0;
    end else begin
      for (int host = 0; host < HOSTS; host++) begin
        if (int'(rxbuf_beats[host]) != beats_model[host]) begin
          fail($sformatf("host %0d beat count %0d, expected %0d", host,
                         rxbuf_beats[host], beats_model[host]));
        end
        if (pause_xoff[host] != xoff_model[host]) begin
          fail($sformatf("host %0d pause state %b, expected %b", host,
                         pause_xoff[host], xoff_model[host]));
        end
        beats_model[host]  += int'(write_late[host]) - int'(read_late[host])
                            - (discard_late[host] ? int'(discard_beats_late[host]) : 0);
        frames_model[host] += int'(commit_late[host]) - int'(release_late[host]);
        if (beats_model[host] >= 96 || frames_model[host] >= 96) begin
          xoff_model[host] = 1'b1;
        end else if (beats_model[host] <= 64 && frames_model[host] <= 64) begin
          xoff_model[host] = 1'b0;
        end
      end
      write_late         = rxbuf_write;
      read_late          = rxbuf_read;
      discard_late       = rxbuf_discard;
      discard_beats_late = rxbuf_discard_beats;
      commit_late        = rxbuf_commit;
      release_late       = rxbuf_release;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic load_section(input int section);
    for (int index = 0; index < frame_total; index++) begin
      if (frame_section[index] == section) begin
        todo[frame_host[index]].push_back(index);
      end
    end
  endtask

  function automatic bit traffic_done();
    for (int host = 0; host < HOSTS; host++) begin
      if (todo[host].size() != 0 || expected[host].size() != 0) begin
        return 1'b0;
      end
    end
    return !frame_open && !flushed_pending;
  endfunction

  task automatic drain(input string name);
    int waited;
    waited = 0;
    while (!traffic_done() && waited < 100000) begin
      wait_cycles(1);
      waited++;
    end
    if (!traffic_done()) begin
      fail($sformatf("%s: traffic did not finish", name));
    end
    wait_cycles(40);
  endtask

  // Rate of the frames of a section
  // Taken from the start of its fifth frame to the start of its last, so
  // that the credit banked on the idle line before it is left out.
  task automatic report_rate(input int section, input string name, input real least);
    longint first;
    longint last;
    longint bytes;
    int     count;
    real    rate;
    real    most;
    first = -1;
    last  = -1;
    bytes = 0;
    count = 0;
    for (int entry = 0; entry < seen_section.size(); entry++) begin
      if (seen_section[entry] == section) begin
        count++;
        if (count == 5) begin
          first = seen_cycle[entry];
        end else if (count > 5) begin
          bytes += longint'(seen_line[entry - 1]);
        end
        last = seen_cycle[entry];
      end
    end
    rate = (last > first && first >= 0) ? real'(bytes) / real'(last - first) : 0.0;
    most = 200.0 / 9.0 + 84.0 / real'(last - first);
    $display("RATE %s frames %0d line bytes per cycle %0.4f (%0.2f Gb/s)",
             name, count, rate, rate * 8.0 * 1.125);
    if (rate < least || rate > most) begin
      fail($sformatf("%s: rate %0.4f outside %0.4f to %0.4f", name, rate, least, most));
    end
  endtask

  // Drive receive buffer events for one cycle
  task automatic buffer_events(input logic [HOSTS-1:0] write, input logic [HOSTS-1:0] read,
                               input logic [HOSTS-1:0] commit, input logic [HOSTS-1:0] release_frame);
    rxbuf_write   <= write;
    rxbuf_read    <= read;
    rxbuf_commit  <= commit;
    rxbuf_release <= release_frame;
    wait_cycles(1);
    rxbuf_write   <= '0;
    rxbuf_read    <= '0;
    rxbuf_commit  <= '0;
    rxbuf_release <= '0;
  endtask

  // Latency from the state register to the first pause beat on the PCS port
  task automatic expect_pause(input int state, input int latency, input int longest,
                              input string name);
    logic [15:0] states;
    int          waited;
    int          delay;
    waited = 0;
    while (pause_states.size() == 0 && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (pause_states.size() == 0) begin
      fail($sformatf("%s: no pause frame", name));
    end else begin
      states      = pause_states.pop_front();
      pause_cycle = pause_starts.pop_front();
      delay       = int'(pause_cycle - xoff_cycle);
      $display("PAUSE %s latency %0d", name, delay);
      if (!states[state]) begin
        fail($sformatf("%s: pause frame is not the one of state %b", name, 4'(state)));
      end
      if (latency >= 0 && delay != latency) begin
        fail($sformatf("%s: pause latency %0d, expected %0d", name, delay, latency));
      end
      if (delay > longest) begin
        fail($sformatf("%s: pause latency %0d over %0d", name, delay, longest));
      end
    end
  endtask

  task automatic expect_no_pause(input int cycles, input string name);
    wait_cycles(cycles);
    if (pause_states.size() != 0) begin
      fail($sformatf("%s: %0d pause frames more than expected", name, pause_states.size()));
      pause_states = {};
      pause_starts = {};
    end
  endtask

  longint refresh_start;
  longint second_crossing;
  longint first_pull_cycle;
  longint last_frame_start;
  int     pulled_ahead = 0;

  always @(posedge core_clk) begin
    if (part_pull[0] && first_pull_cycle < 0) begin
      first_pull_cycle <= cycle;
    end
  end

  initial begin
    core_reset_n        = 1'b0;
    rxbuf_write         = '0;
    rxbuf_read          = '0;
    rxbuf_discard       = '0;
    rxbuf_discard_beats = '0;
    rxbuf_commit        = '0;
    rxbuf_release       = '0;
    refresh_cycles      = 24'd65536;
    part_frame_valid    = '0;
    part_frame_len      = '0;
    part_flush          = '0;
    answer_valid        = '0;
    answer_error        = '0;
    wait_cycles(20);
    core_reset_n = 1'b1;
    wait_cycles(20);

    // Frame sizes around every padding and FCS position
    load_section(SIZES);
    drain("sizes");
    $display("SIZES good frames %0d", good_frames);

    // Sustained rates, padding counted in the credit
    load_section(RATE_60);
    drain("rate 60");
    report_rate(RATE_60, "L=60", 22.0);
    load_section(RATE_14);
    drain("rate 14");
    report_rate(RATE_14, "L=14", 22.0);
    load_section(RATE_54);
    drain("rate 54");
    report_rate(RATE_54, "L=54", 22.0);
    load_section(LONG);
    drain("long");
    report_rate(LONG, "L=2048", 22.0);
    load_section(RANDOM);
    drain("random");
    report_rate(RANDOM, "random", 21.5);
    $display("BACKLOG worst %0d ninths (%0.2f bytes), bound %0d", backlog_worst,
             real'(backlog_worst) / 9.0, BACKLOG_BOUND);
    if (backlog_worst > BACKLOG_BOUND) begin
      fail("line backlog over the bound");
    end

    // Flush in the middle of a long frame of host 1
    load_section(FLUSH);
    while (!(reported[1].size() != 0 && pull_beat[1] >= 20)) begin
      wait_cycles(1);
    end
    flush_wanted[1] = 1'b1;
    drain("flush");
    $display("FLUSH bad frames %0d", bad_frames);
    if (bad_frames != 1) begin
      fail("flush: expected exactly one frame with an inverted FCS");
    end

    // Pause on an idle line: one host, then XON
    for (int beat = 0; beat < 96; beat++) begin
      buffer_events(4'b0001, 4'b0000, 4'b0000, 4'b0000);
    end
    expect_pause(4'b0001, 9, 9, "xoff host 0");
    wait_cycles(50);
    for (int beat = 0; beat < 32; beat++) begin
      buffer_events(4'b0000, 4'b0001, 4'b0000, 4'b0000);
    end
    expect_pause(4'b0000, 9, 9, "xon host 0");
    wait_cycles(50);

    // All four hosts cross in one cycle: one frame with all four
    for (int beat = 0; beat < 95; beat++) begin
      buffer_events(4'b1110, 4'b0000, 4'b0000, 4'b0000);
    end
    for (int beat = 0; beat < 31; beat++) begin
      buffer_events(4'b0001, 4'b0000, 4'b0000, 4'b0000);
    end
    buffer_events(4'b1111, 4'b0000, 4'b0000, 4'b0000);
    expect_pause(4'b1111, 9, 9, "xoff all hosts");
    expect_no_pause(100, "xoff all hosts");

    // Refresh while in XOFF
    refresh_cycles = 24'd300;
    wait_cycles(2);
    expect_pause(4'b1111, -1, 100000, "refresh");
    refresh_start = pause_cycle;
    expect_pause(4'b1111, -1, 100000, "refresh again");
    $display("REFRESH interval %0d cycles", pause_cycle - refresh_start);
    if (pause_cycle - refresh_start != 300) begin
      fail("refresh interval is not the setting");
    end
    refresh_cycles = 24'd65536;

    // XON of all four, one host by frames: drain beats, release no frames
    for (int beat = 0; beat < 32; beat++) begin
      buffer_events(4'b1111, 4'b0000, 4'b0000, 4'b0000);
    end
    for (int beat = 0; beat < 64; beat++) begin
      buffer_events(4'b0000, 4'b1111, 4'b0000, 4'b0000);
    end
    expect_pause(4'b0000, 9, 9, "xon all hosts");
    for (int frame = 0; frame < 96; frame++) begin
      buffer_events(4'b0000, 4'b0000, 4'b0100, 4'b0000);
    end
    expect_pause(4'b0100, 9, 9, "xoff host 2 by frames");
    for (int frame = 0; frame < 32; frame++) begin
      buffer_events(4'b0000, 4'b0000, 4'b0000, 4'b0100);
    end
    expect_pause(4'b0000, 9, 9, "xon host 2 by frames");

    // Crossing while a long frame is on the line: the pause follows it
    load_section(PAUSE);
    for (int delay = 0; delay < 6; delay++) begin
      while (stat_tx_frames == 0 || !frame_open) begin
        wait_cycles(1);
      end
      wait_cycles(delay * 13);
      for (int beat = 0; beat < 32; beat++) begin
        buffer_events(4'b1000, 4'b0000, 4'b0000, 4'b0000);
      end
      expect_pause(4'b1000, -1, 9 + 94, "xoff during a frame");
      for (int beat = 0; beat < 32; beat++) begin
        buffer_events(4'b0000, 4'b1000, 4'b0000, 4'b0000);
      end
      expect_pause(4'b0000, -1, 9 + 94, "xon during a frame");
    end
    drain("pause");

    // Crossing while a frame is pulled but not yet at the merge output
    // Host 3 stands one beat below XOFF; the crossing comes at a swept
    // offset after a long frame of host 0 is queued on an idle line.
    for (int beat = 0; beat < 31; beat++) begin
      buffer_events(4'b1000, 4'b0000, 4'b0000, 4'b0000);
    end
    wait_cycles(20);
    for (int offset = 0; offset < 16; offset++) begin
      longint queued;
      longint pause_start;
      for (int index = 0; index < frame_total; index++) begin
        if (frame_section[index] == PULLED && frame_length[index] == 2048) begin
          frame_section[index] = 0;
          todo[0].push_back(index);
          break;
        end
      end
      queued = cycle;
      first_pull_cycle = -1;
      wait_cycles(offset);
      buffer_events(4'b1000, 4'b0000, 4'b0000, 4'b0000);
      expect_pause(4'b1000, -1, 9 + 94, "xoff behind a pulled frame");
      pause_start = pause_cycle;
      drain("pulled frame");
      $display("PULLED offset %0d first pull %0d crossing %0d pause %0d frame %0d",
               offset, first_pull_cycle - queued, xoff_cycle - queued,
               pause_start - queued, last_frame_start - queued);
      if (pause_start < last_frame_start) begin
        if (pause_start - xoff_cycle != 9) begin
          fail("pause ahead of a pulled frame is late");
        end
        if (first_pull_cycle >= 0 && first_pull_cycle < xoff_cycle) begin
          pulled_ahead++;
        end
      end
      for (int beat = 0; beat < 32; beat++) begin
        buffer_events(4'b0000, 4'b1000, 4'b0000, 4'b0000);
      end
      expect_pause(4'b0000, 9, 9, "xon behind a pulled frame");
      for (int beat = 0; beat < 31; beat++) begin
        buffer_events(4'b1000, 4'b0000, 4'b0000, 4'b0000);
      end
      wait_cycles(20);
    end
    $display("PULLED pause ahead of a pulled frame %0d times", pulled_ahead);
    if (pulled_ahead == 0) begin
      fail("no crossing fell behind a pulled frame");
    end

    // XON replaces an XOFF that waited behind a frame
    load_section(REPLACE);
    for (int beat = 0; beat < 31; beat++) begin
      buffer_events(4'b0000, 4'b1000, 4'b0000, 4'b0000);
    end
    expect_no_pause(20, "before replace");
    while (!frame_open) begin
      wait_cycles(1);
    end
    for (int beat = 0; beat < 32; beat++) begin
      buffer_events(4'b1000, 4'b0000, 4'b0000, 4'b0000);
    end
    rxbuf_discard       <= 4'b1000;
    rxbuf_discard_beats <= {10'd32, 10'd0, 10'd0, 10'd0};
    wait_cycles(1);
    rxbuf_discard       <= '0;
    rxbuf_discard_beats <= '0;
    expect_pause(4'b0000, -1, 9 + 94, "xon replaces an unsent xoff");
    expect_no_pause(200, "xon replaces an unsent xoff");
    drain("replace");

    // A change after the frame was formed asks for a further frame
    for (int beat = 0; beat < 31; beat++) begin
      buffer_events(4'b0010, 4'b0000, 4'b0000, 4'b0000);
    end
    xoff_changes = {};
    for (int beat = 0; beat < 32; beat++) begin
      buffer_events(4'b0001, 4'b0000, 4'b0000, 4'b0000);
    end
    wait_cycles(7);
    buffer_events(4'b0010, 4'b0000, 4'b0000, 4'b0000);
    wait_cycles(2);
    second_crossing = xoff_changes[1];
    xoff_cycle      = xoff_changes[0];
    expect_pause(4'b0001, 9, 9, "first of two changes");
    xoff_cycle      = second_crossing;
    expect_pause(4'b0011, -1, 12, "second of two changes");
    expect_no_pause(100, "two changes");

    $display("COUNTERS frames %0d pause frames %0d good %0d bad %0d",
             stat_tx_frames, stat_tx_pause_frames, good_frames, bad_frames);
    if (int'(stat_tx_frames) != good_frames + bad_frames) begin
      fail("frame counter differs from the frames seen");
    end
    if (int'(stat_tx_pause_frames) != pause_count) begin
      fail("pause frame counter differs from the pause frames seen");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    wait_cycles(WATCHDOG);
    $error("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
