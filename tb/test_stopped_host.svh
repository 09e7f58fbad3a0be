// ============================================================================
// test_stopped_host.svh  Host clock stopped from power-up, then started
// ============================================================================

  // ==========================================================================
  // stopped_host: one host's clock stays stopped with its reset low from
  // power-up while the port runs at line rate, and the host is then started
  // ==========================================================================

  // Two-beat frames fill the 512-beat receive buffer at 256
  localparam int  STOPPED_KEPT_LIMIT = 256;
  localparam int  STOPPED_XOFF_BEATS = 96;
  localparam int  STOPPED_WINDOW     = 2000;
  localparam int  STOPPED_REFRESH    = 1000;
  localparam real STOPPED_LINE_GOAL  = 199.0;
  localparam real STOPPED_RX_FLOOR   = 195.0;

  int        stopped_host            = 1;
  bit        stopped_watch           = 1'b0;
  bit        stopped_order_check     = 1'b0;
  int        stopped_frames_seen     = 0;
  int        stopped_previous_host   = -1;
  int        stopped_order_errors    = 0;
  bit [47:0] stopped_rx_destination  = '0;
  int        stopped_register_calls  = 0;
  int        stopped_register_errors = 0;
  longint    stopped_arrivals [$];

  function automatic bit [3:0] running_hosts();
    return 4'hF & ~(4'b0001 << stopped_host);
  endfunction

  function automatic int next_running_host(input int host);
    int next;
    next = (host + 1) % HOSTS;
    if (next == stopped_host)
      next = (next + 1) % HOSTS;
    return next;
  endfunction

  // Last beats on pcs_rx_ of frames to the stopped host's station. A beat is
  // dated one cycle before the port takes it, as the generator dates it.
  always @(posedge core_clk) begin
    if (stopped_watch && pcs_rx_valid && pcs_rx_first)
      stopped_rx_destination = {<<8{pcs_rx_data[47:0]}};
    if (stopped_watch && pcs_rx_valid && pcs_rx_last
        && stopped_rx_destination == host_station(stopped_host))
      stopped_arrivals.push_back(core_cycle - 1);
  end

  // With the three other hosts busy, whole frames alternate over them. Data
  // frames close at least two cycles apart, so none is missed here.
  always @(posedge core_clk) begin
    if (stopped_watch && tx_sent_frames + tx_bad_frames != stopped_frames_seen) begin
      if (stopped_order_check && stopped_previous_host >= 0
          && u_pcs_tx.last_host != next_running_host(stopped_previous_host)) begin
        stopped_order_errors++;
        fail($sformatf("frame of host %0d at cycle %0d follows one of host %0d with host %0d stopped",
                       u_pcs_tx.last_host, u_pcs_tx.last_data_first_cycle, stopped_previous_host,
                       stopped_host));
      end
      stopped_previous_host = u_pcs_tx.last_host;
      stopped_frames_seen = tx_sent_frames + tx_bad_frames;
    end
  end

  // As start_up, with the stopped host's clock held and its pin left low.
  // Every pin falls from high before the first clock edge, so that the
  // synchronizers assert whatever state their flip-flops start in.
  task automatic start_stopped();
    host_clock_running[stopped_host] = 1'b0;
    #(0.05);
    off_edge();
    rst_core_n = 1'b0;
    rst_host_n = 4'h0;
    rst_mgmt_n = 1'b0;
    #(40.0);
    off_edge();
    rst_mgmt_n = 1'b1;
    #(0.7);
    off_edge();
    rst_core_n = 1'b1;
    #(1.3);
    off_edge();
    rst_host_n = running_hosts();
    bench::cycles(40);
  endtask

  // Reads and writes to the stopped partition, each of which must be
  // acknowledged with an error and read data 0, and no later than a read
  // that a running host answers, so not by the crossing's time-out
  task automatic probe_stopped_registers(input string when);
    bit [31:0] data;
    bit        error;
    int        answered_wait;
    int        queue;
    bit        writes    [5] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    bit [15:0] addresses [5];
    queue = qn(stopped_host, 1);
    addresses[0] = host_reg(stopped_host, P_HOST_ID);
    addresses[1] = host_reg(stopped_host, P_RX_HOST_FRAMES);
    addresses[2] = queue_reg(stopped_host, queue, P_Q_BASE_LO);
    addresses[3] = queue_reg(stopped_host, queue, P_Q_CTRL);
    addresses[4] = addresses[3];
    registers::access(1'b0, host_reg(next_running_host(stopped_host), P_HOST_ID), 32'h0, data, error);
    answered_wait = u_regs.waited;
    if (error)
      fail($sformatf("host %0d HOST_ID answered with an error %s", next_running_host(stopped_host),
                     when));
    for (int access = 0; access < 5; access++) begin
      registers::access(writes[access], addresses[access], 32'h0000_0501, data, error);
      stopped_register_calls++;
      if (error && data == 32'h0)
        stopped_register_errors++;
      else
        fail($sformatf("stopped host %0d %s of %04h %s answered with error %0d data %08h", stopped_host,
                       writes[access] ? "write" : "read", addresses[access], when, error, data));
      if (u_regs.waited > answered_wait)
        fail($sformatf("stopped host %0d access %s answered after %0d cycles, a running host's after %0d",
                       stopped_host, when, u_regs.waited, answered_wait));
    end
    $display("stopped_host register accesses %s: errors in %0d management cycles, a running host's read %0d",
             when, u_regs.waited, answered_wait);
  endtask

  // Pause frames from FIRST on: each must hold the stopped host's class alone
  // in XOFF
  function automatic void check_xoff_frames(input int first, input string when);
    for (int entry = first; entry < tx_pause_frames; entry++)
      if (pause_xoff[entry] != priority_xoff(4'(1 << stopped_host)))
        fail($sformatf("pause frame at cycle %0d %s has classes %02h in XOFF, expected %02h",
                       pause_cycle[entry], when, pause_xoff[entry],
                       priority_xoff(4'(1 << stopped_host))));
  endfunction

  // The old receive stream sees the stop within a cycle and ends, and a new
  // one starts for the given hosts
  task automatic switch_rx_stream(input bit [3:0] hosts);
    rx_stop = 1'b1;
    bench::cycles(2);
    rx_stop = 1'b0;
    fork
      bench::rx_stream(100000, 64, 64, hosts, 1'b0);
    join_none
  endtask

  task automatic test_stopped_host();
    real       tx_gbps;
    real       rx_gbps;
    real       data_gbps;
    real       full_gbps;
    int        window_pauses;
    int        arrived;
    int        kept;
    int        dropped;
    int        waited;
    int        refresh_first;
    int        restart_pauses;
    int        xon_entry;
    int        sent_before [HOSTS];
    longint    crossing_beat;
    longint    release_cycle;
    longint    answer_cycle;
    longint    kept_cycle;

    if (!$value$plusargs("stopped_host=%d", stopped_host))
      stopped_host = 1;
    if (stopped_host < 0 || stopped_host >= HOSTS) begin
      fail($sformatf("no host %0d to stop", stopped_host));
      return;
    end
    stopped_arrivals.delete();
    start_stopped();

    // Top and the running hosts
    bench::configure_top(1'b0);
    for (int host = 0; host < HOSTS; host++)
      if (host != stopped_host) begin
        host_restart(host);
        host_epoch[host] = 0;
        for (int queue = 0; queue < QUEUES; queue++)
          ring_base[host][queue] = ring_region(host, queue, 0);
        bench::configure_host(host, 1, 8);
      end
    registers::expect_read(R_PAUSE_STATE, 32'h0, "PAUSE_STATE before traffic");
    registers::expect_read(R_RXBUF_BEATS + 16'(4 * stopped_host), 32'h0,
                           "stopped host's RXBUF_BEATS before traffic");
    probe_stopped_registers("before traffic");

    // Line-rate 64-byte frames to all four hosts, and from the three others
    stopped_watch = 1'b1;
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    for (int host = 0; host < HOSTS; host++)
      if (host != stopped_host) begin
        automatic int stream_host = host;
        fork
          bench::tx_stream(stream_host, qn(stream_host, 0), 100000, 60, 60, 24);
        join_none
      end
    fork
      bench::rx_stream(100000, 64, 64, 4'hF, 1'b0);
    join_none
    bench::cycles(700);
    stopped_order_check = 1'b1;
    bench::measure(0, STOPPED_WINDOW, tx_gbps, rx_gbps);

    // Transmit rate of the three hosts, with the pause frames' share taken out
    window_pauses = 0;
    for (int entry = 0; entry < tx_pause_frames; entry++)
      if (pause_cycle[entry] >= window_start && pause_cycle[entry] < window_end)
        window_pauses++;
    data_gbps = real'(tx_window_bytes - 84 * window_pauses) * 8.0
                / (real'(STOPPED_WINDOW) * core_period);
    $display("FIGURE stopped_tx_line_gbps %0.2f", tx_gbps);
    $display("FIGURE stopped_tx_data_gbps %0.2f", data_gbps);
    $display("FIGURE stopped_rx_delivered_gbps %0.2f", rx_gbps);
    $display("stopped_host window of %0d cycles: %0d pause frames in it, line limit %0.2f Gb/s",
             STOPPED_WINDOW, window_pauses, bench::window_limit(STOPPED_WINDOW));
    if (tx_gbps < STOPPED_LINE_GOAL)
      fail($sformatf("port transmits %0.2f Gb/s with host %0d stopped, short of the line", tx_gbps,
                     stopped_host));
    if (tx_gbps > bench::window_limit(STOPPED_WINDOW))
      fail($sformatf("transmit throughput %0.2f above the line and its 84-byte lead", tx_gbps));
    if (rx_gbps < STOPPED_RX_FLOOR * 0.75)
      fail($sformatf("three running hosts received %0.2f Gb/s of a line-rate stream", rx_gbps));

    // XOFF at the crossing, with nothing sent before it
    if (stopped_arrivals.size() < STOPPED_XOFF_BEATS / 2)
      fail($sformatf("only %0d frames for host %0d by the window's end", stopped_arrivals.size(),
                     stopped_host));
    else begin
      crossing_beat = stopped_arrivals[STOPPED_XOFF_BEATS / 2 - 1];
      if (tx_pause_frames == 0)
        fail($sformatf("no pause frame after host %0d's buffer crossed XOFF_BEATS", stopped_host));
      else begin
        $display("stopped_host XOFF pause frame %0d cycles after the crossing beat, bound %0d",
                 pause_cycle[0] - crossing_beat, PAUSE_BOUND + FOLLOW_BOUND);
        if (pause_cycle[0] < crossing_beat)
          fail($sformatf("pause frame at cycle %0d before the crossing beat at %0d", pause_cycle[0],
                         crossing_beat));
        if (pause_cycle[0] - crossing_beat > PAUSE_BOUND + FOLLOW_BOUND)
          fail($sformatf("pause frame %0d cycles after the crossing beat", pause_cycle[0] - crossing_beat));
      end
    end
    check_xoff_frames(0, "while the buffer fills");

    // Refresh frames keep the class in XOFF while the frames stay
    refresh_first = tx_pause_frames;
    registers::write(R_REFRESH_CYCLES, 32'(STOPPED_REFRESH));

    // Past a full buffer, then traffic to the running hosts alone, so that
    // the stopped host's count stands still
    waited = 0;
    while (stopped_arrivals.size() < STOPPED_KEPT_LIMIT + 24 && waited < 8000) begin
      bench::cycles(10);
      waited += 10;
    end
    switch_rx_stream(running_hosts());
    waited = 0;
    while (stopped_arrivals.size() != rx_expected[stopped_host].size() && waited < 400) begin
      bench::cycles(1);
      waited++;
    end
    bench::cycles(40);
    arrived = rx_expected[stopped_host].size();
    if (stopped_arrivals.size() != arrived)
      fail($sformatf("%0d frames planned for host %0d, %0d seen on the receive port", arrived,
                     stopped_host, stopped_arrivals.size()));
    kept = arrived < STOPPED_KEPT_LIMIT ? arrived : STOPPED_KEPT_LIMIT;
    dropped = arrived - kept;
    registers::expect_read(R_RXBUF_BEATS + 16'(4 * stopped_host), 32'(2 * kept),
                           $sformatf("RXBUF_BEATS[%0d] with its host stopped", stopped_host));
    registers::expect_read(R_RX_FULL_DROPS + 16'(4 * stopped_host), 32'(dropped),
                           $sformatf("RX_FULL_DROPS[%0d] with its host stopped", stopped_host));
    registers::expect_read(R_PAUSE_STATE, 32'(1 << stopped_host), "PAUSE_STATE with one host stopped");
    $display("stopped_host host %0d: %0d frames received for it, %0d kept in %0d beats, %0d dropped",
             stopped_host, arrived, kept, 2 * kept, dropped);

    // Frames past the full buffer are gone, and every kept one must arrive
    while (rx_expected[stopped_host].size() > kept)
      void'(rx_expected[stopped_host].pop_back());
    rx_dropped[stopped_host] = dropped;
    probe_stopped_registers("with its buffer full");
    bench::cycles(2 * STOPPED_REFRESH + 500);
    check_xoff_frames(refresh_first, "while the host is stopped");
    if (tx_pause_frames - refresh_first < 3)
      fail($sformatf("%0d pause frames in %0d cycles at a refresh of %0d",
                     tx_pause_frames - refresh_first, 2 * STOPPED_REFRESH + 500, STOPPED_REFRESH));
    for (int entry = refresh_first + 1; entry < tx_pause_frames; entry++)
      if (pause_cycle[entry] - pause_cycle[entry - 1] > STOPPED_REFRESH + 10 + FOLLOW_BOUND
          || pause_cycle[entry] - pause_cycle[entry - 1] < STOPPED_REFRESH - 10 - FOLLOW_BOUND)
        fail($sformatf("refresh pause frames %0d cycles apart, REFRESH_CYCLES %0d",
                       pause_cycle[entry] - pause_cycle[entry - 1], STOPPED_REFRESH));
    $display("stopped_host %0d refresh pause frames while stopped, each with class %0d alone in XOFF",
             tx_pause_frames - refresh_first, host_priority[3 * stopped_host +: 3]);
    stopped_order_check = 1'b0;
    $display("FIGURE stopped_tx_frames %0d", tx_sent_frames);
    $display("FIGURE stopped_order_errors %0d", stopped_order_errors);

    // The clock starts and the pin stays low for its minimum length. A
    // doorbell to a disabled queue is offered in the first cycle after it.
    restart_pauses = tx_pause_frames;
    host_clock_running[stopped_host] = 1'b1;
    release_at_minimum(stopped_host, 1'b1);
    release_cycle = core_cycle;
    doorbell_queue[stopped_host].push_back({4'(qn(stopped_host, 0)), 16'd1});
    doorbell_errors_expected[stopped_host] = 1;
    bench::wait_host_registers(stopped_host);
    answer_cycle = core_cycle;
    registers::expect_read(queue_reg(stopped_host, qn(stopped_host, 1), P_Q_BASE_LO), 32'h0,
                           "Q_BASE_LO written while the host was stopped");
    registers::expect_read(queue_reg(stopped_host, qn(stopped_host, 1), P_Q_CTRL), 32'h0000_0400,
                           "Q_CTRL written while the host was stopped");
    bench::configure_host(stopped_host, 1, 8);
    begin
      automatic int stream_host = stopped_host;
      fork
        bench::tx_stream(stream_host, qn(stream_host, 0), 100000, 60, 60, 24);
      join_none
    end
    switch_rx_stream(4'hF);

    // Kept frames first, in their order, then the new ones
    waited = 0;
    while (rx_delivered[stopped_host] < kept && waited < 6000) begin
      bench::cycles(10);
      waited += 10;
    end
    kept_cycle = core_cycle;
    if (rx_delivered[stopped_host] < kept)
      fail($sformatf("host %0d got %0d of its %0d kept frames after its start", stopped_host,
                     rx_delivered[stopped_host], kept));
    $display("stopped_host start: HOST_ID answers %0d core cycles after the pin rose, %0d kept frames delivered by %0d",
             answer_cycle - release_cycle, kept, kept_cycle - release_cycle);

    // XON once the buffer drains
    xon_entry = -1;
    waited = 0;
    while (xon_entry < 0 && waited < 3000) begin
      for (int entry = restart_pauses; entry < tx_pause_frames && xon_entry < 0; entry++)
        if (pause_xoff[entry] == 8'h00)
          xon_entry = entry;
      bench::cycles(10);
      waited += 10;
    end
    if (xon_entry < 0)
      fail($sformatf("no XON pause frame after host %0d drained its buffer", stopped_host));
    else
      $display("stopped_host XON pause frame %0d cycles after the pin rose",
               pause_cycle[xon_entry] - release_cycle);
    registers::expect_read(R_PAUSE_STATE, 32'h0, "PAUSE_STATE after the stopped host drained");

    // All four hosts at line rate again, in strict turns
    waited = 0;
    while (tx_sent_order[stopped_host].size() < 8 && waited < 3000) begin
      bench::cycles(10);
      waited += 10;
    end
    for (int host = 0; host < HOSTS; host++)
      sent_before[host] = tx_sent_order[host].size();
    round_robin_check = 1'b1;
    bench::measure(0, STOPPED_WINDOW / 2, full_gbps, rx_gbps);
    round_robin_check = 1'b0;
    $display("FIGURE started_tx_line_gbps %0.2f", full_gbps);
    $display("stopped_host after the start: %0.2f Gb/s transmitted, %0.2f Gb/s delivered, host frames %0d %0d %0d %0d",
             full_gbps, rx_gbps, tx_sent_order[0].size() - sent_before[0],
             tx_sent_order[1].size() - sent_before[1], tx_sent_order[2].size() - sent_before[2],
             tx_sent_order[3].size() - sent_before[3]);
    if (full_gbps < STOPPED_LINE_GOAL)
      fail($sformatf("port transmits %0.2f Gb/s after host %0d started", full_gbps, stopped_host));
    if (tx_sent_order[stopped_host].size() == sent_before[stopped_host])
      fail($sformatf("host %0d sent nothing in the window after its start", stopped_host));

    // Drain and counters
    tx_stop = 1'b1;
    rx_stop = 1'b1;
    bench::wait_idle(8000, "stopped_host drain");
    stopped_watch = 1'b0;
    bench::check_tx_counters();
    bench::check_rx_counters();
    for (int host = 0; host < HOSTS; host++) begin
      bench::check_host_counters(host);
      bench::check_queue_counters(host);
    end
    registers::expect_read(host_reg(stopped_host, P_DB_ERRORS),
                           32'(doorbell_errors_expected[stopped_host]),
                           $sformatf("host %0d DB_ERRORS after its start", stopped_host));
    registers::expect_read(R_PAUSE_STATE, 32'h0, "PAUSE_STATE at the end");
    if (tx_pause_frames > 0 && pause_xoff[$] != 8'h00)
      fail($sformatf("last pause frame has classes %02h in XOFF", pause_xoff[$]));
    $display("stopped_host summary: host %0d received %0d frames, delivered %0d, dropped %0d, register errors %0d of %0d",
             stopped_host, rx_delivered[stopped_host] + rx_dropped[stopped_host], rx_delivered[stopped_host],
             rx_dropped[stopped_host], stopped_register_errors, stopped_register_calls);
  endtask
