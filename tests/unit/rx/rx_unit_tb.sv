// ============================================================================
// rx_unit_tb.sv  Unit bench of the receive path and the registers
// ============================================================================

module rx_unit_tb;

  import mhfe_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int unsigned CORE_HALF = 444;
  localparam int unsigned MGMT_HALF = 2000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic core_reset_n;
  logic mgmt_reset_n;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MGMT_HALF) mgmt_clk = ~mgmt_clk;

  reset_sync u_core_reset (
    .clock         (core_clk),
    .async_reset_n (rst_core_n),
    .test_mode     (1'b0),
    .reset_n       (core_reset_n)
  );

  reset_sync u_mgmt_reset (
    .clock         (mgmt_clk),
    .async_reset_n (rst_mgmt_n),
    .test_mode     (1'b0),
    .reset_n       (mgmt_reset_n)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================
  logic                  pcs_rx_valid = 1'b0;
  logic                  pcs_rx_first = 1'b0;
  logic                  pcs_rx_last  = 1'b0;
  logic                  pcs_rx_error = 1'b0;
  logic [DATA_BITS-1:0]  pcs_rx_data  = '0;
  logic [5:0]            pcs_rx_bytes = '0;

  logic                  lookup_valid;
  logic [47:0]           lookup_destination;
  logic [15:0]           lookup_type;
  logic [11:0]           lookup_vlan;
  logic                  rx_beat_valid;
  logic                  rx_beat_first;
  logic                  rx_beat_last;
  logic [5:0]            rx_beat_bytes;
  logic [DATA_BITS-1:0]  rx_beat_data;
  logic                  rx_end_valid;
  logic                  rx_end_good;
  logic [HOSTS-1:0]      rx_beat_mask;
  logic [31:0]           stat_rx_frames;
  logic [31:0]           stat_rx_fcs_errors;
  logic [31:0]           stat_rx_runts;
  logic [31:0]           stat_rx_oversize;
  logic [31:0]           stat_rx_pcs_errors;
  logic [31:0]           stat_rx_mac_control;
  logic [31:0]           stat_rx_class_miss;

  mac_rx u_mac_rx (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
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

  logic                  cls_req_valid;
  logic                  cls_req_write;
  logic                  cls_req_way;
  logic [7:0]            cls_req_index;
  logic [63:0]           cls_req_data;
  logic                  cls_ack_valid;
  logic [63:0]           cls_ack_data;
  logic [47:0]           cfg_mac_addr;
  logic [15:0]           cfg_pause_quanta;
  logic [23:0]           cfg_refresh_cycles;
  logic [11:0]           cfg_host_prio;
  logic [9:0]            cfg_xoff_beats;
  logic [9:0]            cfg_xon_beats;
  logic [8:0]            cfg_xoff_frames;
  logic [8:0]            cfg_xon_frames;
  logic [HOSTS-1:0]      cfg_default_mask;

  classifier u_classifier (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (1'b0),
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

  logic [HOSTS-1:0]                rx_frame_valid;
  logic                            stage_valid;
  logic                            stage_first;
  logic                            stage_last;
  logic [5:0]                      stage_bytes;
  logic [DATA_BITS-1:0]            stage_data;
  logic                            stage_end_valid;
  logic                            stage_end_good;
  logic [HOSTS-1:0][DATA_BITS-1:0] rx_frame_data;
  logic [HOSTS-1:0]                rx_frame_first;
  logic [HOSTS-1:0]                rx_frame_last;
  logic [HOSTS-1:0][5:0]           rx_frame_bytes;
  logic [HOSTS-1:0]                rx_frame_flush_ack;
  logic [HOSTS-1:0][2:0]           rx_credit_count;
  logic [HOSTS-1:0]                rx_credit_flush;
  logic [HOSTS-1:0]                rxbuf_write;
  logic [HOSTS-1:0]                rxbuf_read;
  logic [HOSTS-1:0]                rxbuf_discard;
  logic [HOSTS-1:0][9:0]           rxbuf_discard_beats;
  logic [HOSTS-1:0]                rxbuf_commit;
  logic [HOSTS-1:0]                rxbuf_release;
  logic [HOSTS-1:0][31:0]          stat_rx_full_drops;
  logic [HOSTS-1:0]                stall = '0;
  logic [HOSTS-1:0]                flush_request = '0;
  int unsigned                     drain_percent [HOSTS] = '{100, 100, 100, 100};

  // The first transport stage of the top; the mask joins after it
  always_ff @(posedge core_clk) begin
    stage_valid     <= rx_beat_valid;
    stage_first     <= rx_beat_first;
    stage_last      <= rx_beat_last;
    stage_bytes     <= rx_beat_bytes;
    stage_data      <= rx_beat_data;
    stage_end_valid <= rx_end_valid;
    stage_end_good  <= rx_end_good;
  end

  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    rx_buffer u_buffer (
      .core_clk            (core_clk),
      .core_reset_n        (core_reset_n),
      .scan_en             (1'b0),
      .beat_valid          (stage_valid),
      .beat_first          (stage_first),
      .beat_last           (stage_last),
      .beat_bytes          (stage_bytes),
      .beat_data           (stage_data),
      .beat_select         (rx_beat_mask[host]),
      .end_valid           (stage_end_valid),
      .end_good            (stage_end_good),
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

    rx_host_model #(.HOST(host)) u_model (
      .core_clk           (core_clk),
      .core_reset_n       (core_reset_n),
      .rx_frame_valid     (rx_frame_valid[host]),
      .rx_frame_data      (rx_frame_data[host]),
      .rx_frame_first     (rx_frame_first[host]),
      .rx_frame_last      (rx_frame_last[host]),
      .rx_frame_bytes     (rx_frame_bytes[host]),
      .rx_frame_flush_ack (rx_frame_flush_ack[host]),
      .rx_credit_count    (rx_credit_count[host]),
      .rx_credit_flush    (rx_credit_flush[host]),
      .stall              (stall[host]),
      .flush_request      (flush_request[host]),
      .drain_percent      (drain_percent[host])
    );
  end

  // ==========================================================================
  // Registers and partition responders
  // ==========================================================================
  logic                   cfg_req_valid = 1'b0;
  logic                   cfg_req_ready;
  logic                   cfg_req_write = 1'b0;
  logic [15:0]            cfg_req_addr  = '0;
  logic [31:0]            cfg_req_wdata = '0;
  logic                   cfg_ack_valid;
  logic [31:0]            cfg_ack_rdata;
  logic                   cfg_ack_error;
  logic [HOSTS-1:0]       reg_req_valid;
  logic                   reg_req_write;
  logic [11:0]            reg_req_addr;
  logic [31:0]            reg_req_wdata;
  logic [HOSTS-1:0]       reg_ack_valid = '0;
  logic [HOSTS-1:0][31:0] reg_ack_rdata = '0;
  logic [HOSTS-1:0]       reg_ack_error = '0;
  logic [HOSTS-1:0]       pause_xoff    = 4'b1010;
  logic [HOSTS-1:0][9:0]  rxbuf_beats   = '{10'd3, 10'd2, 10'd1, 10'd0};
  int unsigned            reply_delay   = 5;

  cfg_regs u_cfg_regs (
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset_n         (mgmt_reset_n),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (1'b0),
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
    .stat_tx_frames       (32'h7000_0001),
    .stat_tx_pause_frames (32'h7000_0002),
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

  // A partition answers after reply_delay cycles; address 0xFFC is unmapped
  for (genvar host = 0; host < HOSTS; host++) begin : g_responder
    int unsigned countdown = 0;
    logic [11:0] address;
    logic        writing;

    always @(posedge core_clk) begin
      reg_ack_valid[host] <= 1'b0;
      if (reg_req_valid[host]) begin
        if (countdown != 0) begin
          $error("partition %0d: second request before the acknowledge", host);
        end
        countdown = reply_delay;
        address   = reg_req_addr;
        writing   = reg_req_write;
      end else if (countdown != 0) begin
        countdown--;
        if (countdown == 0) begin
          reg_ack_valid[host] <= 1'b1;
          reg_ack_error[host] <= address == 12'hFFC;
          reg_ack_rdata[host] <= writing ? 32'hDEAD_0000 : {8'hA0 + 8'(host), 12'd0, address};
        end
      end
    end
  end

  // ==========================================================================
  // Checks that run throughout
  // ==========================================================================
  int unsigned errors;
  int unsigned acks_seen;
  int unsigned requests_taken;
  int          beats_held  [HOSTS];
  int          frames_held [HOSTS];

  // One acknowledge for each request taken
  always @(posedge mgmt_clk) begin
    if (mgmt_reset_n) begin
      if (cfg_req_valid && cfg_req_ready) begin
        requests_taken++;
        if ($test$plusargs("trace")) begin
          $display("%t taken %h", $time, cfg_req_addr);
        end
      end
      if (cfg_ack_valid) begin
        acks_seen++;
        if ($test$plusargs("trace")) begin
          $display("%t acknowledge %h %b", $time, cfg_ack_rdata, cfg_ack_error);
        end
      end
    end
  end

  // Occupancy from the buffer's events
  always @(posedge core_clk) begin
    for (int host = 0; host < HOSTS; host++) begin
      if (!core_reset_n) begin
        beats_held[host]  = 0;
        frames_held[host] = 0;
      end else begin
        beats_held[host]  += int'(rxbuf_write[host]) - int'(rxbuf_read[host])
                           - (rxbuf_discard[host] ? int'(rxbuf_discard_beats[host]) : 0);
        frames_held[host] += int'(rxbuf_commit[host]) - int'(rxbuf_release[host]);
        if (beats_held[host] < 0 || beats_held[host] > int'(RXBUF_BEATS)
            || frames_held[host] < 0 || frames_held[host] > int'(RXBUF_FRAMES)) begin
          $error("host %0d: occupancy %0d beats %0d frames", host, beats_held[host],
                 frames_held[host]);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int unsigned waited;
    @(negedge mgmt_clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr  = addr;
    cfg_req_wdata = wdata;
    while (!cfg_req_ready) begin
      @(negedge mgmt_clk);
    end
    @(negedge mgmt_clk);
    cfg_req_valid = 1'b0;
    waited = 1;
    while (!cfg_ack_valid) begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > 32) begin
        $error("no acknowledge for %s of %h", write ? "write" : "read", addr);
        errors++;
        rdata = 'x;
        error = 1'bx;
        return;
      end
    end
    rdata = cfg_ack_rdata;
    error = cfg_ack_error;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata,
                                input logic error_expected = 1'b0);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, wdata, rdata, error);
    if (error !== error_expected || rdata !== 32'd0) begin
      $error("write of %h: error %b data %h, expected error %b", addr, error, rdata,
             error_expected);
      errors++;
    end
  endtask

  task automatic check_register(input logic [15:0] addr, input logic [31:0] expected,
                                input logic error_expected = 1'b0);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, addr, 32'd0, rdata, error);
    if (error !== error_expected || rdata !== (error_expected ? 32'd0 : expected)) begin
      $error("read of %h: %h error %b, expected %h error %b", addr, rdata, error, expected,
             error_expected);
      errors++;
    end
  endtask

  task automatic write_table(input logic way, input logic [7:0] index, input logic [63:0] entry);
    write_register(16'h0044, entry[31:0]);
    write_register(16'h0048, entry[63:32]);
    write_register(16'h0040, {1'b1, 14'd0, way, 8'd0, index});
  endtask

  // ==========================================================================
  // PCS source and frames built here
  // ==========================================================================
  function automatic logic [31:0] crc32(input byte unsigned data [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[index]) begin
      crc = crc ^ 32'(data[index]);
      for (int step = 0; step < 8; step++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  task automatic send_beat(input logic first, input logic last, input logic error,
                           input logic [5:0] bytes, input logic [DATA_BITS-1:0] data);
    @(negedge core_clk);
    pcs_rx_valid = 1'b1;
    pcs_rx_first = first;
    pcs_rx_last  = last;
    pcs_rx_error = error;
    pcs_rx_bytes = bytes;
    pcs_rx_data  = data;
    @(negedge core_clk);
    pcs_rx_valid = 1'b0;
  endtask

  task automatic idle_cycles(input int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  // A broadcast frame with its number in bytes 14 and 15, sent with its FCS
  // and expected at every host in expect_mask
  task automatic send_frame(input int unsigned number, input int unsigned wire_length,
                            input logic [HOSTS-1:0] expect_mask);
    byte unsigned         frame [$];
    logic [31:0]          fcs;
    logic [DATA_BITS-1:0] data;
    int unsigned          beats;
    int unsigned          delivered;
    for (int index = 0; index < int'(wire_length) - 4; index++) begin
      if (index < 6) begin
        frame.push_back(8'hFF);
      end else if (index == 14) begin
        frame.push_back(8'(number >> 8));
      end else if (index == 15) begin
        frame.push_back(8'(number));
      end else begin
        frame.push_back(8'(index * 7 + number));
      end
    end
    fcs = crc32(frame);
    delivered = frame.size();
    for (int index = 0; index < 4; index++) begin
      frame.push_back(fcs[8*index +: 8]);
    end

    // Expected beats without the FCS
    beats = (delivered + 31) / 32;
    for (int beat = 0; beat < int'(beats); beat++) begin
      int unsigned count;
      data  = '0;
      count = (beat == int'(beats) - 1) ? delivered - 32 * beat : 32;
      for (int lane = 0; lane < int'(count); lane++) begin
        data[8*lane +: 8] = frame[32*beat + lane];
      end
      for (int host = 0; host < HOSTS; host++) begin
        if (expect_mask[host]) begin
          case (host)
            0: g_host[0].u_model.expect_beat(beat == 0, beat == int'(beats) - 1, 6'(count), data);
            1: g_host[1].u_model.expect_beat(beat == 0, beat == int'(beats) - 1, 6'(count), data);
            2: g_host[2].u_model.expect_beat(beat == 0, beat == int'(beats) - 1, 6'(count), data);
            default: g_host[3].u_model.expect_beat(beat == 0, beat == int'(beats) - 1, 6'(count), data);
          endcase
        end
      end
    end

    // Wire beats, with garbage past the valid bytes of the last
    beats = (frame.size() + 31) / 32;
    for (int beat = 0; beat < int'(beats); beat++) begin
      int unsigned count;
      data  = {8{$urandom()}};
      count = (beat == int'(beats) - 1) ? frame.size() - 32 * beat : 32;
      for (int lane = 0; lane < int'(count); lane++) begin
        data[8*lane +: 8] = frame[32*beat + lane];
      end
      send_beat(beat == 0, beat == int'(beats) - 1, 1'b0, 6'(count), data);
    end
  endtask

  function automatic int unsigned expected_left();
    return g_host[0].u_model.expected_beats() + g_host[1].u_model.expected_beats()
         + g_host[2].u_model.expected_beats() + g_host[3].u_model.expected_beats();
  endfunction

  task automatic drain(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (expected_left() != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected_left() != 0) begin
      $error("%0d beats never delivered", expected_left());
      errors++;
    end
    idle_cycles(50);
  endtask

  task automatic check_empty();
    for (int host = 0; host < HOSTS; host++) begin
      if (beats_held[host] != 0 || frames_held[host] != 0) begin
        $error("host %0d: %0d beats and %0d frames left", host, beats_held[host],
               frames_held[host]);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Frames from the reference model's vectors
  typedef struct packed {
    logic                 valid;
    logic                 first;
    logic                 last;
    logic                 error;
    logic [5:0]           bytes;
    logic [DATA_BITS-1:0] data;
  } pcs_beat_t;

  task automatic run_vectors(input string path);
    int                   file;
    string                line;
    int                   way;
    int                   index;
    logic [63:0]          entry;
    int                   valid;
    int                   first;
    int                   last;
    int                   error;
    int                   bytes;
    logic [DATA_BITS-1:0] data;
    int                   host;
    logic [31:0]          value;
    logic [31:0]          default_mask;
    logic [31:0]          counts [7];
    int                   counted;
    logic [72:0]          writes [$];
    pcs_beat_t            beats [$];
    int                   expects;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      errors++;
      return;
    end
    counted      = 0;
    expects      = 0;
    default_mask = 'x;
    while ($fgets(line, file) != 0) begin
      case (line[0])
        "T": begin
          if ($sscanf(line, "T %d %h %h", way, index, entry) != 3) begin
            $error("bad line %s", line);
            errors++;
          end
          writes.push_back({way[0], 8'(index), entry});
        end
        "D": begin
          void'($sscanf(line, "D %h", default_mask));
        end
        "B": begin
          if ($sscanf(line, "B %d %d %d %d %h %h", valid, first, last, error, bytes, data) != 6) begin
            $error("bad line %s", line);
            errors++;
          end
          beats.push_back('{valid: valid[0], first: first[0], last: last[0], error: error[0],
                            bytes: 6'(bytes), data: data});
        end
        "E": begin
          if ($sscanf(line, "E %d %d %d %h %h", host, first, last, bytes, data) != 5) begin
            $error("bad line %s", line);
            errors++;
          end
          case (host)
            0: g_host[0].u_model.expect_beat(first[0], last[0], 6'(bytes), data);
            1: g_host[1].u_model.expect_beat(first[0], last[0], 6'(bytes), data);
            2: g_host[2].u_model.expect_beat(first[0], last[0], 6'(bytes), data);
            default: g_host[3].u_model.expect_beat(first[0], last[0], 6'(bytes), data);
          endcase
          expects++;
        end
        "C": begin
          void'($sscanf(line, "C %d %h", index, value));
          counts[index] = value;
          counted++;
        end
        default: ;
      endcase
    end
    $fclose(file);
    if (writes.size() < 512 || beats.size() == 0 || expects == 0 || counted != 7
        || $isunknown(default_mask)) begin
      $error("%s is incomplete", path);
      errors++;
      return;
    end
    $display("vectors: %0d table writes, %0d PCS cycles, %0d delivered beats",
             writes.size(), beats.size(), expects);

    foreach (writes[item]) begin
      write_table(writes[item][72], writes[item][71:64], writes[item][63:0]);
    end
    write_register(16'h0028, default_mask);

    foreach (beats[item]) begin
      @(negedge core_clk);
      {pcs_rx_valid, pcs_rx_first, pcs_rx_last, pcs_rx_error, pcs_rx_bytes, pcs_rx_data} = beats[item];
    end
    @(negedge core_clk);
    pcs_rx_valid = 1'b0;

    drain(200000);
    check_register(16'h0108, counts[0]);
    check_register(16'h010C, counts[1]);
    check_register(16'h0110, counts[2]);
    check_register(16'h0114, counts[3]);
    check_register(16'h0118, counts[4]);
    check_register(16'h011C, counts[5]);
    check_register(16'h0120, counts[6]);
    for (int drop = 0; drop < HOSTS; drop++) begin
      check_register(16'h0130 + 16'(4 * drop), 32'd0);
    end
    check_empty();
  endtask

  // Host 1 stops taking beats until its buffer overflows
  task automatic run_stall();
    int unsigned accepted;
    int unsigned kept;
    logic [HOSTS-1:0] mask;
    stall[1] = 1'b1;
    kept     = 0;
    accepted = 0;
    for (int number = 0; number < 100; number++) begin
      // 416 bytes after the strip, 13 beats; the partition takes 64 beats
      // on its credits and the buffer 512 more
      mask = 4'b1101;
      if (kept + 13 <= 512 + 64) begin
        mask[1] = 1'b1;
        kept += 13;
        accepted++;
      end
      send_frame(number, 420, mask);
      idle_cycles(1);
    end
    idle_cycles(200);
    stall[1] = 1'b0;
    drain(50000);
    check_register(16'h0130, 32'd0);
    check_register(16'h0134, 32'(100 - accepted));
    check_register(16'h0138, 32'd0);
    check_register(16'h013C, 32'd0);
    check_register(16'h0108, 32'd100);
    check_empty();
    $display("stall: host 1 kept %0d of 100 frames", accepted);
  endtask

  // Host 2 flushes its receive FIFO again and again during traffic
  task automatic run_flush();
    int unsigned lost;
    int unsigned good;
    fork
      begin
        for (int number = 0; number < 150; number++) begin
          send_frame(number, 64 + $urandom_range(300), 4'b1111);
          idle_cycles($urandom_range(3));
        end
      end
      begin
        repeat (12) begin
          idle_cycles(200 + $urandom_range(200));
          flush_request[2] = 1'b1;
          idle_cycles(1 + $urandom_range(30));
          flush_request[2] = 1'b0;
        end
      end
    join
    drain(50000);
    lost = g_host[2].u_model.frames_lost;
    good = g_host[2].u_model.frames_good;
    if (lost == 0 || lost + good != 150 || g_host[0].u_model.frames_good != 150) begin
      $error("flush: host 2 got %0d frames and lost %0d, host 0 got %0d", good, lost,
             g_host[0].u_model.frames_good);
      errors++;
    end
    check_empty();
    $display("flush: host 2 got %0d frames and lost %0d to flushes", good, lost);
  endtask

  // Register map, errors, the partition bus and resets in mid-access
  task automatic run_registers();
    logic [31:0] rdata;
    logic        error;
    int unsigned waited;

    // Reset values
    check_register(16'h0000, 32'h4D48_4645);
    check_register(16'h0004, 32'd0);
    check_register(16'h0008, 32'd0);
    check_register(16'h000C, 32'h0000_FFFF);
    check_register(16'h0010, 32'h0001_0000);
    check_register(16'h0014, 32'h0000_3210);
    check_register(16'h0018, 32'd96);
    check_register(16'h001C, 32'd64);
    check_register(16'h0020, 32'd96);
    check_register(16'h0024, 32'd64);
    check_register(16'h0028, 32'd0);
    check_register(16'h002C, 32'h0000_000A);
    check_register(16'h0040, 32'd0);
    check_register(16'h0044, 32'd0);
    check_register(16'h0048, 32'd0);
    check_register(16'h0100, 32'h7000_0001);
    check_register(16'h0104, 32'h7000_0002);
    check_register(16'h0140, 32'd0);
    check_register(16'h014C, 32'd3);

    // Writes, with the bits that a register does not hold
    write_register(16'h0004, 32'h0A0B_0C0D);
    write_register(16'h0008, 32'hFFFF_0102);
    write_register(16'h000C, 32'h1234_5678);
    write_register(16'h0010, 32'hFF00_0080);
    write_register(16'h0014, 32'hFFFF_FFFF);
    write_register(16'h0018, 32'hFFFF_FFFF);
    write_register(16'h0024, 32'hFFFF_FFFF);
    write_register(16'h0028, 32'hFFFF_FFF5);
    write_register(16'h0003, 32'h0000_0001);
    check_register(16'h0004, 32'h0A0B_0C0D);
    check_register(16'h0008, 32'h0000_0102);
    check_register(16'h000C, 32'h0000_5678);
    check_register(16'h0010, 32'h0000_0080);
    check_register(16'h0014, 32'h0000_7777);
    check_register(16'h0018, 32'h0000_03FF);
    check_register(16'h0024, 32'h0000_01FF);
    check_register(16'h0028, 32'h0000_0005);
    check_register(16'h0000, 32'h4D48_4645);
    if (cfg_mac_addr !== 48'h0102_0A0B_0C0D || cfg_host_prio !== 12'o7777
        || cfg_default_mask !== 4'h5 || cfg_refresh_cycles !== 24'h80) begin
      $error("configuration outputs %h %o %h %h", cfg_mac_addr, cfg_host_prio,
             cfg_default_mask, cfg_refresh_cycles);
      errors++;
    end

    // Read-only registers ignore writes, unmapped addresses fail
    write_register(16'h0000, 32'h0);
    write_register(16'h0100, 32'h0);
    check_register(16'h0000, 32'h4D48_4645);
    write_register(16'h0030, 32'h0, 1'b1);
    check_register(16'h0030, 32'h0, 1'b1);
    check_register(16'h0150, 32'h0, 1'b1);
    check_register(16'h0FFC, 32'h0, 1'b1);
    check_register(16'h5000, 32'h0, 1'b1);
    check_register(16'hFFFC, 32'h0, 1'b1);

    // Table write and read back through the strobes
    write_table(1'b1, 8'h5A, 64'h9123_4567_89AB_CDEF);
    write_table(1'b0, 8'h5A, 64'h1000_0000_0000_0001);
    write_register(16'h0044, 32'h0);
    write_register(16'h0048, 32'h0);
    write_register(16'h0040, 32'h4001_005A);
    check_register(16'h0044, 32'h89AB_CDEF);
    check_register(16'h0048, 32'h9123_4567);
    check_register(16'h0040, 32'h0001_005A);
    write_register(16'h0040, 32'h4000_005A);
    check_register(16'h0044, 32'h0000_0001);
    check_register(16'h0048, 32'h1000_0000);

    // Table accesses against a lookup in every cycle: a PCS that sends only
    // first beats still lets them through within the bound
    fork
      begin
        for (int beat = 0; beat < 400; beat++) begin
          @(negedge core_clk);
          pcs_rx_valid = 1'b1;
          pcs_rx_first = 1'b1;
          pcs_rx_last  = 1'b0;
          pcs_rx_error = 1'b0;
          pcs_rx_bytes = 6'd32;
          pcs_rx_data  = {$urandom(), $urandom(), $urandom(), $urandom(),
                          $urandom(), $urandom(), 16'h0800, 48'h00, 48'h0200_0000_0001 + 48'(beat)};
        end
        @(negedge core_clk);
        pcs_rx_valid = 1'b0;
      end
      begin
        idle_cycles(20);
        write_table(1'b0, 8'h33, 64'h2000_0000_0000_0033);
        write_register(16'h0040, 32'h4000_0033);
        check_register(16'h0044, 32'h0000_0033);
        check_register(16'h0048, 32'h2000_0000);
      end
    join
    idle_cycles(20);
    check_register(16'h0118, 32'd399);

    // Partitions
    for (int host = 0; host < HOSTS; host++) begin
      check_register(16'h1000 + 16'(4096 * host) + 16'h123 - 16'h3, {8'hA0 + 8'(host), 12'd0, 12'h120});
      write_register(16'h1000 + 16'(4096 * host) + 16'h010, 32'h5555_5555);
      check_register(16'h1FFC + 16'(4096 * host), 32'h0, 1'b1);
    end
    reply_delay = 64;
    check_register(16'h2040, {8'hA1, 12'd0, 12'h040});
    reply_delay = 5;

    // A management reset aborts a slow partition access
    reply_delay = 64;
    @(negedge mgmt_clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = 1'b0;
    cfg_req_addr  = 16'h3008;
    while (!cfg_req_ready) begin
      @(negedge mgmt_clk);
    end
    @(negedge mgmt_clk);
    cfg_req_valid = 1'b0;
    repeat (3) @(negedge mgmt_clk);
    rst_mgmt_n = 1'b0;
    repeat (8) @(negedge mgmt_clk);
    rst_mgmt_n = 1'b1;
    waited = 0;
    while (!cfg_req_ready) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (waited > 10) begin
      $error("ready rose %0d cycles after the management reset", waited);
      errors++;
    end
    reply_delay = 5;
    check_register(16'h0004, 32'h0A0B_0C0D);
    check_register(16'h4010, {8'hA3, 12'd0, 12'h010});
    repeat (2) @(negedge mgmt_clk);
    if (acks_seen + 1 != requests_taken) begin
      $error("%0d acknowledges for %0d requests after one abort", acks_seen, requests_taken);
      errors++;
    end

    // A core reset: accesses fail while it lasts, and the registers reset
    @(negedge core_clk);
    rst_core_n = 1'b0;
    idle_cycles(4);
    check_register(16'h0004, 32'h0, 1'b1);
    write_register(16'h0004, 32'h1, 1'b1);
    check_register(16'h2000, 32'h0, 1'b1);
    idle_cycles(36);
    rst_core_n = 1'b1;
    idle_cycles(4);
    check_register(16'h0004, 32'h0);
    check_register(16'h0000, 32'h4D48_4645);

    // A core reset in the middle of a partition access fails it
    reply_delay = 64;
    fork
      begin
        check_register(16'h1008, 32'h0, 1'b1);
      end
      begin
        idle_cycles(20);
        rst_core_n = 1'b0;
        idle_cycles(40);
        rst_core_n = 1'b1;
      end
    join
    reply_delay = 5;
    idle_cycles(10);
    check_register(16'h1008, {8'hA0, 12'd0, 12'h008});
    repeat (2) @(negedge mgmt_clk);
    if (acks_seen + 1 != requests_taken) begin
      $error("%0d acknowledges for %0d requests", acks_seen, requests_taken);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string test;
    string path;
    if (!$value$plusargs("test=%s", test)) begin
      test = "vectors";
    end
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/rx_unit.txt";
    end

    repeat (4) @(negedge mgmt_clk);
    rst_mgmt_n = 1'b1;
    rst_core_n = 1'b1;
    idle_cycles(40);

    case (test)
      "vectors":   run_vectors(path);
      "stall":     run_stall();
      "flush":     run_flush();
      "registers": run_registers();
      default: begin
        $error("unknown test %s", test);
        errors++;
      end
    endcase

    for (int host = 0; host < HOSTS; host++) begin
      errors += host == 0 ? g_host[0].u_model.errors
              : host == 1 ? g_host[1].u_model.errors
              : host == 2 ? g_host[2].u_model.errors
              :             g_host[3].u_model.errors;
    end
    $display("%s: frames delivered %0d %0d %0d %0d, %0d errors", test,
             g_host[0].u_model.frames_good, g_host[1].u_model.frames_good,
             g_host[2].u_model.frames_good, g_host[3].u_model.frames_good, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $error("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
