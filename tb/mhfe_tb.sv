// ============================================================================
// mhfe_tb.sv  Self-checking testbench of the Ethernet front end
// ============================================================================

module mhfe_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import mhfe_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic          core_clk;
  logic [3:0]    host_clk;
  logic          mgmt_clk;
  logic          rst_core_n;
  logic [3:0]    rst_host_n;
  logic          rst_mgmt_n;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;
  logic          scan_en;
  logic          test_mode;

  logic          host_req_valid [HOSTS];
  logic          host_req_ready [HOSTS];
  logic [63:0]   host_req_addr [HOSTS];
  logic [11:0]   host_req_len [HOSTS];
  logic [4:0]    host_req_tag [HOSTS];
  logic          host_cpl_valid [HOSTS];
  logic          host_cpl_ready [HOSTS];
  logic [255:0]  host_cpl_data [HOSTS];
  logic          host_cpl_first [HOSTS];
  logic          host_cpl_last [HOSTS];
  logic [5:0]    host_cpl_bytes [HOSTS];
  logic [4:0]    host_cpl_tag [HOSTS];
  logic          host_rx_valid [HOSTS];
  logic          host_rx_ready [HOSTS];
  logic [255:0]  host_rx_data [HOSTS];
  logic          host_rx_first [HOSTS];
  logic          host_rx_last [HOSTS];
  logic [5:0]    host_rx_bytes [HOSTS];
  logic          host_db_valid [HOSTS];
  logic          host_db_ready [HOSTS];
  logic [3:0]    host_db_queue [HOSTS];
  logic [15:0]   host_db_index [HOSTS];
  logic          host_done_valid [HOSTS];
  logic          host_done_ready [HOSTS];
  logic [3:0]    host_done_queue [HOSTS];
  logic [15:0]   host_done_index [HOSTS];
  logic [1:0]    host_done_status [HOSTS];

  logic          pcs_tx_valid;
  logic          pcs_tx_first;
  logic          pcs_tx_last;
  logic [255:0]  pcs_tx_data;
  logic [5:0]    pcs_tx_bytes;
  logic          pcs_rx_valid;
  logic          pcs_rx_first;
  logic          pcs_rx_last;
  logic          pcs_rx_error;
  logic [255:0]  pcs_rx_data;
  logic [5:0]    pcs_rx_bytes;

  logic          cfg_req_valid;
  logic          cfg_req_ready;
  logic          cfg_req_write;
  logic [15:0]   cfg_req_addr;
  logic [31:0]   cfg_req_wdata;
  logic          cfg_ack_valid;
  logic [31:0]   cfg_ack_rdata;
  logic          cfg_ack_error;

  // ==========================================================================
  // Design
  // ==========================================================================

  mhfe_top dut (
    .core_clk           (core_clk),
    .host_clk0          (host_clk[0]),
    .host_clk1          (host_clk[1]),
    .host_clk2          (host_clk[2]),
    .host_clk3          (host_clk[3]),
    .mgmt_clk           (mgmt_clk),
    .rst_core_n         (rst_core_n),
    .rst_host0_n        (rst_host_n[0]),
    .rst_host1_n        (rst_host_n[1]),
    .rst_host2_n        (rst_host_n[2]),
    .rst_host3_n        (rst_host_n[3]),
    .rst_mgmt_n         (rst_mgmt_n),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .scan_en            (scan_en),
    .test_mode          (test_mode),

    .host0_req_valid     (host_req_valid[0]),
    .host0_req_ready     (host_req_ready[0]),
    .host0_req_addr      (host_req_addr[0]),
    .host0_req_len       (host_req_len[0]),
    .host0_req_tag       (host_req_tag[0]),
    .host0_cpl_valid     (host_cpl_valid[0]),
    .host0_cpl_ready     (host_cpl_ready[0]),
    .host0_cpl_data      (host_cpl_data[0]),
    .host0_cpl_first     (host_cpl_first[0]),
    .host0_cpl_last      (host_cpl_last[0]),
    .host0_cpl_bytes     (host_cpl_bytes[0]),
    .host0_cpl_tag       (host_cpl_tag[0]),
    .host0_rx_valid      (host_rx_valid[0]),
    .host0_rx_ready      (host_rx_ready[0]),
    .host0_rx_data       (host_rx_data[0]),
    .host0_rx_first      (host_rx_first[0]),
    .host0_rx_last       (host_rx_last[0]),
    .host0_rx_bytes      (host_rx_bytes[0]),
    .host0_db_valid      (host_db_valid[0]),
    .host0_db_ready      (host_db_ready[0]),
    .host0_db_queue      (host_db_queue[0]),
    .host0_db_index      (host_db_index[0]),
    .host0_done_valid    (host_done_valid[0]),
    .host0_done_ready    (host_done_ready[0]),
    .host0_done_queue    (host_done_queue[0]),
    .host0_done_index    (host_done_index[0]),
    .host0_done_status   (host_done_status[0]),

    .host1_req_valid     (host_req_valid[1]),
    .host1_req_ready     (host_req_ready[1]),
    .host1_req_addr      (host_req_addr[1]),
    .host1_req_len       (host_req_len[1]),
    .host1_req_tag       (host_req_tag[1]),
    .host1_cpl_valid     (host_cpl_valid[1]),
    .host1_cpl_ready     (host_cpl_ready[1]),
    .host1_cpl_data      (host_cpl_data[1]),
    .host1_cpl_first     (host_cpl_first[1]),
    .host1_cpl_last      (host_cpl_last[1]),
    .host1_cpl_bytes     (host_cpl_bytes[1]),
    .host1_cpl_tag       (host_cpl_tag[1]),
    .host1_rx_valid      (host_rx_valid[1]),
    .host1_rx_ready      (host_rx_ready[1]),
    .host1_rx_data       (host_rx_data[1]),
    .host1_rx_first      (host_rx_first[1]),
    .host1_rx_last       (host_rx_last[1]),
    .host1_rx_bytes      (host_rx_bytes[1]),
    .host1_db_valid      (host_db_valid[1]),
    .host1_db_ready      (host_db_ready[1]),
    .host1_db_queue      (host_db_queue[1]),
    .host1_db_index      (host_db_index[1]),
    .host1_done_valid    (host_done_valid[1]),
    .host1_done_ready    (host_done_ready[1]),
    .host1_done_queue    (host_done_queue[1]),
    .host1_done_index    (host_done_index[1]),
    .host1_done_status   (host_done_status[1]),

    .host2_req_valid     (host_req_valid[2]),
    .host2_req_ready     (host_req_ready[2]),
    .host2_req_addr      (host_req_addr[2]),
    .host2_req_len       (host_req_len[2]),
    .host2_req_tag       (host_req_tag[2]),
    .host2_cpl_valid     (host_cpl_valid[2]),
    .host2_cpl_ready     (host_cpl_ready[2]),
    .host2_cpl_data      (host_cpl_data[2]),
    .host2_cpl_first     (host_cpl_first[2]),
    .host2_cpl_last      (host_cpl_last[2]),
    .host2_cpl_bytes     (host_cpl_bytes[2]),
    .host2_cpl_tag       (host_cpl_tag[2]),
    .host2_rx_valid      (host_rx_valid[2]),
    .host2_rx_ready      (host_rx_ready[2]),
    .host2_rx_data       (host_rx_data[2]),
    .host2_rx_first      (host_rx_first[2]),
    .host2_rx_last       (host_rx_last[2]),
    .host2_rx_bytes      (host_rx_bytes[2]),
    .host2_db_valid      (host_db_valid[2]),
    .host2_db_ready      (host_db_ready[2]),
    .host2_db_queue      (host_db_queue[2]),
    .host2_db_index      (host_db_index[2]),
    .host2_done_valid    (host_done_valid[2]),
    .host2_done_ready    (host_done_ready[2]),
    .host2_done_queue    (host_done_queue[2]),
    .host2_done_index    (host_done_index[2]),
    .host2_done_status   (host_done_status[2]),

    .host3_req_valid     (host_req_valid[3]),
    .host3_req_ready     (host_req_ready[3]),
    .host3_req_addr      (host_req_addr[3]),
    .host3_req_len       (host_req_len[3]),
    .host3_req_tag       (host_req_tag[3]),
    .host3_cpl_valid     (host_cpl_valid[3]),
    .host3_cpl_ready     (host_cpl_ready[3]),
    .host3_cpl_data      (host_cpl_data[3]),
    .host3_cpl_first     (host_cpl_first[3]),
    .host3_cpl_last      (host_cpl_last[3]),
    .host3_cpl_bytes     (host_cpl_bytes[3]),
    .host3_cpl_tag       (host_cpl_tag[3]),
    .host3_rx_valid      (host_rx_valid[3]),
    .host3_rx_ready      (host_rx_ready[3]),
    .host3_rx_data       (host_rx_data[3]),
    .host3_rx_first      (host_rx_first[3]),
    .host3_rx_last       (host_rx_last[3]),
    .host3_rx_bytes      (host_rx_bytes[3]),
    .host3_db_valid      (host_db_valid[3]),
    .host3_db_ready      (host_db_ready[3]),
    .host3_db_queue      (host_db_queue[3]),
    .host3_db_index      (host_db_index[3]),
    .host3_done_valid    (host_done_valid[3]),
    .host3_done_ready    (host_done_ready[3]),
    .host3_done_queue    (host_done_queue[3]),
    .host3_done_index    (host_done_index[3]),
    .host3_done_status   (host_done_status[3]),

    .pcs_tx_valid        (pcs_tx_valid),
    .pcs_tx_first        (pcs_tx_first),
    .pcs_tx_last         (pcs_tx_last),
    .pcs_tx_data         (pcs_tx_data),
    .pcs_tx_bytes        (pcs_tx_bytes),
    .pcs_rx_valid        (pcs_rx_valid),
    .pcs_rx_first        (pcs_rx_first),
    .pcs_rx_last         (pcs_rx_last),
    .pcs_rx_error        (pcs_rx_error),
    .pcs_rx_data         (pcs_rx_data),
    .pcs_rx_bytes        (pcs_rx_bytes),

    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_ready       (cfg_req_ready),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_ack_valid       (cfg_ack_valid),
    .cfg_ack_rdata       (cfg_ack_rdata),
    .cfg_ack_error       (cfg_ack_error)
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================

  for (genvar host = 0; host < HOSTS; host++) begin : g_host

    host_controller u_controller (
      .host_clk   (host_clk[host]),
      .rst_host_n (rst_host_n[host]),
      .host       (host),
      .req_valid  (host_req_valid[host]),
      .req_ready  (host_req_ready[host]),
      .req_addr   (host_req_addr[host]),
      .req_len    (host_req_len[host]),
      .req_tag    (host_req_tag[host]),
      .cpl_valid  (host_cpl_valid[host]),
      .cpl_ready  (host_cpl_ready[host]),
      .cpl_data   (host_cpl_data[host]),
      .cpl_first  (host_cpl_first[host]),
      .cpl_last   (host_cpl_last[host]),
      .cpl_bytes  (host_cpl_bytes[host]),
      .cpl_tag    (host_cpl_tag[host])
    );

    host_driver u_driver (
      .host_clk    (host_clk[host]),
      .rst_host_n  (rst_host_n[host]),
      .host        (host),
      .db_valid    (host_db_valid[host]),
      .db_ready    (host_db_ready[host]),
      .db_queue    (host_db_queue[host]),
      .db_index    (host_db_index[host]),
      .done_valid  (host_done_valid[host]),
      .done_ready  (host_done_ready[host]),
      .done_queue  (host_done_queue[host]),
      .done_index  (host_done_index[host]),
      .done_status (host_done_status[host])
    );

    host_rx_sink u_sink (
      .host_clk   (host_clk[host]),
      .rst_host_n (rst_host_n[host]),
      .host       (host),
      .rx_valid   (host_rx_valid[host]),
      .rx_ready   (host_rx_ready[host]),
      .rx_data    (host_rx_data[host]),
      .rx_first   (host_rx_first[host]),
      .rx_last    (host_rx_last[host]),
      .rx_bytes   (host_rx_bytes[host])
    );

    stream_check u_req_check (
      .clk     (host_clk[host]),
      .rst_n   (rst_host_n[host]),
      .host    (host),
      .stream  (0),
      .valid   (host_req_valid[host]),
      .ready   (host_req_ready[host]),
      .payload ({183'h0, host_req_addr[host], host_req_len[host], host_req_tag[host]})
    );

    stream_check u_rx_check (
      .clk     (host_clk[host]),
      .rst_n   (rst_host_n[host]),
      .host    (host),
      .stream  (1),
      .valid   (host_rx_valid[host]),
      .ready   (host_rx_ready[host]),
      .payload ({host_rx_data[host], host_rx_first[host], host_rx_last[host], host_rx_bytes[host]})
    );

    stream_check u_done_check (
      .clk     (host_clk[host]),
      .rst_n   (rst_host_n[host]),
      .host    (host),
      .stream  (2),
      .valid   (host_done_valid[host]),
      .ready   (host_done_ready[host]),
      .payload ({242'h0, host_done_queue[host], host_done_index[host], host_done_status[host]})
    );

  end

  pcs_tx_monitor u_pcs_tx (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_first (pcs_tx_first),
    .pcs_tx_last  (pcs_tx_last),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_bytes (pcs_tx_bytes)
  );

  pcs_rx_generator u_pcs_rx (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_first (pcs_rx_first),
    .pcs_rx_last  (pcs_rx_last),
    .pcs_rx_error (pcs_rx_error),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_bytes (pcs_rx_bytes)
  );

  reg_driver u_regs (
    .mgmt_clk      (mgmt_clk),
    .rst_mgmt_n    (rst_mgmt_n),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_ack_valid (cfg_ack_valid),
    .cfg_ack_rdata (cfg_ack_rdata),
    .cfg_ack_error (cfg_ack_error)
  );

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  // Edges are placed at absolute times so that the mean period is exact at
  // a 1 ps time precision.
  real host_period [HOSTS] = '{1.0, 1.0, 1.0, 1.0};
  real host_phase  [HOSTS] = '{0.13, 0.13, 0.13, 0.13};
  real mgmt_period = 4.0;
  bit  core_clock_running = 1'b1;
  bit  mgmt_clock_running = 1'b1;

  initial begin
    real edge_time;
    core_clk = 1'b0;
    wait (core_period > 0.0);
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      if (core_clock_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  for (genvar host = 0; host < HOSTS; host++) begin : g_clock
    initial begin
      real edge_time;
      host_clk[host] = 1'b0;
      edge_time = host_phase[host];
      forever begin
        edge_time += host_period[host] / 2.0;
        #(edge_time - $realtime);
        if (host_clock_running[host] || host_clk[host])
          host_clk[host] = ~host_clk[host];
      end
    end
  end

  initial begin
    real edge_time;
    mgmt_clk = 1'b0;
    edge_time = 0.13;
    forever begin
      edge_time += mgmt_period / 2.0;
      #(edge_time - $realtime);
      if (mgmt_clock_running || mgmt_clk)
        mgmt_clk = ~mgmt_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // A reset pin never moves within 2 ps of a clock edge, where the order of
  // the pin and the edge would be the simulator's choice
  function automatic bit near_edge(input real phase, input real half);
    real steps;
    real nearest;
    steps = ($realtime - phase) / half;
    nearest = phase + $floor(steps + 0.5) * half;
    return $realtime - nearest < 0.0025 && nearest - $realtime < 0.0025;
  endfunction

  task automatic off_edge();
    while (near_edge(0.0, core_period / 2.0) || near_edge(0.13, mgmt_period / 2.0)
           || near_edge(host_phase[0], host_period[0] / 2.0)
           || near_edge(host_phase[1], host_period[1] / 2.0)
           || near_edge(host_phase[2], host_period[2] / 2.0)
           || near_edge(host_phase[3], host_period[3] / 2.0))
      #(0.003);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real RESET_NS          = 32.0;
  localparam int  HOST_RESET_CYCLES = 32;
  localparam int  MGMT_RESET_CYCLES = 8;

  // The pins start high and fall together, so that the synchronizers assert
  // at once whatever state the flip-flops start in
  task automatic start_up();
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
    rst_host_n = 4'hF;
    bench::cycles(40);
  endtask

  // Domains 0 to 3 are the hosts, then the core and the management port.
  // A host or management pin rises once its clock has had the minimum
  // number of rising edges since the pin fell or the clock started. The
  // core pin rises 32 ns after it fell, or after the first edge of a clock
  // that was started late.
  localparam int CORE_DOMAIN = HOSTS;
  localparam int MGMT_DOMAIN = HOSTS + 1;

  task automatic release_at_minimum(input int domain, input bit clock_started);
    case (domain)
      0:           repeat (HOST_RESET_CYCLES) @(posedge host_clk[0]);
      1:           repeat (HOST_RESET_CYCLES) @(posedge host_clk[1]);
      2:           repeat (HOST_RESET_CYCLES) @(posedge host_clk[2]);
      3:           repeat (HOST_RESET_CYCLES) @(posedge host_clk[3]);
      CORE_DOMAIN: begin
        if (clock_started)
          @(posedge core_clk);
        #(RESET_NS);
      end
      default:     repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
    endcase
    off_edge();
    case (domain)
      CORE_DOMAIN: begin
        rst_core_n = 1'b1;
        core_reset_end = core_cycle;
      end
      MGMT_DOMAIN: rst_mgmt_n = 1'b1;
      default:     rst_host_n[domain] = 1'b1;
    endcase
  endtask

  // Every reset together from the random start, each at its minimum length
  task automatic start_minimum();
    #(0.05);
    off_edge();
    rst_core_n = 1'b0;
    rst_host_n = 4'h0;
    rst_mgmt_n = 1'b0;
    fork
      release_at_minimum(0, 1'b0);
      release_at_minimum(1, 1'b0);
      release_at_minimum(2, 1'b0);
      release_at_minimum(3, 1'b0);
      release_at_minimum(CORE_DOMAIN, 1'b0);
      release_at_minimum(MGMT_DOMAIN, 1'b0);
    join
    $display("start: every reset at its minimum length from the random start, released at %0.3f ns",
             $realtime);
    bench::cycles(40);
  endtask

  // A late domain keeps its clock stopped and its pin low while the others
  // start normally, so that its first reset, at the minimum length, begins
  // from the random state of the run's start. Late domains come up one at a
  // time in the order management, core, hosts. A host still waiting is in
  // reset with its clock stopped, which the integration rules allow.
  task automatic start_late(input bit late_mgmt, input bit late_core, input bit [3:0] late_hosts);
    bit [31:0] data;
    bit        error;
    longint    release_cycle;
    mgmt_clock_running = !late_mgmt;
    core_clock_running = !late_core;
    for (int host = 0; host < HOSTS; host++)
      host_clock_running[host] = !late_hosts[host];
    #(0.05);
    off_edge();
    rst_core_n = 1'b0;
    rst_host_n = 4'h0;
    rst_mgmt_n = 1'b0;
    #(40.0);
    off_edge();
    rst_mgmt_n = late_mgmt ? 1'b0 : 1'b1;
    #(0.7);
    off_edge();
    rst_core_n = late_core ? 1'b0 : 1'b1;
    #(1.3);
    off_edge();
    rst_host_n = ~late_hosts;
    #(40.0);

    // Management port, with a read offered through its reset
    if (late_mgmt) begin
      registers::offer(1'b0, R_ID, 32'h0);
      mgmt_clock_running = 1'b1;
      release_at_minimum(MGMT_DOMAIN, 1'b1);
      release_cycle = u_regs.mgmt_cycle;
      registers::collect(data, error);
      $display("start: management port from the random start, first read taken %0d cycles after its reset, error %0d",
               u_regs.taken_cycle - release_cycle, error);
      if (u_regs.taken_cycle - release_cycle > 20)
        fail($sformatf("first register request taken %0d cycles after the management reset",
                       u_regs.taken_cycle - release_cycle));
      if (late_core && (!error || data != 0))
        fail($sformatf("read of ID with the core in reset answers %08h error %0d", data, error));
      if (!late_core && (error || data != 32'h4D48_4645))
        fail($sformatf("first read of ID answers %08h error %0d", data, error));
    end

    // Core, with an access in the first management cycle after it
    if (late_core) begin
      core_clock_running = 1'b1;
      release_at_minimum(CORE_DOMAIN, 1'b1);
      registers::access(1'b0, R_ID, 32'h0, data, error);
      if (!error && data != 32'h4D48_4645)
        fail($sformatf("first read after the core's first reset gives %08h", data));
      $display("start: core from the random start, first access error %0d data %08h", error, data);
      bench::wait_core_registers();
    end

    // Hosts, each with a register read once it answers
    for (int host = 0; host < HOSTS; host++)
      if (late_hosts[host]) begin
        host_clock_running[host] = 1'b1;
        release_at_minimum(host, 1'b1);
        bench::wait_host_registers(host);
        $display("start: host %0d from the random start, HOST_ID read at core cycle %0d", host,
                 core_cycle);
      end
    bench::cycles(40);
  endtask

  // The host's own state is gone: queues, rings and frames in flight
  task automatic host_reset(input int host, input real length);
    host_resets[host]++;
    off_edge();
    rst_host_n[host] = 1'b0;
    host_restart(host);
    rx_tolerate_host(host);
    tolerate_until[host] = 64'h7FFF_FFFF_FFFF_FFFF;
    #(length);
    off_edge();
    rst_host_n[host] = 1'b1;
  endtask


  task automatic host_recover(input int host);
    tolerate_until[host] = core_cycle + 3000;
  endtask

  // Counters of the core domain restart from zero
  task automatic core_reset(input real length);
    off_edge();
    rst_core_n = 1'b0;
    tx_sent_frames = 0;
    tx_bad_frames = 0;
    tx_pause_frames = 0;
    pause_cycle.delete();
    pause_xoff.delete();
    pause_enable.delete();
    for (int host = 0; host < HOSTS; host++) begin
      tx_tolerate_host(host);
      rx_tolerate_host(host);
      tolerate_until[host] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    #(length);
    off_edge();
    rst_core_n = 1'b1;
    core_reset_end = core_cycle;
  endtask

  task automatic core_recover();
    bench::top_settings_default();
    for (int host = 0; host < HOSTS; host++)
      tolerate_until[host] = core_cycle + 3000;
    expect_rx_frames = 0;
    expect_rx_fcs = 0;
    expect_rx_runts = 0;
    expect_rx_oversize = 0;
    expect_rx_pcs = 0;
    expect_rx_control = 0;
    expect_rx_miss = 0;
  endtask

  task automatic finish_run();
    bit [63:0] digest;
    longint    draws;
    bench::check_leftovers();
    $display("tally transmit frames %0d, bad FCS %0d, pause %0d, receive frames sent %0d",
             tx_sent_frames, tx_bad_frames, tx_pause_frames, rx_sent_frames);
    for (int host = 0; host < HOSTS; host++)
      $display("tally host %0d done %0d, length errors %0d, aborted %0d, delivered %0d, dropped %0d, discarded reads %0d",
               host, done_reports[host], done_length_errors[host], done_aborted[host],
               rx_delivered[host], rx_dropped[host], host_discarded[host]);
    $display("tally worst transmit lead %0d ninths of a byte, bound %0d", u_pcs_tx.worst_ahead(),
             BACKLOG_BOUND);
    digest = stimulus_digest(draws);
    $display("stimulus digest %016h over %0d draws", digest, draws);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Common set-up
  // ==========================================================================

  task automatic bring_up(input int queues, input int log2, input bit full);
    start_up();
    configure_all(queues, log2, full);
  endtask

  task automatic configure_all(input int queues, input int log2, input bit full);
    bench::configure_top(full);
    for (int host = 0; host < HOSTS; host++) begin
      host_restart(host);
      host_epoch[host] = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        ring_base[host][queue] = ring_region(host, queue, 0);
      bench::configure_host(host, queues, log2);
    end
  endtask

  task automatic start_tx_all(input int count, input int min_length, input int max_length,
                              input int ahead);
    for (int host = 0; host < HOSTS; host++) begin
      automatic int stream_host = host;
      fork
        bench::tx_stream(stream_host, qn(stream_host, 0), count, min_length, max_length, ahead);
      join_none
    end
  endtask

  function automatic int transfers(input int host, input int stream);
    case (host)
      0: return stream == 0 ? g_host[0].u_req_check.transfers : stream == 1 ? g_host[0].u_rx_check.transfers : g_host[0].u_done_check.transfers;
      1: return stream == 0 ? g_host[1].u_req_check.transfers : stream == 1 ? g_host[1].u_rx_check.transfers : g_host[1].u_done_check.transfers;
      2: return stream == 0 ? g_host[2].u_req_check.transfers : stream == 1 ? g_host[2].u_rx_check.transfers : g_host[2].u_done_check.transfers;
      default: return stream == 0 ? g_host[3].u_req_check.transfers : stream == 1 ? g_host[3].u_rx_check.transfers : g_host[3].u_done_check.transfers;
    endcase
  endfunction

  function automatic int reads_waiting(input int host);
    case (host)
      0: return g_host[0].u_controller.pending.size();
      1: return g_host[1].u_controller.pending.size();
      2: return g_host[2].u_controller.pending.size();
      default: return g_host[3].u_controller.pending.size();
    endcase
  endfunction

  // ==========================================================================
  // workload: 64-byte frames both ways at line rate on all hosts
  // ==========================================================================

  task automatic test_workload();
    real tx_gbps;
    real rx_gbps;
    bring_up(1, 8, 1'b0);
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    start_tx_all(100000, 60, 60, 24);
    fork
      bench::rx_stream(100000, 64, 64, 4'hF, 1'b0);
    join_none
    bench::cycles(700);
    round_robin_check = 1'b1;
    bench::measure(0, 2000, tx_gbps, rx_gbps);
    round_robin_check = 1'b0;
    $display("FIGURE tx_line_gbps %0.2f", tx_gbps);
    $display("FIGURE rx_line_gbps %0.2f", rx_gbps);
    if (tx_gbps < 199.0 || rx_gbps < 199.0)
      note($sformatf("throughput below the 199 Gb/s goal: transmit %0.2f receive %0.2f", tx_gbps,
                     rx_gbps));
    if (tx_gbps > bench::window_limit(2000))
      fail($sformatf("transmit throughput %0.2f above the line and its 84-byte lead", tx_gbps));
    tx_stop = 1'b1;
    rx_stop = 1'b1;
    bench::wait_idle(8000, "workload drain");
    bench::check_tx_counters();
    registers::expect_read(R_RX_FRAMES, 32'(expect_rx_frames), "RX_FRAMES");
    for (int host = 0; host < HOSTS; host++)
      bench::check_queue_counters(host);
  endtask

  // ==========================================================================
  // sizes: padding and per-beat pacing
  // ==========================================================================

  task automatic test_sizes();
    int  lengths [4] = '{-1, 14, 54, 2048};
    int  frames  [4] = '{130, 100000, 100000, 100000};
    int  window  [4] = '{500, 500, 500, 1000};
    real tx_gbps;
    real rx_gbps;
    real rx_worst;
    string label;
    bring_up(1, 8, 1'b0);
    rx_stop = 1'b0;
    rx_worst = 1000.0;
    fork
      bench::rx_stream(100000, 65, 65, 4'hF, 1'b0);
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      tx_stop = 1'b0;
      label = lengths[phase] < 0 ? "14 to 255" : $sformatf("%0d", lengths[phase]);
      start_tx_all(frames[phase], lengths[phase], lengths[phase], lengths[phase] > 1000 ? 3 : 16);
      bench::measure(lengths[phase] > 1000 ? 400 : 200, window[phase], tx_gbps, rx_gbps);
      $display("sizes length %0s transmit %0.2f Gb/s receive %0.2f Gb/s worst lead %0d of %0d ninths",
               label, tx_gbps, rx_gbps, u_pcs_tx.worst_ahead(), BACKLOG_BOUND);
      if (tx_gbps > bench::window_limit(window[phase]))
        fail($sformatf("length %0s frames leave at %0.2f Gb/s, above the line and its 84-byte lead",
                       label, tx_gbps));
      if (tx_gbps < 195.0)
        fail($sformatf("length %0s frames leave at %0.2f Gb/s, short of the line", label, tx_gbps));
      if (rx_gbps < rx_worst)
        rx_worst = rx_gbps;
      tx_stop = 1'b1;
      bench::wait_tx_idle(6000, {"sizes length ", label});
    end
    if (rx_worst < 195.0)
      fail($sformatf("65-byte receive frames delivered at %0.2f Gb/s", rx_worst));
    rx_stop = 1'b1;
    bench::wait_idle(6000, "sizes drain");
    bench::check_tx_counters();
  endtask

  // ==========================================================================
  // backpressure: every host stream stalls at random
  // ==========================================================================

  task automatic test_backpressure();
    bring_up(2, 6, 1'b1);
    for (int host = 0; host < HOSTS; host++) begin
      req_ready_percent[host] = 50;
      cpl_gap_percent[host] = 30;
      cpl_latency_min[host] = 10;
      cpl_latency_max[host] = 120;
      db_gap_percent[host] = 30;
      done_ready_percent[host] = 40;
      rx_ready_percent[host] = 45;
    end
    u_pcs_rx.gap_percent = 50;
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    start_tx_all(8, 14, 1500, 6);
    for (int host = 0; host < HOSTS; host++) begin
      automatic int stream_host = host;
      fork
        bench::tx_stream(stream_host, qn(stream_host, 1), 6, 14, 700, 4);
      join_none
    end
    bench::rx_stream(70, 64, 1100, 4'hF, 1'b1);
    bench::wait_idle(30000, "backpressure drain");
    for (int host = 0; host < HOSTS; host++)
      $display("backpressure host %0d transfers: read requests %0d, receive beats %0d, done reports %0d",
               host, transfers(host, 0), transfers(host, 1), transfers(host, 2));
    // A lost or repeated beat also breaks a frame's compare on the way
    begin
      int delivered;
      delivered = 0;
      for (int host = 0; host < HOSTS; host++)
        delivered += rx_delivered[host];
      $display("backpressure receive frames planned %0d delivered %0d, transmit frames posted %0d sent %0d",
               rx_planned_deliveries, delivered, tx_posted_frames, tx_sent_frames);
      if (delivered != rx_planned_deliveries || tx_sent_frames != tx_posted_frames)
        fail("backpressure lost or repeated frames");
    end
    bench::check_rx_counters();
    for (int host = 0; host < HOSTS; host++) begin
      bench::check_host_counters(host);
      bench::check_queue_counters(host);
    end
  endtask

  // ==========================================================================
  // descriptors: bad lengths, ring wrap, doorbell and completion errors
  // ==========================================================================

  // A host's done order over two queues of weights 2048 and 1024 with
  // 1024-byte frames, while both have frames: turns of 2 and 1
  task automatic check_turns(input int host, input int first, input int second);
    string order;
    int    run;
    int    last;
    int    seen;
    int    changes;
    changes = 0;
    order = "";
    run = 0;
    last = -1;
    seen = 0;
    for (int report = 0; report < tx_done_order[host].size(); report++) begin
      int queue;
      queue = int'(tx_done_order[host][report][27:16]);
      if (queue != first && queue != second)
        continue;
      queue = queue == first ? 0 : 1;
      order = {order, queue == 0 ? "A" : "b"};
      // The first two runs wait for the second queue's descriptors to arrive
      if (queue != last && last >= 0) begin
        if (changes >= 2 && run != (last == 0 ? 2 : 1))
          fail($sformatf("host %0d sent %0d frames in a turn of its queue of weight %0d", host,
                         run, last == 0 ? 2048 : 1024));
        changes++;
      end
      run = queue == last ? run + 1 : 1;
      last = queue;
      seen++;
    end
    $display("descriptors host %0d turns of the queues of weight 2048 (A) and 1024 (b): %s", host,
             order);
  endtask

  task automatic test_descriptors();
    int        bad_lengths [5] = '{0, 13, 2049, 4000, 65535};
    int        good_frames [QUEUES];
    int        bad_frames  [QUEUES];
    int        length;
    int        bad;
    start_up();
    bench::configure_top(1'b0);
    for (int host = 0; host < HOSTS; host++)
      host_epoch[host] = 0;
    for (int queue = 0; queue < QUEUES; queue++)
      bench::queue_setup(0, queue, 4, 2048);
    bench::configure_host(1, 1, 4);
    bench::configure_host(3, 1, 4);

    // Hosts 1 to 3: weights of 2048 and 1024 bytes with 1024-byte frames, both
    // queues full, so two frames of the first queue a turn, then one of the second
    for (int host = 1; host < HOSTS; host++) begin
      bench::queue_setup(host, qn(host, 1), 6, 2048);
      bench::queue_setup(host, qn(host, 2), 6, 1024);
      for (int frame = 0; frame < 10; frame++) begin
        post_frame(host, qn(host, 1), next_frame_address(host, 1024), 1024);
        if (frame % 2 == 0)
          post_frame(host, qn(host, 2), next_frame_address(host, 1024), 1024);
      end
      ring_doorbell(host, qn(host, 1));
      ring_doorbell(host, qn(host, 2));
    end

    // Host 0: queue 1 mixes bad lengths into good frames, the others run on
    bad = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      good_frames[queue] = 0;
      bad_frames[queue] = 0;
    end
    for (int round = 0; round < 2; round++)
      for (int queue = 0; queue < QUEUES; queue++)
        for (int frame = 0; frame < 3; frame++) begin
          if (queue == 1 && frame != 1) begin
            length = bad_lengths[bad % 5];
            bad++;
            bad_frames[queue]++;
          end
          else begin
            length = draw(STREAM_TEST, 14, 200);
            good_frames[queue]++;
          end
          post_frame(0, queue, next_frame_address(0, length > 2048 ? 64 : length), length);
          ring_doorbell(0, queue);
        end

    // Host 1: a 16-entry ring wraps twice
    fork
      bench::tx_stream(1, qn(1, 0), 40, 14, 100, 12);
    join_none

    // Host 2: doorbells to a disabled queue and past the end of 64-entry rings
    doorbell_queue[2].push_back({4'(qn(2, 3)), 16'd1});
    doorbell_queue[2].push_back({4'(qn(2, 1)), 16'd75});
    doorbell_queue[2].push_back({4'(qn(2, 2)), 16'hFFFF});
    doorbell_errors_expected[2] = 3;
    if (QUEUES < 16) begin
      doorbell_queue[2].push_back({4'd15, 16'd1});
      doorbell_errors_expected[2]++;
    end

    // Host 3: one stray completion, its tag not the oldest
    cpl_inject_bad_tag[3] = 1'b1;
    fork
      bench::tx_stream(3, qn(3, 0), 8, 100, 1500, 4);
    join_none

    bench::cycles(200);
    bench::wait_idle(20000, "descriptors drain");

    // A disabled queue resets its indices once idle, and starts again at 0
    begin
      bit [31:0] data;
      int        queue;
      queue = qn(3, 0);
      registers::write(queue_reg(3, queue, P_Q_CTRL), 32'h0000_0400);
      for (int attempt = 0; attempt < 20; attempt++) begin
        registers::read(queue_reg(3, queue, P_Q_CONS), data);
        if (data == 0)
          break;
      end
      registers::expect_read(queue_reg(3, queue, P_Q_PROD), 32'h0, "Q_PROD of a disabled queue");
      registers::expect_read(queue_reg(3, queue, P_Q_CONS), 32'h0, "Q_CONS of a disabled queue");
      ring_producer[3][queue] = 16'd0;
      ring_consumer[3][queue] = 16'd0;
      ring_fetched[3][queue] = 16'd0;
      registers::write(queue_reg(3, queue, P_Q_CTRL), 32'h0000_0401);
      for (int frame = 0; frame < 5; frame++) begin
        post_frame(3, queue, next_frame_address(3, 80), 80 + frame);
        ring_doorbell(3, queue);
      end
      bench::wait_idle(6000, "queue enabled again");
    end
    for (int host = 1; host < HOSTS; host++)
      check_turns(host, qn(host, 1), qn(host, 2));
    if (done_length_errors[0] != bad_frames[1])
      fail($sformatf("host 0 reported %0d length errors, %0d were posted", done_length_errors[0],
                     bad_frames[1]));
    for (int queue = 0; queue < 2; queue++) begin
      registers::expect_read(queue_reg(0, queue, P_Q_FRAMES), 32'(good_frames[queue]),
                             $sformatf("host 0 Q_FRAMES[%0d]", queue));
      registers::expect_read(queue_reg(0, queue, P_Q_ERRORS), 32'(bad_frames[queue]),
                             $sformatf("host 0 Q_ERRORS[%0d]", queue));
    end
    registers::expect_read(queue_reg(0, QUEUES - 1, P_Q_PROD), 32'(ring_producer[0][QUEUES - 1]),
                           "host 0 Q_PROD of the last queue");
    registers::expect_read(queue_reg(0, 1, P_Q_CONS), 32'(ring_consumer[0][1]), "host 0 Q_CONS[1]");
    for (int host = 1; host < HOSTS; host++)
      bench::check_queue_counters(host);
    registers::expect_read(host_reg(2, P_DB_ERRORS), 32'(doorbell_errors_expected[2]),
                           "host 2 DB_ERRORS");
    registers::expect_read(host_reg(3, P_CPL_ERRORS), 32'd1, "host 3 CPL_ERRORS");
    registers::expect_read(host_reg(0, P_DB_ERRORS), 32'd0, "host 0 DB_ERRORS");
    bench::check_tx_counters();
  endtask

  // ==========================================================================
  // rx_errors: receive rules, counters, buffer-full drops and the drain
  // ==========================================================================

  task automatic test_rx_errors();
    bit [31:0] data;
    int        pauses_before;
    bring_up(1, 4, 1'b1);

    // One fault of each kind between good frames
    void'(plan_rx(RX_GOOD, 64, host_station(0), 12'h0, 1'b0));
    void'(plan_rx(RX_FCS, draw(STREAM_TEST, 64, 1518), host_station(1), 12'h0, 1'b0));
    void'(plan_rx(RX_GOOD, 2052, host_station(1), 12'h0, 1'b0));
    void'(plan_rx(RX_RUNT, draw(STREAM_TEST, 20, 63), host_station(2), 12'h0, 1'b0));
    void'(plan_rx(RX_OVERSIZE, draw(STREAM_TEST, 2053, 2300), host_station(3), 12'h0, 1'b0));
    void'(plan_rx(RX_PCS, draw(STREAM_TEST, 64, 700), host_station(0), 12'h0, 1'b0));
    void'(plan_rx(RX_CONTROL, 64, host_station(1), 12'h0, 1'b0));
    void'(plan_rx(RX_GOOD, 100, OTHER_STATION, 12'h0, 1'b0));
    void'(plan_rx(RX_GOOD, 90, host_station(2), 12'd102, 1'b1));
    void'(plan_rx(RX_ORPHAN, 32, host_station(2), 12'h0, 1'b0));
    void'(plan_rx(RX_CUT, 200, host_station(3), 12'h0, 1'b0));
    void'(plan_rx(RX_GOOD, 65, BROADCAST, 12'h0, 1'b0));
    void'(plan_rx(RX_GOOD, 300, host_station(3), 12'd5, 1'b1));
    void'(plan_rx(RX_GOOD, 77, GROUP_STATION, 12'h0, 1'b0));
    void'(plan_rx(RX_RUNT, 63, host_station(0), 12'h0, 1'b0));
    void'(plan_rx(RX_GOOD, 68, host_station(0), 12'h0, 1'b0));
    void'(plan_rx(RX_PCS, 200, host_station(1), 12'h0, 1'b0));
    rx_plan[$].error_beat = 0;
    void'(plan_rx(RX_PCS, 200, host_station(2), 12'h0, 1'b0));
    rx_plan[$].error_beat = 6;
    void'(plan_rx(RX_PCS, 24, host_station(3), 12'h0, 1'b0));
    rx_plan[$].error_beat = 0;
    void'(plan_rx(RX_GOOD, 64, host_station(1), 12'h0, 1'b0));

    // Beats with an error outside a frame and at the start of one, each
    // followed at once by a good frame
    void'(plan_rx(RX_ORPHAN, 32, host_station(2), 12'h0, 1'b0));
    rx_plan[$].error_beat = 0;
    void'(plan_rx(RX_GOOD, 97, host_station(2), 12'h0, 1'b0));
    void'(plan_rx(RX_CUT, 150, host_station(0), 12'h0, 1'b0));
    void'(plan_rx(RX_PCS, 90, host_station(0), 12'h0, 1'b0));
    rx_plan[$].error_beat = 0;
    void'(plan_rx(RX_GOOD, 129, host_station(0), 12'h0, 1'b0));
    void'(plan_rx(RX_PCS, 130, host_station(3), 12'h0, 1'b0));
    rx_plan[$].error_beat = 4;
    void'(plan_rx(RX_GOOD, 65, host_station(3), 12'h0, 1'b0));
    bench::wait_idle(8000, "receive faults");

    // Misses go to the default mask once it is set
    bench::set_default_mask(4'b0010);
    void'(plan_rx(RX_GOOD, 81, OTHER_STATION, 12'h0, 1'b0));
    void'(plan_rx(RX_GOOD, 66, host_station(1), 12'd9, 1'b1));
    bench::wait_idle(4000, "default mask");
    bench::check_rx_counters();
    bench::set_default_mask(4'b0000);

    // Removed bad frames leave no beats behind
    rx_stalled[2] = 1'b1;
    for (int frame = 0; frame < 4; frame++)
      void'(plan_rx(RX_FCS, 1518, host_station(2), 12'h0, 1'b0));
    bench::wait_idle(4000, "discards");
    registers::expect_read(R_RXBUF_BEATS + 16'd8, 32'h0, "RXBUF_BEATS[2] after bad frames");

    // Buffer full: the stalled host gets more than it can hold
    rx_drops_allowed[2] = 1'b1;
    pauses_before = tx_pause_frames;
    for (int frame = 0; frame < 330; frame++) begin
      while (rx_plan.size() >= 2)
        bench::cycles(1);
      void'(plan_rx(frame % 60 == 7 ? RX_FCS : RX_GOOD, frame % 70 == 3 ? 1000 : 64,
                    host_station(2), 12'h0, 1'b0));
      if (frame % 60 == 7)
        void'(plan_rx(RX_GOOD, 64, host_station(0), 12'h0, 1'b0));

      // A broadcast that finds host 2 full still reaches the others
      if (frame % 50 == 40)
        void'(plan_rx(RX_GOOD, 96, BROADCAST, 12'h0, 1'b0));
    end
    bench::cycles(60);
    registers::read(R_PAUSE_STATE, data);
    if (data[3:0] != 4'b0100)
      fail($sformatf("PAUSE_STATE %01h with host 2 full, expected 4", data[3:0]));
    if (tx_pause_frames == pauses_before || pause_xoff[$] != 8'h04)
      fail("no XOFF pause frame for the full host");
    registers::read(R_RX_FULL_DROPS + 16'd8, data);
    if (data == 0)
      fail("the stalled host dropped no frame");
    rx_stalled[2] = 1'b0;
    bench::drain_drops(2, 200, 8000);
    bench::wait_idle(4000, "buffer-full drain");
    if (pause_xoff[$] != 8'h00)
      fail($sformatf("last pause frame after the drain has classes %02h in XOFF", pause_xoff[$]));
    $display("rx_errors host 2 dropped %0d frames, pause frames %0d", rx_dropped[2],
             tx_pause_frames);
    registers::expect_read(R_PAUSE_STATE, 32'h0, "PAUSE_STATE after the drain");
    bench::check_rx_counters();
    bench::check_host_counters(2);
    bench::check_tx_counters();
  endtask

  // ==========================================================================
  // registers: reset values, access rules, errors and table writes
  // ==========================================================================

  task automatic write_read(input bit [15:0] address, input bit [31:0] value, input bit [31:0] mask,
                            input string what);
    registers::write(address, value);
    registers::expect_read(address, value & mask, what);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit        error;
    longint    start;
    int        last;
    start_up();
    last = QUEUES - 1;

    // Reset values
    registers::expect_read(R_ID, 32'h4D48_4645, "ID");
    registers::expect_read(R_ID | 16'h0003, 32'h4D48_4645, "ID with address bits 1:0 set");
    registers::expect_read(R_MAC_ADDR_LO, 32'h0, "MAC_ADDR_LO");
    registers::expect_read(R_MAC_ADDR_HI, 32'h0, "MAC_ADDR_HI");
    registers::expect_read(R_PAUSE_QUANTA, 32'hFFFF, "PAUSE_QUANTA");
    registers::expect_read(R_REFRESH_CYCLES, 32'd65536, "REFRESH_CYCLES");
    registers::expect_read(R_HOST_PRIO, 32'h3210, "HOST_PRIO");
    registers::expect_read(R_XOFF_BEATS, 32'd96, "XOFF_BEATS");
    registers::expect_read(R_XON_BEATS, 32'd64, "XON_BEATS");
    registers::expect_read(R_XOFF_FRAMES, 32'd96, "XOFF_FRAMES");
    registers::expect_read(R_XON_FRAMES, 32'd64, "XON_FRAMES");
    registers::expect_read(R_DEFAULT_MASK, 32'h0, "DEFAULT_MASK");
    registers::expect_read(R_PAUSE_STATE, 32'h0, "PAUSE_STATE");
    registers::expect_read(R_CLS_CTRL, 32'h0, "CLS_CTRL");
    registers::expect_read(R_TX_FRAMES, 32'h0, "TX_FRAMES");
    registers::expect_read(R_RX_MAC_CONTROL, 32'h0, "RX_MAC_CONTROL");
    registers::expect_read(R_RX_FULL_DROPS + 16'd12, 32'h0, "RX_FULL_DROPS[3]");
    registers::expect_read(R_RXBUF_BEATS + 16'd4, 32'h0, "RXBUF_BEATS[1]");
    registers::expect_read(host_reg(0, P_HOST_ID), 32'h484F_5354, "host 0 HOST_ID");
    registers::expect_read(host_reg(3, P_HOST_ID), 32'h484F_5354, "host 3 HOST_ID");
    registers::expect_read(host_reg(1, P_DB_ERRORS), 32'h0, "DB_ERRORS");
    registers::expect_read(host_reg(1, P_CPL_ERRORS), 32'h0, "CPL_ERRORS");
    registers::expect_read(host_reg(1, P_RX_HOST_FRAMES), 32'h0, "RX_HOST_FRAMES");
    registers::expect_read(queue_reg(1, last, P_Q_BASE_LO), 32'h0, "Q_BASE_LO");
    registers::expect_read(queue_reg(1, last, P_Q_BASE_HI), 32'h0, "Q_BASE_HI");
    registers::expect_read(queue_reg(1, last, P_Q_CTRL), 32'h0000_0400, "Q_CTRL");
    registers::expect_read(queue_reg(1, last, P_Q_WEIGHT), 32'd2048, "Q_WEIGHT");
    registers::expect_read(queue_reg(1, last, P_Q_PROD), 32'h0, "Q_PROD");
    registers::expect_read(queue_reg(1, last, P_Q_CONS), 32'h0, "Q_CONS");
    registers::expect_read(queue_reg(1, last, P_Q_FRAMES), 32'h0, "Q_FRAMES");
    registers::expect_read(queue_reg(1, last, P_Q_ERRORS), 32'h0, "Q_ERRORS");

    // Writable fields; bits a register does not hold read as 0
    write_read(R_MAC_ADDR_LO, 32'hDEAD_BEEF, 32'hFFFF_FFFF, "MAC_ADDR_LO");
    write_read(R_MAC_ADDR_HI, 32'hFFFF_FFFF, 32'h0000_FFFF, "MAC_ADDR_HI");
    write_read(R_PAUSE_QUANTA, 32'hFFFF_1234, 32'h0000_FFFF, "PAUSE_QUANTA");
    write_read(R_REFRESH_CYCLES, 32'hFFFF_FFFF, 32'h00FF_FFFF, "REFRESH_CYCLES");
    write_read(R_HOST_PRIO, 32'hFFFF_FFFF, 32'h0000_7777, "HOST_PRIO");
    write_read(R_XOFF_BEATS, 32'hFFFF_FFFF, 32'h0000_03FF, "XOFF_BEATS");
    write_read(R_XON_BEATS, 32'hFFFF_FFFF, 32'h0000_03FF, "XON_BEATS");
    write_read(R_XOFF_FRAMES, 32'hFFFF_FFFF, 32'h0000_01FF, "XOFF_FRAMES");
    write_read(R_XON_FRAMES, 32'hFFFF_FFFF, 32'h0000_01FF, "XON_FRAMES");
    write_read(R_DEFAULT_MASK, 32'hFFFF_FFFF, 32'h0000_000F, "DEFAULT_MASK");
    write_read(R_CLS_DATA_LO, 32'h1234_5678, 32'hFFFF_FFFF, "CLS_DATA_LO");
    write_read(R_CLS_DATA_HI, 32'h9ABC_DEF0, 32'hFFFF_FFFF, "CLS_DATA_HI");
    write_read(R_CLS_CTRL, 32'h0001_00A5, 32'h0001_00FF, "CLS_CTRL");
    write_read(queue_reg(1, 2, P_Q_BASE_LO), 32'h1234_5679, 32'hFFFF_FFFF, "Q_BASE_LO");
    write_read(queue_reg(1, 2, P_Q_BASE_HI), 32'h89AB_CDEF, 32'hFFFF_FFFF, "Q_BASE_HI");
    write_read(queue_reg(1, 2, P_Q_WEIGHT), 32'hFFFF_0100, 32'h0000_FFFF, "Q_WEIGHT");
    write_read(queue_reg(1, 2, P_Q_CTRL), 32'hFFFF_F8FE, 32'h0000_0F00, "Q_CTRL");
    registers::write(R_REFRESH_CYCLES, 32'd65536);
    registers::write(R_HOST_PRIO, 32'h3210);
    registers::write(R_XOFF_BEATS, 32'd96);
    registers::write(R_XON_BEATS, 32'd64);
    registers::write(R_XOFF_FRAMES, 32'd96);
    registers::write(R_XON_FRAMES, 32'd64);
    registers::write(R_DEFAULT_MASK, 32'd0);

    // Read-only registers ignore writes without an error
    registers::access(1'b1, R_ID, 32'h0, data, error);
    if (error)
      fail("write to ID answered with an error");
    registers::expect_read(R_ID, 32'h4D48_4645, "ID after a write");
    registers::access(1'b1, host_reg(1, P_HOST_ID), 32'h0, data, error);
    if (error)
      fail("write to HOST_ID answered with an error");
    registers::expect_read(host_reg(1, P_HOST_ID), 32'h484F_5354, "HOST_ID after a write");

    // An enabled queue ignores base writes, and its control keeps all but enable
    registers::write(queue_reg(1, 3, P_Q_BASE_LO), 32'h0000_1000);
    registers::write(queue_reg(1, 3, P_Q_CTRL), 32'h0000_0501);
    registers::write(queue_reg(1, 3, P_Q_BASE_LO), 32'h0000_2000);
    registers::write(queue_reg(1, 3, P_Q_CTRL), 32'h0000_0601);
    registers::expect_read(queue_reg(1, 3, P_Q_BASE_LO), 32'h0000_1000, "Q_BASE_LO of an enabled queue");
    registers::expect_read(queue_reg(1, 3, P_Q_CTRL), 32'h0000_0501, "Q_CTRL of an enabled queue");
    registers::write(queue_reg(1, 3, P_Q_CTRL), 32'h0000_0600);
    registers::expect_read(queue_reg(1, 3, P_Q_CTRL), 32'h0000_0500, "Q_CTRL after disabling");

    // Unmapped addresses
    registers::expect_error(1'b0, 16'h0030, "unmapped top address");
    registers::expect_error(1'b1, 16'h0FFC, "unmapped top address");
    registers::expect_error(1'b0, 16'h0150, "address past the top counters");
    registers::expect_error(1'b0, 16'h5000, "address past the partitions");
    registers::expect_error(1'b0, 16'hFFFC, "last address");
    for (int high = 9; high < 12; high++)
      registers::expect_error(high % 2 == 0, 16'(1 << high), "unmapped top address of one high bit");
    for (int host = 0; host < HOSTS; host++) begin
      registers::expect_error(1'b0, host_reg(host, 12'h010), "unmapped partition address");
      registers::expect_error(1'b0, host_reg(host, 12'h080), "unmapped partition address");
      registers::expect_error(host % 2 == 1, queue_reg(host, QUEUES, 12'(4 * host)), "queue past TX_QUEUES");

      // Each high address bit alone that lies past the last queue's registers
      for (int high = 9; high < 12; high++)
        if ((1 << high) >= 'h100 + 32 * QUEUES)
          registers::expect_error((host + high) % 2 == 0, host_reg(host, 12'(1 << high)),
                                  "unmapped partition address of one high bit");
    end

    // A host in reset with its clock stopped answers with an error at once
    off_edge();
    rst_host_n[2] = 1'b0;
    bench::cycles(20);
    host_clock_running[2] = 1'b0;
    bench::cycles(10);
    start = core_cycle;
    registers::expect_error(1'b0, host_reg(2, P_HOST_ID), "host 2 in reset");
    $display("registers access to a host in reset answered in %0d core cycles", core_cycle - start);
    registers::expect_read(host_reg(0, P_HOST_ID), 32'h484F_5354, "host 0 while host 2 is in reset");
    registers::expect_read(R_ID, 32'h4D48_4645, "ID while host 2 is in reset");

    // A host whose clock stops without a reset times out, later ones go on
    host_clock_running[3] = 1'b0;
    bench::cycles(10);
    start = core_cycle;
    registers::expect_error(1'b0, host_reg(3, P_HOST_ID), "host 3 with its clock stopped");
    $display("registers access to a stopped host answered in %0d core cycles", core_cycle - start);
    registers::expect_error(1'b0, host_reg(3, P_DB_ERRORS), "host 3 with its clock stopped, busy");
    registers::expect_read(host_reg(1, P_HOST_ID), 32'h484F_5354, "host 1 while host 3 is stopped");
    host_clock_running[3] = 1'b1;
    host_clock_running[2] = 1'b1;
    bench::cycles(40);
    off_edge();
    rst_host_n[2] = 1'b1;
    bench::wait_host_registers(2);
    bench::wait_host_registers(3);
    registers::expect_read(queue_reg(2, 0, P_Q_WEIGHT), 32'd2048, "host 2 after its reset");

    test_table_writes();
  endtask

  // Table writes against lookups of the same entry
  task automatic test_table_writes();
    bit [59:0] key;
    bit [63:0] entry;
    int        way;
    int        index;
    bench::configure_top(1'b0);
    key = class_key(host_station(1), 12'h0);
    way = table_way0[hash0(key)][59:0] == key ? 0 : 1;
    index = way == 0 ? int'(hash0(key)) : int'(hash1(key));
    entry = way == 0 ? table_way0[index] : table_way1[index];

    // Read back through the read strobe
    registers::write(R_CLS_DATA_LO, 32'h0);
    registers::write(R_CLS_DATA_HI, 32'h0);
    registers::write(R_CLS_CTRL, {1'b0, 1'b1, 13'h0, way[0], 8'h0, 8'(index)});
    registers::expect_read(R_CLS_DATA_LO, entry[31:0], "CLS_DATA_LO read back");
    registers::expect_read(R_CLS_DATA_HI, entry[63:32], "CLS_DATA_HI read back");

    // Frames to host 1's station while its entry moves to host 3 and back
    for (int round = 0; round < 4; round++) begin
      for (int frame = 0; frame < 4; frame++) begin
        while (rx_plan.size() >= 1)
          bench::cycles(1);
        void'(plan_rx(RX_GOOD, 64, host_station(1), 12'h0, 1'b0));
      end
      fork
        bench::table_write(way, index, {round % 2 == 0 ? 4'b1000 : 4'b0010, 12'h0,
                                        host_station(1)});
        begin
          // Frames that overlap the write may go to either host
          bench::cycles(1);
          while (reg_requests.size() > 0 || u_regs.in_flight || reg_answers.size() > 0) begin
            rx_frame_t frame;
            while (rx_plan.size() >= 1)
              bench::cycles(1);
            frame.serial = rx_serial++;
            frame.wire_length = 64;
            frame.destination = host_station(1);
            frame.vlan = 12'h0;
            frame.vlan_tagged = 1'b0;
            frame.kind = RX_GOOD;
            frame.error_beat = 1;
            frame.mask = 4'b1010;
            frame.optional = 1'b1;
            expect_rx_frames++;
            rx_expected[1].push_back(frame);
            rx_expected[3].push_back(frame);
            rx_plan.push_back(frame);
          end
        end
      join
    end
    bench::wait_idle(4000, "table writes");
    registers::expect_read(R_RX_FRAMES, 32'(expect_rx_frames), "RX_FRAMES after the table writes");
  endtask

  // ==========================================================================
  // pause: one frame for four hosts, latency, refresh, XON and collisions
  // ==========================================================================

  localparam int PAUSE_BOUND  = 21;
  localparam int FOLLOW_BOUND = 94;

  longint pause_latency_idle;

  // Broadcast frames of two stored beats each
  task automatic send_broadcast(input int count);
    for (int frame = 0; frame < count; frame++) begin
      while (rx_plan.size() >= 1)
        bench::cycles(1);
      void'(plan_rx(RX_GOOD, 64, BROADCAST, 12'h0, 1'b0));
    end
    while (rx_plan.size() > 0 || rx_generator_busy)
      bench::cycles(1);
  endtask

  task automatic wait_pause(input int count_before, input int limit, output longint cycle);
    int waited;
    waited = 0;
    while (tx_pause_frames == count_before && waited < limit) begin
      bench::cycles(1);
      waited++;
    end
    cycle = tx_pause_frames > count_before ? pause_cycle[count_before] : -1;
  endtask

  task automatic test_pause();
    bit [31:0] data;
    int        level;
    int        pauses_before;
    longint    crossing_beat;
    longint    pause_at;
    longint    refresh_at [$];
    bring_up(1, 6, 1'b0);
    bench::set_station(48'h02_4D_48_46_45_01);
    registers::write(R_XOFF_BEATS, 32'd511);
    registers::write(R_XOFF_FRAMES, 32'd511);
    registers::write(R_XON_FRAMES, 32'd510);
    // Three beats through every receive FIFO, so its pointers are odd
    void'(plan_rx(RX_GOOD, 100, BROADCAST, 12'h0, 1'b0));
    bench::wait_rx_idle(2000, "odd beats");
    for (int host = 0; host < HOSTS; host++)
      rx_stalled[host] = 1'b1;

    // Fill the receive FIFOs so that every further beat stays in the buffer
    send_broadcast(40);
    bench::cycles(100);
    registers::read(R_RXBUF_BEATS, data);
    level = int'(data);
    for (int host = 1; host < HOSTS; host++)
      registers::expect_read(R_RXBUF_BEATS + 16'(4 * host), 32'(level),
                             "beat count of a host stalled like host 0");
    $display("pause buffers hold %0d beats after 40 broadcast frames", level);

    // All four hosts cross in one cycle
    registers::write(R_XON_BEATS, 32'(level));
    registers::write(R_XOFF_BEATS, 32'(level + 4));
    send_broadcast(1);
    bench::cycles(40);
    if (tx_pause_frames != 0)
      fail($sformatf("%0d pause frames below the threshold", tx_pause_frames));
    pauses_before = tx_pause_frames;
    send_broadcast(1);
    crossing_beat = u_pcs_rx.last_beat_cycle;
    wait_pause(pauses_before, 200, pause_at);
    bench::cycles(40);
    if (pause_at < 0)
      fail("no pause frame after all four hosts crossed XOFF");
    else begin
      pause_latency_idle = pause_at - crossing_beat;
      $display("pause first beat %0d cycles after the crossing frame's last receive beat, bound %0d",
               pause_latency_idle, PAUSE_BOUND);
      if (pause_latency_idle > PAUSE_BOUND)
        fail($sformatf("pause first beat %0d cycles after the crossing beat, bound %0d",
                       pause_latency_idle, PAUSE_BOUND));
      if (tx_pause_frames != pauses_before + 1)
        fail($sformatf("%0d pause frames for one crossing of four hosts",
                       tx_pause_frames - pauses_before));
      if (pause_xoff[pauses_before] != priority_xoff(4'hF))
        fail($sformatf("pause frame has classes %02h in XOFF, expected %02h",
                       pause_xoff[pauses_before], priority_xoff(4'hF)));
    end
    registers::expect_read(R_PAUSE_STATE, 32'hF, "PAUSE_STATE after the crossing");

    // Refresh on an idle line, exactly REFRESH_CYCLES apart
    pauses_before = tx_pause_frames;
    registers::write(R_REFRESH_CYCLES, 32'd200);
    bench::cycles(700);
    bench::set_host_priority({3'd5, 3'd5, 3'd1, 3'd0});
    bench::cycles(300);
    registers::write(R_REFRESH_CYCLES, 32'd65536);
    for (int entry = pauses_before; entry < tx_pause_frames; entry++)
      refresh_at.push_back(pause_cycle[entry]);
    if (refresh_at.size() < 3)
      fail($sformatf("%0d refresh pause frames in 1000 cycles at a 200-cycle refresh",
                     refresh_at.size()));
    for (int entry = 2; entry < refresh_at.size(); entry++)
      if (refresh_at[entry] - refresh_at[entry - 1] != 200)
        fail($sformatf("refresh pause frames %0d cycles apart, REFRESH_CYCLES 200",
                       refresh_at[entry] - refresh_at[entry - 1]));
    for (int entry = pauses_before; entry < tx_pause_frames; entry++)
      if (pause_xoff[entry] != pause_enable[entry])
        fail($sformatf("refresh pause frame has classes %02h in XOFF of %02h in use",
                       pause_xoff[entry], pause_enable[entry]));

    // Two hosts on one priority share its class
    if (pause_enable[$] != 8'b0010_0011)
      fail($sformatf("pause frame enables classes %02h with priorities 0, 1, 5, 5", pause_enable[$]));
    bench::set_host_priority({3'd3, 3'd2, 3'd1, 3'd0});

    // Crossings against frames pulled just before them
    test_pause_collisions(level + 4);

    // XON after the drain
    pauses_before = tx_pause_frames;
    registers::write(R_XON_BEATS, 32'd64);
    registers::write(R_XOFF_BEATS, 32'd96);
    for (int host = 0; host < HOSTS; host++)
      rx_stalled[host] = 1'b0;
    bench::wait_idle(6000, "pause drain");
    if (tx_pause_frames == pauses_before || pause_xoff[$] != 8'h00)
      fail("no XON pause frame after the drain");
    registers::expect_read(R_PAUSE_STATE, 32'h0, "PAUSE_STATE after the drain");
    bench::check_host_counters(0);
    bench::check_tx_counters();
  endtask

  // The state toggles by threshold writes and by single frames, each time
  // with a 2048-byte frame from host 1 released at a different offset.
  task automatic test_pause_collisions(input int start_level);
    int     level;
    int     pauses_before;
    int     sent_before;
    longint crossing_beat;
    longint pause_at;
    longint frame_at;
    longint bell;
    int     transmit_delay;
    int     delay;
    int     late;
    int     steps;
    level = start_level;
    steps = 8;
    cpl_latency_min[1] = 30;
    cpl_latency_max[1] = 30;

    // Doorbell to first transmit beat of a long frame on an idle line
    sent_before = tx_sent_frames;
    bell = core_cycle;
    post_frame(1, qn(1, 0), next_frame_address(1, 2048), 2048);
    ring_doorbell(1, qn(1, 0));
    while (tx_sent_frames == sent_before && core_cycle < bell + 2000)
      bench::cycles(1);
    transmit_delay = int'(u_pcs_tx.last_data_first_cycle - bell);
    $display("pause collision sweep: doorbell to first transmit beat %0d cycles", transmit_delay);

    late = 0;
    for (int step = 0; step < steps; step++) begin
      // Back to XON at the current level
      registers::write(R_XON_BEATS, 32'(level));
      registers::write(R_XOFF_BEATS, 32'(level + 2));
      bench::cycles(30);

      // A long frame from host 1 and a crossing frame offset against it
      pauses_before = tx_pause_frames;
      sent_before = tx_sent_frames;
      bell = core_cycle;
      post_frame(1, qn(1, 0), next_frame_address(1, 2048), 2048);
      ring_doorbell(1, qn(1, 0));
      delay = transmit_delay - int'(pause_latency_idle) - 7 + step;
      if (delay > 0)
        bench::cycles(delay);
      void'(plan_rx(RX_GOOD, 64, BROADCAST, 12'h0, 1'b0));
      while (rx_plan.size() > 0 || rx_generator_busy)
        bench::cycles(1);
      crossing_beat = u_pcs_rx.last_beat_cycle;
      level += 2;
      while ((tx_pause_frames == pauses_before || tx_sent_frames == sent_before)
             && core_cycle < crossing_beat + 400)
        bench::cycles(1);
      if (tx_pause_frames == pauses_before || tx_sent_frames == sent_before) begin
        fail($sformatf("collision step %0d: pause frame or long frame missing", step));
        continue;
      end
      pause_at = pause_cycle[pauses_before];
      frame_at = u_pcs_tx.last_data_first_cycle;
      if (frame_at < pause_at) begin
        // The frame had the merge point first: the pause follows its line time
        late++;
        if (frame_at >= crossing_beat + pause_latency_idle)
          fail($sformatf("collision step %0d: a frame that started %0d cycles after the crossing delayed the pause",
                         step, frame_at - crossing_beat));
        if (pause_at > frame_at + FOLLOW_BOUND + 1)
          fail($sformatf("collision step %0d: pause %0d cycles after a frame in flight", step,
                         pause_at - frame_at));
      end
      else if (pause_at > crossing_beat + pause_latency_idle + 1)
        fail($sformatf("collision step %0d: pause %0d cycles after the crossing, %0d on an idle line",
                       step, pause_at - crossing_beat, pause_latency_idle));
      $display("pause collision step %0d: frame at %0d, pause at %0d cycles from the crossing beat",
               step, frame_at - crossing_beat, pause_at - crossing_beat);
      bench::cycles(110);
    end
    if (late == 0 || late == steps)
      fail($sformatf("collision sweep did not straddle the crossing (%0d of %0d behind a frame)",
                     late, steps));
  endtask

  // ==========================================================================
  // headroom: a stalled host and a partner that stops late
  // ==========================================================================

  task automatic test_headroom();
    int     wires [2] = '{64, 69};
    int     pauses_before;
    longint pause_at;
    longint stop_at;
    bring_up(1, 8, 1'b0);

    // Maximum frames leave all the time, so one is in flight at the crossing
    tx_stop = 1'b0;
    fork
      bench::tx_stream(0, qn(0, 0), 100000, 2048, 2048, 3);
    join_none
    bench::cycles(300);

    for (int phase = 0; phase < 2; phase++) begin
      rx_stalled[1] = 1'b1;
      pauses_before = tx_pause_frames;
      rx_stop = 1'b0;
      fork
        bench::rx_stream(100000, wires[phase], wires[phase], 4'b0010, 1'b0);
      join_none
      wait_pause(pauses_before, 3000, pause_at);
      if (pause_at < 0)
        fail("no pause frame for the stalled host");

      // The partner gets the pause after the pause frame's own line time, the
      // cable and both PCS, and then finishes a maximum frame.
      stop_at = pause_at + (84 * 9 + 199) / 200 + longint'((100.0 + 200.0) / core_period)
                + (2072 * 9 + 199) / 200;
      while (core_cycle < stop_at)
        bench::cycles(1);
      rx_stop = 1'b1;
      while (rx_generator_busy)
        bench::cycles(1);
      $display("headroom %0d-byte frames: pause %0d cycles into the stream, partner stopped %0d cycles after it",
               wires[phase], pause_at, stop_at - pause_at);
      bench::cycles(100);
      registers::expect_read(R_RX_FULL_DROPS + 16'd4, 32'h0, "RX_FULL_DROPS[1] within the headroom");
      rx_stalled[1] = 1'b0;
      bench::wait_rx_idle(4000, "headroom drain");
    end
    tx_stop = 1'b1;
    bench::wait_idle(6000, "headroom transmit drain");
    bench::check_host_counters(1);
  endtask

  // ==========================================================================
  // stale_cpl: a host reset with reads outstanding
  // ==========================================================================

  task automatic test_stale_cpl();
    int requests_before;
    bring_up(2, 7, 1'b0);
    tx_stop = 1'b0;
    for (int host = 0; host < HOSTS; host++)
      if (host != 1) begin
        automatic int stream_host = host;
        fork
          // More descriptors posted than a queue's share of the cache
          bench::tx_stream(stream_host, qn(stream_host, 0), 90, 14, 200, 80);
        join_none
      end
    rx_stop = 1'b0;
    fork
      bench::rx_stream(100000, 64, 300, 4'b1111, 1'b0);
    join_none

    // Slow completions, so that reads wait in the controller across the reset
    for (int round = 0; round < 2; round++) begin
      cpl_latency_min[1] = 150;
      cpl_latency_max[1] = 250;
      for (int queue = 0; queue < 2; queue++)
        for (int frame = 0; frame < 6; frame++) begin
          post_frame(1, qn(1, queue), next_frame_address(1, 200), 200 + frame);
          ring_doorbell(1, qn(1, queue));
        end
      requests_before = host_requests[1];
      while (host_requests[1] < requests_before + 5)
        bench::cycles(2);
      bench::cycles(round * 37);
      for (int waited = 0; waited < 3000 && reads_waiting(1) < 2; waited++)
        bench::cycles(1);
      $display("stale_cpl round %0d reset with %0d reads in the controller", round,
               reads_waiting(1));
      if (reads_waiting(1) < 2)
        fail($sformatf("stale_cpl round %0d: only %0d reads outstanding at the reset", round,
                       reads_waiting(1)));
      host_reset(1, RESET_NS);
      cpl_latency_min[1] = 20;
      cpl_latency_max[1] = 60;

      // A doorbell in the first cycle after the reset, to a queue now disabled
      doorbell_queue[1].push_back({4'(qn(1, 0)), 16'd1});
      doorbell_errors_expected[1] = 1;
      bench::wait_host_registers(1);
      host_recover(1);
      bench::configure_host(1, 2, 6);
      for (int frame = 0; frame < 8; frame++) begin
        post_frame(1, qn(1, frame % 2), next_frame_address(1, 100), 60 + 7 * frame);
        ring_doorbell(1, qn(1, frame % 2));
      end
      bench::wait_tx_idle(8000, "stale_cpl new frames");
      registers::expect_read(host_reg(1, P_DB_ERRORS), 32'(doorbell_errors_expected[1]),
                             "host 1 DB_ERRORS");
    end
    tx_stop = 1'b1;
    rx_stop = 1'b1;
    bench::wait_idle(8000, "stale_cpl drain");
    for (int host = 0; host < HOSTS; host++)
      bench::check_queue_counters(host);
  endtask

  // ==========================================================================
  // queues: a queue waiting behind a long turn, done reports held back, and
  // a queue disabled while its fetch waits for the request port
  // ==========================================================================

  localparam int LONG_FRAMES     = 10;
  localparam int WAITING_FRAMES  = 8;
  localparam int DROPPED_FRAMES  = 12;

  // Every host gives each role to its own queue, so that each queue number
  // takes each role once. The waiting queue follows the long one, so that
  // it gets the next turn.
  function automatic int long_queue(input int host);
    return host % QUEUES;
  endfunction

  function automatic int waiting_queue(input int host);
    return (host + 1) % QUEUES;
  endfunction

  function automatic int disabled_queue(input int host);
    return (host + 2) % QUEUES;
  endfunction

  function automatic int blocking_queue(input int host);
    return (host + 3) % QUEUES;
  endfunction

  // A disabled queue whose descriptors were never started reports none of
  // them, and its indices restart at 0
  task automatic disable_unstarted(input int host, input int queue);
    registers::write(queue_reg(host, queue, P_Q_CTRL), 32'h0000_0600);
    ring_enabled[host][queue] = 1'b0;
    ring_producer[host][queue] = 16'd0;
    ring_consumer[host][queue] = 16'd0;
    ring_fetched[host][queue] = 16'd0;
    done_pending[host][queue].delete();
    tx_posted[host][queue].delete();
  endtask

  task automatic expect_indices_cleared(input int host, input int queue, input string what);
    registers::expect_read(queue_reg(host, queue, P_Q_PROD), 32'h0,
                           $sformatf("host %0d Q_PROD of a queue disabled %s", host, what));
    registers::expect_read(queue_reg(host, queue, P_Q_CONS), 32'h0,
                           $sformatf("host %0d Q_CONS of a queue disabled %s", host, what));
  endtask

  // Descriptors of a queue that fills to exactly eight while another queue
  // holds the turn must still get the next turn. More than eight frames
  // committed ahead of their done reports must all be reported, and a queue
  // disabled with its descriptors fetched but not started drops them.
  task automatic test_queue_turns();
    int requests_before [HOSTS];
    int waited;
    int length;
    for (int host = 0; host < HOSTS; host++) begin
      bench::queue_setup(host, long_queue(host), 6, 65535);
      bench::queue_setup(host, waiting_queue(host), 6, 2048);
      bench::queue_setup(host, disabled_queue(host), 6, 2048);
      done_ready_percent[host] = 0;
      requests_before[host] = host_requests[host];
      for (int frame = 0; frame < LONG_FRAMES; frame++)
        post_frame(host, long_queue(host), next_frame_address(host, 2048), 2048);
      ring_doorbell(host, long_queue(host));
    end

    // The other two queues ring once the long turn is reading frames, and
    // their fetches arrive while the turn goes on. The waiting queue's one
    // fetch brings eight, every other one with a bad length, so that its
    // done reports change status at each step and every queue counts errors.
    for (int host = 0; host < HOSTS; host++) begin
      waited = 0;
      while (host_requests[host] < requests_before[host] + 4 && waited < 2000) begin
        bench::cycles(2);
        waited += 2;
      end
      // The length is drawn ahead of the address, because the order in which
      // a call's arguments are evaluated is the simulator's choice
      for (int frame = 0; frame < WAITING_FRAMES; frame++)
        if (frame % 2 == 0)
          post_frame(host, waiting_queue(host), next_frame_address(host, 64),
                     frame % 4 == 0 ? 9 : 3000);
        else begin
          length = draw(STREAM_TEST, 60, 200);
          post_frame(host, waiting_queue(host), next_frame_address(host, 200), length);
        end
      ring_doorbell(host, waiting_queue(host));
      for (int frame = 0; frame < DROPPED_FRAMES; frame++)
        post_frame(host, disabled_queue(host), next_frame_address(host, 100), 100);
      ring_doorbell(host, disabled_queue(host));
    end

    // The third queue is disabled once all its descriptors are read
    for (int host = 0; host < HOSTS; host++) begin
      waited = 0;
      while (ring_fetched[host][disabled_queue(host)] != 16'(DROPPED_FRAMES) && waited < 2000) begin
        bench::cycles(2);
        waited += 2;
      end
    end
    for (int host = 0; host < HOSTS; host++)
      disable_unstarted(host, disabled_queue(host));

    // Every frame leaves while no done report is taken
    waited = 0;
    while (waited < 12000) begin
      int left;
      left = 0;
      for (int host = 0; host < HOSTS; host++)
        left += tx_outstanding(host, long_queue(host)) + tx_outstanding(host, waiting_queue(host));
      if (left == 0)
        break;
      bench::cycles(10);
      waited += 10;
    end
    for (int host = 0; host < HOSTS; host++) begin
      if (tx_outstanding(host, waiting_queue(host)) > 0)
        fail($sformatf("host %0d queue %0d sent %0d of its %0d frames after a long turn of queue %0d",
                       host, waiting_queue(host),
                       WAITING_FRAMES / 2 - tx_outstanding(host, waiting_queue(host)), WAITING_FRAMES / 2,
                       long_queue(host)));
      if (tx_outstanding(host, long_queue(host)) > 0)
        fail($sformatf("host %0d queue %0d has %0d frames unsent with its done reports held",
                       host, long_queue(host), tx_outstanding(host, long_queue(host))));

      // The test holds only if the long turn outlasted the other fetches
      for (int sent = 0; sent < tx_sent_order[host].size(); sent++)
        if (int'(tx_sent_order[host][sent][27:16]) != long_queue(host)) begin
          if (sent < LONG_FRAMES)
            fail($sformatf("host %0d queue %0d sent a frame before the long turn of queue %0d ended",
                           host, int'(tx_sent_order[host][sent][27:16]), long_queue(host)));
          break;
        end
      $display("queues host %0d sent %0d frames with its done reports held", host,
               tx_sent_order[host].size());
    end

    // Reports move on a busy port, so that a staged report waits beside the
    // next one of another queue
    for (int host = 0; host < HOSTS; host++)
      done_ready_percent[host] = 50;
    bench::wait_idle(6000, "queue turns");
    for (int host = 0; host < HOSTS; host++) begin
      done_ready_percent[host] = 100;
      expect_indices_cleared(host, disabled_queue(host), "with descriptors fetched");
    end
  endtask

  // A fetch offered for a queue that is disabled while the request port is
  // full is dropped: the queue reads no descriptor after its disable
  task automatic test_disable_waiting_fetch();
    int requests_before [HOSTS];
    for (int host = 0; host < HOSTS; host++) begin
      requests_before[host] = host_requests[host];
      bench::queue_setup(host, blocking_queue(host), 6, 2048);
      bench::queue_setup(host, disabled_queue(host), 6, 2048);
      req_ready_percent[host] = 0;
    end

    // Three descriptor reads fill the output slice and the engine's request
    // register, so the next fetch waits as an offer
    for (int read = 0; read < 3; read++) begin
      for (int host = 0; host < HOSTS; host++) begin
        post_frame(host, blocking_queue(host), next_frame_address(host, 100), 60 + read);
        ring_doorbell(host, blocking_queue(host));
      end
      bench::cycles(40);
    end
    for (int host = 0; host < HOSTS; host++) begin
      for (int frame = 0; frame < 4; frame++)
        post_frame(host, disabled_queue(host), next_frame_address(host, 100), 100);
      ring_doorbell(host, disabled_queue(host));
    end
    bench::cycles(60);
    for (int host = 0; host < HOSTS; host++)
      if (reads_waiting(host) != 0 || host_requests[host] != requests_before[host])
        fail($sformatf("host %0d took read requests while its request port was held", host));

    // Disable, then open the port: only the three blocking reads may follow
    for (int host = 0; host < HOSTS; host++)
      disable_unstarted(host, disabled_queue(host));
    for (int host = 0; host < HOSTS; host++)
      req_ready_percent[host] = 100;
    bench::wait_idle(4000, "disabled queue");
    for (int host = 0; host < HOSTS; host++)
      expect_indices_cleared(host, disabled_queue(host), "with a fetch waiting");
  endtask

  // Frame reads and a descriptor read wait together behind a held request
  // port, which then opens: the two kinds take turns, so at most one frame
  // read passes the descriptor read after the three requests held in the
  // port and the engine
  task automatic test_fetch_turns();
    int requests_before [HOSTS];
    int opened          [HOSTS];
    int waited;
    int held;
    int frames_before;
    for (int host = 0; host < HOSTS; host++) begin
      requests_before[host] = host_requests[host];
      for (int frame = 0; frame < 8; frame++)
        post_frame(host, blocking_queue(host), next_frame_address(host, 100), 60 + frame);
      ring_doorbell(host, blocking_queue(host));
    end

    // Hold the port once the first descriptor read is taken, so that the
    // frame reads wait once its completion is in
    waited = 0;
    held = 0;
    while (held < HOSTS && waited < 2000) begin
      held = 0;
      for (int host = 0; host < HOSTS; host++) begin
        if (host_requests[host] > requests_before[host])
          req_ready_percent[host] = 0;
        if (req_ready_percent[host] == 0)
          held++;
      end
      bench::cycles(1);
      waited++;
    end
    bench::cycles(200);

    for (int host = 0; host < HOSTS; host++) begin
      for (int frame = 0; frame < 8; frame++)
        post_frame(host, blocking_queue(host), next_frame_address(host, 100), 70 + frame);
      ring_doorbell(host, blocking_queue(host));
    end
    bench::cycles(200);

    for (int host = 0; host < HOSTS; host++) begin
      if (host_requests[host] != requests_before[host] + 1)
        fail($sformatf("host %0d took %0d read requests while its request port was held", host,
                       host_requests[host] - requests_before[host]));
      opened[host] = request_descriptor[host].size();
      req_ready_percent[host] = 100;
    end
    bench::wait_idle(4000, "fetch turns");

    for (int host = 0; host < HOSTS; host++) begin
      frames_before = 0;
      for (int index = opened[host]; index < request_descriptor[host].size(); index++) begin
        if (request_descriptor[host][index])
          break;
        frames_before++;
      end
      $display("queues host %0d frame reads ahead of the waiting descriptor read %0d", host, frames_before);
      if (frames_before > 4)
        fail($sformatf("host %0d issued %0d frame reads in a row while a descriptor read waited", host,
                       frames_before - 3));
    end
  endtask

  // Frames of 43 words, so that two fill the transmit store to one word
  // short of a third. Each host waits for the other three between its
  // frames, so a frame read one word early would overwrite the next frame
  // before it leaves.
  task automatic test_full_store();
    tx_stop = 1'b0;
    for (int host = 0; host < HOSTS; host++) begin
      automatic int stream_host = host;
      fork
        bench::tx_stream(stream_host, long_queue(stream_host), 6, 1376, 1376, 4);
      join_none
    end
    bench::cycles(100);
    bench::wait_tx_idle(8000, "full store");
  endtask

  // Short frames of mixed lengths from every host, far ahead of the line,
  // so that later frames commit while earlier ones wait to be reported
  task automatic test_length_backlog();
    tx_stop = 1'b0;
    for (int host = 0; host < HOSTS; host++) begin
      automatic int stream_host = host;
      fork
        bench::tx_stream(stream_host, long_queue(stream_host), 130, 14, 100, 60);
      join_none
    end
    bench::cycles(100);
    bench::wait_tx_idle(8000, "length backlog");
  endtask

  task automatic test_queues();
    bring_up(0, 6, 1'b0);
    test_queue_turns();
    test_disable_waiting_fetch();
    test_fetch_turns();
    test_full_store();
    test_length_backlog();
    for (int host = 0; host < HOSTS; host++)
      bench::check_queue_counters(host);
    bench::check_tx_counters();
  endtask

  // ==========================================================================
  // reset_each: each domain's first reset alone from the random start, then
  // each reset alone in mid-traffic
  // ==========================================================================

  task automatic restart_host_traffic(input int host);
    bench::wait_host_registers(host);
    host_recover(host);
    bench::configure_host(host, 1, 6);
    fork
      bench::tx_stream(host, qn(host, 0), 100000, 14, 1000, 6);
    join_none
  endtask

  task automatic test_reset_each();
    bit [31:0] data;
    bit        error;
    longint    mgmt_release;
    int        sent_before;
    start_late(1'b1, 1'b1, 4'b1010);
    configure_all(1, 6, 1'b1);
    bench::set_station(48'h02_4D_48_46_45_01);
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    start_tx_all(100000, 14, 1000, 6);
    fork
      bench::rx_stream(100000, 64, 1000, 4'hF, 1'b1);
    join_none
    bench::cycles(500);

    // Core reset, then an access in the first management cycle after it
    core_reset(RESET_NS);
    registers::access(1'b0, R_ID, 32'h0, data, error);
    if (!error && data != 32'h4D48_4645)
      fail($sformatf("first read after the core reset gives %08h", data));
    $display("reset_each first access after the core reset: error %0d data %08h", error, data);
    core_recover();
    bench::wait_core_registers();
    bench::configure_top(1'b1);
    sent_before = tx_sent_frames;
    bench::cycles(500);
    if (tx_sent_frames == sent_before)
      fail("no frame sent after the core reset");

    // Each host alone, with a doorbell offered in the first cycle after it
    for (int host = 0; host < HOSTS; host++) begin
      host_reset(host, RESET_NS);
      doorbell_queue[host].push_back({4'(qn(host, 0)), 16'd1});
      doorbell_errors_expected[host] = 1;
      restart_host_traffic(host);
      bench::cycles(400);
      registers::expect_read(host_reg(host, P_DB_ERRORS), 32'(doorbell_errors_expected[host]),
                             $sformatf("host %0d DB_ERRORS after its reset", host));
    end

    // Management reset with an access in flight, then one offered at once
    registers::write(R_PAUSE_QUANTA, 32'h0000_4321);
    pause_quanta = 16'h4321;
    fork
      registers::access(1'b0, host_reg(2, P_HOST_ID), 32'h0, data, error);
      begin
        // The driver sets in_flight at the edge that takes the request, so
        // the wait is on the flag itself and not on that edge
        wait (u_regs.in_flight);
        #(1.0);
        off_edge();
        rst_mgmt_n = 1'b0;
        #(RESET_NS);
        registers::offer(1'b0, R_PAUSE_QUANTA, 32'h0);
        off_edge();
        rst_mgmt_n = 1'b1;
        mgmt_release = u_regs.mgmt_cycle;
      end
    join
    if (!reg_last_aborted)
      fail("the access cut by the management reset was acknowledged");
    registers::collect(data, error);
    if (error || data != 32'h4321)
      fail($sformatf("PAUSE_QUANTA reads %08h error %0d after the management reset", data, error));
    $display("reset_each access offered at the management reset's end taken %0d cycles after it",
             u_regs.taken_cycle - mgmt_release);
    if (u_regs.taken_cycle - mgmt_release > 20)
      fail($sformatf("register request taken %0d cycles after the management reset ended",
                     u_regs.taken_cycle - mgmt_release));

    tx_stop = 1'b1;
    rx_stop = 1'b1;
    bench::wait_idle(10000, "reset_each drain");
    bench::check_tx_counters();
  endtask

  // ==========================================================================
  // reset_all: resets together from the random start and in mid-traffic,
  // and each at its minimum length swept over the cycles of a crossing
  // ==========================================================================

  // The cycle in which a done report of the host arrives, so a frame has
  // just been committed to its transmit FIFO
  task automatic wait_done(input int host);
    int reports;
    reports = done_reports[host];
    while (done_reports[host] == reports)
      bench::cycles(1);
  endtask

  task automatic test_reset_all();
    start_minimum();
    configure_all(1, 6, 1'b0);
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    start_tx_all(100000, 14, 600, 6);
    fork
      bench::rx_stream(100000, 64, 600, 4'hF, 1'b0);
    join_none
    bench::cycles(600);

    // Every reset at once
    fork
      core_reset(RESET_NS);
      host_reset(0, RESET_NS);
      host_reset(1, RESET_NS);
      host_reset(2, RESET_NS);
      host_reset(3, RESET_NS);
      begin
        off_edge();
        rst_mgmt_n = 1'b0;
        #(RESET_NS);
        off_edge();
        rst_mgmt_n = 1'b1;
      end
    join
    reg_requests.delete();
    reg_answers.delete();
    core_recover();
    bench::wait_core_registers();
    bench::configure_top(1'b0);
    for (int host = 0; host < HOSTS; host++)
      restart_host_traffic(host);
    bench::cycles(500);

    // Host 2 at its minimum length, stepped in 0.7 ns through the cycles in
    // which a frame's commit crosses from the host clock to the core clock
    for (int step = 0; step < 6; step++) begin
      wait_done(2);
      #(real'(step) * 0.7);
      host_reset(2, RESET_NS);
      restart_host_traffic(2);
      bench::cycles(150);
    end

    // The core at its minimum length, stepped the same way after a commit of host 1
    for (int step = 0; step < 3; step++) begin
      wait_done(1);
      #(real'(step) * 1.1);
      core_reset(RESET_NS);
      core_recover();
      bench::wait_core_registers();
      bench::configure_top(1'b0);
      bench::cycles(150);
    end

    tx_stop = 1'b1;
    rx_stop = 1'b1;
    bench::wait_idle(10000, "reset_all drain");
  endtask

  // Runs of the partition's functional ECOs, built only into the benches
  // that take the patched RTL (make eco-reset-bench, eco-reset-stopped-host)
`ifdef MHFE_ECO_RUNS
  `include "tb/test_stopped_host.svh"

  `include "tb/test_reset_order.svh"
`endif

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload", "registers": queue_offset = 0;
      "sizes":                 queue_offset = 1;
      "backpressure":          queue_offset = 2;
      "descriptors":           queue_offset = 3;
      "rx_errors", "headroom": queue_offset = 4;
      "pause":                 queue_offset = 5;
      "stale_cpl":             queue_offset = 6;
      "reset_each":            queue_offset = 7;
`ifdef MHFE_ECO_RUNS
      "reset_order":           queue_offset = 2;
      "reset_core_alone":      queue_offset = 5;
      "reset_core_access":     queue_offset = 6;
      "stopped_host":          queue_offset = 1;
`endif
      default:                 queue_offset = 3;
    endcase
    case (name)
      "workload":     test_workload();
      "sizes":        test_sizes();
      "backpressure": test_backpressure();
      "descriptors":  test_descriptors();
      "rx_errors":    test_rx_errors();
      "registers":    test_registers();
      "pause":        test_pause();
      "headroom":     test_headroom();
      "stale_cpl":    test_stale_cpl();
      "reset_each":   test_reset_each();
      "reset_all":    test_reset_all();
      "queues":       test_queues();
`ifdef MHFE_ECO_RUNS
      "reset_order":       test_reset_order();
      "reset_core_alone":  test_reset_core_alone();
      "reset_core_access": test_reset_core_access();
      "stopped_host": test_stopped_host();
`endif
      default:        fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    real period;
    int  limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8889;
    verbose = $test$plusargs("verbose");
    seed_streams(seed);
    crc_init();
    check_vectors();
    host_settings_default();
    bench::top_settings_default();
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_core_n = 1'b1;
    rst_host_n = 4'hF;
    rst_mgmt_n = 1'b1;
    window_start = 0;
    window_end = 0;
    core_period = period;
    $display("run %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    run_test(test_name);
    finish_run();
  end

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 400;
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
