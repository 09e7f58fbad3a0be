// ============================================================================
// rx_fifo.sv  Receive store from the core clock to the host
// ============================================================================

module rx_fifo
  import mhfe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 host_clk,
  input  logic                 core_reset_n,
  input  logic                 host_reset_n,
  input  logic                 scan_en,

  // Write side from the receive buffer (core_clk)
  input  logic                 rx_frame_valid,
  input  logic [DATA_BITS-1:0] rx_frame_data,
  input  logic                 rx_frame_first,
  input  logic                 rx_frame_last,
  input  logic [5:0]           rx_frame_bytes,
  input  logic                 rx_frame_flush_ack,
  output logic [2:0]           rx_credit_count,
  output logic                 rx_credit_flush,

  // Read side to the host port slice (host_clk)
  output logic                 rx_out_valid,
  input  logic                 rx_out_ready,
  output logic [DATA_BITS-1:0] rx_out_data,
  output logic                 rx_out_first,
  output logic                 rx_out_last,
  output logic [5:0]           rx_out_bytes,
  output logic                 rx_host_frame
);

  localparam int unsigned WORDS = RX_FIFO_BEATS;
  localparam int unsigned BANKS = DATA_BITS / 64;

  // Word pointers, modulo twice the depth
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] write_synced;
  logic [6:0] head;
  logic [6:0] freed_gray;
  logic [6:0] freed_synced;

  // One entry a word: last flag and the byte count in five bits, where 0
  // stands for 32
  logic [5:0] word_rows [WORDS];

  logic host_request;
  logic host_flushing;
  logic host_acknowledge;
  logic host_active;
  logic core_flushing;
  logic core_active;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Port inputs go straight into flip-flops. The top bit of the byte count
  // is not kept, because 32 is the only count with it set.
  logic                 beat_valid;
  logic [DATA_BITS-1:0] beat_data;
  logic                 beat_first;
  logic                 beat_last;
  logic [4:0]           beat_bytes;
  logic                 flush_ack_in;

  always_ff @(posedge core_clk) begin
    beat_valid   <= rx_frame_valid;
    beat_data    <= rx_frame_data;
    beat_first   <= rx_frame_first;
    beat_last    <= rx_frame_last;
    beat_bytes   <= rx_frame_bytes[4:0];
    flush_ack_in <= rx_frame_flush_ack;
  end

  gray_pointer_sync #(
    .WIDTH (7)
  ) u_freed_sync (
    .clock      (core_clk),
    .gray_in    (freed_gray),
    .binary_out (freed_synced)
  );

  flush_control u_core_flush (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .partner_request      (host_request),
    .partner_acknowledge  (host_acknowledge),
    .port_acknowledge     (flush_ack_in),
    .partner_pointer_zero (freed_synced == 7'd0),
    .flushing             (core_flushing),
    .active               (core_active)
  );

  assign rx_credit_flush = core_flushing;

  // Beat acceptance. After a flush only a first beat is taken, and the
  // words go to the host as they arrive.
  logic frame_open;
  logic accept;

  assign accept = beat_valid & core_active & (beat_first | frame_open);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || core_flushing) begin
      write_pointer <= '0;
      frame_open    <= 1'b0;
    end else if (accept) begin
      write_pointer <= write_pointer + 7'd1;
      frame_open    <= ~beat_last;
    end
  end

  // Written words to the host side, an edge after each word and its row
  // are written
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || core_flushing) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // Word rows, one clock gate a row
  for (genvar row = 0; row < WORDS; row++) begin : g_word_row
    logic       row_clock;
    logic [5:0] value;

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (accept && write_pointer[5:0] == 6'(row)),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      value <= {beat_last, beat_bytes};
    end

    assign word_rows[row] = value;
  end

  // Credits: words freed since the last cycle, from the synchronized head
  logic [6:0] freed_previous;

  always_ff @(posedge core_clk) begin
    freed_previous <= freed_synced;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_active) begin
      rx_credit_count <= '0;
    end else begin
      rx_credit_count <= 3'(freed_synced - freed_previous);
    end
  end

  // ==========================================================================
  // Word store
  // ==========================================================================

  logic                 read_enable;
  logic [6:0]           read_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_2clk_64x64 u_sram (
      .write_clock   (core_clk),
      .write_enable  (accept),
      .write_address (write_pointer[5:0]),
      .write_data    (beat_data[64*bank +: 64]),
      .read_clock    (host_clk),
      .read_enable   (read_enable),
      .read_address  (read_address[5:0]),
      .read_data     (rx_out_data[64*bank +: 64])
    );
  end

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
    .WIDTH (7)
  ) u_write_sync (
    .clock      (host_clk),
    .gray_in    (write_gray),
    .binary_out (write_synced)
  );

  // The memory output feeds the slice directly. A word the slice did not
  // take is read again, and the next word is read in the cycle one is
  // taken, which keeps one word a cycle without a prefetch buffer. A flush
  // from the core side stops the stream at once, even inside a frame.
  logic       at_start;
  logic       taken;
  logic       next_at_start;
  logic [4:0] bytes_low;

  assign taken         = rx_out_valid & rx_out_ready;
  assign read_address  = head + 7'(taken);
  assign next_at_start = taken ? rx_out_last : at_start;
  assign read_enable   = host_active & (write_synced != read_address);

  always_ff @(posedge host_clk) begin
    if (!host_reset_n || host_flushing) begin
      head         <= '0;
      at_start     <= 1'b1;
      rx_out_valid <= 1'b0;
    end else begin
      head         <= read_address;
      at_start     <= next_at_start;
      rx_out_valid <= read_enable;
    end
  end

  always_ff @(posedge host_clk) begin
    if (read_enable) begin
      rx_out_first             <= next_at_start;
      {rx_out_last, bytes_low} <= word_rows[read_address[5:0]];
    end
  end

  assign rx_out_bytes = {bytes_low == 5'd0, bytes_low};

  // Freed words to the core side
  always_ff @(posedge host_clk) begin
    if (!host_reset_n || host_flushing) begin
      freed_gray <= '0;
    end else begin
      freed_gray <= head ^ (head >> 1);
    end
  end

  // Delivered frames for the statistics
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      rx_host_frame <= 1'b0;
    end else begin
      rx_host_frame <= taken & rx_out_last;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the core domain's synchronized reset has been low
  // at an edge. Before that the state is arbitrary, and a pin that is low
  // from the start clears the synchronizer only at the first edge. The flag
  // is two-state, so it starts at 0 in simulation from any state.
  bit core_reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // After a flush the receive buffer starts with a first beat and sends
  // whole frames, and its credits keep a word free for every beat
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   beat_valid && core_active |-> beat_first != frame_open);

  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   accept |-> 7'(write_pointer - freed_synced) < 7'(WORDS));

  // The receive buffer zeroes the lanes past a last beat's byte count,
  // which pass to the host unchanged
  function automatic logic tail_is_zero(logic [DATA_BITS-1:0] data, logic [4:0] bytes);
    logic zero;
    zero = 1'b1;
    for (int lane = 1; lane < DATA_BYTES; lane++) begin
      if (bytes != 5'd0 && 5'(lane) >= bytes && data[8*lane +: 8] != 8'd0) begin
        zero = 1'b0;
      end
    end
    return zero;
  endfunction

  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   accept && beat_last |-> tail_is_zero(beat_data, beat_bytes));

endmodule
