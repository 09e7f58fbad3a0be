// ============================================================================
// mhfe_host.sv  Host partition with DMA, FIFOs and port registers
// ============================================================================

module mhfe_host
  import mhfe_pkg::*;
(
  // Clocks and resets
  input  logic                 core_clk,
  input  logic                 host_clk,
  input  logic                 rst_core_n,
  input  logic                 rst_host_n,

  // Scan
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // Read requests to host memory (host_clk)
  output logic                 host_req_valid,
  input  logic                 host_req_ready,
  output logic [63:0]          host_req_addr,
  output logic [11:0]          host_req_len,
  output logic [TAG_BITS-1:0]  host_req_tag,

  // Read completions (host_clk)
  input  logic                 host_cpl_valid,
  output logic                 host_cpl_ready,
  input  logic [DATA_BITS-1:0] host_cpl_data,
  input  logic                 host_cpl_first,
  input  logic                 host_cpl_last,
  input  logic [5:0]           host_cpl_bytes,
  input  logic [TAG_BITS-1:0]  host_cpl_tag,

  // Received frames to the host (host_clk)
  output logic                 host_rx_valid,
  input  logic                 host_rx_ready,
  output logic [DATA_BITS-1:0] host_rx_data,
  output logic                 host_rx_first,
  output logic                 host_rx_last,
  output logic [5:0]           host_rx_bytes,

  // Doorbells (host_clk)
  input  logic                 host_db_valid,
  output logic                 host_db_ready,
  input  logic [3:0]           host_db_queue,
  input  logic [15:0]          host_db_index,

  // Transmit done reports (host_clk)
  output logic                 host_done_valid,
  input  logic                 host_done_ready,
  output logic [3:0]           host_done_queue,
  output logic [15:0]          host_done_index,
  output logic [1:0]           host_done_status,

  // Transmit frames to the host arbiter (core_clk)
  output logic                 tx_frame_valid,
  output logic [11:0]          tx_frame_len,
  output logic                 tx_frame_flush,
  output logic                 tx_frame_data_valid,
  output logic [DATA_BITS-1:0] tx_frame_data,
  output logic                 tx_frame_data_error,
  input  logic                 tx_pull_valid,
  input  logic                 tx_pull_flush_ack,

  // Received frames from the receive buffer (core_clk)
  input  logic                 rx_frame_valid,
  input  logic [DATA_BITS-1:0] rx_frame_data,
  input  logic                 rx_frame_first,
  input  logic                 rx_frame_last,
  input  logic [5:0]           rx_frame_bytes,
  input  logic                 rx_frame_flush_ack,
  output logic [2:0]           rx_credit_count,
  output logic                 rx_credit_flush,

  // Register bus (core_clk)
  input  logic                 reg_req_valid,
  input  logic                 reg_req_write,
  input  logic [11:0]          reg_req_addr,
  input  logic [31:0]          reg_req_wdata,
  output logic                 reg_ack_valid,
  output logic [31:0]          reg_ack_rdata,
  output logic                 reg_ack_error
);

  // Field widths of the host streams
  localparam int unsigned REQ_BITS  = 64 + 12 + TAG_BITS;
  localparam int unsigned CPL_BITS  = DATA_BITS + 1 + 1 + 6 + TAG_BITS;
  localparam int unsigned RX_BITS   = DATA_BITS + 1 + 1 + 6;
  localparam int unsigned DB_BITS   = 4 + 16;
  localparam int unsigned DONE_BITS = 4 + 16 + 2;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic host_reset_n;

  reset_sync u_core_reset (
    .clock         (core_clk),
    .async_reset_n (rst_core_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  reset_sync u_host_reset (
    .clock         (host_clk),
    .async_reset_n (rst_host_n),
    .test_mode     (test_mode),
    .reset_n       (host_reset_n)
  );

  // ==========================================================================
  // Host port registers
  // ==========================================================================

  logic                 req_valid;
  logic                 req_ready;
  logic [63:0]          req_addr;
  logic [11:0]          req_len;
  logic [TAG_BITS-1:0]  req_tag;

  logic                 cpl_valid;
  logic                 cpl_ready;
  logic [DATA_BITS-1:0] cpl_data;
  logic                 cpl_first;
  logic                 cpl_last;
  logic [5:0]           cpl_bytes;
  logic [TAG_BITS-1:0]  cpl_tag;

  logic                 rx_out_valid;
  logic                 rx_out_ready;
  logic [DATA_BITS-1:0] rx_out_data;
  logic                 rx_out_first;
  logic                 rx_out_last;
  logic [5:0]           rx_out_bytes;

  logic                 db_valid;
  logic                 db_ready;
  logic [3:0]           db_queue;
  logic [15:0]          db_index;

  logic                 done_valid;
  logic                 done_ready;
  logic [3:0]           done_queue;
  logic [15:0]          done_index;
  logic [1:0]           done_status;

  stream_slice_out #(
    .WIDTH (REQ_BITS)
  ) u_req_port (
    .clock     (host_clk),
    .reset_n   (host_reset_n),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_addr, req_len, req_tag}),
    .out_valid (host_req_valid),
    .out_ready (host_req_ready),
    .out_data  ({host_req_addr, host_req_len, host_req_tag})
  );

  stream_reg_in #(
    .WIDTH (CPL_BITS)
  ) u_cpl_port (
    .clock     (host_clk),
    .reset_n   (host_reset_n),
    .in_valid  (host_cpl_valid),
    .in_ready  (host_cpl_ready),
    .in_data   ({host_cpl_data, host_cpl_first, host_cpl_last, host_cpl_bytes, host_cpl_tag}),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  ({cpl_data, cpl_first, cpl_last, cpl_bytes, cpl_tag})
  );

  stream_slice_out #(
    .WIDTH   (RX_BITS),
    .CLEARED (RX_BITS'({2'b11, 6'b0}))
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

  stream_reg_in #(
    .WIDTH (DB_BITS)
  ) u_db_port (
    .clock     (host_clk),
    .reset_n   (host_reset_n),
    .in_valid  (host_db_valid),
    .in_ready  (host_db_ready),
    .in_data   ({host_db_queue, host_db_index}),
    .out_valid (db_valid),
    .out_ready (db_ready),
    .out_data  ({db_queue, db_index})
  );

  stream_slice_out #(
    .WIDTH (DONE_BITS)
  ) u_done_port (
    .clock     (host_clk),
    .reset_n   (host_reset_n),
    .in_valid  (done_valid),
    .in_ready  (done_ready),
    .in_data   ({done_queue, done_index, done_status}),
    .out_valid (host_done_valid),
    .out_ready (host_done_ready),
    .out_data  ({host_done_queue, host_done_index, host_done_status})
  );

  // ==========================================================================
  // Register bus port registers
  // ==========================================================================

  // Inputs straight into flip-flops; the acknowledge leaves from the
  // registers inside host_regs
  logic        bus_req_valid;
  logic        bus_req_write;
  logic [11:0] bus_req_addr;
  logic [31:0] bus_req_wdata;

  always_ff @(posedge core_clk) begin
    bus_req_valid <= reg_req_valid;
    bus_req_write <= reg_req_write;
    bus_req_addr  <= reg_req_addr;
    bus_req_wdata <= reg_req_wdata;
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic                       tx_write_valid;
  logic [DATA_BITS-1:0]       tx_write_data;
  logic                       tx_write_first;
  logic                       tx_write_last;
  logic [5:0]                 tx_write_bytes;
  logic                       tx_write_done;
  logic                       tx_write_committed;
  logic [7:0]                 tx_free_words;
  logic                       tx_write_flush;

  logic [TX_QUEUES-1:0]       queue_enable;
  logic [TX_QUEUES-1:0][59:0] queue_base;
  logic [TX_QUEUES-1:0][3:0]  queue_ring_log2;
  logic [TX_QUEUES-1:0][15:0] queue_weight;
  logic [TX_QUEUES-1:0][15:0] queue_producer;
  logic [TX_QUEUES-1:0][15:0] queue_consumer;

  logic                       event_db_error;
  logic                       event_cpl_error;
  logic                       event_done;
  logic [3:0]                 event_done_queue;
  logic [1:0]                 event_done_status;
  logic                       rx_host_frame;

  dma_engine u_dma (
    .host_clk           (host_clk),
    .host_reset_n       (host_reset_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_addr           (req_addr),
    .req_len            (req_len),
    .req_tag            (req_tag),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .cpl_first          (cpl_first),
    .cpl_last           (cpl_last),
    .cpl_bytes          (cpl_bytes),
    .cpl_tag            (cpl_tag),
    .db_valid           (db_valid),
    .db_ready           (db_ready),
    .db_queue           (db_queue),
    .db_index           (db_index),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_queue         (done_queue),
    .done_index         (done_index),
    .done_status        (done_status),
    .tx_write_valid     (tx_write_valid),
    .tx_write_data      (tx_write_data),
    .tx_write_first     (tx_write_first),
    .tx_write_last      (tx_write_last),
    .tx_write_bytes     (tx_write_bytes),
    .tx_write_done      (tx_write_done),
    .tx_write_committed (tx_write_committed),
    .tx_free_words      (tx_free_words),
    .tx_write_flush     (tx_write_flush),
    .queue_enable       (queue_enable),
    .queue_base         (queue_base),
    .queue_ring_log2    (queue_ring_log2),
    .queue_weight       (queue_weight),
    .queue_producer     (queue_producer),
    .queue_consumer     (queue_consumer),
    .event_db_error     (event_db_error),
    .event_cpl_error    (event_cpl_error),
    .event_done         (event_done),
    .event_done_queue   (event_done_queue),
    .event_done_status  (event_done_status)
  );

  tx_frame_fifo u_tx_fifo (
    .core_clk            (core_clk),
    .host_clk            (host_clk),
    .core_reset_n        (core_reset_n),
    .host_reset_n        (host_reset_n),
    .scan_en             (scan_en),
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

  // ==========================================================================
  // Receive
  // ==========================================================================

  rx_fifo u_rx_fifo (
    .core_clk           (core_clk),
    .host_clk           (host_clk),
    .core_reset_n       (core_reset_n),
    .host_reset_n       (host_reset_n),
    .scan_en            (scan_en),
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

  // ==========================================================================
  // Registers
  // ==========================================================================

  host_regs u_regs (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .host_clk          (host_clk),
    .host_reset_n      (host_reset_n),
    .reg_req_valid     (bus_req_valid),
    .reg_req_write     (bus_req_write),
    .reg_req_addr      (bus_req_addr),
    .reg_req_wdata     (bus_req_wdata),
    .reg_ack_valid     (reg_ack_valid),
    .reg_ack_rdata     (reg_ack_rdata),
    .reg_ack_error     (reg_ack_error),
    .rx_host_frame     (rx_host_frame),
    .event_db_error    (event_db_error),
    .event_cpl_error   (event_cpl_error),
    .event_done        (event_done),
    .event_done_queue  (event_done_queue),
    .event_done_status (event_done_status),
    .queue_producer    (queue_producer),
    .queue_consumer    (queue_consumer),
    .queue_enable      (queue_enable),
    .queue_base        (queue_base),
    .queue_ring_log2   (queue_ring_log2),
    .queue_weight      (queue_weight)
  );

endmodule
