// ============================================================================
// host_arbiter.sv  Frame scheduler, merge buffer and line pacing
// ============================================================================

module host_arbiter
  import mhfe_pkg::*;
#(
  // Edges from the tx_pull_valid register to the edge that writes the beat
  // into the merge buffer: the bus stages out and back plus 4 (the
  // partition's three cycles and this unit's input)
  parameter int unsigned PULL_LATENCY = 6
) (
  input  logic                              core_clk,
  input  logic                              core_reset_n,
  input  logic                              scan_en,

  // Partition frames and pulls
  input  logic [HOSTS-1:0]                  tx_frame_valid,
  input  logic [HOSTS-1:0][11:0]            tx_frame_len,
  input  logic [HOSTS-1:0]                  tx_frame_flush,
  input  logic [HOSTS-1:0]                  tx_frame_data_valid,
  input  logic [HOSTS-1:0][DATA_BITS-1:0]   tx_frame_data,
  input  logic [HOSTS-1:0]                  tx_frame_data_error,
  output logic [HOSTS-1:0]                  tx_pull_valid,
  output logic [HOSTS-1:0]                  tx_pull_flush_ack,

  // Pause control
  input  logic [HOSTS-1:0]                  pause_xoff,
  input  logic                              pause_request,
  output logic                              pause_taken,

  // Merge stream
  output logic                              mrg_valid,
  output logic                              mrg_first,
  output logic                              mrg_last,
  output logic [DATA_BITS-1:0]              mrg_data,
  output logic [11:0]                       mrg_len,
  output logic                              mrg_error,
  output logic                              mrg_pause,
  output logic [HOSTS-1:0]                  mrg_xoff
);

  localparam int unsigned QUEUE_DEPTH  = TX_REPORT_LIMIT;
  localparam int unsigned MERGE_BEATS  = 8;
  localparam int unsigned FRAME_SLOTS  = MERGE_BEATS;
  localparam logic [11:0] MIN_PADDED   = 12'd60;
  localparam logic [11:0] PAUSE_LENGTH = 12'd60;

  // Line credit in ninths of a byte, two's complement
  localparam logic [9:0]  CREDIT_GAIN  = 10'd200;
  localparam logic [9:0]  CREDIT_CAP   = 10'd288;
  // Steps of a 32-byte beat and of the 52-byte last beat of a 60-byte
  // frame, pause frames included
  localparam logic [9:0]  BEAT_STEP    = CREDIT_GAIN - 10'd288;
  localparam logic [9:0]  PADDED_STEP  = CREDIT_GAIN - 10'd468;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [HOSTS-1:0]        report_valid;
  logic [HOSTS-1:0][11:0]  report_len;
  logic [HOSTS-1:0]        flush;
  logic                    pause_wanted_in;
  logic [HOSTS-1:0]        pause_state;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      report_valid    <= '0;
      flush           <= '0;
      pause_wanted_in <= 1'b0;
      pause_state     <= '0;
    end else begin
      report_valid    <= tx_frame_valid;
      flush           <= tx_frame_flush;
      pause_wanted_in <= pause_request;
      pause_state     <= pause_xoff;
    end
  end

  always_ff @(posedge core_clk) begin
    report_len <= tx_frame_len;
  end

  // ==========================================================================
  // Reported lengths, one queue per host
  // ==========================================================================

  // A queue entry is taken when its frame is granted, before the partition
  // sees the first pull, so the partition's own count of reported frames
  // never exceeds what the queue can hold.
  logic [HOSTS-1:0][QUEUE_DEPTH-1:0][11:0] queue_len;
  logic [HOSTS-1:0][2:0]                   queue_write;
  logic [HOSTS-1:0][2:0]                   queue_read;
  logic [HOSTS-1:0][3:0]                   queue_count;
  logic [HOSTS-1:0][11:0]                  queue_head;
  logic [HOSTS-1:0][6:0]                   queue_head_beats;
  logic [HOSTS-1:0]                        queue_pop;

  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      queue_head[host]       = queue_len[host][queue_read[host]];
      queue_head_beats[host] = queue_head[host][11:5] + {6'd0, |queue_head[host][4:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int host = 0; host < HOSTS; host++) begin
      if (report_valid[host]) begin
        queue_len[host][queue_write[host]] <= report_len[host];
      end
    end
  end

  // A flush drops every reported frame of the host
  always_ff @(posedge core_clk) begin
    for (int host = 0; host < HOSTS; host++) begin
      if (!core_reset_n || flush[host]) begin
        queue_write[host] <= '0;
        queue_read[host]  <= '0;
        queue_count[host] <= '0;
      end else begin
        queue_write[host] <= queue_write[host] + {2'd0, report_valid[host]};
        queue_read[host]  <= queue_read[host] + {2'd0, queue_pop[host]};
        queue_count[host] <= queue_count[host]
                           + {3'd0, report_valid[host]}
                           - {3'd0, queue_pop[host]};
      end
    end
  end

  // ==========================================================================
  // Grant and pulls
  // ==========================================================================

  logic                    pulling;
  logic [1:0]              pull_host;
  logic [6:0]              pulls_left;
  logic [1:0]              last_grant;
  logic [3:0]              outstanding;
  logic [3:0]              frames_waiting;

  logic [HOSTS-1:0]        eligible;
  logic                    grant;
  logic [1:0]              grant_host;
  logic [11:0]             grant_len;
  logic                    issue_pull;
  logic                    read_beat;

  // Round robin by whole frame over hosts with a reported frame
  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      eligible[host] = queue_count[host] != 4'd0 && !flush[host];
    end

    grant_host = last_grant;
    for (int step = HOSTS; step >= 1; step--) begin
      if (eligible[2'(last_grant + step)]) begin
        grant_host = 2'(last_grant + step);
      end
    end

    grant      = !pulling && (|eligible) && frames_waiting != 4'(FRAME_SLOTS);
    grant_len  = queue_head[grant_host];
    queue_pop  = '0;
    queue_pop[grant_host] = grant;
  end

  // A pull is issued only while fewer than eight pulled beats are still to
  // leave the merge buffer, so every returning beat finds a free entry.
  assign issue_pull = pulling && outstanding != 4'(MERGE_BEATS);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pulling    <= 1'b0;
      pull_host  <= '0;
      pulls_left <= '0;
      last_grant <= 2'(HOSTS - 1);
    end else if (grant) begin
      pulling    <= 1'b1;
      pull_host  <= grant_host;
      pulls_left <= queue_head_beats[grant_host];
      last_grant <= grant_host;
    end else if (issue_pull) begin
      pulls_left <= pulls_left - 7'd1;
      if (pulls_left == 7'd1) begin
        pulling <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tx_pull_valid <= '0;
      outstanding   <= '0;
    end else begin
      for (int host = 0; host < HOSTS; host++) begin
        tx_pull_valid[host] <= issue_pull && pull_host == 2'(host);
      end
      outstanding <= outstanding + {3'd0, issue_pull} - {3'd0, read_beat};
    end
  end

  // Flush acknowledge
  // Raised once no frame of the host is still being pulled, held while the
  // flush lasts, and lowered in the cycle after the flush is seen to end.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tx_pull_flush_ack <= '0;
    end else begin
      for (int host = 0; host < HOSTS; host++) begin
        tx_pull_flush_ack[host] <= flush[host] && !(pulling && pull_host == 2'(host));
      end
    end
  end

  // ==========================================================================
  // Granted frames waiting for the merge output
  // ==========================================================================

  logic [FRAME_SLOTS-1:0][11:0] frame_len;
  logic [2:0]                   frame_write;
  logic [2:0]                   frame_read;
  logic [11:0]                  head_len;
  logic                         start_frame;

  assign head_len = frame_len[frame_read];

  always_ff @(posedge core_clk) begin
    if (grant) begin
      frame_len[frame_write] <= grant_len;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_write    <= '0;
      frame_read     <= '0;
      frames_waiting <= '0;
    end else begin
      frame_write    <= frame_write + {2'd0, grant};
      frame_read     <= frame_read + {2'd0, start_frame};
      frames_waiting <= frames_waiting + {3'd0, grant} - {3'd0, start_frame};
    end
  end

  // ==========================================================================
  // Merge buffer
  // ==========================================================================

  // Every pull returns exactly PULL_LATENCY edges later, also from a
  // flushing partition, so the delayed pull marks each arriving beat.
  logic [PULL_LATENCY-1:0] pull_delay;
  logic                    arrival;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pull_delay <= '0;
    end else begin
      pull_delay <= {pull_delay[PULL_LATENCY-2:0], issue_pull};
    end
  end

  assign arrival = pull_delay[PULL_LATENCY-1];

  // Returned beat
  // A beat missing at its expected cycle is stored as an error beat, so the
  // frame leaves with a bad FCS.
  logic [DATA_BITS-1:0]    beat_in;
  logic                    beat_error_in;

  always_comb begin
    beat_in       = '0;
    beat_error_in = !(|tx_frame_data_valid);
    for (int host = 0; host < HOSTS; host++) begin
      if (tx_frame_data_valid[host]) begin
        beat_in       = beat_in | tx_frame_data[host];
        beat_error_in = beat_error_in | tx_frame_data_error[host];
      end
    end
  end

  logic [MERGE_BEATS-1:0][DATA_BITS-1:0] merge_data;
  logic [MERGE_BEATS-1:0]                merge_error;
  logic [MERGE_BEATS-1:0]                merge_clock;
  logic [2:0]                            merge_write;
  logic [2:0]                            merge_read;
  logic [3:0]                            merge_count;

  for (genvar entry = 0; entry < MERGE_BEATS; entry++) begin : g_merge
    clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (arrival && merge_write == 3'(entry)),
      .test_enable (scan_en),
      .gated_clock (merge_clock[entry])
    );

    logic [DATA_BITS-1:0] entry_data;
    logic                 entry_error;

    always_ff @(posedge merge_clock[entry]) begin
      entry_data  <= beat_in;
      entry_error <= beat_error_in;
    end

    assign merge_data[entry]  = entry_data;
    assign merge_error[entry] = entry_error;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      merge_write <= '0;
      merge_read  <= '0;
      merge_count <= '0;
    end else begin
      merge_write <= merge_write + {2'd0, arrival};
      merge_read  <= merge_read + {2'd0, read_beat};
      merge_count <= merge_count + {3'd0, arrival} - {3'd0, read_beat};
    end
  end

  // ==========================================================================
  // Merge output and line pacing
  // ==========================================================================

  logic [9:0]  credit;
  logic        out_active;
  logic        pause_second;
  logic [6:0]  data_left;
  logic [6:0]  beats_left;
  logic [9:0]  last_step;
  logic [9:0]  spend_step;
  logic        armed;
  logic [HOSTS-1:0] sent_state;

  logic        credit_ok;
  logic        boundary;
  logic        pause_wanted;
  logic        take_pause;
  logic        send_pause_second;
  logic        send_data;
  logic        send_generated;
  logic        emit;
  logic        last_beat;

  // Output choice
  // At a frame boundary a pause request goes ahead of the next frame, whose
  // pulled beats wait in the merge buffer meanwhile.
  assign credit_ok         = !credit[9];
  assign boundary          = !out_active && !pause_second;
  assign pause_wanted      = (pause_wanted_in && armed) || pause_state != sent_state;
  assign take_pause        = boundary && credit_ok && pause_wanted;
  assign start_frame       = boundary && credit_ok && !pause_wanted
                          && frames_waiting != 4'd0 && merge_count != 4'd0;
  assign send_pause_second = pause_second && credit_ok;
  assign send_data         = out_active && credit_ok && data_left != 7'd0 && merge_count != 4'd0;
  assign send_generated    = out_active && credit_ok && data_left == 7'd0;
  assign read_beat         = start_frame || send_data;
  assign emit              = take_pause || start_frame || send_pause_second
                          || send_data || send_generated;
  assign last_beat         = send_pause_second
                          || ((send_data || send_generated) && beats_left == 7'd1);

  // Frame geometry at its first beat
  // The last beat is charged the rest of the frame's wire bytes plus 20
  // bytes of preamble and gap. A step is the credit change of a cycle in
  // which a beat leaves: the gain less the beat's charge. With L = 32q + r,
  // a frame of 60 bytes or more has q + 1 wire beats, one more for r of 29
  // and above, and its last step depends on r alone, so it comes from a
  // table of 32 steps.
  function automatic logic [31:0][9:0] last_steps();
    logic [31:0][9:0] steps;
    for (int rest = 0; rest < 32; rest++) begin
      steps[rest] = CREDIT_GAIN - 10'(9 * (((rest + 3) % 32) + 21));
    end
    return steps;
  endfunction

  localparam logic [31:0][9:0] LAST_STEPS = last_steps();

  // Beats after the first, of data and on the wire
  logic        head_short;
  logic [6:0]  head_data_after;
  logic [6:0]  head_wire_after;
  logic [9:0]  head_last_step;

  assign head_short      = head_len < MIN_PADDED;
  assign head_data_after = (head_len[4:0] != 5'd0) ? head_len[11:5] : head_len[11:5] - 7'd1;
  assign head_wire_after = head_short                ? 7'd1
                         : (head_len[4:0] >= 5'd29) ? head_len[11:5] + 7'd1
                         :                            head_len[11:5];
  assign head_last_step  = head_short ? PADDED_STEP : LAST_STEPS[head_len[4:0]];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_active   <= 1'b0;
      pause_second <= 1'b0;
      data_left    <= '0;
      beats_left   <= '0;
      last_step    <= '0;
    end else begin
      if (start_frame) begin
        out_active <= 1'b1;
        data_left  <= head_data_after;
        beats_left <= head_wire_after;
        last_step  <= head_last_step;
      end else if (send_data || send_generated) begin
        data_left  <= data_left - {6'd0, send_data};
        beats_left <= beats_left - 7'd1;
        if (last_beat) begin
          out_active <= 1'b0;
        end
      end
      pause_second <= take_pause || (pause_second && !send_pause_second);
    end
  end

  // Step of the beat that can leave next, kept ready for the credit sum
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      spend_step <= BEAT_STEP;
    end else if (take_pause) begin
      spend_step <= PADDED_STEP;
    end else if (start_frame) begin
      spend_step <= (head_wire_after == 7'd1) ? head_last_step : BEAT_STEP;
    end else if (send_data || send_generated) begin
      spend_step <= (beats_left == 7'd2) ? last_step : BEAT_STEP;
    end else if (send_pause_second) begin
      spend_step <= BEAT_STEP;
    end
  end

  // Credit gains a cycle of line and is capped at one beat
  // Both outcomes are summed ahead of the output choice, which then only
  // selects one.
  logic [9:0] credit_spent;
  logic [9:0] credit_kept;

  function automatic logic [9:0] capped(input logic [9:0] sum);
    return (!sum[9] && sum > CREDIT_CAP) ? CREDIT_CAP : sum;
  endfunction

  assign credit_spent = capped(credit + spend_step);
  assign credit_kept  = capped(credit + CREDIT_GAIN);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit <= '0;
    end else begin
      credit <= emit ? credit_spent : credit_kept;
    end
  end

  // Pause request handshake
  // The request stays high for some cycles after pause_taken while the
  // acknowledge travels back, so a new one is taken only after a low. A
  // state that moves away from the one last sent asks for a frame by
  // itself, which covers a change that came too late for that frame.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed       <= 1'b1;
      sent_state  <= '0;
      pause_taken <= 1'b0;
    end else begin
      armed       <= !take_pause && (armed || !pause_wanted_in);
      pause_taken <= take_pause;
      if (take_pause) begin
        sent_state <= pause_state;
      end
    end
  end

  // Merge stream register
  logic output_clock;

  clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    mrg_data <= read_beat ? merge_data[merge_read] : '0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mrg_valid <= 1'b0;
      mrg_first <= 1'b0;
      mrg_last  <= 1'b0;
      mrg_error <= 1'b0;
      mrg_pause <= 1'b0;
      mrg_xoff  <= '0;
      mrg_len   <= '0;
    end else begin
      mrg_valid <= emit;
      mrg_first <= take_pause || start_frame;
      mrg_last  <= last_beat;
      mrg_error <= read_beat && merge_error[merge_read];
      mrg_pause <= take_pause || send_pause_second;
      if (take_pause || start_frame) begin
        mrg_xoff <= pause_state;
        mrg_len  <= take_pause ? PAUSE_LENGTH : head_len;
      end
    end
  end

  // ==========================================================================
  // Assertions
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

  // No two frames meet at the merge output, and a pause never splits one
  // The frame state seen at the output is kept here for the checks alone.
  logic merge_open;
  logic merge_open_pause;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      merge_open       <= 1'b0;
      merge_open_pause <= 1'b0;
    end else if (mrg_valid) begin
      merge_open       <= !mrg_last;
      merge_open_pause <= mrg_pause;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   mrg_valid |-> mrg_first != merge_open);

  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   mrg_valid && !mrg_first |-> mrg_pause == merge_open_pause);

  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   mrg_valid && mrg_first |-> !mrg_last);

  // A pause request at a boundary with credit is taken in the next cycle
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   pause_wanted && boundary && credit_ok |=>
                   mrg_valid && mrg_first && mrg_pause && pause_taken);

  // Beats return exactly when expected, from one host at a time
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   arrival == (|tx_frame_data_valid) && $onehot0(tx_frame_data_valid));

  // Stores never overflow
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   arrival |-> merge_count != 4'(MERGE_BEATS));

  for (genvar host = 0; host < HOSTS; host++) begin : g_queue_check
    assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                     report_valid[host] |-> queue_count[host] != 4'(QUEUE_DEPTH) || queue_pop[host]);
  end

endmodule
