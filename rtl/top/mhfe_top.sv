// ============================================================================
// mhfe_top.sv  Multi-host Ethernet front end, four partitions
// ============================================================================

module mhfe_top
  import mhfe_pkg::*;
(
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  host_clk0,
  input  logic                  host_clk1,
  input  logic                  host_clk2,
  input  logic                  host_clk3,
  input  logic                  mgmt_clk,
  input  logic                  rst_core_n,
  input  logic                  rst_host0_n,
  input  logic                  rst_host1_n,
  input  logic                  rst_host2_n,
  input  logic                  rst_host3_n,
  input  logic                  rst_mgmt_n,

  // Scan
  input  logic [39:0]           scan_in,
  output logic [39:0]           scan_out,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // Host 0
  output logic                  host0_req_valid,
  input  logic                  host0_req_ready,
  output logic [63:0]           host0_req_addr,
  output logic [11:0]           host0_req_len,
  output logic [4:0]            host0_req_tag,
  input  logic                  host0_cpl_valid,
  output logic                  host0_cpl_ready,
  input  logic [255:0]          host0_cpl_data,
  input  logic                  host0_cpl_first,
  input  logic                  host0_cpl_last,
  input  logic [5:0]            host0_cpl_bytes,
  input  logic [4:0]            host0_cpl_tag,
  output logic                  host0_rx_valid,
  input  logic                  host0_rx_ready,
  output logic [255:0]          host0_rx_data,
  output logic                  host0_rx_first,
  output logic                  host0_rx_last,
  output logic [5:0]            host0_rx_bytes,
  input  logic                  host0_db_valid,
  output logic                  host0_db_ready,
  input  logic [3:0]            host0_db_queue,
  input  logic [15:0]           host0_db_index,
  output logic                  host0_done_valid,
  input  logic                  host0_done_ready,
  output logic [3:0]            host0_done_queue,
  output logic [15:0]           host0_done_index,
  output logic [1:0]            host0_done_status,

  // Host 1
  output logic                  host1_req_valid,
  input  logic                  host1_req_ready,
  output logic [63:0]           host1_req_addr,
  output logic [11:0]           host1_req_len,
  output logic [4:0]            host1_req_tag,
  input  logic                  host1_cpl_valid,
  output logic                  host1_cpl_ready,
  input  logic [255:0]          host1_cpl_data,
  input  logic                  host1_cpl_first,
  input  logic                  host1_cpl_last,
  input  logic [5:0]            host1_cpl_bytes,
  input  logic [4:0]            host1_cpl_tag,
  output logic                  host1_rx_valid,
  input  logic                  host1_rx_ready,
  output logic [255:0]          host1_rx_data,
  output logic                  host1_rx_first,
  output logic                  host1_rx_last,
  output logic [5:0]            host1_rx_bytes,
  input  logic                  host1_db_valid,
  output logic                  host1_db_ready,
  input  logic [3:0]            host1_db_queue,
  input  logic [15:0]           host1_db_index,
  output logic                  host1_done_valid,
  input  logic                  host1_done_ready,
  output logic [3:0]            host1_done_queue,
  output logic [15:0]           host1_done_index,
  output logic [1:0]            host1_done_status,

  // Host 2
  output logic                  host2_req_valid,
  input  logic                  host2_req_ready,
  output logic [63:0]           host2_req_addr,
  output logic [11:0]           host2_req_len,
  output logic [4:0]            host2_req_tag,
  input  logic                  host2_cpl_valid,
  output logic                  host2_cpl_ready,
  input  logic [255:0]          host2_cpl_data,
  input  logic                  host2_cpl_first,
  input  logic                  host2_cpl_last,
  input  logic [5:0]            host2_cpl_bytes,
  input  logic [4:0]            host2_cpl_tag,
  output logic                  host2_rx_valid,
  input  logic                  host2_rx_ready,
  output logic [255:0]          host2_rx_data,
  output logic                  host2_rx_first,
  output logic                  host2_rx_last,
  output logic [5:0]            host2_rx_bytes,
  input  logic                  host2_db_valid,
  output logic                  host2_db_ready,
  input  logic [3:0]            host2_db_queue,
  input  logic [15:0]           host2_db_index,
  output logic                  host2_done_valid,
  input  logic                  host2_done_ready,
  output logic [3:0]            host2_done_queue,
  output logic [15:0]           host2_done_index,
  output logic [1:0]            host2_done_status,

  // Host 3
  output logic                  host3_req_valid,
  input  logic                  host3_req_ready,
  output logic [63:0]           host3_req_addr,
  output logic [11:0]           host3_req_len,
  output logic [4:0]            host3_req_tag,
  input  logic                  host3_cpl_valid,
  output logic                  host3_cpl_ready,
  input  logic [255:0]          host3_cpl_data,
  input  logic                  host3_cpl_first,
  input  logic                  host3_cpl_last,
  input  logic [5:0]            host3_cpl_bytes,
  input  logic [4:0]            host3_cpl_tag,
  output logic                  host3_rx_valid,
  input  logic                  host3_rx_ready,
  output logic [255:0]          host3_rx_data,
  output logic                  host3_rx_first,
  output logic                  host3_rx_last,
  output logic [5:0]            host3_rx_bytes,
  input  logic                  host3_db_valid,
  output logic                  host3_db_ready,
  input  logic [3:0]            host3_db_queue,
  input  logic [15:0]           host3_db_index,
  output logic                  host3_done_valid,
  input  logic                  host3_done_ready,
  output logic [3:0]            host3_done_queue,
  output logic [15:0]           host3_done_index,
  output logic [1:0]            host3_done_status,

  // PCS
  output logic                  pcs_tx_valid,
  output logic                  pcs_tx_first,
  output logic                  pcs_tx_last,
  output logic [255:0]          pcs_tx_data,
  output logic [5:0]            pcs_tx_bytes,
  input  logic                  pcs_rx_valid,
  input  logic                  pcs_rx_first,
  input  logic                  pcs_rx_last,
  input  logic                  pcs_rx_error,
  input  logic [255:0]          pcs_rx_data,
  input  logic [5:0]            pcs_rx_bytes,

  // Register port
  input  logic                  cfg_req_valid,
  output logic                  cfg_req_ready,
  input  logic                  cfg_req_write,
  input  logic [15:0]           cfg_req_addr,
  input  logic [31:0]           cfg_req_wdata,
  output logic                  cfg_ack_valid,
  output logic [31:0]           cfg_ack_rdata,
  output logic                  cfg_ack_error
);

  // ==========================================================================
  // Floorplan distances
  // ==========================================================================
  // The stages below follow the plan's rule of one register stage for each
  // 200 um of a 256-bit bus. Positions are the first floorplan's: partitions
  // 126 um wide from x = 0 with 10 um channels (host N's north pins at
  // x = 63 + 136N, y = 95), receive buffer logic in the channel above each
  // partition (y = 140), the arbiter and pause_ctl at the middle of the
  // spine (x = 300, y = 215), cfg_regs at its west end (x = 20, y = 215) and
  // the PCS, mac_tx (y = 175), mac_rx and the classifier (y = 140) in the
  // east bay (x = 570).

  // Pull path in cycles, from the arbiter's tx_pull_valid register to the
  // edge that writes the beat into its merge buffer
  localparam int unsigned PULL_STAGES_OUT  = 1;
  localparam int unsigned PULL_STAGES_BACK = 1;
  localparam int unsigned PARTITION_PULL   = 3;
  localparam int unsigned ARBITER_INPUT    = 1;
  localparam int unsigned PULL_LATENCY     = PULL_STAGES_OUT + PARTITION_PULL
                                           + PULL_STAGES_BACK + ARBITER_INPUT;

  // Stage widths
  localparam int unsigned TX_UP_BITS    = 1 + 12 + 1 + 1 + DATA_BITS + 1;
  localparam int unsigned TX_DOWN_BITS  = 2;
  localparam int unsigned MERGE_BITS    = 3 + DATA_BITS + 12 + 2 + HOSTS;
  localparam int unsigned RECEIVE_BITS  = 3 + 6 + DATA_BITS + 2 + HOSTS;
  localparam int unsigned PAUSE_BITS    = HOSTS + 1;
  localparam int unsigned REG_FAR_BITS  = 2 + 1 + 12 + 32;
  localparam int unsigned REG_ACK_BITS  = 1 + 1 + 32;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The partitions synchronize rst_core_n themselves; this one serves the
  // top's own core logic.
  logic core_reset_n;
  logic mgmt_reset_n;

  reset_sync u_core_reset (
    .clock         (core_clk),
    .async_reset_n (rst_core_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  reset_sync u_mgmt_reset (
    .clock         (mgmt_clk),
    .async_reset_n (rst_mgmt_n),
    .test_mode     (test_mode),
    .reset_n       (mgmt_reset_n)
  );

  // Top chains are stitched after placement
  assign scan_out[7:0] = '0;

  // ==========================================================================
  // Partitions
  // ==========================================================================
  logic [HOSTS-1:0]                 tx_frame_valid;
  logic [HOSTS-1:0][11:0]           tx_frame_len;
  logic [HOSTS-1:0]                 tx_frame_flush;
  logic [HOSTS-1:0]                 tx_frame_data_valid;
  logic [HOSTS-1:0][DATA_BITS-1:0]  tx_frame_data;
  logic [HOSTS-1:0]                 tx_frame_data_error;
  logic [HOSTS-1:0]                 tx_pull_valid;
  logic [HOSTS-1:0]                 tx_pull_flush_ack;
  logic [HOSTS-1:0]                 rx_frame_valid;
  logic [HOSTS-1:0][DATA_BITS-1:0]  rx_frame_data;
  logic [HOSTS-1:0]                 rx_frame_first;
  logic [HOSTS-1:0]                 rx_frame_last;
  logic [HOSTS-1:0][5:0]            rx_frame_bytes;
  logic [HOSTS-1:0]                 rx_frame_flush_ack;
  logic [HOSTS-1:0][2:0]            rx_credit_count;
  logic [HOSTS-1:0]                 rx_credit_flush;
  logic [HOSTS-1:0]                 host_reg_req_valid;
  logic [HOSTS-1:0]                 host_reg_req_write;
  logic [HOSTS-1:0][11:0]           host_reg_req_addr;
  logic [HOSTS-1:0][31:0]           host_reg_req_wdata;
  logic [HOSTS-1:0]                 host_reg_ack_valid;
  logic [HOSTS-1:0][31:0]           host_reg_ack_rdata;
  logic [HOSTS-1:0]                 host_reg_ack_error;

  mhfe_host u_host0 (
    .core_clk            (core_clk),
    .host_clk            (host_clk0),
    .rst_core_n          (rst_core_n),
    .rst_host_n          (rst_host0_n),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),

    .host_req_valid      (host0_req_valid),
    .host_req_ready      (host0_req_ready),
    .host_req_addr       (host0_req_addr),
    .host_req_len        (host0_req_len),
    .host_req_tag        (host0_req_tag),
    .host_cpl_valid      (host0_cpl_valid),
    .host_cpl_ready      (host0_cpl_ready),
    .host_cpl_data       (host0_cpl_data),
    .host_cpl_first      (host0_cpl_first),
    .host_cpl_last       (host0_cpl_last),
    .host_cpl_bytes      (host0_cpl_bytes),
    .host_cpl_tag        (host0_cpl_tag),
    .host_rx_valid       (host0_rx_valid),
    .host_rx_ready       (host0_rx_ready),
    .host_rx_data        (host0_rx_data),
    .host_rx_first       (host0_rx_first),
    .host_rx_last        (host0_rx_last),
    .host_rx_bytes       (host0_rx_bytes),
    .host_db_valid       (host0_db_valid),
    .host_db_ready       (host0_db_ready),
    .host_db_queue       (host0_db_queue),
    .host_db_index       (host0_db_index),
    .host_done_valid     (host0_done_valid),
    .host_done_ready     (host0_done_ready),
    .host_done_queue     (host0_done_queue),
    .host_done_index     (host0_done_index),
    .host_done_status    (host0_done_status),

    .tx_frame_valid      (tx_frame_valid[0]),
    .tx_frame_len        (tx_frame_len[0]),
    .tx_frame_flush      (tx_frame_flush[0]),
    .tx_frame_data_valid (tx_frame_data_valid[0]),
    .tx_frame_data       (tx_frame_data[0]),
    .tx_frame_data_error (tx_frame_data_error[0]),
    .tx_pull_valid       (tx_pull_valid[0]),
    .tx_pull_flush_ack   (tx_pull_flush_ack[0]),
    .rx_frame_valid      (rx_frame_valid[0]),
    .rx_frame_data       (rx_frame_data[0]),
    .rx_frame_first      (rx_frame_first[0]),
    .rx_frame_last       (rx_frame_last[0]),
    .rx_frame_bytes      (rx_frame_bytes[0]),
    .rx_frame_flush_ack  (rx_frame_flush_ack[0]),
    .rx_credit_count     (rx_credit_count[0]),
    .rx_credit_flush     (rx_credit_flush[0]),
    .reg_req_valid       (host_reg_req_valid[0]),
    .reg_req_write       (host_reg_req_write[0]),
    .reg_req_addr        (host_reg_req_addr[0]),
    .reg_req_wdata       (host_reg_req_wdata[0]),
    .reg_ack_valid       (host_reg_ack_valid[0]),
    .reg_ack_rdata       (host_reg_ack_rdata[0]),
    .reg_ack_error       (host_reg_ack_error[0])
  );

  mhfe_host u_host1 (
    .core_clk            (core_clk),
    .host_clk            (host_clk1),
    .rst_core_n          (rst_core_n),
    .rst_host_n          (rst_host1_n),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),

    .host_req_valid      (host1_req_valid),
    .host_req_ready      (host1_req_ready),
    .host_req_addr       (host1_req_addr),
    .host_req_len        (host1_req_len),
    .host_req_tag        (host1_req_tag),
    .host_cpl_valid      (host1_cpl_valid),
    .host_cpl_ready      (host1_cpl_ready),
    .host_cpl_data       (host1_cpl_data),
    .host_cpl_first      (host1_cpl_first),
    .host_cpl_last       (host1_cpl_last),
    .host_cpl_bytes      (host1_cpl_bytes),
    .host_cpl_tag        (host1_cpl_tag),
    .host_rx_valid       (host1_rx_valid),
    .host_rx_ready       (host1_rx_ready),
    .host_rx_data        (host1_rx_data),
    .host_rx_first       (host1_rx_first),
    .host_rx_last        (host1_rx_last),
    .host_rx_bytes       (host1_rx_bytes),
    .host_db_valid       (host1_db_valid),
    .host_db_ready       (host1_db_ready),
    .host_db_queue       (host1_db_queue),
    .host_db_index       (host1_db_index),
    .host_done_valid     (host1_done_valid),
    .host_done_ready     (host1_done_ready),
    .host_done_queue     (host1_done_queue),
    .host_done_index     (host1_done_index),
    .host_done_status    (host1_done_status),

    .tx_frame_valid      (tx_frame_valid[1]),
    .tx_frame_len        (tx_frame_len[1]),
    .tx_frame_flush      (tx_frame_flush[1]),
    .tx_frame_data_valid (tx_frame_data_valid[1]),
    .tx_frame_data       (tx_frame_data[1]),
    .tx_frame_data_error (tx_frame_data_error[1]),
    .tx_pull_valid       (tx_pull_valid[1]),
    .tx_pull_flush_ack   (tx_pull_flush_ack[1]),
    .rx_frame_valid      (rx_frame_valid[1]),
    .rx_frame_data       (rx_frame_data[1]),
    .rx_frame_first      (rx_frame_first[1]),
    .rx_frame_last       (rx_frame_last[1]),
    .rx_frame_bytes      (rx_frame_bytes[1]),
    .rx_frame_flush_ack  (rx_frame_flush_ack[1]),
    .rx_credit_count     (rx_credit_count[1]),
    .rx_credit_flush     (rx_credit_flush[1]),
    .reg_req_valid       (host_reg_req_valid[1]),
    .reg_req_write       (host_reg_req_write[1]),
    .reg_req_addr        (host_reg_req_addr[1]),
    .reg_req_wdata       (host_reg_req_wdata[1]),
    .reg_ack_valid       (host_reg_ack_valid[1]),
    .reg_ack_rdata       (host_reg_ack_rdata[1]),
    .reg_ack_error       (host_reg_ack_error[1])
  );

  mhfe_host u_host2 (
    .core_clk            (core_clk),
    .host_clk            (host_clk2),
    .rst_core_n          (rst_core_n),
    .rst_host_n          (rst_host2_n),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),

    .host_req_valid      (host2_req_valid),
    .host_req_ready      (host2_req_ready),
    .host_req_addr       (host2_req_addr),
    .host_req_len        (host2_req_len),
    .host_req_tag        (host2_req_tag),
    .host_cpl_valid      (host2_cpl_valid),
    .host_cpl_ready      (host2_cpl_ready),
    .host_cpl_data       (host2_cpl_data),
    .host_cpl_first      (host2_cpl_first),
    .host_cpl_last       (host2_cpl_last),
    .host_cpl_bytes      (host2_cpl_bytes),
    .host_cpl_tag        (host2_cpl_tag),
    .host_rx_valid       (host2_rx_valid),
    .host_rx_ready       (host2_rx_ready),
    .host_rx_data        (host2_rx_data),
    .host_rx_first       (host2_rx_first),
    .host_rx_last        (host2_rx_last),
    .host_rx_bytes       (host2_rx_bytes),
    .host_db_valid       (host2_db_valid),
    .host_db_ready       (host2_db_ready),
    .host_db_queue       (host2_db_queue),
    .host_db_index       (host2_db_index),
    .host_done_valid     (host2_done_valid),
    .host_done_ready     (host2_done_ready),
    .host_done_queue     (host2_done_queue),
    .host_done_index     (host2_done_index),
    .host_done_status    (host2_done_status),

    .tx_frame_valid      (tx_frame_valid[2]),
    .tx_frame_len        (tx_frame_len[2]),
    .tx_frame_flush      (tx_frame_flush[2]),
    .tx_frame_data_valid (tx_frame_data_valid[2]),
    .tx_frame_data       (tx_frame_data[2]),
    .tx_frame_data_error (tx_frame_data_error[2]),
    .tx_pull_valid       (tx_pull_valid[2]),
    .tx_pull_flush_ack   (tx_pull_flush_ack[2]),
    .rx_frame_valid      (rx_frame_valid[2]),
    .rx_frame_data       (rx_frame_data[2]),
    .rx_frame_first      (rx_frame_first[2]),
    .rx_frame_last       (rx_frame_last[2]),
    .rx_frame_bytes      (rx_frame_bytes[2]),
    .rx_frame_flush_ack  (rx_frame_flush_ack[2]),
    .rx_credit_count     (rx_credit_count[2]),
    .rx_credit_flush     (rx_credit_flush[2]),
    .reg_req_valid       (host_reg_req_valid[2]),
    .reg_req_write       (host_reg_req_write[2]),
    .reg_req_addr        (host_reg_req_addr[2]),
    .reg_req_wdata       (host_reg_req_wdata[2]),
    .reg_ack_valid       (host_reg_ack_valid[2]),
    .reg_ack_rdata       (host_reg_ack_rdata[2]),
    .reg_ack_error       (host_reg_ack_error[2])
  );

  mhfe_host u_host3 (
    .core_clk            (core_clk),
    .host_clk            (host_clk3),
    .rst_core_n          (rst_core_n),
    .rst_host_n          (rst_host3_n),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),

    .host_req_valid      (host3_req_valid),
    .host_req_ready      (host3_req_ready),
    .host_req_addr       (host3_req_addr),
    .host_req_len        (host3_req_len),
    .host_req_tag        (host3_req_tag),
    .host_cpl_valid      (host3_cpl_valid),
    .host_cpl_ready      (host3_cpl_ready),
    .host_cpl_data       (host3_cpl_data),
    .host_cpl_first      (host3_cpl_first),
    .host_cpl_last       (host3_cpl_last),
    .host_cpl_bytes      (host3_cpl_bytes),
    .host_cpl_tag        (host3_cpl_tag),
    .host_rx_valid       (host3_rx_valid),
    .host_rx_ready       (host3_rx_ready),
    .host_rx_data        (host3_rx_data),
    .host_rx_first       (host3_rx_first),
    .host_rx_last        (host3_rx_last),
    .host_rx_bytes       (host3_rx_bytes),
    .host_db_valid       (host3_db_valid),
    .host_db_ready       (host3_db_ready),
    .host_db_queue       (host3_db_queue),
    .host_db_index       (host3_db_index),
    .host_done_valid     (host3_done_valid),
    .host_done_ready     (host3_done_ready),
    .host_done_queue     (host3_done_queue),
    .host_done_index     (host3_done_index),
    .host_done_status    (host3_done_status),

    .tx_frame_valid      (tx_frame_valid[3]),
    .tx_frame_len        (tx_frame_len[3]),
    .tx_frame_flush      (tx_frame_flush[3]),
    .tx_frame_data_valid (tx_frame_data_valid[3]),
    .tx_frame_data       (tx_frame_data[3]),
    .tx_frame_data_error (tx_frame_data_error[3]),
    .tx_pull_valid       (tx_pull_valid[3]),
    .tx_pull_flush_ack   (tx_pull_flush_ack[3]),
    .rx_frame_valid      (rx_frame_valid[3]),
    .rx_frame_data       (rx_frame_data[3]),
    .rx_frame_first      (rx_frame_first[3]),
    .rx_frame_last       (rx_frame_last[3]),
    .rx_frame_bytes      (rx_frame_bytes[3]),
    .rx_frame_flush_ack  (rx_frame_flush_ack[3]),
    .rx_credit_count     (rx_credit_count[3]),
    .rx_credit_flush     (rx_credit_flush[3]),
    .reg_req_valid       (host_reg_req_valid[3]),
    .reg_req_write       (host_reg_req_write[3]),
    .reg_req_addr        (host_reg_req_addr[3]),
    .reg_req_wdata       (host_reg_req_wdata[3]),
    .reg_ack_valid       (host_reg_ack_valid[3]),
    .reg_ack_rdata       (host_reg_ack_rdata[3]),
    .reg_ack_error       (host_reg_ack_error[3])
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================
  logic [HOSTS-1:0]                 arbiter_tx_frame_valid;
  logic [HOSTS-1:0][11:0]           arbiter_tx_frame_len;
  logic [HOSTS-1:0]                 arbiter_tx_frame_flush;
  logic [HOSTS-1:0]                 arbiter_tx_frame_data_valid;
  logic [HOSTS-1:0][DATA_BITS-1:0]  arbiter_tx_frame_data;
  logic [HOSTS-1:0]                 arbiter_tx_frame_data_error;
  logic [HOSTS-1:0]                 arbiter_tx_pull_valid;
  logic [HOSTS-1:0]                 arbiter_tx_pull_flush_ack;

  // Partition to arbiter, one stage each way
  // From the arbiter to the north pins of host 0 is 237 + 120 = 357 um, of
  // host 1 101 + 120 = 221 um and of host 3 171 + 120 = 291 um, one stage
  // each. Host 2 is 35 + 120 = 155 um away and needs none, but gets the same
  // stage beside the arbiter so that every pull path has one latency.
  for (genvar host = 0; host < HOSTS; host++) begin : g_tx_stage
    bus_stage #(.WIDTH(TX_UP_BITS)) u_up (
      .clock     (core_clk),
      .stage_in  ({tx_frame_valid[host],
                   tx_frame_len[host],
                   tx_frame_flush[host],
                   tx_frame_data_valid[host],
                   tx_frame_data[host],
                   tx_frame_data_error[host]}),
      .stage_out ({arbiter_tx_frame_valid[host],
                   arbiter_tx_frame_len[host],
                   arbiter_tx_frame_flush[host],
                   arbiter_tx_frame_data_valid[host],
                   arbiter_tx_frame_data[host],
                   arbiter_tx_frame_data_error[host]})
    );

    bus_stage #(.WIDTH(TX_DOWN_BITS)) u_down (
      .clock     (core_clk),
      .stage_in  ({arbiter_tx_pull_valid[host],
                   arbiter_tx_pull_flush_ack[host]}),
      .stage_out ({tx_pull_valid[host],
                   tx_pull_flush_ack[host]})
    );
  end

  // Pause state to the arbiter
  // pause_ctl takes the occupancy events of all four receive buffers, so it
  // sits on the spine beside the arbiter (x = 235, y = 229), up to 240 um
  // from the buffers, whose events reach it through a register of its own.
  // The two stages are the pause loop's cycles 1 and 2; they leave
  // pause_ctl's update and compare a whole cycle and give the arbiter a
  // registered request.
  logic [HOSTS-1:0]     pause_xoff;
  logic                 pause_request;
  logic                 pause_taken;
  logic [PAUSE_BITS-1:0] pause_middle;
  logic [HOSTS-1:0]     arbiter_pause_xoff;
  logic                 arbiter_pause_request;
  logic                 arbiter_pause_taken;
  logic                 pause_taken_middle;

  bus_stage #(.WIDTH(PAUSE_BITS)) u_pause_first (
    .clock     (core_clk),
    .stage_in  ({pause_xoff, pause_request}),
    .stage_out (pause_middle)
  );

  bus_stage #(.WIDTH(PAUSE_BITS)) u_pause_second (
    .clock     (core_clk),
    .stage_in  (pause_middle),
    .stage_out ({arbiter_pause_xoff, arbiter_pause_request})
  );

  bus_stage #(.WIDTH(1)) u_taken_first (
    .clock     (core_clk),
    .stage_in  (arbiter_pause_taken),
    .stage_out (pause_taken_middle)
  );

  bus_stage #(.WIDTH(1)) u_taken_second (
    .clock     (core_clk),
    .stage_in  (pause_taken_middle),
    .stage_out (pause_taken)
  );

  // Arbiter
  logic                 mrg_valid;
  logic                 mrg_first;
  logic                 mrg_last;
  logic [DATA_BITS-1:0] mrg_data;
  logic [11:0]          mrg_len;
  logic                 mrg_error;
  logic                 mrg_pause;
  logic [HOSTS-1:0]     mrg_xoff;

  host_arbiter #(
    .PULL_LATENCY (PULL_LATENCY)
  ) u_arbiter (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .tx_frame_valid      (arbiter_tx_frame_valid),
    .tx_frame_len        (arbiter_tx_frame_len),
    .tx_frame_flush      (arbiter_tx_frame_flush),
    .tx_frame_data_valid (arbiter_tx_frame_data_valid),
    .tx_frame_data       (arbiter_tx_frame_data),
    .tx_frame_data_error (arbiter_tx_frame_data_error),
    .tx_pull_valid       (arbiter_tx_pull_valid),
    .tx_pull_flush_ack   (arbiter_tx_pull_flush_ack),
    .pause_xoff          (arbiter_pause_xoff),
    .pause_request       (arbiter_pause_request),
    .pause_taken         (arbiter_pause_taken),
    .mrg_valid           (mrg_valid),
    .mrg_first           (mrg_first),
    .mrg_last            (mrg_last),
    .mrg_data            (mrg_data),
    .mrg_len             (mrg_len),
    .mrg_error           (mrg_error),
    .mrg_pause           (mrg_pause),
    .mrg_xoff            (mrg_xoff)
  );

  // Merge stream to the east bay
  // From the arbiter to mac_tx is 270 + 40 = 310 um, one stage; it is the
  // pause loop's cycle 5.
  logic                 mac_mrg_valid;
  logic                 mac_mrg_first;
  logic                 mac_mrg_last;
  logic [DATA_BITS-1:0] mac_mrg_data;
  logic [11:0]          mac_mrg_len;
  logic                 mac_mrg_error;
  logic                 mac_mrg_pause;
  logic [HOSTS-1:0]     mac_mrg_xoff;

  bus_stage #(.WIDTH(MERGE_BITS)) u_merge_stage (
    .clock     (core_clk),
    .stage_in  ({mrg_valid, mrg_first, mrg_last, mrg_data, mrg_len,
                 mrg_error, mrg_pause, mrg_xoff}),
    .stage_out ({mac_mrg_valid, mac_mrg_first, mac_mrg_last, mac_mrg_data,
                 mac_mrg_len, mac_mrg_error, mac_mrg_pause, mac_mrg_xoff})
  );

  // MAC transmit
  logic [47:0]          cfg_mac_addr;
  logic [15:0]          cfg_pause_quanta;
  logic [23:0]          cfg_refresh_cycles;
  logic [11:0]          cfg_host_prio;
  logic [9:0]           cfg_xoff_beats;
  logic [9:0]           cfg_xon_beats;
  logic [8:0]           cfg_xoff_frames;
  logic [8:0]           cfg_xon_frames;
  logic [HOSTS-1:0]     cfg_default_mask;
  logic [31:0]          stat_tx_frames;
  logic [31:0]          stat_tx_pause_frames;

  mac_tx u_mac_tx (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .mrg_valid            (mac_mrg_valid),
    .mrg_first            (mac_mrg_first),
    .mrg_last             (mac_mrg_last),
    .mrg_data             (mac_mrg_data),
    .mrg_len              (mac_mrg_len),
    .mrg_error            (mac_mrg_error),
    .mrg_pause            (mac_mrg_pause),
    .mrg_xoff             (mac_mrg_xoff),
    .cfg_mac_addr         (cfg_mac_addr),
    .cfg_pause_quanta     (cfg_pause_quanta),
    .cfg_host_prio        (cfg_host_prio),
    .pcs_tx_valid         (pcs_tx_valid),
    .pcs_tx_first         (pcs_tx_first),
    .pcs_tx_last          (pcs_tx_last),
    .pcs_tx_data          (pcs_tx_data),
    .pcs_tx_bytes         (pcs_tx_bytes),
    .stat_tx_frames       (stat_tx_frames),
    .stat_tx_pause_frames (stat_tx_pause_frames)
  );

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic                 lookup_valid;
  logic [47:0]          lookup_destination;
  logic [15:0]          lookup_type;
  logic [11:0]          lookup_vlan;
  logic                 rx_beat_valid;
  logic                 rx_beat_first;
  logic                 rx_beat_last;
  logic [5:0]           rx_beat_bytes;
  logic [DATA_BITS-1:0] rx_beat_data;
  logic                 rx_end_valid;
  logic                 rx_end_good;
  logic [HOSTS-1:0]     rx_beat_mask;
  logic [31:0]          stat_rx_frames;
  logic [31:0]          stat_rx_fcs_errors;
  logic [31:0]          stat_rx_runts;
  logic [31:0]          stat_rx_oversize;
  logic [31:0]          stat_rx_pcs_errors;
  logic [31:0]          stat_rx_mac_control;
  logic [31:0]          stat_rx_class_miss;

  mac_rx u_mac_rx (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .pcs_rx_valid        (pcs_rx_valid),
    .pcs_rx_first        (pcs_rx_first),
    .pcs_rx_last         (pcs_rx_last),
    .pcs_rx_error        (pcs_rx_error),
    .pcs_rx_data         (pcs_rx_data),
    .pcs_rx_bytes        (pcs_rx_bytes),
    .lookup_valid        (lookup_valid),
    .lookup_destination  (lookup_destination),
    .lookup_type         (lookup_type),
    .lookup_vlan         (lookup_vlan),
    .rx_beat_valid       (rx_beat_valid),
    .rx_beat_first       (rx_beat_first),
    .rx_beat_last        (rx_beat_last),
    .rx_beat_bytes       (rx_beat_bytes),
    .rx_beat_data        (rx_beat_data),
    .rx_end_valid        (rx_end_valid),
    .rx_end_good         (rx_end_good),
    .stat_rx_frames      (stat_rx_frames),
    .stat_rx_fcs_errors  (stat_rx_fcs_errors),
    .stat_rx_runts       (stat_rx_runts),
    .stat_rx_oversize    (stat_rx_oversize),
    .stat_rx_pcs_errors  (stat_rx_pcs_errors),
    .stat_rx_mac_control (stat_rx_mac_control)
  );

  logic                 cls_req_valid;
  logic                 cls_req_write;
  logic                 cls_req_way;
  logic [7:0]           cls_req_index;
  logic [63:0]          cls_req_data;
  logic                 cls_ack_valid;
  logic [63:0]          cls_ack_data;

  classifier u_classifier (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_destination (lookup_destination),
    .lookup_type        (lookup_type),
    .lookup_vlan        (lookup_vlan),
    .rx_beat_valid      (rx_beat_valid),
    .rx_beat_first      (rx_beat_first),
    .rx_end_valid       (rx_end_valid),
    .rx_end_good        (rx_end_good),
    .rx_beat_mask       (rx_beat_mask),
    .cfg_default_mask   (cfg_default_mask),
    .cls_req_valid      (cls_req_valid),
    .cls_req_write      (cls_req_write),
    .cls_req_way        (cls_req_way),
    .cls_req_index      (cls_req_index),
    .cls_req_data       (cls_req_data),
    .cls_ack_valid      (cls_ack_valid),
    .cls_ack_data       (cls_ack_data),
    .stat_rx_class_miss (stat_rx_class_miss)
  );

  // Classified frames to the receive buffers
  // From the east bay to the buffer logic of host 0 is 507 um and of host 1
  // 371 um, two stages: the first over host 2 (x = 335) and the second
  // between hosts 0 and 1 (x = 131). Hosts 2 and 3 are 235 um and 99 um
  // away; they take the first stage's output through a matching stage
  // between them (x = 403), so all four buffers see a beat in one cycle.
  // The classifier's mask comes a cycle after the first beat leaves mac_rx
  // and joins the beats at the second stage, which its four bits reach in
  // one cycle on M7 (439 um to the west stage).
  localparam int unsigned FIELD_BITS = RECEIVE_BITS - HOSTS;
  localparam int unsigned HALF_BITS  = FIELD_BITS + HOSTS / 2;

  logic [FIELD_BITS-1:0]   receive_bus;
  logic [FIELD_BITS-1:0]   receive_bus_middle;
  logic [HALF_BITS-1:0]    receive_bus_west;
  logic [HALF_BITS-1:0]    receive_bus_east;

  assign receive_bus = {rx_beat_valid, rx_beat_first, rx_beat_last,
                        rx_beat_bytes, rx_beat_data,
                        rx_end_valid, rx_end_good};

  bus_stage #(.WIDTH(FIELD_BITS)) u_receive_middle (
    .clock     (core_clk),
    .stage_in  (receive_bus),
    .stage_out (receive_bus_middle)
  );

  // Each half carries the mask bits of its own two hosts
  bus_stage #(.WIDTH(HALF_BITS)) u_receive_west (
    .clock     (core_clk),
    .stage_in  ({receive_bus_middle, rx_beat_mask[1:0]}),
    .stage_out (receive_bus_west)
  );

  bus_stage #(.WIDTH(HALF_BITS)) u_receive_east (
    .clock     (core_clk),
    .stage_in  ({receive_bus_middle, rx_beat_mask[3:2]}),
    .stage_out (receive_bus_east)
  );

  // Receive buffers
  logic [HOSTS-1:0]       rxbuf_write;
  logic [HOSTS-1:0]       rxbuf_read;
  logic [HOSTS-1:0]       rxbuf_discard;
  logic [HOSTS-1:0][9:0]  rxbuf_discard_beats;
  logic [HOSTS-1:0]       rxbuf_commit;
  logic [HOSTS-1:0]       rxbuf_release;
  logic [HOSTS-1:0][9:0]  rxbuf_beats;
  logic [HOSTS-1:0][31:0] stat_rx_full_drops;

  for (genvar host = 0; host < HOSTS; host++) begin : g_rx_buffer
    logic                 beat_valid;
    logic                 beat_first;
    logic                 beat_last;
    logic [5:0]           beat_bytes;
    logic [DATA_BITS-1:0] beat_data;
    logic                 end_valid;
    logic                 end_good;
    logic                 beat_select;

    assign {beat_valid, beat_first, beat_last, beat_bytes, beat_data,
            end_valid, end_good} = (host < 2) ? receive_bus_west[HALF_BITS-1:2]
                                              : receive_bus_east[HALF_BITS-1:2];
    assign beat_select = (host < 2) ? receive_bus_west[host % 2]
                                    : receive_bus_east[host % 2];

    rx_buffer u_buffer (
      .core_clk            (core_clk),
      .core_reset_n        (core_reset_n),
      .scan_en             (scan_en),
      .beat_valid          (beat_valid),
      .beat_first          (beat_first),
      .beat_last           (beat_last),
      .beat_bytes          (beat_bytes),
      .beat_data           (beat_data),
      .beat_select         (beat_select),
      .end_valid           (end_valid),
      .end_good            (end_good),
      .rx_frame_valid      (rx_frame_valid[host]),
      .rx_frame_data       (rx_frame_data[host]),
      .rx_frame_first      (rx_frame_first[host]),
      .rx_frame_last       (rx_frame_last[host]),
      .rx_frame_bytes      (rx_frame_bytes[host]),
      .rx_frame_flush_ack  (rx_frame_flush_ack[host]),
      .rx_credit_count     (rx_credit_count[host]),
      .rx_credit_flush     (rx_credit_flush[host]),
      .rxbuf_write         (rxbuf_write[host]),
      .rxbuf_read          (rxbuf_read[host]),
      .rxbuf_discard       (rxbuf_discard[host]),
      .rxbuf_discard_beats (rxbuf_discard_beats[host]),
      .rxbuf_commit        (rxbuf_commit[host]),
      .rxbuf_release       (rxbuf_release[host]),
      .stat_rx_full_drops  (stat_rx_full_drops[host])
    );
  end

  // Occupancy and pause requests
  pause_ctl u_pause_ctl (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .rxbuf_write         (rxbuf_write),
    .rxbuf_read          (rxbuf_read),
    .rxbuf_discard       (rxbuf_discard),
    .rxbuf_discard_beats (rxbuf_discard_beats),
    .rxbuf_commit        (rxbuf_commit),
    .rxbuf_release       (rxbuf_release),
    .cfg_xoff_beats      (cfg_xoff_beats),
    .cfg_xon_beats       (cfg_xon_beats),
    .cfg_xoff_frames     (cfg_xoff_frames),
    .cfg_xon_frames      (cfg_xon_frames),
    .cfg_refresh_cycles  (cfg_refresh_cycles),
    .pause_xoff          (pause_xoff),
    .pause_request       (pause_request),
    .pause_taken         (pause_taken),
    .rxbuf_beats         (rxbuf_beats)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [HOSTS-1:0]       reg_req_valid;
  logic                   reg_req_write;
  logic [11:0]            reg_req_addr;
  logic [31:0]            reg_req_wdata;
  logic [HOSTS-1:0]       reg_ack_valid;
  logic [HOSTS-1:0][31:0] reg_ack_rdata;
  logic [HOSTS-1:0]       reg_ack_error;

  cfg_regs u_cfg_regs (
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset_n         (mgmt_reset_n),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_ready        (cfg_req_ready),
    .cfg_req_write        (cfg_req_write),
    .cfg_req_addr         (cfg_req_addr),
    .cfg_req_wdata        (cfg_req_wdata),
    .cfg_ack_valid        (cfg_ack_valid),
    .cfg_ack_rdata        (cfg_ack_rdata),
    .cfg_ack_error        (cfg_ack_error),
    .cfg_mac_addr         (cfg_mac_addr),
    .cfg_pause_quanta     (cfg_pause_quanta),
    .cfg_refresh_cycles   (cfg_refresh_cycles),
    .cfg_host_prio        (cfg_host_prio),
    .cfg_xoff_beats       (cfg_xoff_beats),
    .cfg_xon_beats        (cfg_xon_beats),
    .cfg_xoff_frames      (cfg_xoff_frames),
    .cfg_xon_frames       (cfg_xon_frames),
    .cfg_default_mask     (cfg_default_mask),
    .cls_req_valid        (cls_req_valid),
    .cls_req_write        (cls_req_write),
    .cls_req_way          (cls_req_way),
    .cls_req_index        (cls_req_index),
    .cls_req_data         (cls_req_data),
    .cls_ack_valid        (cls_ack_valid),
    .cls_ack_data         (cls_ack_data),
    .stat_tx_frames       (stat_tx_frames),
    .stat_tx_pause_frames (stat_tx_pause_frames),
    .stat_rx_frames       (stat_rx_frames),
    .stat_rx_fcs_errors   (stat_rx_fcs_errors),
    .stat_rx_runts        (stat_rx_runts),
    .stat_rx_oversize     (stat_rx_oversize),
    .stat_rx_pcs_errors   (stat_rx_pcs_errors),
    .stat_rx_class_miss   (stat_rx_class_miss),
    .stat_rx_mac_control  (stat_rx_mac_control),
    .stat_rx_full_drops   (stat_rx_full_drops),
    .rxbuf_beats          (rxbuf_beats),
    .pause_xoff           (pause_xoff),
    .reg_req_valid        (reg_req_valid),
    .reg_req_write        (reg_req_write),
    .reg_req_addr         (reg_req_addr),
    .reg_req_wdata        (reg_req_wdata),
    .reg_ack_valid        (reg_ack_valid),
    .reg_ack_rdata        (reg_ack_rdata),
    .reg_ack_error        (reg_ack_error)
  );

  // Register bus to the partitions
  // cfg_regs is 43 + 120 = 163 um from host 0's north pins and 179 + 120 =
  // 299 um from host 1's, close enough for this narrow bus in one cycle.
  // Hosts 2 and 3 are 435 um and 571 um away; their requests share one
  // stage at the middle of the spine and each acknowledge has its own.
  logic [1:0]  far_reg_req_valid;
  logic        far_reg_req_write;
  logic [11:0] far_reg_req_addr;
  logic [31:0] far_reg_req_wdata;

  bus_stage #(.WIDTH(REG_FAR_BITS)) u_reg_request_far (
    .clock     (core_clk),
    .stage_in  ({reg_req_valid[3:2], reg_req_write, reg_req_addr,
                 reg_req_wdata}),
    .stage_out ({far_reg_req_valid, far_reg_req_write, far_reg_req_addr,
                 far_reg_req_wdata})
  );

  for (genvar host = 0; host < HOSTS; host++) begin : g_reg_bus
    if (host < 2) begin : g_near
      assign host_reg_req_valid[host] = reg_req_valid[host];
      assign host_reg_req_write[host] = reg_req_write;
      assign host_reg_req_addr[host]  = reg_req_addr;
      assign host_reg_req_wdata[host] = reg_req_wdata;
      assign reg_ack_valid[host]      = host_reg_ack_valid[host];
      assign reg_ack_rdata[host]      = host_reg_ack_rdata[host];
      assign reg_ack_error[host]      = host_reg_ack_error[host];
    end else begin : g_far
      assign host_reg_req_valid[host] = far_reg_req_valid[host-2];
      assign host_reg_req_write[host] = far_reg_req_write;
      assign host_reg_req_addr[host]  = far_reg_req_addr;
      assign host_reg_req_wdata[host] = far_reg_req_wdata;

      bus_stage #(.WIDTH(REG_ACK_BITS)) u_ack (
        .clock     (core_clk),
        .stage_in  ({host_reg_ack_valid[host], host_reg_ack_error[host],
                     host_reg_ack_rdata[host]}),
        .stage_out ({reg_ack_valid[host], reg_ack_error[host],
                     reg_ack_rdata[host]})
      );
    end
  end

endmodule
