// ============================================================================
// four_state_trace.sv  First unknown partition controls after core reset
// ============================================================================

// Bound into every partition. Instance names below resolve upward into the
// partition that holds the instance, and %m names that partition.
module four_state_trace (
  input logic core_clk,
  input logic host_clk,
  input logic core_reset_n,
  input logic host_reset_n
);

  // Run length
  real until_ns;

  initial begin
    if (!$value$plusargs("trace_until_ns=%f", until_ns))
      until_ns = 0.0;
    if (until_ns > 0.0) begin
      #(until_ns);
      $display("trace %m: stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

  // ==========================================================================
  // Start values
  // ==========================================================================

  // A register that no clock edge has reached yet keeps a value forced here
  // and released at 1 ns, so a run can start it from one two-state value
  // instead of from unknown.
  bit [31:0] toggle_start;
  bit [31:0] request_write_start;
  bit [31:0] request_word_start;
  bit [31:0] request_wdata_start;
  bit [31:0] flush_request_start;
  bit [31:0] flush_acknowledge_start;

  initial begin
    if ($value$plusargs("start_request_toggle=%d", toggle_start))
      force u_regs.request_toggle = toggle_start[0];
    if ($value$plusargs("start_request_word=%h", request_word_start)) begin
      if (!$value$plusargs("start_request_write=%d", request_write_start))
        request_write_start = 0;
      if (!$value$plusargs("start_request_wdata=%h", request_wdata_start))
        request_wdata_start = 0;
      force u_regs.request_write = request_write_start[0];
      force u_regs.request_word  = request_word_start[9:0];
      force u_regs.request_wdata = request_wdata_start;
    end
    if ($value$plusargs("start_flush_request=%d", flush_request_start)) begin
      if (!$value$plusargs("start_flush_acknowledge=%d", flush_acknowledge_start))
        flush_acknowledge_start = 0;
      force u_tx_fifo.u_host_flush.request     = flush_request_start[0];
      force u_tx_fifo.u_host_flush.acknowledge = flush_acknowledge_start[0];
      force u_tx_fifo.commit_gray              = '0;
      force u_rx_fifo.u_host_flush.request     = flush_request_start[0];
      force u_rx_fifo.u_host_flush.acknowledge = flush_acknowledge_start[0];
      force u_rx_fifo.freed_gray               = '0;
    end
    #(1.0);
    release u_regs.request_toggle;
    release u_regs.request_write;
    release u_regs.request_word;
    release u_regs.request_wdata;
    release u_tx_fifo.u_host_flush.request;
    release u_tx_fifo.u_host_flush.acknowledge;
    release u_tx_fifo.commit_gray;
    release u_rx_fifo.u_host_flush.request;
    release u_rx_fifo.u_host_flush.acknowledge;
    release u_rx_fifo.freed_gray;
  end

  // ==========================================================================
  // Core-side controls
  // ==========================================================================

  localparam int SIGNALS = 14;

  logic [SIGNALS-1:0] unknown;
  bit   [SIGNALS-1:0] reported;
  bit                 core_armed;
  realtime            core_edge;

  string signal_name [SIGNALS] = '{
    "u_tx_fifo.u_core_flush.flushing",
    "u_tx_fifo.u_core_flush.running",
    "u_tx_fifo.pending_count",
    "u_tx_fifo.tx_frame_valid",
    "u_tx_fifo.tx_frame_data_valid",
    "u_tx_fifo.tx_frame_data_error",
    "u_rx_fifo.u_core_flush.flushing",
    "u_rx_fifo.u_core_flush.running",
    "u_rx_fifo.rx_credit_count",
    "u_regs.request_toggle",
    "u_regs.answer_toggle_core",
    "u_regs.waiting",
    "u_regs.reg_ack_valid",
    "u_regs.reg_ack_error"
  };

  always_comb begin
    unknown[0]  = $isunknown(u_tx_fifo.u_core_flush.flushing);
    unknown[1]  = $isunknown(u_tx_fifo.u_core_flush.running);
    unknown[2]  = $isunknown(u_tx_fifo.pending_count);
    unknown[3]  = $isunknown(u_tx_fifo.tx_frame_valid);
    unknown[4]  = $isunknown(u_tx_fifo.tx_frame_data_valid);
    unknown[5]  = $isunknown(u_tx_fifo.tx_frame_data_error);
    unknown[6]  = $isunknown(u_rx_fifo.u_core_flush.flushing);
    unknown[7]  = $isunknown(u_rx_fifo.u_core_flush.running);
    unknown[8]  = $isunknown(u_rx_fifo.rx_credit_count);
    unknown[9]  = $isunknown(u_regs.request_toggle);
    unknown[10] = $isunknown(u_regs.answer_toggle_core);
    unknown[11] = $isunknown(u_regs.waiting);
    unknown[12] = $isunknown(u_regs.reg_ack_valid);
    unknown[13] = $isunknown(u_regs.reg_ack_error);
  end

  // Armed by the first rising edge with the synchronized core reset high
  // after it was low. The check runs on the falling edge, so each report
  // gives the rising edge that loaded the unknown value. A signal still
  // unknown when the reset ends is listed then, and reported again only
  // after it has been known.
  string   partition;
  bit      core_reset_low;
  bit      [SIGNALS-1:0] known_since;

  initial
    partition = $sformatf("%m");

  always @(posedge core_clk) begin
    core_edge = $realtime;
    if (core_reset_n === 1'b0)
      core_reset_low = 1'b1;
    if (core_reset_n === 1'b1 && core_reset_low && !core_armed) begin
      core_armed = 1'b1;
      $display("trace %s: core reset ended at %0.3f ns", partition, $realtime);
    end
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if (!unknown[index]) begin
          known_since[index] = 1'b1;
        end else if (!reported[index]) begin
          reported[index] = 1'b1;
          if (known_since[index])
            $display("trace %s: %s unknown from %0.3f ns", partition, signal_name[index], core_edge);
          else
            $display("trace %s: %s still unknown at %0.3f ns", partition, signal_name[index], core_edge);
          show_host_side();
        end
      end
    end
  end

  // Host-side registers read by the core side, with the host reset
  function automatic void show_host_side();
    $display("trace %s:   host_reset_n %b host_running_core %b", partition,
             host_reset_n, u_regs.host_running_core);
    $display("trace %s:   tx host request %b acknowledge %b commit_gray %b", partition,
             u_tx_fifo.u_host_flush.request, u_tx_fifo.u_host_flush.acknowledge, u_tx_fifo.commit_gray);
    $display("trace %s:   rx host request %b acknowledge %b freed_gray %b", partition,
             u_rx_fifo.u_host_flush.request, u_rx_fifo.u_host_flush.acknowledge, u_rx_fifo.freed_gray);
    $display("trace %s:   regs answer_toggle %b request_toggle_host %b", partition,
             u_regs.answer_toggle, u_regs.request_toggle_host);
  endfunction

  // ==========================================================================
  // Flushes and register accesses
  // ==========================================================================

  // A flush that ends before the host side has first left its reset,
  // reported once for each FIFO
  bit host_released;
  bit tx_flush_reported;
  bit rx_flush_reported;

  always @(posedge host_clk) begin
    if (host_reset_n === 1'b1)
      host_released = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_armed && !host_released && u_tx_fifo.u_core_flush.flushing === 1'b0
        && !tx_flush_reported) begin
      tx_flush_reported = 1'b1;
      $display("trace %s: tx_frame_flush low before the host's first reset ended at %0.3f ns",
               partition, core_edge);
    end
    if (core_armed && !host_released && u_rx_fifo.u_core_flush.flushing === 1'b0
        && !rx_flush_reported) begin
      rx_flush_reported = 1'b1;
      $display("trace %s: rx_credit_flush low before the host's first reset ended at %0.3f ns",
               partition, core_edge);
    end
  end

  // The core side waits from the edge that flips request_toggle. An access
  // that the host side starts while it does not wait is the last request
  // repeated after a core reset, or, before any request was sent, one made
  // of the request fields' power-up values. A refusal comes from a host in
  // reset or a crossing still busy.
  bit core_sent;
  bit host_unknown_reported;

  always @(posedge core_clk) begin
    if (u_regs.send === 1'b1)
      core_sent = 1'b1;
    if (u_regs.refuse === 1'b1)
      $display("trace %s: core refuses word %03h at %0.3f ns, crossing_free %b", partition,
               u_regs.reg_req_addr[11:2], $realtime, u_regs.crossing_free);
  end

  always @(posedge host_clk) begin
    if (host_reset_n === 1'b1 && u_regs.access_start === 1'b1 && u_regs.waiting !== 1'b1)
      $display("trace %s: host starts %s %s word %03h data %08h at %0.3f ns", partition,
               core_sent ? "a repeated" : "an unsent", u_regs.request_write ? "write" : "read",
               u_regs.request_word, u_regs.request_wdata, $realtime);
    if (host_reset_n === 1'b1 && u_regs.write_strobe === 1'b1 && u_regs.waiting !== 1'b1)
      $display("trace %s: host writes queue %0d register %0d = %08h at %0.3f ns", partition,
               u_regs.word_queue_index, u_regs.word_register, u_regs.write_value, $realtime);
    if (host_reset_n === 1'b1 && $isunknown(u_regs.access_start) && !host_unknown_reported) begin
      host_unknown_reported = 1'b1;
      $display("trace %s: host access_start unknown from %0.3f ns", partition, $realtime);
      show_host_side();
    end
  end

endmodule

bind mhfe_host four_state_trace u_four_state_trace (
  .core_clk     (core_clk),
  .host_clk     (host_clk),
  .core_reset_n (core_reset_n),
  .host_reset_n (host_reset_n)
);
