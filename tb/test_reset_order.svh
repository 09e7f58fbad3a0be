// ============================================================================
// test_reset_order.svh  Resets released in any order, and core resets alone
// ============================================================================

  // ==========================================================================
  // Queue register image
  // ==========================================================================

  // Q_BASE_LO, Q_BASE_HI, Q_CTRL and Q_WEIGHT of every queue as software
  // wrote them. A write acknowledged with an error may or may not have taken
  // effect, so its result is kept as a second allowed value.
  localparam int QUEUE_WORDS = 4;

  bit [31:0] queue_image     [HOSTS][QUEUES][QUEUE_WORDS];
  bit [31:0] queue_alternate [HOSTS][QUEUES][QUEUE_WORDS];
  bit        queue_uncertain [HOSTS][QUEUES][QUEUE_WORDS];
  bit        image_on;

  string queue_word_name [QUEUE_WORDS] = '{"Q_BASE_LO", "Q_BASE_HI", "Q_CTRL", "Q_WEIGHT"};

  function automatic bit [31:0] queue_word_reset(input int word);
    case (word)
      2:       return 32'h0000_0400;
      3:       return 32'd2048;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void image_reset(input int host);
    for (int queue = 0; queue < QUEUES; queue++)
      for (int word = 0; word < QUEUE_WORDS; word++) begin
        queue_image[host][queue][word] = queue_word_reset(word);
        queue_uncertain[host][queue][word] = 1'b0;
      end
  endfunction

  // The value a write leaves, by the access rules of the queue registers
  function automatic bit [31:0] queue_word_written(input int host, input int queue, input int word,
                                                   input bit [31:0] data);
    bit [31:0] old;
    bit        enabled;
    old = queue_image[host][queue][word];
    enabled = queue_image[host][queue][2][0];
    case (word)
      0, 1:    return enabled ? old : data;
      2:       return enabled ? {old[31:1], data[0]} : {20'h0, data[11:8], 7'h0, data[0]};
      default: return {16'h0, data[15:0]};
    endcase
  endfunction

  // Partition and queue register of an address, or -1
  function automatic void decode(input bit [15:0] address, output int host, output int queue,
                                 output int word);
    host = -1;
    queue = -1;
    word = -1;
    if (address >= 16'h1000 && address < 16'h5000) begin
      host = int'(address[15:12]) - 1;
      if (address[11:0] >= 12'h100 && address[11:0] < 12'(12'h100 + 32 * QUEUES)
          && address[4:2] < 3'd4) begin
        queue = int'(address[11:5]) - 8;
        word = int'(address[3:2]);
      end
    end
  endfunction

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  // Acknowledges with an error are allowed while a reset of the core or of
  // the partition's host is low, within ERROR_WINDOW_NS after its pin rose,
  // and before errors_allowed_until, or host_errors_until for that host's
  // partition. Every error answer carries data 0. The window covers the
  // reset synchronizers and the answer of an access sent before a core
  // reset, which is due within 61 core cycles.
  localparam real ERROR_WINDOW_NS = 150.0;

  int        answered [HOSTS];
  int        error_answers;
  realtime   core_released_at;
  realtime   host_released_at [HOSTS];
  realtime   errors_allowed_until;
  realtime   host_errors_until [HOSTS];
  bit [3:0]  host_pins_before;

  bit        port_taken;
  bit        port_write;
  bit [15:0] port_address;
  bit [31:0] port_data;
  bit        port_reset_seen;
  bit [3:0]  port_host_reset_seen;

  always @(negedge rst_core_n) begin
    for (int host = 0; host < HOSTS; host++)
      answered[host] = 0;
    port_reset_seen = port_taken;
  end

  always @(posedge rst_core_n)
    core_released_at = $realtime;

  always @(rst_host_n) begin
    for (int host = 0; host < HOSTS; host++) begin
      if (host_pins_before[host] && !rst_host_n[host]) begin
        image_reset(host);
        if (port_taken)
          port_host_reset_seen[host] = 1'b1;
      end
      if (!host_pins_before[host] && rst_host_n[host])
        host_released_at[host] = $realtime;
    end
    host_pins_before = rst_host_n;
  end

  function automatic bit error_allowed(input int host);
    if (!rst_core_n || port_reset_seen || $realtime - core_released_at < ERROR_WINDOW_NS)
      return 1'b1;
    if ($realtime < errors_allowed_until)
      return 1'b1;
    if (host >= 0)
      return !rst_host_n[host] || port_host_reset_seen[host] || $realtime < host_errors_until[host]
             || $realtime - host_released_at[host] < ERROR_WINDOW_NS;
    return 1'b0;
  endfunction

  always @(posedge mgmt_clk) begin
    int host;
    int queue;
    int word;
    if (image_on && rst_mgmt_n && cfg_ack_valid && port_taken) begin
      decode(port_address, host, queue, word);
      if (cfg_ack_error) begin
        if (cfg_ack_rdata != 0)
          fail($sformatf("access to %04h answered with an error and data %08h", port_address,
                         cfg_ack_rdata));
        error_answers++;
        if (!error_allowed(host))
          fail($sformatf("access to %04h answered with an error %0.1f ns after the last reset ended",
                         port_address, $realtime - core_released_at));
        if (port_write && word >= 0) begin
          queue_alternate[host][queue][word] = queue_word_written(host, queue, word, port_data);
          queue_uncertain[host][queue][word] = 1'b1;
        end
      end
      else if (host >= 0) begin
        answered[host]++;
        if (port_write && word >= 0) begin
          queue_image[host][queue][word] = queue_word_written(host, queue, word, port_data);
          queue_uncertain[host][queue][word] = 1'b0;
        end
      end
      port_taken = 1'b0;
    end
    if (cfg_req_valid && cfg_req_ready && rst_mgmt_n) begin
      port_taken = 1'b1;
      port_write = cfg_req_write;
      port_address = cfg_req_addr;
      port_data = cfg_req_wdata;
      port_reset_seen = !rst_core_n;
      port_host_reset_seen = ~rst_host_n;
    end
    if (!rst_mgmt_n)
      port_taken = 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The queue registers of a host against the image, every word or Q_CTRL
  // alone. A value that no write of software gives fails, above all an
  // enable bit that was never set.
  task automatic check_queue_image(input int host, input string when, input bit control_only = 1'b0);
    bit [31:0] data;
    bit        error;
    bit [31:0] expected;
    for (int queue = 0; queue < QUEUES; queue++)
      for (int word = control_only ? 2 : 0; word < (control_only ? 3 : QUEUE_WORDS); word++) begin
        registers::access(1'b0, queue_reg(host, queue, 12'(P_Q_BASE_LO + 4 * word)), 32'h0, data,
                          error);
        expected = queue_image[host][queue][word];
        if (error) begin
          fail($sformatf("host %0d %s[%0d] read %s answered with an error", host,
                         queue_word_name[word], queue, when));
        end
        else if (queue_uncertain[host][queue][word] && data == queue_alternate[host][queue][word]) begin
          $display("%s: host %0d %s[%0d] %s holds the write answered with an error", test_name, host,
                   queue_word_name[word], queue, when);
          queue_image[host][queue][word] = data;
          queue_uncertain[host][queue][word] = 1'b0;
        end
        else if (data != expected) begin
          if (word == 2 && data[0] && !expected[0])
            fail({$sformatf("host %0d queue %0d enabled %s, which software never enabled: ", host,
                            queue, when),
                  $sformatf("Q_CTRL reads %08h, written %08h", data, expected)});
          else
            fail($sformatf("host %0d %s[%0d] reads %08h %s, written %08h", host,
                           queue_word_name[word], queue, data, when, expected));
        end
        else begin
          if (queue_uncertain[host][queue][word] && expected != queue_alternate[host][queue][word])
            $display("%s: host %0d %s[%0d] %s does not hold the write answered with an error", test_name,
                     host, queue_word_name[word], queue, when);
          queue_uncertain[host][queue][word] = 1'b0;
        end
      end
  endtask

  task automatic check_all_images(input string when);
    for (int host = 0; host < HOSTS; host++)
      check_queue_image(host, when);
    $display("%s: queue registers of every host read back %s, %0d error answers so far", test_name,
             when, error_answers);
  endtask

  // Each partition in hosts answers a read of HOST_ID without an error. The
  // monitor judges the errors on the way.
  task automatic wait_partitions(input bit [3:0] hosts, input string when);
    bit [31:0] data;
    bit        error;
    for (int host = 0; host < HOSTS; host++)
      if (hosts[host]) begin
        for (int attempt = 0; attempt < 40; attempt++) begin
          registers::access(1'b0, host_reg(host, P_HOST_ID), 32'h0, data, error);
          if (!error)
            break;
          bench::cycles(10);
        end
        if (error)
          fail($sformatf("host %0d registers still answer with an error %s", host, when));
        else if (data != 32'h484F_5354)
          fail($sformatf("host %0d HOST_ID reads %08h %s", host, data, when));
      end
  endtask

  // An access to the top and to every partition, offered in the first
  // management cycle after a reset ends. Errors are the monitor's to judge.
  task automatic first_accesses(input string when);
    bit [31:0] data;
    bit        error;
    bit        top_error;
    bit [3:0]  host_errors;
    registers::access(1'b0, R_ID, 32'h0, data, error);
    if (!error && data != 32'h4D48_4645)
      fail($sformatf("first read of ID %s gives %08h", when, data));
    top_error = error;
    for (int host = 0; host < HOSTS; host++) begin
      registers::access(1'b0, host_reg(host, P_HOST_ID), 32'h0, data, error);
      host_errors[host] = error;
      if (!error && data != 32'h484F_5354)
        fail($sformatf("first read of host %0d HOST_ID %s gives %08h", host, when, data));
    end
    $display("%s: first accesses %s, errors from ID %0d and from HOST_ID of hosts 3 to 0 %04b",
             test_name, when, top_error, host_errors);
  endtask

  // ==========================================================================
  // Power-up values of the request registers
  // ==========================================================================

  // Set before the first clock edge in each partition by a run's plusargs.
  // A run that names them fails unless every partition took them.
  int power_up_partitions;

  task automatic check_power_up();
    bit [31:0] toggles;
    if ($value$plusargs("power_up_toggles=%h", toggles)) begin
      if (power_up_partitions != HOSTS)
        fail($sformatf("power-up request values set in %0d partitions of %0d", power_up_partitions,
                       HOSTS));
      else
        $display("%s: request toggles of hosts 3 to 0 start at %04b", test_name, toggles[3:0]);
    end
  endtask

  // ==========================================================================
  // reset_order: hosts leave reset before the core clock has run
  // ==========================================================================

  // Order 0: every host leaves reset before the core clock starts.
  // Order 1: hosts 0 and 2 before it, host 1 once the core clock runs and
  // the core reset is still low, host 3 with its clock started after the
  // core reset.
  // Order 2: hosts 0 and 2 as in order 1. The reset pins of hosts 1 and 3
  // rise while their clocks are stopped. Host 3's clock starts before the
  // core clock and host 1's after the core reset.
  task automatic start_hosts_first(input int order);
    bit [31:0] data;
    bit        error;
    bit [3:0]  stopped;
    bit [3:0]  early;
    stopped = order == 0 ? 4'b0000 : order == 1 ? 4'b1000 : 4'b1010;
    early   = order == 0 ? 4'b1111 : order == 1 ? 4'b0101 : 4'b1111;
    core_clock_running = 1'b0;
    for (int host = 0; host < HOSTS; host++)
      host_clock_running[host] = !stopped[host];
    errors_allowed_until = 1.0e9;
    #(0.05);
    off_edge();
    rst_core_n = 1'b0;
    rst_host_n = 4'h0;
    rst_mgmt_n = 1'b0;
    #(40.0);
    off_edge();
    rst_mgmt_n = 1'b1;
    #(2.0);
    off_edge();
    rst_host_n = early;
    $display("%s: order %0d, hosts %04b left reset at %0.3f ns, core clock stopped", test_name, order,
             early, $realtime);

    // The core is in reset, so a partition access is refused
    registers::access(1'b0, host_reg(0, P_HOST_ID), 32'h0, data, error);
    if (!error || data != 0)
      fail($sformatf("HOST_ID read with the core in reset answers %08h error %0d", data, error));
    if (order == 2) begin
      host_clock_running[3] = 1'b1;
      #(20.0);
    end

    // Host 1 of order 2 stays in reset until its clock has started
    if (order == 2)
      host_errors_until[1] = 1.0e9;

    // Core clock, with host 1 released while the core reset is still low
    core_clock_running = 1'b1;
    fork
      release_at_minimum(CORE_DOMAIN, 1'b1);
      if (order == 1) begin
        #(10.0);
        off_edge();
        rst_host_n[1] = 1'b1;
      end
    join
    $display("%s: core reset ended at %0.3f ns", test_name, $realtime);
    errors_allowed_until = 0.0;
    first_accesses("after the core reset");

    // Hosts whose clocks start last
    if (stopped[3] && order == 1) begin
      host_clock_running[3] = 1'b1;
      release_at_minimum(3, 1'b1);
    end
    if (stopped[1]) begin
      host_clock_running[1] = 1'b1;
      host_errors_until[1] = $realtime + ERROR_WINDOW_NS;
    end
    wait_partitions(4'hF, "after every host and the core left reset");
    check_power_up();
  endtask

  task automatic test_reset_order();
    int order;
    if (!$value$plusargs("order=%d", order))
      order = 0;
    image_on = 1'b1;
    for (int host = 0; host < HOSTS; host++)
      image_reset(host);
    start_hosts_first(order);
    check_all_images("after the hosts left reset before the core clock ran");

    // A host whose pin rose with its clock stopped is reset once more, as
    // the integration rules ask, before its FIFOs carry traffic
    if (order == 2) begin
      host_reset(1, RESET_NS);
      host_reset(3, RESET_NS);
      wait_partitions(4'b1010, "after the second reset of hosts 1 and 3");
      check_queue_image(1, "after its second reset");
      check_queue_image(3, "after its second reset");
    end
    bench::cycles(40);

    configure_all(1, 6, 1'b1);
    bench::set_station(48'h02_4D_48_46_45_02);
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    start_tx_all(100000, 14, 1000, 6);
    fork
      bench::rx_stream(100000, 64, 1000, 4'hF, 1'b1);
    join_none
    bench::cycles(1500);
    tx_stop = 1'b1;
    rx_stop = 1'b1;
    bench::wait_idle(10000, "reset_order drain");
    bench::check_tx_counters();
    for (int host = 0; host < HOSTS; host++)
      bench::check_queue_counters(host);
    check_all_images("after traffic");
  endtask

  // ==========================================================================
  // reset_core_alone and reset_core_access: core resets while hosts run
  // ==========================================================================

  // Queues that carry no traffic: one takes a marker write, one an access
  // in flight at the core reset
  function automatic int marker_queue(input int host);
    return qn(host, 2);
  endfunction

  function automatic int flight_queue(input int host);
    return qn(host, 3);
  endfunction

  // A core reset alone in mid-traffic. The last access to each host in
  // marked is a write that its own reset then clears, so a repeat of it
  // shows. The count of accesses each host answered since the last core
  // reset is made odd for marked and for odd_hosts, and even for the rest,
  // so the request toggle stands at either value over the rounds. With
  // flight_host at 0 or more, a write to that host is in flight for
  // flight_delay ns when the core reset falls. With short set, only the
  // marked hosts and the one with the write in flight are read back in
  // full, and the others' Q_CTRL alone.
  task automatic core_reset_round(input int round, input bit [3:0] marked, input bit [3:0] odd_hosts,
                                  input int flight_host, input real flight_delay, input bit short);
    bit [31:0] data;
    bit        error;
    bit [31:0] flight_data;
    bit        flight_error;
    bit [3:0]  parity;
    longint    sent_before;

    for (int host = 0; host < HOSTS; host++)
      if (marked[host]) begin
        if (answered[host] % 2 == 1)
          registers::read(host_reg(host, P_HOST_ID), data);
        registers::write(queue_reg(host, marker_queue(host), P_Q_WEIGHT),
                         32'(16'h0100 + 16 * round + host));
        host_reset(host, RESET_NS);
      end
    bench::cycles(40);
    for (int host = 0; host < HOSTS; host++)
      if (!marked[host] && host != flight_host && answered[host] % 2 != int'(odd_hosts[host]))
        registers::read(host_reg(host, P_HOST_ID), data);
    for (int host = 0; host < HOSTS; host++)
      parity[host] = answered[host][0];

    if (flight_host >= 0) begin
      registers::offer(1'b1, queue_reg(flight_host, flight_queue(flight_host), P_Q_BASE_LO),
                       32'h0000_1000 * (round + 1) + 32'(flight_host));
      wait (u_regs.in_flight);
      #(flight_delay);
    end
    core_reset(RESET_NS);
    registers::offer(1'b0, R_ID, 32'h0);
    if (flight_host >= 0)
      registers::collect(flight_data, flight_error);
    registers::collect(data, error);
    if (!error && data != 32'h4D48_4645)
      fail($sformatf("first read of ID after the core reset gives %08h", data));
    $display("%s: round %0d, core reset at %0.3f ns, answered counts odd %04b, marked hosts %04b, %s",
             test_name, round, $realtime, parity, marked,
             flight_host < 0 ? "no write in flight"
             : $sformatf("write to host %0d %s", flight_host,
                         flight_error ? "answered with an error" : "answered before it"));

    core_recover();
    first_accesses("after the core reset");
    bench::wait_core_registers();
    wait_partitions(4'hF, "after the core reset");
    bench::configure_top(1'b1);
    if (short) begin
      for (int host = 0; host < HOSTS; host++)
        check_queue_image(host, $sformatf("after core reset %0d", round),
                          !marked[host] && host != flight_host);
    end
    else begin
      check_all_images($sformatf("after core reset %0d", round));
    end
    for (int host = 0; host < HOSTS; host++)
      if (marked[host])
        restart_host_traffic(host);
    sent_before = tx_sent_frames;
    bench::cycles(short ? 300 : 500);
    if (tx_sent_frames == sent_before)
      fail("no frame sent after the core reset");
  endtask

  task automatic core_reset_start();
    image_on = 1'b1;
    for (int host = 0; host < HOSTS; host++)
      image_reset(host);
    start_up();
    configure_all(1, 6, 1'b1);
    bench::set_station(48'h02_4D_48_46_45_03);
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    start_tx_all(100000, 14, 1000, 6);
    fork
      bench::rx_stream(100000, 64, 1000, 4'hF, 1'b1);
    join_none
    bench::cycles(500);
    check_all_images("after the start");
  endtask

  task automatic core_reset_finish();
    tx_stop = 1'b1;
    rx_stop = 1'b1;
    bench::wait_idle(10000, {test_name, " drain"});
    bench::check_tx_counters();
    for (int host = 0; host < HOSTS; host++)
      bench::check_queue_counters(host);
    check_all_images("at the end");
  endtask

  // No access in flight. The second round gives every host an odd count,
  // so each meets the two core resets with its toggle at both values.
  task automatic test_reset_core_alone();
    core_reset_start();
    core_reset_round(0, 4'b0101, 4'b0101, -1, 0.0, 1'b0);
    core_reset_round(1, 4'b1010, 4'b1111, -1, 0.0, 1'b0);
    core_reset_finish();
  endtask

  // A write in flight at the core reset, the reset stepped by 2.9 ns through
  // the access's crossings from the management clock to the host clock and
  // back, about 26 ns, and once past its acknowledge
  task automatic test_reset_core_access();
    int host;
    core_reset_start();
    for (int step = 0; step < 10; step++) begin
      host = step % HOSTS;
      core_reset_round(step, 4'(1 << ((host + 1) % HOSTS)), 4'(step % 2 == 0 ? 4'b0110 : 4'b1001),
                       host, real'(step) * 2.9, 1'b1);
    end
    core_reset_finish();
  endtask
