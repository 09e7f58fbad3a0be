// ============================================================================
// tx_frame_fifo.sv  Transmit frame store with whole-frame release
// ============================================================================

module tx_frame_fifo
  import mhfe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 host_clk,
  input  logic                 core_reset_n,
  input  logic                 host_reset_n,
  input  logic                 scan_en,

  // Write side from the DMA engine (host_clk)
  input  logic                 tx_write_valid,
  input  logic [DATA_BITS-1:0] tx_write_data,
  input  logic                 tx_write_first,
  input  logic                 tx_write_last,
  input  logic [5:0]           tx_write_bytes,
  output logic                 tx_write_done,
  output logic                 tx_write_committed,
  output logic [7:0]           tx_free_words,
  output logic                 tx_write_flush,

  // Read side to the host arbiter (core_clk)
  output logic                 tx_frame_valid,
  output logic [11:0]          tx_frame_len,
  output logic                 tx_frame_flush,
  output logic                 tx_frame_data_valid,
  output logic [DATA_BITS-1:0] tx_frame_data,
  output logic                 tx_frame_data_error,
  input  logic                 tx_pull_valid,
  input  logic                 tx_pull_flush_ack
);

  localparam int unsigned WORDS = 128;
  localparam int unsigned BANKS = DATA_BITS / 64;

  // Word pointers, modulo twice the depth
  logic [7:0]  write_pointer;
  logic [7:0]  commit_pointer;
  logic [7:0]  commit_gray;
  logic [7:0]  commit_synced;
  logic [7:0]  read_pointer;
  logic [7:0]  freed_gray;
  logic [7:0]  freed_synced;

  // One entry a frame: index of its last beat and that beat's byte count
  // in five bits, where 0 stands for 32
  logic [10:0] length_rows [WORDS];

  logic host_request;
  logic host_flushing;
  logic host_acknowledge;
  logic host_active;
  logic core_flushing;
  logic core_active;

  // ==========================================================================
  // Host side
  // ==========================================================================

  flush_acknowledge u_host_flush (
    .clock               (host_clk),
    .reset_n             (host_reset_n),
    .partner_flushing    (core_flushing),
    .request             (host_request),
    .flushing            (host_flushing),
    .acknowledge         (host_acknowledge),
    .active              (host_active)
  );

  gray_pointer_sync #(
    .WIDTH (8)
  ) u_freed_sync (
    .clock      (host_clk),
    .gray_in    (freed_gray),
    .binary_out (freed_synced)
  );

  assign tx_write_flush = ~host_active;

  // Beat acceptance
  logic                 frame_open;
  logic [5:0]           beat_count;
  logic [6:0]           length_write_index;
  logic                 accept;
  logic [7:0]           beat_address;
  logic [5:0]           beat_index;
  logic [7:0]           write_pointer_next;
  logic [DATA_BITS-1:0] masked_data;

  // Outside a frame only a first beat is taken. A first beat inside a
  // frame starts over at the commit pointer and drops the open frame.
  assign accept             = tx_write_valid & host_active & (tx_write_first | frame_open);
  assign beat_address       = tx_write_first ? commit_pointer : write_pointer;
  assign beat_index         = tx_write_first ? 6'd0 : beat_count;
  assign write_pointer_next = accept ? beat_address + 8'd1 : write_pointer;

  // Zero the lanes past the byte count of a last beat
  always_comb begin
    for (int lane = 0; lane < DATA_BYTES; lane++) begin
      if (tx_write_last && 6'(lane) >= tx_write_bytes) begin
        masked_data[8*lane +: 8] = 8'd0;
      end else begin
        masked_data[8*lane +: 8] = tx_write_data[8*lane +: 8];
      end
    end
  end

  // Write pointers
  always_ff @(posedge host_clk) begin
    if (!host_reset_n || host_flushing) begin
      write_pointer      <= '0;
      commit_pointer     <= '0;
      length_write_index <= '0;
      frame_open         <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      if (accept) begin
        frame_open <= ~tx_write_last;
      end
      if (accept && tx_write_last) begin
        commit_pointer     <= beat_address + 8'd1;
        length_write_index <= length_write_index + 7'd1;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (accept) begin
      beat_count <= beat_index + 6'd1;
    end
  end

  // Committed words to the core side, an edge after the last word and its
  // length entry are written
  always_ff @(posedge host_clk) begin
    if (!host_reset_n || host_flushing) begin
      commit_gray <= '0;
    end else begin
      commit_gray <= commit_pointer ^ (commit_pointer >> 1);
    end
  end

  // Free words count a beat offered in this cycle as written, as the DMA
  // engine's own reservation does
  always_ff @(posedge host_clk) begin
    if (!host_reset_n || !host_active) begin
      tx_free_words <= '0;
    end else begin
      tx_free_words <= 8'd128 - (write_pointer_next - freed_synced);
    end
  end

  // Done report for every last beat, committed or dropped
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      tx_write_done      <= 1'b0;
      tx_write_committed <= 1'b0;
    end else begin
      tx_write_done      <= tx_write_valid & tx_write_last;
      tx_write_committed <= accept & tx_write_last;
    end
  end

  // Store stage
  logic                 store_valid;
  logic [6:0]           store_address;
  logic [DATA_BITS-1:0] store_data;
  logic                 length_valid;
  logic [6:0]           length_index;
  logic [10:0]          length_value;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      store_valid  <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      store_valid  <= accept;
      length_valid <= accept & tx_write_last;
    end
  end

  always_ff @(posedge host_clk) begin
    store_address <= beat_address[6:0];
    store_data    <= masked_data;
    length_index  <= length_write_index;
    length_value  <= {beat_index, tx_write_bytes[4:0]};
  end

  // Length rows, one clock gate a row
  for (genvar row = 0; row < WORDS; row++) begin : g_length_row
    logic       row_clock;
    logic [10:0] value;

    clock_gate u_gate (
      .clock       (host_clk),
      .enable      (length_valid && length_index == 7'(row)),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      value <= length_value;
    end

    assign length_rows[row] = value;
  end

  // ==========================================================================
  // Frame store
  // ==========================================================================

  logic                 read_enable;
  logic [DATA_BITS-1:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_2clk_128x64 u_sram (
      .write_clock   (host_clk),
      .write_enable  (store_valid),
      .write_address (store_address),
      .write_data    (store_data[64*bank +: 64]),
      .read_clock    (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[6:0]),
      .read_data     (read_data[64*bank +: 64])
    );
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Port inputs go straight into flip-flops
  logic pull_in;
  logic flush_ack_in;

  always_ff @(posedge core_clk) begin
    pull_in      <= tx_pull_valid;
    flush_ack_in <= tx_pull_flush_ack;
  end

  gray_pointer_sync #(
    .WIDTH (8)
  ) u_commit_sync (
    .clock      (core_clk),
    .gray_in    (commit_gray),
    .binary_out (commit_synced)
  );

  flush_control u_core_flush (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .partner_request      (host_request),
    .partner_acknowledge  (host_acknowledge),
    .port_acknowledge     (flush_ack_in),
    .partner_pointer_zero (commit_synced == 8'd0),
    .flushing             (core_flushing),
    .active               (core_active)
  );

  assign tx_frame_flush = core_flushing;

  // Report stage. The length row to read is held as a one-hot row within a
  // group of 16 and a one-hot group, which keeps a decoder out of the read.
  logic [15:0] row_select;
  logic [7:0]  group_select;
  logic [10:0] entry_read;
  logic [7:0]  report_words;
  logic        entry_present;
  logic        entry_valid;
  logic [10:0] entry;
  logic [3:0]  pending_count;
  logic        report;

  // The entry register loads only while a committed word lies past the
  // reported ones, which means the next length entry is written. It is
  // stale in the cycle after a report, and reports come at most every
  // other cycle.
  assign entry_present = core_active & (commit_synced != report_words);
  assign report        = entry_valid & core_active & ~pending_count[3];

  always_comb begin
    entry_read = '0;
    for (int group = 0; group < 8; group++) begin
      logic [10:0] group_value;
      group_value = '0;
      for (int row = 0; row < 16; row++) begin
        group_value = group_value | (length_rows[16*group + row] & {11{row_select[row]}});
      end
      entry_read = entry_read | (group_value & {11{group_select[group]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (entry_present) begin
      entry <= entry_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || core_flushing) begin
      row_select   <= 16'd1;
      group_select <= 8'd1;
      report_words <= '0;
      entry_valid  <= 1'b0;
    end else begin
      entry_valid <= entry_present & ~report;
      if (report) begin
        row_select   <= {row_select[14:0], row_select[15]};
        report_words <= report_words + {2'b00, entry[10:5]} + 8'd1;
      end
      if (report && row_select[15]) begin
        group_select <= {group_select[6:0], group_select[7]};
      end
    end
  end

  // Frame report
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tx_frame_valid <= 1'b0;
      tx_frame_len   <= '0;
    end else begin
      tx_frame_valid <= report;
      if (report) begin
        tx_frame_len <= {7'({1'b0, entry[10:5]} + 7'(entry[4:0] == 5'd0)), entry[4:0]};
      end
    end
  end

  // Reported frames not yet started, as their word count less one
  logic [5:0] queue_words [TX_REPORT_LIMIT];
  logic [2:0] queue_write;
  logic [2:0] queue_read;

  always_ff @(posedge core_clk) begin
    if (report) begin
      queue_words[queue_write] <= entry[10:5];
    end
  end

  // Pulls. A pull with no frame to serve, or during a flush, gets an error
  // beat and moves no pointer.
  logic       frame_active;
  logic [5:0] frame_remaining;
  logic       pull_legal;
  logic       start;

  assign pull_legal  = pull_in & ~core_flushing & (frame_active | (pending_count != 4'd0));
  assign start       = pull_legal & ~frame_active;
  assign read_enable = pull_legal;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || core_flushing) begin
      read_pointer  <= '0;
      frame_active  <= 1'b0;
      pending_count <= '0;
      queue_write   <= '0;
      queue_read    <= '0;
    end else begin
      read_pointer  <= read_pointer + 8'(pull_legal);
      pending_count <= pending_count + 4'(report) - 4'(start);
      if (report) begin
        queue_write <= queue_write + 3'd1;
      end
      if (start) begin
        queue_read   <= queue_read + 3'd1;
        frame_active <= queue_words[queue_read] != 6'd0;
      end else if (pull_legal) begin
        frame_active <= frame_remaining != 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      frame_remaining <= queue_words[queue_read];
    end else if (pull_legal) begin
      frame_remaining <= frame_remaining - 6'd1;
    end
  end

  // Freed words to the host side, an edge after the read address is taken
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || core_flushing) begin
      freed_gray <= '0;
    end else begin
      freed_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

  // Read stages: address, memory output, port register
  logic read_valid;
  logic read_error;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_valid          <= 1'b0;
      read_error          <= 1'b0;
      tx_frame_data_valid <= 1'b0;
      tx_frame_data_error <= 1'b0;
    end else begin
      read_valid          <= pull_in;
      read_error          <= pull_in & ~pull_legal;
      tx_frame_data_valid <= read_valid;
      tx_frame_data_error <= read_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid && !read_error) begin
      tx_frame_data <= read_data;
    end else begin
      tx_frame_data <= '0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks of a domain start once its synchronized reset has been low
  // at an edge. Before that the state is arbitrary, and a pin that is low
  // from the start clears the synchronizer only at the first edge. The
  // flags are two-state, so they start at 0 in simulation from any state.
  bit host_reset_seen;
  bit core_reset_seen;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      host_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // The DMA engine writes only into room it has reserved
  assert property (@(posedge host_clk) disable iff (!host_reset_n || !host_reset_seen)
                   accept |-> 8'(write_pointer - freed_synced) < 8'd128);

  // The arbiter pulls only reported frames, and no more than 8 wait
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   pull_in && !core_flushing |-> frame_active || pending_count != 4'd0);

  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   pending_count <= 4'(TX_REPORT_LIMIT));

endmodule
