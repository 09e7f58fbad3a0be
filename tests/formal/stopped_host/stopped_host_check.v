// ============================================================================
// stopped_host_check.v  Partition with its host clock stopped
// ============================================================================

module stopped_host_check (
  input          tx_pull_valid,
  input          tx_pull_flush_ack,
  input          rx_frame_valid,
  input  [255:0] rx_frame_data,
  input          rx_frame_first,
  input          rx_frame_last,
  input  [5:0]   rx_frame_bytes,
  input          rx_frame_flush_ack,
  input          reg_req_valid,
  input          reg_req_write,
  input  [11:0]  reg_req_addr,
  input  [31:0]  reg_req_wdata
);

  localparam RESET_CYCLES = 36;

  (* gclk *) wire global_clock;

  reg       core_clk = 1'b0;
  reg [7:0] core_cycles = 8'd0;

  always @(posedge global_clock) begin
    core_clk <= !core_clk;
  end

  always @(posedge core_clk) begin
    if (core_cycles != 8'd255) begin
      core_cycles <= core_cycles + 8'd1;
    end
  end

  wire rst_core_n = core_cycles >= RESET_CYCLES;

  wire         tx_frame_valid;
  wire [11:0]  tx_frame_len;
  wire         tx_frame_flush;
  wire         tx_frame_data_valid;
  wire [255:0] tx_frame_data;
  wire         tx_frame_data_error;
  wire [2:0]   rx_credit_count;
  wire         rx_credit_flush;
  wire         reg_ack_valid;
  wire [31:0]  reg_ack_rdata;
  wire         reg_ack_error;

  // Host clock stopped since power-up, its reset pin held low
  mhfe_host dut (
    .core_clk            (core_clk),
    .host_clk            (1'b0),
    .rst_core_n          (rst_core_n),
    .rst_host_n          (1'b0),
    .scan_in             (8'd0),
    .scan_out            (),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .host_req_valid      (),
    .host_req_ready      (1'b0),
    .host_req_addr       (),
    .host_req_len        (),
    .host_req_tag        (),
    .host_cpl_valid      (1'b0),
    .host_cpl_ready      (),
    .host_cpl_data       (256'd0),
    .host_cpl_first      (1'b0),
    .host_cpl_last       (1'b0),
    .host_cpl_bytes      (6'd0),
    .host_cpl_tag        (5'd0),
    .host_rx_valid       (),
    .host_rx_ready       (1'b0),
    .host_rx_data        (),
    .host_rx_first       (),
    .host_rx_last        (),
    .host_rx_bytes       (),
    .host_db_valid       (1'b0),
    .host_db_ready       (),
    .host_db_queue       (4'd0),
    .host_db_index       (16'd0),
    .host_done_valid     (),
    .host_done_ready     (1'b0),
    .host_done_queue     (),
    .host_done_index     (),
    .host_done_status    (),
    .tx_frame_valid      (tx_frame_valid),
    .tx_frame_len        (tx_frame_len),
    .tx_frame_flush      (tx_frame_flush),
    .tx_frame_data_valid (tx_frame_data_valid),
    .tx_frame_data       (tx_frame_data),
    .tx_frame_data_error (tx_frame_data_error),
    .tx_pull_valid       (tx_pull_valid),
    .tx_pull_flush_ack   (tx_pull_flush_ack),
    .rx_frame_valid      (rx_frame_valid),
    .rx_frame_data       (rx_frame_data),
    .rx_frame_first      (rx_frame_first),
    .rx_frame_last       (rx_frame_last),
    .rx_frame_bytes      (rx_frame_bytes),
    .rx_frame_flush_ack  (rx_frame_flush_ack),
    .rx_credit_count     (rx_credit_count),
    .rx_credit_flush     (rx_credit_flush),
    .reg_req_valid       (reg_req_valid),
    .reg_req_write       (reg_req_write),
    .reg_req_addr        (reg_req_addr),
    .reg_req_wdata       (reg_req_wdata),
    .reg_ack_valid       (reg_ack_valid),
    .reg_ack_rdata       (reg_ack_rdata),
    .reg_ack_error       (reg_ack_error)
  );

  // Checks from the end of the core reset
  wire checking = core_cycles >= RESET_CYCLES;

  always @* begin
    if (checking) begin
      tx_no_report:   assert (!tx_frame_valid);
      tx_error_beats: assert (tx_frame_data_error == tx_frame_data_valid);
      tx_zero_data:   assert (tx_frame_data == 256'd0);
      rx_no_credit:   assert (rx_credit_count == 3'd0);
      reg_error_only: assert (!reg_ack_valid || (reg_ack_error && reg_ack_rdata == 32'd0));
      tx_flushing:    assert (tx_frame_flush);
      rx_flushing:    assert (rx_credit_flush);
    end
  end

endmodule
