// ============================================================================
// rx_buffer.sv  Receive frame store of one host
// ============================================================================

module rx_buffer
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Frames from the classifier
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [5:0]            beat_bytes,
  input  logic [DATA_BITS-1:0]  beat_data,
  input  logic                  beat_select,
  input  logic                  end_valid,
  input  logic                  end_good,

  // Partition receive port
  output logic                  rx_frame_valid,
  output logic [DATA_BITS-1:0]  rx_frame_data,
  output logic                  rx_frame_first,
  output logic                  rx_frame_last,
  output logic [5:0]            rx_frame_bytes,
  output logic                  rx_frame_flush_ack,
  input  logic [2:0]            rx_credit_count,
  input  logic                  rx_credit_flush,

  // Occupancy events
  output logic                  rxbuf_write,
  output logic                  rxbuf_read,
  output logic                  rxbuf_discard,
  output logic [9:0]            rxbuf_discard_beats,
  output logic                  rxbuf_commit,
  output logic                  rxbuf_release,

  // Counter
  output logic [31:0]           stat_rx_full_drops
);

  localparam int unsigned ADDRESS_BITS = $clog2(RXBUF_BEATS);
  localparam int unsigned POINTER_BITS = ADDRESS_BITS + 1;
  localparam int unsigned CREDIT_BITS  = $clog2(RX_FIFO_BEATS + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // Frame ends are kept per beat, not per frame. Every stored frame has at
  // least two beats (60 bytes after the FCS is stripped), so two bits a beat
  // cost less than a length a frame, and 512 beats can never hold more than
  // 256 frames, which makes the frame limit the beat limit.
  typedef struct packed {
    logic last;
    logic partial;
  } tag_t;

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
  // Write side
  // ==========================================================================
  pointer_t   write_pointer;
  pointer_t   commit_pointer;
  pointer_t   read_pointer;
  pointer_t   write_advanced;
  pointer_t   written_pointer;
  logic [6:0] frame_written;
  logic       frame_open;
  logic       frame_dropped;

  logic       beat_taken;
  logic       buffer_full;
  logic       write_beat;
  logic       drop_now;
  logic       frame_ends;
  logic       frame_commits;
  logic       frame_rewinds;
  logic       frame_counted;

  // Beat of this host's open frame
  assign beat_taken  = beat_valid && (beat_first ? beat_select
                                                 : frame_open && !frame_dropped);
  assign buffer_full = write_pointer == {~read_pointer[ADDRESS_BITS],
                                         read_pointer[ADDRESS_BITS-1:0]};
  assign write_beat  = beat_taken && !buffer_full;
  assign drop_now    = beat_taken && buffer_full;

  // Frame end, in the cycle of the last beat or later
  // The end of a frame comes before the first beat of the next one, so a
  // first beat always finds the write pointer at the commit pointer.
  assign write_advanced  = write_pointer + 1'b1;
  assign written_pointer = write_beat ? write_advanced : write_pointer;
  assign frame_ends      = end_valid && frame_open;
  assign frame_commits   = frame_ends && end_good && !frame_dropped && !drop_now;
  assign frame_rewinds   = frame_ends && !end_good && !frame_dropped && !drop_now;
  assign frame_counted   = frame_ends && end_good && (frame_dropped || drop_now);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      frame_open     <= 1'b0;
      frame_dropped  <= 1'b0;
      frame_written  <= '0;
    end else begin
      if (frame_ends || drop_now) begin
        frame_written <= '0;
      end else if (write_beat) begin
        frame_written <= frame_written + 1'b1;
      end

      if (drop_now || frame_rewinds) begin
        write_pointer <= commit_pointer;
      end else begin
        write_pointer <= written_pointer;
      end

      if (frame_commits) begin
        commit_pointer <= written_pointer;
      end

      if (frame_ends) begin
        frame_open    <= 1'b0;
        frame_dropped <= 1'b0;
      end else begin
        if (beat_valid && beat_first) begin
          frame_open <= beat_select;
        end
        if (drop_now) begin
          frame_dropped <= 1'b1;
        end
      end
    end
  end

  // Stored form of a short last beat
  // Its byte count goes into byte 31, which mac_rx has zeroed, so that no
  // flip-flop has to hold a length.
  logic                 beat_partial;
  logic [DATA_BITS-1:0] store_data;
  tag_t                 store_tag;

  assign beat_partial = beat_last && !beat_bytes[5];
  assign store_tag    = '{last: beat_last, partial: beat_partial};

  always_comb begin
    store_data = beat_data;
    if (beat_partial) begin
      store_data[DATA_BITS-8 +: 5] = beat_bytes[4:0];
    end
  end

  // ==========================================================================
  // Beat tags
  // ==========================================================================
  // One clock gate a row, which costs fewer cells than an enable on each of
  // the row's two flip-flops. The row gates hang from 32 group gates, so
  // each row's enable is one of 16 shared decodes of the pointer's low bits
  // and no row needs a decode of its own.
  localparam int unsigned ROW_BITS = 4;
  localparam int unsigned ROWS     = 2 ** ROW_BITS;
  localparam int unsigned GROUPS   = RXBUF_BEATS / ROWS;

  tag_t [RXBUF_BEATS-1:0] tags;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clock;

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (write_beat && write_pointer[ADDRESS_BITS-1:ROW_BITS] == group),
      .test_enable (scan_en),
      .gated_clock (group_clock)
    );

    for (genvar row = 0; row < ROWS; row++) begin : g_tag
      logic row_clock;
      tag_t row_tag;

      clock_gate u_gate (
        .clock       (group_clock),
        .enable      (write_pointer[ROW_BITS-1:0] == row),
        .test_enable (scan_en),
        .gated_clock (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_tag <= store_tag;
      end

      assign tags[ROWS*group + row] = row_tag;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [CREDIT_BITS-1:0] credit;
  logic [2:0]             credit_return;
  logic                   flush_seen;
  logic                   flush_ack;
  logic                   at_frame_start;
  logic                   read_pending;
  logic                   read_bank;
  logic                   read_first;
  tag_t                   read_tag;

  logic                   frames_waiting;
  logic                   bank_busy;
  logic                   read_issue;
  logic                   read_skip;
  logic                   read_step;
  pointer_t               read_next;
  tag_t                   head_tag;

  // Head tag
  // The tags of the head beat and of the one after it are read a cycle
  // ahead, one from the even entries and one from the odd, so that the
  // 512-way multiplexer has a cycle of its own; a step moves the head to the
  // other one. The reader uses a tag only once the beat's frame has been
  // committed, which is at the earliest in the cycle that writes the beat,
  // and it reaches that beat at least a cycle later, so both tags read here
  // are already the written ones.
  logic [ADDRESS_BITS-2:0] even_index;
  logic [ADDRESS_BITS-2:0] odd_index;
  tag_t                    even_tag;
  tag_t                    odd_tag;

  // read_next is kept as a register one ahead of read_pointer, so no
  // increment stands before the even entries' multiplexer
  assign odd_index  = read_pointer[ADDRESS_BITS-1:1];
  assign even_index = read_next[ADDRESS_BITS-1:1];

  always_ff @(posedge core_clk) begin
    even_tag <= tags[{even_index, 1'b0}];
    odd_tag  <= tags[{odd_index, 1'b1}];
  end

  assign head_tag = read_pointer[0] ? odd_tag : even_tag;

  // Credit and flush inputs are registered at the boundary
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_return <= '0;
      flush_seen    <= 1'b0;
    end else begin
      credit_return <= rx_credit_count;
      flush_seen    <= rx_credit_flush;
    end
  end

  // Both outcomes of the credit are ready before the late issue decision
  logic [CREDIT_BITS-1:0] credit_gained;
  logic [CREDIT_BITS-1:0] credit_spent;

  assign credit_gained = credit + CREDIT_BITS'(credit_return);
  assign credit_spent  = credit + CREDIT_BITS'(credit_return) - 1'b1;

  // Issue, skip or wait
  // A write and a read of the same bank in one cycle let the write go; the
  // read follows a cycle later, after which the two stay out of phase. The
  // read also waits for a beat that is dropped for want of room, which
  // keeps the full compare off the read decision.
  assign frames_waiting = read_pointer != commit_pointer;
  assign bank_busy      = beat_taken && write_pointer[0] == read_pointer[0];
  assign read_issue     = frames_waiting && !flush_seen && !flush_ack && credit != '0
                       && !bank_busy;
  assign read_skip      = frames_waiting && flush_seen && !at_frame_start;
  assign read_step      = read_issue || read_skip;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_pointer   <= '0;
      read_next      <= pointer_t'(1);
      at_frame_start <= 1'b1;
      credit         <= '0;
      flush_ack      <= 1'b0;
      read_pending   <= 1'b0;
    end else begin
      if (read_step) begin
        read_pointer   <= read_next;
        read_next      <= read_next + 1'b1;
        at_frame_start <= head_tag.last;
      end

      // Credits restart full when the flush ends
      if (flush_ack && !flush_seen) begin
        credit <= CREDIT_BITS'(RX_FIFO_BEATS);
      end else if (!flush_seen) begin
        credit <= read_issue ? credit_spent : credit_gained;
      end

      // Acknowledge once the started frame is passed and no beat is in flight
      if (!flush_seen) begin
        flush_ack <= 1'b0;
      end else if (at_frame_start && !read_pending) begin
        flush_ack <= 1'b1;
      end

      read_pending <= read_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      read_bank  <= read_pointer[0];
      read_first <= at_frame_start;
      read_tag   <= head_tag;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [1:0][7:0]           bank_address;
  logic [1:0][DATA_BITS-1:0] bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_writes;
    logic bank_reads;

    assign bank_writes         = write_beat && write_pointer[0] == bank;
    assign bank_reads          = read_issue && read_pointer[0] == bank;
    assign bank_enable[bank]   = bank_writes || bank_reads;
    assign bank_write[bank]    = bank_writes;
    assign bank_address[bank]  = bank_writes ? write_pointer[ADDRESS_BITS-1:1]
                                             : read_pointer[ADDRESS_BITS-1:1];

    sram_256x256 u_sram (
      .clock      (core_clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (store_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // ==========================================================================
  // Partition port
  // ==========================================================================
  // The beat leaves straight from the memory, whose read stands in for a
  // launching register. The memory's 218 ps and the bank multiplexer fit
  // well inside the 600 ps the partition leaves outside its port registers,
  // and a data register here would cost 256 flip-flops a host.
  logic [DATA_BITS-1:0] read_word;
  logic                 out_partial;

  assign read_word   = bank_read_data[read_bank];
  assign out_partial = read_tag.last && read_tag.partial;

  always_comb begin
    rx_frame_data  = read_word;
    rx_frame_bytes = 6'd32;
    if (out_partial) begin
      rx_frame_data[DATA_BITS-1 -: 8] = '0;
      rx_frame_bytes                  = {1'b0, read_word[DATA_BITS-8 +: 5]};
    end
  end

  assign rx_frame_valid     = read_pending;
  assign rx_frame_first     = read_first;
  assign rx_frame_last      = read_tag.last;
  assign rx_frame_flush_ack = flush_ack;

  // ==========================================================================
  // Occupancy events and counter
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rxbuf_write   <= 1'b0;
      rxbuf_read    <= 1'b0;
      rxbuf_discard <= 1'b0;
      rxbuf_commit  <= 1'b0;
      rxbuf_release <= 1'b0;
    end else begin
      rxbuf_write   <= write_beat;
      rxbuf_read    <= read_step;
      rxbuf_discard <= drop_now || frame_rewinds;
      rxbuf_commit  <= frame_commits;
      rxbuf_release <= read_step && head_tag.last;
    end
  end

  // A drop discards the beats before the one that found no room
  always_ff @(posedge core_clk) begin
    rxbuf_discard_beats <= 10'(frame_written) + 10'(write_beat);
  end

  // Counted a cycle after the frame's end, off the write decision's path
  logic     drop_counted;
  counter_t drops_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      drop_counted <= 1'b0;
      drops_count  <= '0;
    end else begin
      drop_counted <= frame_counted;
      if (drop_counted) begin
        drops_count <= count_up(drops_count, 2'd1);
      end
    end
  end

  assign stat_rx_full_drops = drops_count.value;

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

  // A first beat never finds a frame still open
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   beat_valid && beat_first |-> !frame_open);

  // The reader's next pointer stays one ahead
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   read_next == read_pointer + 1'b1);

  // Credits stay within the receive FIFO
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   credit <= CREDIT_BITS'(RX_FIFO_BEATS));

endmodule
