// ============================================================================
// reset_order_check.v  Register crossing with resets in any order
// ============================================================================

module reset_order_check #(
  parameter HOST_RESET_EDGES = 0,
  parameter CORE_AFTER_HOST  = 0
) (
  input          core_step,
  input          host_step,
  input          core_reset_next,
  input          host_reset_next,
  input          reg_req_valid,
  input          reg_req_write,
  input  [11:0]  reg_req_addr,
  input  [31:0]  reg_req_wdata,
  input  [7:0]   scan_in,
  input          host_req_ready,
  input          host_cpl_valid,
  input  [255:0] host_cpl_data,
  input          host_cpl_first,
  input          host_cpl_last,
  input  [5:0]   host_cpl_bytes,
  input  [4:0]   host_cpl_tag,
  input          host_rx_ready,
  input          host_db_valid,
  input  [3:0]   host_db_queue,
  input  [15:0]  host_db_index,
  input          host_done_ready,
  input          tx_pull_valid,
  input          tx_pull_flush_ack,
  input          rx_frame_valid,
  input  [255:0] rx_frame_data,
  input          rx_frame_first,
  input          rx_frame_last,
  input  [5:0]   rx_frame_bytes,
  input          rx_frame_flush_ack
);

  // ==========================================================================
  // Clocks and reset pins
  // ==========================================================================

  // Each clock changes only on steps that the solver picks, so either clock
  // may start late, never start, or stop again. No ratio between the clocks
  // is assumed, and a stop only adds behaviours, so a pass also holds for
  // clocks that never stop. Each synchronizer takes its input as it stood
  // before the edge, with no skew between two bits crossing on one edge.
  (* gclk *) wire global_clock;

  reg core_clk   = 1'b0;
  reg host_clk   = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_host_n = 1'b0;

  always @(posedge global_clock) begin
    core_clk   <= core_clk ^ core_step;
    host_clk   <= host_clk ^ host_step;
    rst_core_n <= core_reset_next;
    rst_host_n <= host_reset_next;
  end

  // A rising edge at the end of this step
  wire core_edge = !core_clk && core_step;
  wire host_edge = !host_clk && host_step;

  // Host reset length in host_clk edges with the pin low, held to the
  // minimum that HOST_RESET_EDGES sets, which is none by default
  reg [1:0] host_reset_edges = 2'd0;

  always @(posedge global_clock) begin
    if (rst_host_n) begin
      host_reset_edges <= 2'd0;
    end else if (host_edge && !host_reset_next && host_reset_edges != 2'd3) begin
      host_reset_edges <= host_reset_edges + 2'd1;
    end
  end

  always @* begin
    if (!rst_host_n && host_reset_next) begin
      host_reset_length: assume (host_reset_edges >= HOST_RESET_EDGES);
    end
  end

  // ==========================================================================
  // Partition
  // ==========================================================================

  wire        reg_ack_valid;
  wire [31:0] reg_ack_rdata;
  wire        reg_ack_error;

  mhfe_host dut (
    .core_clk            (core_clk),
    .host_clk            (host_clk),
    .rst_core_n          (rst_core_n),
    .rst_host_n          (rst_host_n),
    .scan_in             (scan_in),
    .scan_out            (),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .host_req_valid      (),
    .host_req_ready      (host_req_ready),
    .host_req_addr       (),
    .host_req_len        (),
    .host_req_tag        (),
    .host_cpl_valid      (host_cpl_valid),
    .host_cpl_ready      (),
    .host_cpl_data       (host_cpl_data),
    .host_cpl_first      (host_cpl_first),
    .host_cpl_last       (host_cpl_last),
    .host_cpl_bytes      (host_cpl_bytes),
    .host_cpl_tag        (host_cpl_tag),
    .host_rx_valid       (),
    .host_rx_ready       (host_rx_ready),
    .host_rx_data        (),
    .host_rx_first       (),
    .host_rx_last        (),
    .host_rx_bytes       (),
    .host_db_valid       (host_db_valid),
    .host_db_ready       (),
    .host_db_queue       (host_db_queue),
    .host_db_index       (host_db_index),
    .host_done_valid     (),
    .host_done_ready     (host_done_ready),
    .host_done_queue     (),
    .host_done_index     (),
    .host_done_status    (),
    .tx_frame_valid      (),
    .tx_frame_len        (),
    .tx_frame_flush      (),
    .tx_frame_data_valid (),
    .tx_frame_data       (),
    .tx_frame_data_error (),
    .tx_pull_valid       (tx_pull_valid),
    .tx_pull_flush_ack   (tx_pull_flush_ack),
    .rx_frame_valid      (rx_frame_valid),
    .rx_frame_data       (rx_frame_data),
    .rx_frame_first      (rx_frame_first),
    .rx_frame_last       (rx_frame_last),
    .rx_frame_bytes      (rx_frame_bytes),
    .rx_frame_flush_ack  (rx_frame_flush_ack),
    .rx_credit_count     (),
    .rx_credit_flush     (),
    .reg_req_valid       (reg_req_valid),
    .reg_req_write       (reg_req_write),
    .reg_req_addr        (reg_req_addr),
    .reg_req_wdata       (reg_req_wdata),
    .reg_ack_valid       (reg_ack_valid),
    .reg_ack_rdata       (reg_ack_rdata),
    .reg_ack_error       (reg_ack_error)
  );

  // Partition signals, connected after flattening
  wire        core_reset_n;
  wire        host_reset_n;
  wire        send;
  wire        access_decode;
  wire        access_result;
  wire        access_write;
  wire [9:0]  access_word;
  wire [31:0] write_value;
  wire        write_strobe;

  // Crossing state, for the invariants
  wire        core_reset_first;
  wire        host_reset_first;
  wire        bus_req_valid;
  wire        bus_req_write;
  wire [11:0] bus_req_addr;
  wire [31:0] bus_req_wdata;
  wire        request_toggle;
  wire        request_write;
  wire [9:0]  request_word;
  wire [31:0] request_wdata;
  wire        request_sync_first;
  wire        request_toggle_host;
  wire        answer_toggle;
  wire        answer_error;
  wire        answer_sync_first;
  wire        answer_toggle_core;
  wire        running_sync_first;
  wire        host_running_core;
  wire        host_armed;
  wire        access_busy;
  wire        waiting;

  // With CORE_AFTER_HOST set, core_clk starts only once the host side has
  // left reset, which is the order of the release 1.1 fault
  reg host_left_reset = 1'b0;

  always @(posedge global_clock) begin
    if (host_reset_n) begin
      host_left_reset <= 1'b1;
    end
  end

  always @* begin
    if (CORE_AFTER_HOST && !host_left_reset) begin
      core_after_host: assume (!core_step);
    end
  end

  // ==========================================================================
  // Requests sent and carried out
  // ==========================================================================

  wire send_event   = core_edge && send && core_reset_n;
  wire decode_event = host_edge && access_decode && host_reset_n;
  wire result_event = host_edge && access_result && host_reset_n;

  // Register port as the partition samples it
  reg        port_loaded = 1'b0;
  reg        port_valid;
  reg        port_write;
  reg [9:0]  port_word;
  reg [31:0] port_wdata;

  always @(posedge global_clock) begin
    if (core_edge) begin
      port_loaded <= 1'b1;
      port_valid  <= reg_req_valid;
      port_write  <= reg_req_write;
      port_word   <= reg_req_addr[11:2];
      port_wdata  <= reg_req_wdata;
    end
  end

  // The last request sent, whether the host side has carried it out, and
  // whether its answer is waiting to be acknowledged
  reg        request_open  = 1'b0;
  reg        access_latest = 1'b0;
  reg        answer_latest = 1'b0;
  reg        sent_write;
  reg [9:0]  sent_word;
  reg [31:0] sent_wdata;

  // An acknowledge is checked in the step after the core edge that loads it,
  // against the answers known before that edge, less any already taken
  reg  ack_loaded = 1'b0;
  reg  answer_before;
  wire ack_ok      = ack_loaded && reg_ack_valid && !reg_ack_error;
  wire answer_left = answer_latest && !ack_ok;

  always @(posedge global_clock) begin
    ack_loaded    <= core_edge;
    answer_before <= answer_left;

    if (send_event) begin
      request_open  <= 1'b1;
      access_latest <= 1'b0;
      answer_latest <= 1'b0;
      sent_write    <= port_write;
      sent_word     <= port_word;
      sent_wdata    <= port_wdata;
    end else begin
      if (decode_event) begin
        request_open  <= 1'b0;
        access_latest <= request_open;
      end
      if (result_event && access_latest) begin
        answer_latest <= 1'b1;
      end else if (ack_ok) begin
        answer_latest <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always @* begin
    if (send_event) begin
      send_from_port: assert (port_loaded && port_valid);
    end

    // Every access is the last request sent, carried out once, with its
    // fields as they were at the register port
    if (decode_event) begin
      access_sent:       assert (request_open);
      access_same_write: assert (access_write == sent_write);
      access_same_word:  assert (access_word == sent_word);
      access_same_wdata: assert (write_value == sent_wdata);
    end

    // Every acknowledge without an error follows the host side's answer to
    // the last request sent
    if (ack_ok) begin
      ack_answered: assert (answer_before);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifdef CROSSING_INVARIANTS

  // Edges since power-up, which clear the synchronizers' power-up values.
  // Core edges are also counted from the second host edge on, where the host
  // reset synchronizer can first release.
  reg [1:0] host_edges            = 2'd0;
  reg [1:0] core_edges            = 2'd0;
  reg [1:0] core_edges_after_host = 2'd0;
  reg       host_last_live        = 1'b0;
  reg       sent_once             = 1'b0;

  wire host_live = host_reset_n && host_armed;

  always @(posedge global_clock) begin
    if (host_edge) begin
      host_last_live <= host_live;
      if (host_edges != 2'd3) begin
        host_edges <= host_edges + 2'd1;
      end
    end
    if (core_edge) begin
      if (core_edges < 2'd2) begin
        core_edges <= core_edges + 2'd1;
      end
      if (host_edges >= 2'd2 && core_edges_after_host < 2'd2) begin
        core_edges_after_host <= core_edges_after_host + 2'd1;
      end
    end
    if (send_event) begin
      sent_once <= 1'b1;
    end
  end

  // The toggles around the crossing, from the request toggle to the core
  // side's copy of the answer toggle. Once started they differ at one place
  // at most, where the last request or its answer is.
  wire [4:0] toggle_steps = {request_toggle      ^ request_sync_first,
                             request_sync_first  ^ request_toggle_host,
                             request_toggle_host ^ answer_toggle,
                             answer_toggle       ^ answer_sync_first,
                             answer_sync_first   ^ answer_toggle_core};
  wire       toggles_whole = (toggle_steps & (toggle_steps - 5'd1)) == 5'd0;
  wire       toggles_equal = toggle_steps == 5'd0;

  // The request toggle value that the host side has taken
  wire host_taken = answer_toggle ^ access_busy;

  wire [2:0] host_stage = {access_busy, access_decode, access_result};

  always @* begin
    // Reset synchronizers and start-up
    assert (core_edges <= 2'd2);
    assert (core_edges_after_host <= 2'd2);
    assert (rst_core_n || (!core_reset_first && !core_reset_n));
    assert (rst_host_n || (!host_reset_first && !host_reset_n));
    assert (!core_reset_n || core_reset_first);
    assert (!host_reset_n || host_reset_first);
    assert (!core_reset_first || core_edges >= 2'd1);
    assert (!core_reset_n || core_edges == 2'd2);
    assert (!host_reset_first || host_edges >= 2'd1);
    assert (!host_reset_n || host_edges >= 2'd2);
    assert (!(host_edges == 2'd1 || host_edges == 2'd2) || !host_armed);
    assert (port_loaded == (core_edges != 2'd0));
    assert (core_edges_after_host == 2'd0 || host_edges >= 2'd2);
    assert (core_edges == 2'd0 || !running_sync_first || core_edges_after_host != 2'd0);
    assert (core_edges != 2'd2 || !host_running_core || core_edges_after_host == 2'd2);

    // Request fields
    if (port_loaded) begin
      assert (bus_req_valid == port_valid);
      assert (bus_req_write == port_write);
      assert (bus_req_addr[11:2] == port_word);
      assert (bus_req_wdata == port_wdata);
    end
    assert (sent_once || !(request_open || access_latest || answer_latest));
    if (sent_once) begin
      assert (request_write == sent_write);
      assert (request_word == sent_word);
      assert (request_wdata == sent_wdata);
    end

    // Toggles before the crossing has settled
    if (host_edges == 2'd1) begin
      assert (request_sync_first == request_toggle);
    end
    if (host_edges == 2'd2 && core_edges_after_host != 2'd2) begin
      assert (request_sync_first == request_toggle);
      assert (request_toggle_host == request_toggle);
    end
    if (host_edges == 2'd2 && core_edges_after_host != 2'd0) begin
      assert (answer_sync_first == answer_toggle);
    end
    if (host_edges == 2'd2 && core_edges_after_host == 2'd2) begin
      assert (answer_toggle_core == answer_toggle);
    end
    if (host_edges == 2'd3 && core_edges_after_host != 2'd2) begin
      assert (toggle_steps[4:2] == 3'd0);
    end

    // Toggles once settled, and the request that they carry
    if (core_edges_after_host == 2'd2) begin
      assert (toggles_whole);
      if (toggle_steps[4:3] != 2'd0) begin
        assert (request_open);
      end
      if (host_edges == 2'd3 && request_toggle_host != host_taken) begin
        assert (request_open);
      end
    end

    // Host side access
    if (host_edges != 2'd0) begin
      assert (host_stage == 3'b000 || host_stage == 3'b110 || host_stage == 3'b101);
      if (host_last_live) begin
        assert (host_armed && host_edges == 2'd3);
      end else begin
        assert (host_stage == 3'b000);
        assert (answer_error);
      end
      if (access_busy) begin
        assert (core_edges_after_host == 2'd2);
        assert (toggle_steps[4:3] == 2'd0);
        assert (request_toggle_host != answer_toggle);
      end
      if (access_decode) begin
        assert (request_open);
        assert (access_write == sent_write);
        assert (access_word == sent_word);
        assert (write_value == sent_wdata);
      end
      if (access_result) begin
        assert (access_latest);
      end
    end

    // Core side
    if (core_edges != 2'd0 && waiting) begin
      assert (sent_once && core_edges_after_host == 2'd2);
      if (!answer_error && answer_toggle == request_toggle && !access_busy) begin
        assert (answer_latest);
      end
    end
    if (ack_ok) begin
      assert (!waiting);
    end
  end

`endif

  // ==========================================================================
  // Reachability
  // ==========================================================================

  // Two orders that the specification allows: the host side out of reset
  // before core_clk has run, and a core reset alone while a request is in
  // flight to a running host side
  reg core_started     = 1'b0;
  reg host_first       = 1'b0;
  reg in_flight        = 1'b0;
  reg core_reset_alone = 1'b0;

  always @(posedge global_clock) begin
    if (core_edge) begin
      core_started <= 1'b1;
    end
    if (host_reset_n && !core_started) begin
      host_first <= 1'b1;
    end
    if (send_event) begin
      in_flight <= 1'b1;
    end else if (result_event) begin
      in_flight <= 1'b0;
    end
    if (!core_reset_n && host_reset_n && in_flight) begin
      core_reset_alone <= 1'b1;
    end
  end

  wire write_event = host_edge && write_strobe && host_reset_n;

  always @* begin
    write_carried_out: cover (write_event);
    ack_without_error: cover (ack_ok);
    host_first_write:  cover (write_event && host_first);
    ack_after_reset:   cover (ack_ok && core_reset_alone);
  end

endmodule
