// ============================================================================
// fifo_unit_tb.sv  Unit bench of the partition FIFOs and port registers
// ============================================================================

module fifo_unit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string test;
  int    seed;
  int    run_ns;
  int    stage_delay;
  int    pull_gap_percent;
  int    ready_percent;
  int    length_mode;
  int    errors;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "tx";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("run_ns=%d", run_ns)) run_ns = 200000;
    if (!$value$plusargs("delay=%d", stage_delay)) stage_delay = 3;
    if (!$value$plusargs("pull_gap=%d", pull_gap_percent)) pull_gap_percent = 30;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("lengths=%d", length_mode)) length_mode = 0;
    errors = 0;
    void'($urandom(seed));
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("UNIT FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // 1.125 GHz core (889 ps) and 1.0 GHz host, with a phase that the seed sets
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  int   core_phase;

  initial begin
    core_phase = 1 + $urandom_range(0, 887);
    #(core_phase);
    forever begin
      #444 core_clk = 1'b1;
      #445 core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #500 host_clk = 1'b1;
      #500 host_clk = 1'b0;
    end
  end

  // The pins fall just after time 0, so the synchronizers clear from any
  // start state
  logic rst_core_n = 1'b1;
  logic rst_host_n = 1'b1;

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
  end
  logic core_reset_n;
  logic host_reset_n;

  reset_sync u_core_reset (
    .clock         (core_clk),
    .async_reset_n (rst_core_n),
    .test_mode     (1'b0),
    .reset_n       (core_reset_n)
  );

  reset_sync u_host_reset (
    .clock         (host_clk),
    .async_reset_n (rst_host_n),
    .test_mode     (1'b0),
    .reset_n       (host_reset_n)
  );

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  // Transmit FIFO
  logic         tx_write_valid;
  logic [255:0] tx_write_data;
  logic         tx_write_first;
  logic         tx_write_last;
  logic [5:0]   tx_write_bytes;
  logic         tx_write_done;
  logic         tx_write_committed;
  logic [7:0]   tx_free_words;
  logic         tx_write_flush;
  logic         tx_frame_valid;
  logic [11:0]  tx_frame_len;
  logic         tx_frame_flush;
  logic         tx_frame_data_valid;
  logic [255:0] tx_frame_data;
  logic         tx_frame_data_error;
  logic         tx_pull_valid;
  logic         tx_pull_flush_ack;

  tx_frame_fifo u_tx (
    .core_clk            (core_clk),
    .host_clk            (host_clk),
    .core_reset_n        (core_reset_n),
    .host_reset_n        (host_reset_n),
    .scan_en             (1'b0),
    .tx_write_valid      (tx_write_valid),
    .tx_write_data       (tx_write_data),
    .tx_write_first      (tx_write_first),
    .tx_write_last       (tx_write_last),
    .tx_write_bytes      (tx_write_bytes),
    .tx_write_done       (tx_write_done),
    .tx_write_committed  (tx_write_committed),
    .tx_free_words       (tx_free_words),
    .tx_write_flush      (tx_write_flush),
    .tx_frame_valid      (tx_frame_valid),
    .tx_frame_len        (tx_frame_len),
    .tx_frame_flush      (tx_frame_flush),
    .tx_frame_data_valid (tx_frame_data_valid),
    .tx_frame_data       (tx_frame_data),
    .tx_frame_data_error (tx_frame_data_error),
    .tx_pull_valid       (tx_pull_valid),
    .tx_pull_flush_ack   (tx_pull_flush_ack)
  );

  // Receive FIFO and its host port slice, as the partition joins them
  logic         rx_frame_valid;
  logic [255:0] rx_frame_data;
  logic         rx_frame_first;
  logic         rx_frame_last;
  logic [5:0]   rx_frame_bytes;
  logic         rx_frame_flush_ack;
  logic [2:0]   rx_credit_count;
  logic         rx_credit_flush;
  logic         rx_out_valid;
  logic         rx_out_ready;
  logic [255:0] rx_out_data;
  logic         rx_out_first;
  logic         rx_out_last;
  logic [5:0]   rx_out_bytes;
  logic         rx_host_frame;
  logic         host_rx_valid;
  logic         host_rx_ready;
  logic [255:0] host_rx_data;
  logic         host_rx_first;
  logic         host_rx_last;
  logic [5:0]   host_rx_bytes;

  rx_fifo u_rx (
    .core_clk           (core_clk),
    .host_clk           (host_clk),
    .core_reset_n       (core_reset_n),
    .host_reset_n       (host_reset_n),
    .scan_en            (1'b0),
    .rx_frame_valid     (rx_frame_valid),
    .rx_frame_data      (rx_frame_data),
    .rx_frame_first     (rx_frame_first),
    .rx_frame_last      (rx_frame_last),
    .rx_frame_bytes     (rx_frame_bytes),
    .rx_frame_flush_ack (rx_frame_flush_ack),
    .rx_credit_count    (rx_credit_count),
    .rx_credit_flush    (rx_credit_flush),
    .rx_out_valid       (rx_out_valid),
    .rx_out_ready       (rx_out_ready),
    .rx_out_data        (rx_out_data),
    .rx_out_first       (rx_out_first),
    .rx_out_last        (rx_out_last),
    .rx_out_bytes       (rx_out_bytes),
    .rx_host_frame      (rx_host_frame)
  );

  stream_slice_out #(
    .WIDTH (264)
  ) u_rx_port (
    .clock     (host_clk),
    .reset_n   (host_reset_n),
    .in_valid  (rx_out_valid),
    .in_ready  (rx_out_ready),
    .in_data   ({rx_out_data, rx_out_first, rx_out_last, rx_out_bytes}),
    .out_valid (host_rx_valid),
    .out_ready (host_rx_ready),
    .out_data  ({host_rx_data, host_rx_first, host_rx_last, host_rx_bytes})
  );

  // Inbound register, then outbound slice, on the host clock
  logic        port_in_valid;
  logic        port_in_ready;
  logic [15:0] port_in_data;
  logic        port_mid_valid;
  logic        port_mid_ready;
  logic [15:0] port_mid_data;
  logic        port_out_valid;
  logic        port_out_ready;
  logic [15:0] port_out_data;

  stream_reg_in #(
    .WIDTH (16)
  ) u_port_in (
    .clock     (host_clk),
    .reset_n   (host_reset_n),
    .in_valid  (port_in_valid),
    .in_ready  (port_in_ready),
    .in_data   (port_in_data),
    .out_valid (port_mid_valid),
    .out_ready (port_mid_ready),
    .out_data  (port_mid_data)
  );

  stream_slice_out #(
    .WIDTH (16)
  ) u_port_out (
    .clock     (host_clk),
    .reset_n   (host_reset_n),
    .in_valid  (port_mid_valid),
    .in_ready  (port_mid_ready),
    .in_data   (port_mid_data),
    .out_valid (port_out_valid),
    .out_ready (port_out_ready),
    .out_data  (port_out_data)
  );

  // ==========================================================================
  // Frame contents
  // ==========================================================================

  // Byte k of frame id; bytes 0 to 3 carry the id itself
  function automatic logic [7:0] frame_byte(int id, int k);
    if (k < 4) begin
      return 8'((id >> (8 * k)) & 255);
    end
    return 8'((id * 37 + k * 11 + (k >> 5) * 5 + 1) & 255);
  endfunction

  // Beat b of a frame of length len; bytes past len are zero unless junk is
  // asked for, which stands for what a host may leave in a completion
  function automatic logic [255:0] frame_beat(int id, int len, int b, bit junk);
    logic [255:0] beat;
    for (int lane = 0; lane < 32; lane++) begin
      if (32 * b + lane < len) begin
        beat[8*lane +: 8] = frame_byte(id, 32 * b + lane);
      end else begin
        beat[8*lane +: 8] = junk ? 8'hA5 : 8'h00;
      end
    end
    return beat;
  endfunction

  function automatic int pick_length(int low, int high);
    int choice;
    choice = $urandom_range(0, 99);
    if (length_mode == 1) begin
      return low;
    end else if (length_mode == 2) begin
      return high;
    end else if (choice < 35) begin
      return $urandom_range(low, 96);
    end else if (choice < 70) begin
      return $urandom_range(97, 600);
    end
    return $urandom_range(601, high);
  endfunction

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Each reset at its minimum length of 32 host cycles, or somewhat more
  int     resets_core;
  int     resets_host;
  longint reset_end;
  int     tx_frames_after_reset;
  int     rx_frames_after_reset;

  task automatic pulse_core_reset(int length_ns);
    rst_core_n = 1'b0;
    #(length_ns * 1000);
    rst_core_n = 1'b1;
    resets_core++;
    reset_end = $time;
    tx_frames_after_reset = 0;
    rx_frames_after_reset = 0;
  endtask

  task automatic pulse_host_reset(int length_ns);
    rst_host_n = 1'b0;
    #(length_ns * 1000);
    rst_host_n = 1'b1;
    resets_host++;
    reset_end = $time;
    tx_frames_after_reset = 0;
    rx_frames_after_reset = 0;
  endtask

  initial begin
    resets_core = 0;
    resets_host = 0;
    reset_end   = 0;
    #20000;
    rst_core_n = 1'b1;
    #(1000 * $urandom_range(0, 40));
    rst_host_n = 1'b1;
    if (test == "tx_resets" || test == "rx_resets" || test == "port_resets") begin
      #(30000);
      while ($time < 1000 * (run_ns - 20000)) begin
        #(1000 * $urandom_range(2000, 9000) + $urandom_range(0, 999));
        case ($urandom_range(0, 3))
          0, 1: pulse_core_reset($urandom_range(0, 1) ? 32 : $urandom_range(32, 80));
          2:    pulse_host_reset($urandom_range(0, 1) ? 32 : $urandom_range(32, 80));
          default: begin
            fork
              pulse_core_reset($urandom_range(32, 60));
              begin
                // Up to 60 ns after the core reset ends, to meet the end of
                // the start-up flush
                #(1000 * $urandom_range(0, 120) + $urandom_range(0, 999));
                pulse_host_reset($urandom_range(32, 60));
              end
            join
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Transmit: DMA engine model (host_clk)
  // ==========================================================================

  typedef struct {
    int id;
    int len;
    int epoch;
  } frame_t;

  frame_t dma_outstanding[$];
  int     dma_reserved;
  bit     dma_beat_presented;
  bit     dma_beat_taken;
  int     dma_next_id;
  int     dma_beat;
  int     dma_gap;
  bit     dma_last_sent;
  bit     dma_last_presented;
  int     dma_presented_id;
  int     dma_presented_len;
  int     dma_last_id;
  int     dma_last_len;
  frame_t tx_committed[$];
  int     tx_flush_count;
  int     tx_commits;
  int     tx_drops;
  bit     tx_on;

  initial begin
    tx_on          = (test == "tx" || test == "tx_resets");
    dma_next_id    = 1;
    tx_flush_count = 0;
    tx_commits     = 0;
    tx_drops       = 0;
  end

  always @(posedge host_clk) begin
    if (!host_reset_n) begin
      dma_outstanding.delete();
      dma_reserved   = 0;
      dma_beat_presented = 1'b0;
      dma_beat_taken     = 1'b0;
      dma_beat       = 0;
      dma_gap        = 0;
      dma_last_sent  = 1'b0;
      dma_last_presented = 1'b0;
      tx_write_valid <= 1'b0;
    end else begin
      int words;

      // Done report in the cycle after each last beat. A beat set up at
      // one edge is on the wires until the next, so its done report is
      // sampled two edges after it was set up.
      if (tx_write_done != dma_last_presented) begin
        fail($sformatf("tx_write_done %0b, last beat one cycle before %0b", tx_write_done, dma_last_presented));
      end
      if (tx_write_done && tx_write_committed) begin
        tx_commits++;
        if (!tx_frame_flush) begin
          tx_committed.push_back('{dma_presented_id, dma_presented_len, tx_flush_count});
        end
      end else if (tx_write_done) begin
        tx_drops++;
      end
      dma_last_presented = dma_last_sent;
      dma_presented_id   = dma_last_id;
      dma_presented_len  = dma_last_len;
      if (tx_free_words > 8'd128) begin
        fail($sformatf("tx_free_words %0d", tx_free_words));
      end

      // A beat set up at one edge is taken at the next, and tx_free_words
      // as sampled counts it from the edge after that. The reservation
      // keeps it until then, as the engine's own count does.
      if (dma_beat_taken) dma_reserved--;
      dma_beat_taken     = dma_beat_presented;
      dma_beat_presented = 1'b0;

      // Frame read: reserve room as the engine does
      if (tx_on && !tx_write_flush && dma_outstanding.size() < 12 && $urandom_range(0, 3) != 0) begin
        int len;
        len   = pick_length(14, 2048);
        words = (len + 31) / 32;
        if (int'(tx_free_words) - dma_reserved >= words) begin
          dma_reserved += words;
          dma_outstanding.push_back('{dma_next_id, len, 0});
          dma_next_id++;
        end
      end

      // Completion beats, in request order, with gaps
      dma_last_sent = 1'b0;
      if (dma_outstanding.size() != 0 && dma_gap == 0 && $urandom_range(0, 9) < 8) begin
        frame_t head;
        head  = dma_outstanding[0];
        words = (head.len + 31) / 32;
        tx_write_valid <= 1'b1;
        tx_write_first <= dma_beat == 0;
        tx_write_last  <= dma_beat == words - 1;
        tx_write_bytes <= (dma_beat == words - 1) ? 6'(head.len - 32 * (words - 1)) : 6'd32;
        tx_write_data  <= frame_beat(head.id, head.len, dma_beat, 1'b1);
        dma_beat_presented = 1'b1;
        if (dma_beat == words - 1) begin
          dma_last_sent = 1'b1;
          dma_last_id   = head.id;
          dma_last_len  = head.len;
          void'(dma_outstanding.pop_front());
          dma_beat = 0;
          dma_gap  = $urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0;
        end else begin
          dma_beat++;
        end
      end else begin
        tx_write_valid <= 1'b0;
        tx_write_data  <= {8{32'hDEAD_BEEF}};
        if (dma_gap != 0) begin
          dma_gap--;
        end
      end
    end
  end

  // ==========================================================================
  // Transmit: host arbiter model (core_clk)
  // ==========================================================================

  frame_t arb_reported[$];
  frame_t arb_frame;
  bit     arb_pulling;
  int     arb_pulls_left;
  int     arb_beats_left;
  bit     arb_cut;
  bit     arb_flush_seen;
  bit     arb_ack;
  bit     arb_pull_line[5];
  int     arb_beat_line[5];
  int     arb_beat_received;
  int     tx_frames_checked;
  int     tx_frames_cut;
  int     arb_stall;

  initial begin
    tx_frames_checked     = 0;
    tx_frames_cut         = 0;
    tx_frames_after_reset = 0;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      arb_reported.delete();
      arb_pulling       = 1'b0;
      arb_beats_left    = 0;
      arb_flush_seen    = 1'b0;
      arb_ack           = 1'b0;
      arb_stall         = 0;
      for (int index = 0; index < 5; index++) begin
        arb_pull_line[index] = 1'b0;
      end
      tx_pull_valid     <= 1'b0;
      tx_pull_flush_ack <= 1'b0;
    end else begin
      bit pull;

      // Pulled beats, exactly three cycles after their pull: a pull set up
      // at one edge is sampled at the next, and its beat four edges later
      for (int index = 4; index > 0; index--) begin
        arb_pull_line[index] = arb_pull_line[index - 1];
        arb_beat_line[index] = arb_beat_line[index - 1];
      end
      if (tx_frame_data_valid != arb_pull_line[4]) begin
        fail($sformatf("tx_frame_data_valid %0b, pull three cycles before %0b", tx_frame_data_valid, arb_pull_line[4]));
      end
      if (tx_frame_data_valid) begin
        int b;
        b = arb_beat_line[4];
        if (tx_frame_data_error) begin
          if (tx_frame_data != '0) fail("error beat with data");
          if (!arb_cut) fail($sformatf("error beat %0d of frame %0d outside a flush", b, arb_frame.id));
        end else if (tx_frame_data != frame_beat(arb_frame.id, arb_frame.len, b, 1'b0)) begin
          fail($sformatf("frame %0d length %0d beat %0d data wrong", arb_frame.id, arb_frame.len, b));
        end
        if (b == (arb_frame.len + 31) / 32 - 1) begin
          if (arb_cut) begin
            tx_frames_cut++;
          end else begin
            tx_frames_checked++;
            if ($time > reset_end) tx_frames_after_reset++;
          end
        end
      end

      // Frame reports, matched in order against the committed frames
      if (tx_frame_valid) begin
        if (tx_frame_flush) fail("report during a flush");
        if (tx_committed.size() == 0) begin
          fail($sformatf("report of length %0d with no committed frame", tx_frame_len));
        end else begin
          frame_t expected;
          expected = tx_committed.pop_front();
          if (int'(tx_frame_len) != expected.len) begin
            fail($sformatf("frame %0d reported with length %0d, written %0d", expected.id, tx_frame_len, expected.len));
          end
          arb_reported.push_back(expected);
          if (arb_reported.size() > 8) fail("more than 8 frames reported and not started");
        end
      end

      // Flush: finish the frame under way, drop the rest, then acknowledge.
      // A new flush never starts while the acknowledge is still high.
      if (tx_frame_flush && !arb_flush_seen && tx_pull_flush_ack) begin
        fail("transmit flush started while its acknowledge was high");
      end
      if (tx_frame_flush && !arb_flush_seen) begin
        tx_flush_count++;
        tx_committed.delete();
        arb_reported.delete();
        if (arb_pulling) arb_cut = 1'b1;
        if (arb_beats_left != 0 && !arb_pulling) arb_cut = 1'b1;
      end
      arb_flush_seen = tx_frame_flush;

      // Pulls, with gaps and with stalls long enough to reach the report limit
      pull = 1'b0;
      if (arb_stall != 0) begin
        arb_stall--;
      end else if (!arb_pulling && !tx_frame_flush && arb_reported.size() != 0 && arb_beats_left == 0) begin
        arb_frame      = arb_reported.pop_front();
        arb_pulling    = 1'b1;
        arb_cut        = 1'b0;
        arb_pulls_left = (arb_frame.len + 31) / 32;
        arb_beats_left = arb_pulls_left;
      end
      if (arb_pulling && arb_stall == 0 && $urandom_range(0, 99) >= pull_gap_percent) begin
        pull = 1'b1;
        arb_pulls_left--;
        if (arb_pulls_left == 0) begin
          arb_pulling = 1'b0;
          if ($urandom_range(0, 49) == 0) arb_stall = $urandom_range(20, 200);
        end
      end
      arb_pull_line[0] = pull;
      arb_beat_line[0] = (arb_frame.len + 31) / 32 - 1 - arb_pulls_left;
      tx_pull_valid <= pull;

      // Beats still to come back
      if (tx_frame_data_valid && arb_beats_left != 0) begin
        arb_beats_left--;
      end

      // The acknowledge follows the last pull of a cut frame
      if (!tx_frame_flush) begin
        arb_ack = 1'b0;
      end else if (!arb_pulling) begin
        arb_ack = 1'b1;
      end
      tx_pull_flush_ack <= arb_ack;
    end
  end

  // ==========================================================================
  // Receive: receive buffer model (core_clk)
  // ==========================================================================

  // Beats, credits and the acknowledge pass through stage_delay register
  // stages each way, as the top's bus stages do
  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [5:0]   bytes;
    logic         ack;
  } rx_link_t;

  rx_link_t rxb_line[8];
  int       rxb_credit_line[8];
  bit       rxb_flush_line[8];
  int       rxb_credit;
  bit       rxb_flushing;
  bit       rxb_sending;
  frame_t   rxb_frame;
  int       rxb_beat;
  int       rxb_next_id;
  frame_t   rx_sent[$];
  int       rx_flush_count;
  int       rx_beats_sent;
  bit       rx_on;

  initial begin
    rx_on          = (test == "rx" || test == "rx_resets" || test == "rx_rate");
    rxb_next_id    = 1;
    rx_flush_count = 0;
    rx_beats_sent  = 0;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int index = 0; index < 8; index++) begin
        rxb_line[index]        = '0;
        rxb_credit_line[index] = 0;
        rxb_flush_line[index]  = 1'b0;
      end
      rxb_credit   = 0;
      rxb_flushing = 1'b0;
      rxb_sending  = 1'b0;
      rx_frame_valid     <= 1'b0;
      rx_frame_flush_ack <= 1'b0;
    end else begin
      rx_link_t beat;

      // Returns from the partition
      for (int index = 7; index > 0; index--) begin
        rxb_credit_line[index] = rxb_credit_line[index - 1];
        rxb_flush_line[index]  = rxb_flush_line[index - 1];
      end
      rxb_credit_line[0] = int'(rx_credit_count);
      rxb_flush_line[0]  = rx_credit_flush;
      if (rx_credit_count > 3'd4) fail($sformatf("rx_credit_count %0d", rx_credit_count));
      rxb_credit += rxb_credit_line[stage_delay];

      // Flush: stop, drop the rest of the frame, acknowledge; credits back
      // to 64 when the flush ends
      beat = '0;
      if (rx_credit_flush && !rxb_flush_line[1] && rx_frame_flush_ack) begin
        fail("receive flush started while its acknowledge was high");
      end
      if (rxb_flush_line[stage_delay] && !rxb_flushing) begin
        rx_flush_count++;
        rxb_sending = 1'b0;
      end
      if (!rxb_flush_line[stage_delay] && rxb_flushing) begin
        rxb_credit = 64;
      end
      rxb_flushing = rxb_flush_line[stage_delay];
      beat.ack     = rxb_flushing;
      if (rxb_credit > 64) fail($sformatf("receive credit %0d", rxb_credit));

      // Frames against credits
      if (rx_on && !rxb_flushing && rxb_credit > 0 && (test == "rx_rate" || $urandom_range(0, 99) < 85)) begin
        int words;
        if (!rxb_sending) begin
          rxb_frame   = '{rxb_next_id, pick_length(60, 2048), rx_flush_count};
          rxb_next_id++;
          rxb_beat    = 0;
          rxb_sending = 1'b1;
        end
        words      = (rxb_frame.len + 31) / 32;
        beat.valid = 1'b1;
        beat.first = rxb_beat == 0;
        beat.last  = rxb_beat == words - 1;
        beat.bytes = beat.last ? 6'(rxb_frame.len - 32 * (words - 1)) : 6'd32;
        beat.data  = frame_beat(rxb_frame.id, rxb_frame.len, rxb_beat, 1'b0);
        rxb_credit--;
        rx_beats_sent++;
        if (beat.last) begin
          rxb_frame.epoch = rx_flush_count;
          rx_sent.push_back(rxb_frame);
          rxb_sending = 1'b0;
        end
        rxb_beat++;
      end

      // Out through the stages
      for (int index = 7; index > 0; index--) begin
        rxb_line[index] = rxb_line[index - 1];
      end
      rxb_line[0] = beat;
      rx_frame_valid     <= rxb_line[stage_delay].valid;
      rx_frame_data      <= rxb_line[stage_delay].data;
      rx_frame_first     <= rxb_line[stage_delay].first;
      rx_frame_last      <= rxb_line[stage_delay].last;
      rx_frame_bytes     <= rxb_line[stage_delay].bytes;
      rx_frame_flush_ack <= rxb_line[stage_delay].ack;
    end
  end

  // ==========================================================================
  // Receive: host model (host_clk)
  // ==========================================================================

  bit     host_in_frame;
  int     host_frame_core_resets;
  int     host_beat;
  int     host_id;
  int     host_len;
  logic [255:0] host_beats[64];
  int     rx_frames_checked;
  int     rx_beats_received;
  int     rx_host_frame_count;
  longint rx_window_start;
  longint rx_window_beats;

  initial begin
    rx_frames_checked     = 0;
    rx_frames_after_reset = 0;
    rx_beats_received     = 0;
    rx_host_frame_count   = 0;
  end

  // Match a delivered frame against the frames sent: in order, skipping only
  // frames sent before a flush that came after them
  function automatic void rx_match(int id, int len);
    while (rx_sent.size() != 0 && rx_sent[0].id != id) begin
      if (rx_sent[0].epoch >= rx_flush_count) begin
        fail($sformatf("frame %0d delivered while frame %0d, sent after the last flush, is missing", id, rx_sent[0].id));
      end
      void'(rx_sent.pop_front());
    end
    if (rx_sent.size() == 0) begin
      fail($sformatf("frame %0d delivered but never sent", id));
    end else begin
      if (rx_sent[0].len != len) fail($sformatf("frame %0d delivered with %0d bytes, sent %0d", id, len, rx_sent[0].len));
      void'(rx_sent.pop_front());
    end
  endfunction

  always @(posedge host_clk) begin
    if (!host_reset_n) begin
      host_in_frame = 1'b0;
      host_rx_ready <= 1'b0;
    end else begin
      if (rx_host_frame) rx_host_frame_count++;
      if (host_rx_valid && host_rx_ready) begin
        rx_beats_received++;
        rx_window_beats++;
        if (host_rx_first) begin
          // Only a core reset may cut a frame the host has begun
          if (host_in_frame && host_frame_core_resets == resets_core) fail("first beat inside a frame on host_rx_");
          host_frame_core_resets = resets_core;
          host_in_frame = 1'b1;
          host_beat     = 0;
        end else if (!host_in_frame) begin
          fail("beat outside a frame on host_rx_");
        end
        if (host_in_frame) begin
          if (!host_rx_last && host_rx_bytes != 6'd32) fail("short beat inside a frame");
          if (host_rx_bytes == 6'd0 || host_rx_bytes > 6'd32) fail("byte count out of range");
          if (host_beat < 64) host_beats[host_beat] = host_rx_data;
          if (host_beat == 0) host_id = int'(host_rx_data[31:0]);
          host_beat++;
          if (host_rx_last) begin
            host_len      = 32 * (host_beat - 1) + int'(host_rx_bytes);
            host_in_frame = 1'b0;
            if (host_beat > 64) begin
              fail("frame over 64 beats");
            end else begin
              for (int b = 0; b < host_beat; b++) begin
                if (host_beats[b] != frame_beat(host_id, host_len, b, 1'b0)) begin
                  fail($sformatf("frame %0d length %0d beat %0d data wrong", host_id, host_len, b));
                end
              end
            end
            rx_match(host_id, host_len);
            rx_frames_checked++;
            if ($time > reset_end) rx_frames_after_reset++;
          end
        end
      end
      host_rx_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // ==========================================================================
  // Port registers: host source and sink
  // ==========================================================================

  int  port_sent;
  int  port_received;
  int  port_expected;
  int  port_reset_cycles;
  int  port_ready_wait;
  bit  port_first_offer;
  bit  port_on;
  longint port_window_beats;

  initial begin
    port_on = (test == "ports" || test == "port_resets" || test == "port_rate");
  end

  // The source runs on the reset pin, so it offers a beat in the first
  // cycle after the pin rises, while the synchronized reset still holds
  // From the edge where the reset takes effect, ready and valid are 0
  bit port_reset_seen;

  always @(posedge host_clk) begin
    if (!host_reset_n && port_reset_seen) begin
      if (port_in_ready) fail("inbound ready during reset");
      if (port_out_valid) fail("outbound valid during reset");
    end
    port_reset_seen = !host_reset_n;
    if (!rst_host_n) begin
      port_sent        = 0;
      port_expected    = 0;
      port_ready_wait  = 0;
      port_first_offer = 1'b1;
      port_in_valid  <= 1'b0;
      port_out_ready <= 1'b0;
    end else begin
      // Sink
      if (port_out_valid && port_out_ready) begin
        if (int'(port_out_data) != (port_expected & 16'hFFFF)) begin
          fail($sformatf("port beat %0d, expected %0d", port_out_data, port_expected & 16'hFFFF));
        end
        port_expected++;
        port_received++;
        port_window_beats++;
      end

      // Ready within 8 cycles after the synchronized reset ends
      if (port_in_valid && port_in_ready) begin
        port_sent++;
      end
      if (port_in_valid && !port_in_ready && port_sent == 0 && host_reset_n) begin
        port_ready_wait++;
        if (port_ready_wait > 8) fail("inbound ready late after reset");
      end

      // Source: a beat offered stays until taken
      if (!(port_in_valid && !port_in_ready)) begin
        port_in_valid <= port_on && (port_first_offer || test == "port_rate" || $urandom_range(0, 99) < 75);
        port_in_data  <= 16'(port_sent);
        port_first_offer = 1'b0;
      end
      port_out_ready <= (test == "port_rate") || $urandom_range(0, 99) < ready_percent;
    end
  end

  // ==========================================================================
  // Known control outputs
  // ==========================================================================

  // From the edge after a reset has first acted, no control output of
  // either domain is unknown, whatever state the flip-flops started in
  bit core_reset_acted;
  bit host_reset_acted;

  always @(posedge core_clk) begin
    if (core_reset_acted) begin
      if ($isunknown({tx_frame_valid, tx_frame_flush, tx_frame_data_valid, tx_frame_data_error,
                      rx_credit_count, rx_credit_flush})) begin
        fail("unknown core-side control output");
      end
      if (tx_frame_valid && $isunknown(tx_frame_len)) fail("unknown tx_frame_len");
      if (tx_frame_data_valid && $isunknown(tx_frame_data)) fail("unknown tx_frame_data");
    end
    if (!core_reset_n) core_reset_acted = 1'b1;
  end

  always @(posedge host_clk) begin
    if (host_reset_acted) begin
      if ($isunknown({tx_write_done, tx_write_flush, tx_free_words, host_rx_valid, rx_host_frame,
                      port_in_ready, port_out_valid})) begin
        fail("unknown host-side control output");
      end
      if (tx_write_done && $isunknown(tx_write_committed)) fail("unknown tx_write_committed");
      if (host_rx_valid && $isunknown({host_rx_first, host_rx_last, host_rx_bytes})) fail("unknown host_rx_ fields");
    end
    if (!host_reset_n) host_reset_acted = 1'b1;
  end

  // ==========================================================================
  // Watchdog, rates and verdict
  // ==========================================================================

  longint tx_window_frames;

  initial begin
    port_received     = 0;
    port_window_beats = 0;
    rx_window_beats   = 0;
    #(longint'(run_ns) * 1000 / 2);
    port_window_beats = 0;
    rx_window_beats   = 0;
    rx_window_start   = $time;
    #(longint'(run_ns) * 1000 / 2 - 5000000);

    // Rates over the second half
    if (port_on) begin
      $display("FIGURE port_beats_per_cycle %0.3f", real'(port_window_beats) / ((real'($time) - real'(rx_window_start)) / 1000.0));
    end
    if (rx_on) begin
      $display("FIGURE rx_beats_per_ns %0.3f", real'(rx_window_beats) / ((real'($time) - real'(rx_window_start)) / 1000.0));
    end

    // Traffic must have gone on after the last reset
    if (tx_on) begin
      $display("tx: %0d frames checked, %0d cut by a flush, %0d commits, %0d dropped, %0d flushes, resets core %0d host %0d",
               tx_frames_checked, tx_frames_cut, tx_commits, tx_drops, tx_flush_count, resets_core, resets_host);
      if (tx_frames_after_reset < 20) fail("transmit traffic stopped");
    end
    if (rx_on) begin
      $display("rx: %0d frames checked, %0d beats sent, %0d received, %0d flushes, resets core %0d host %0d",
               rx_frames_checked, rx_beats_sent, rx_beats_received, rx_flush_count, resets_core, resets_host);
      if (rx_frames_after_reset < 20) fail("receive traffic stopped");
      if (rx_host_frame_count < rx_frames_checked - 2) fail("rx_host_frame pulses missing");
    end
    if (port_on) begin
      $display("ports: %0d beats received", port_received);
      if (port_received < 1000) fail("port traffic stopped");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
