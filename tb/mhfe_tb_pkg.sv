// ============================================================================
// mhfe_tb_pkg.sv  Testbench frame functions, expectations and tallies
// ============================================================================

package mhfe_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int HOSTS          = 4;
  localparam int QUEUES         = mhfe_pkg::TX_QUEUES;
  localparam int BEAT           = 32;
  localparam int RING_MAX       = 256;
  localparam int GAIN           = 200;
  localparam int COST           = 9;
  localparam int BACKLOG_BOUND  = (32 + 52) * 9;
  localparam int LINE_OVERHEAD  = 20;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] R_ID              = 16'h0000;
  localparam bit [15:0] R_MAC_ADDR_LO     = 16'h0004;
  localparam bit [15:0] R_MAC_ADDR_HI     = 16'h0008;
  localparam bit [15:0] R_PAUSE_QUANTA    = 16'h000C;
  localparam bit [15:0] R_REFRESH_CYCLES  = 16'h0010;
  localparam bit [15:0] R_HOST_PRIO       = 16'h0014;
  localparam bit [15:0] R_XOFF_BEATS      = 16'h0018;
  localparam bit [15:0] R_XON_BEATS       = 16'h001C;
  localparam bit [15:0] R_XOFF_FRAMES     = 16'h0020;
  localparam bit [15:0] R_XON_FRAMES      = 16'h0024;
  localparam bit [15:0] R_DEFAULT_MASK    = 16'h0028;
  localparam bit [15:0] R_PAUSE_STATE     = 16'h002C;
  localparam bit [15:0] R_CLS_CTRL        = 16'h0040;
  localparam bit [15:0] R_CLS_DATA_LO     = 16'h0044;
  localparam bit [15:0] R_CLS_DATA_HI     = 16'h0048;
  localparam bit [15:0] R_TX_FRAMES       = 16'h0100;
  localparam bit [15:0] R_TX_PAUSE_FRAMES = 16'h0104;
  localparam bit [15:0] R_RX_FRAMES       = 16'h0108;
  localparam bit [15:0] R_RX_FCS_ERRORS   = 16'h010C;
  localparam bit [15:0] R_RX_RUNTS        = 16'h0110;
  localparam bit [15:0] R_RX_OVERSIZE     = 16'h0114;
  localparam bit [15:0] R_RX_PCS_ERRORS   = 16'h0118;
  localparam bit [15:0] R_RX_CLASS_MISS   = 16'h011C;
  localparam bit [15:0] R_RX_MAC_CONTROL  = 16'h0120;
  localparam bit [15:0] R_RX_FULL_DROPS   = 16'h0130;
  localparam bit [15:0] R_RXBUF_BEATS     = 16'h0140;

  localparam bit [11:0] P_HOST_ID         = 12'h000;
  localparam bit [11:0] P_DB_ERRORS       = 12'h004;
  localparam bit [11:0] P_CPL_ERRORS      = 12'h008;
  localparam bit [11:0] P_RX_HOST_FRAMES  = 12'h00C;
  localparam bit [11:0] P_Q_BASE_LO       = 12'h100;
  localparam bit [11:0] P_Q_BASE_HI       = 12'h104;
  localparam bit [11:0] P_Q_CTRL          = 12'h108;
  localparam bit [11:0] P_Q_WEIGHT        = 12'h10C;
  localparam bit [11:0] P_Q_PROD          = 12'h110;
  localparam bit [11:0] P_Q_CONS          = 12'h114;
  localparam bit [11:0] P_Q_FRAMES        = 12'h118;
  localparam bit [11:0] P_Q_ERRORS        = 12'h11C;

  function automatic bit [15:0] host_reg(int host, bit [11:0] offset);
    return 16'h1000 + 16'(host) * 16'h1000 + {4'h0, offset};
  endfunction

  function automatic bit [15:0] queue_reg(int host, int queue, bit [11:0] offset);
    return host_reg(host, offset + 12'(queue) * 12'h020);
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  int     errors;
  string  test_name;
  int     seed;
  real    core_period;
  longint core_cycle;
  bit     verbose;

  function automatic void fail(string message);
    errors++;
    $error("%0t %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0t %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // Every source of random stimulus draws from a stream of its own, seeded
  // from the run's seed and the stream's number. The simulator's own
  // generator is shared by the processes that wake on one edge, so what each
  // drew from it depended on the order in which the simulator ran them.
  localparam int STREAM_TEST       = 0;
  localparam int STREAM_PCS_RX     = 1;
  localparam int STREAM_RX_PLAN    = 2;
  localparam int STREAM_TX_FRAMES  = 4;
  localparam int STREAM_CONTROLLER = 8;
  localparam int STREAM_DRIVER     = 12;
  localparam int STREAM_SINK       = 16;
  localparam int STREAMS           = 20;

  bit [63:0] stream_state  [STREAMS];
  bit [63:0] stream_digest [STREAMS];
  longint    stream_draws  [STREAMS];

  // A 64-bit finalizer of the splitmix64 generator
  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_streams(int run_seed);
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_state[stream] = mix64({32'(run_seed), 32'(stream)});
      stream_digest[stream] = 64'(stream);
      stream_draws[stream] = 0;
    end
  endfunction

  // A value from low to high, both included. The stream's digest takes the
  // value and the core cycle of the draw.
  function automatic int draw(int stream, int low, int high);
    bit [63:0] value;
    stream_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    value = mix64(stream_state[stream]);
    value = 64'(low) + value % 64'(high - low + 1);
    stream_digest[stream] = mix64(stream_digest[stream] ^ value ^ (64'(core_cycle) << 32));
    stream_draws[stream]++;
    return int'(value);
  endfunction

  // Digest of every stream, folded in stream order
  function automatic bit [63:0] stimulus_digest(output longint total);
    bit [63:0] digest;
    digest = 64'h0;
    total = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      digest = mix64(digest ^ stream_digest[stream]);
      total += stream_draws[stream];
    end
    return digest;
  endfunction

  // ==========================================================================
  // Register accesses, served by the register port driver
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
  } access_t;

  typedef struct {
    bit [31:0] data;
    bit        error;
    int        cycles;
    bit        aborted;
  } answer_t;

  access_t reg_requests [$];
  answer_t reg_answers  [$];
  bit      reg_last_aborted;

  // Class methods keep one copy of the access code for every call
  class registers;

    static function automatic void offer(input bit write, input bit [15:0] address,
                                         input bit [31:0] data);
      access_t request;
      request.write = write;
      request.address = address;
      request.data = data;
      reg_requests.push_back(request);
    endfunction

    static task automatic collect(output bit [31:0] read_data, output bit error);
      answer_t answer;
      wait (reg_answers.size() > 0);
      answer = reg_answers.pop_front();
      read_data = answer.data;
      error = answer.error;
      reg_last_aborted = answer.aborted;
    endtask

    static task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit error);
      offer(write, address, data);
      collect(read_data, error);
    endtask

    static task automatic write(input bit [15:0] address, input bit [31:0] data);
      bit [31:0] read_data;
      bit        error;
      access(1'b1, address, data, read_data, error);
      if (error)
        fail($sformatf("register write %04h = %08h acknowledged with an error", address, data));
    endtask

    static task automatic read(input bit [15:0] address, output bit [31:0] data);
      bit error;
      access(1'b0, address, 32'h0, data, error);
      if (error)
        fail($sformatf("register read %04h acknowledged with an error", address));
    endtask

    static task automatic expect_read(input bit [15:0] address, input bit [31:0] expected,
                                      input string what);
      bit [31:0] data;
      read(address, data);
      if (data != expected)
        fail($sformatf("%s (%04h) reads %08h, expected %08h", what, address, data, expected));
    endtask

    static task automatic expect_error(input bit write, input bit [15:0] address, input string what);
      bit [31:0] data;
      bit        error;
      access(write, address, 32'hA5A5_5A5A, data, error);
      if (!error)
        fail($sformatf("%s (%04h) answered without an error", what, address));
      if (data != 0)
        fail($sformatf("%s (%04h) error answer carries data %08h", what, address, data));
    endtask

  endclass

  // ==========================================================================
  // Host model settings, per host
  // ==========================================================================

  int  req_ready_percent   [HOSTS];
  int  cpl_gap_percent     [HOSTS];
  int  cpl_latency_min     [HOSTS];
  int  cpl_latency_max     [HOSTS];
  bit  cpl_inject_bad_tag  [HOSTS];
  int  db_gap_percent      [HOSTS];
  int  done_ready_percent  [HOSTS];
  int  rx_ready_percent    [HOSTS];
  bit  rx_stalled          [HOSTS];
  bit  host_clock_running  [HOSTS];

  // Host model activity
  int  host_requests       [HOSTS];
  bit  request_descriptor  [HOSTS][$];
  int  host_discarded      [HOSTS];
  int  host_doorbells      [HOSTS];

  function automatic void host_settings_default();
    for (int host = 0; host < HOSTS; host++) begin
      req_ready_percent[host] = 100;
      cpl_gap_percent[host] = 0;
      cpl_latency_min[host] = 20;
      cpl_latency_max[host] = 60;
      cpl_inject_bad_tag[host] = 1'b0;
      db_gap_percent[host] = 0;
      done_ready_percent[host] = 100;
      rx_ready_percent[host] = 100;
      rx_stalled[host] = 1'b0;
      host_clock_running[host] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // CRC-32 of IEEE 802.3
  // ==========================================================================

  bit [31:0] crc_table [256];

  function automatic void crc_init();
    for (int value = 0; value < 256; value++) begin
      bit [31:0] crc;
      crc = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      crc_table[value] = crc;
    end
  endfunction

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  // Running value starts at all ones; the FCS is the running value inverted
  function automatic bit [31:0] crc_beat(bit [31:0] crc, bit [255:0] data, int count);
    for (int index = 0; index < count; index++)
      crc = crc_byte(crc, data[8*index +: 8]);
    return crc;
  endfunction

  // ==========================================================================
  // Classifier hashes
  // ==========================================================================

  function automatic bit [59:0] class_key(bit [47:0] mac, bit [11:0] vlan);
    return {vlan, mac};
  endfunction

  function automatic bit [7:0] hash0(bit [59:0] key);
    bit [7:0] result;
    result = {4'h0, key[59:56]};
    for (int slice = 0; slice < 7; slice++)
      result ^= key[8*slice +: 8];
    return result;
  endfunction

  function automatic bit [7:0] hash1(bit [59:0] key);
    bit [7:0] crc;
    bit       feedback;
    crc = 8'h00;
    for (int index = 59; index >= 0; index--) begin
      feedback = crc[7] ^ key[index];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc ^= 8'h07;
    end
    return crc;
  endfunction

  // Bench copy of the table, to pick a free way
  bit [63:0] table_way0 [256];
  bit [63:0] table_way1 [256];
  bit [3:0]  default_mask;

  function automatic bit [3:0] lookup_mask(bit [47:0] mac, bit [11:0] vlan, output bit miss);
    bit [59:0] key;
    bit [63:0] entry;
    miss = 1'b0;
    if (mac == 48'hFFFF_FFFF_FFFF)
      return 4'hF;
    key = class_key(mac, vlan);
    entry = table_way0[hash0(key)];
    if (entry[63:60] != 0 && entry[47:0] == mac && entry[59:48] == vlan)
      return entry[63:60];
    entry = table_way1[hash1(key)];
    if (entry[63:60] != 0 && entry[47:0] == mac && entry[59:48] == vlan)
      return entry[63:60];
    miss = 1'b1;
    return default_mask;
  endfunction

  // ==========================================================================
  // Transmit frames: host memory contents are a function of the address
  // ==========================================================================

  function automatic bit [7:0] memory_byte(bit [63:0] address);
    bit [63:0] mixed;
    mixed = (address ^ (address >> 29)) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:56] ^ mixed[23:16];
  endfunction

  typedef struct {
    bit [63:0] address;
    int        length;
    int        host;
    int        queue;
    int        epoch;
    int        index;
    bit        optional;
    bit        aborted;
    bit        requested;
    bit        sent;
    int        status;
  } tx_frame_t;

  typedef struct {
    int        index;
    int        status;
    int        epoch;
  } done_t;

  // Per host and queue, oldest first: frames to transmit, and done reports
  tx_frame_t tx_posted [HOSTS][QUEUES][$];
  done_t     done_pending [HOSTS][QUEUES][$];

  // Ring state per host and queue, host software view
  bit [63:0] ring_base      [HOSTS][QUEUES];
  int        ring_log2      [HOSTS][QUEUES];
  bit        ring_enabled   [HOSTS][QUEUES];
  bit [15:0] ring_producer  [HOSTS][QUEUES];
  bit [15:0] ring_consumer  [HOSTS][QUEUES];
  bit [15:0] ring_fetched   [HOSTS][QUEUES];
  bit [63:0] ring_address   [HOSTS][QUEUES][RING_MAX];
  bit [15:0] ring_length    [HOSTS][QUEUES][RING_MAX];
  int        host_epoch     [HOSTS];
  int        frame_serial   [HOSTS][2];

  // Queues in use: each run starts at its own offset, so that over the runs
  // every host uses every queue
  int        queue_offset;

  function automatic int qn(int host, int k);
    return (queue_offset + 3 * host + k) % QUEUES;
  endfunction

  // Done reports of the current epoch per queue: status 0, and status 1 or 2
  int        queue_sent   [HOSTS][QUEUES];
  int        queue_failed [HOSTS][QUEUES];

  // Doorbells waiting to be rung, {queue, index}
  bit [19:0] doorbell_queue [HOSTS][$];

  // Per host, {epoch, queue, index}: frames sent with a good FCS, and
  // status-0 done reports, each in order of arrival
  bit [35:0] tx_sent_order [HOSTS][$];
  bit [35:0] tx_done_order [HOSTS][$];
  bit        round_robin_check;

  // Tallies
  int        tx_sent_frames;
  int        tx_bad_frames;
  int        tx_pause_frames;
  int        done_reports   [HOSTS];
  int        done_length_errors [HOSTS];
  int        done_aborted   [HOSTS];
  int        doorbell_errors_expected [HOSTS];
  int        host_resets    [HOSTS];

  // Until these core cycles a host may lose frames or end one with a bad FCS
  longint    tolerate_until [HOSTS];

  function automatic bit tolerating(int host);
    return core_cycle <= tolerate_until[host];
  endfunction

  function automatic bit any_tolerating();
    for (int host = 0; host < HOSTS; host++)
      if (tolerating(host))
        return 1'b1;
    return 1'b0;
  endfunction

  // Rings sit below 4 GB so that Q_BASE_HI keeps its reset value; a ring of
  // the bench has at most 2^12 entries.
  function automatic bit [63:0] ring_region(int host, int queue, int epoch);
    return {32'h0000_0000, 4'(host + 1), 8'(epoch), 4'(queue), 16'h0000};
  endfunction

  function automatic bit [63:0] frame_region(int host, int epoch);
    return {16'h0000, 4'h8 | 4'(host), 8'(epoch), 36'h0_0000_0000};
  endfunction

  // Queue a descriptor; the doorbell follows when the caller rings it
  function automatic void post_frame(int host, int queue, bit [63:0] address, int length);
    tx_frame_t frame;
    done_t     report;
    int        slot;
    slot = int'(ring_producer[host][queue]) & ((1 << ring_log2[host][queue]) - 1);
    ring_address[host][queue][slot] = address;
    ring_length[host][queue][slot] = 16'(length);
    frame.address = address;
    frame.length = length;
    frame.host = host;
    frame.queue = queue;
    frame.epoch = host_epoch[host];
    frame.index = int'(ring_producer[host][queue]);
    frame.optional = 1'b0;
    frame.aborted = 1'b0;
    frame.requested = 1'b0;
    frame.sent = 1'b0;
    frame.status = (length < 14 || length > 2048) ? 1 : 0;
    report.index = int'(ring_producer[host][queue] + 16'd1);
    report.status = frame.status;
    report.epoch = host_epoch[host];
    done_pending[host][queue].push_back(report);
    if (frame.status == 0) begin
      tx_posted[host][queue].push_back(frame);
      tx_posted_frames++;
    end
    ring_producer[host][queue] = ring_producer[host][queue] + 16'd1;
  endfunction

  // The run's own frames and a stream's take even and odd slots, so that the
  // two never take each other's when they post on one edge
  function automatic bit [63:0] next_frame_address(int host, int length, int stream = STREAM_TEST);
    bit [63:0] address;
    int        side;
    side = stream == STREAM_TEST ? 0 : 1;
    address = frame_region(host, host_epoch[host])
              + 64'(2 * frame_serial[host][side] + side) * 64'h1000
              + 64'(draw(stream, 0, 4095 - (length > 2048 ? 2048 : length)));
    frame_serial[host][side]++;
    return address;
  endfunction

  function automatic void ring_doorbell(int host, int queue);
    doorbell_queue[host].push_back({4'(queue), ring_producer[host][queue]});
  endfunction

  function automatic int ring_space(int host, int queue);
    return (1 << ring_log2[host][queue]) - int'(16'(ring_producer[host][queue] - ring_consumer[host][queue]));
  endfunction

  function automatic int tx_outstanding(int host, int queue);
    int count;
    count = 0;
    for (int entry = 0; entry < tx_posted[host][queue].size(); entry++)
      if (!tx_posted[host][queue][entry].optional && !tx_posted[host][queue][entry].sent)
        count++;
    return count;
  endfunction

  // Everything a host has in flight may be lost from here on
  function automatic void tx_tolerate_host(int host);
    for (int queue = 0; queue < QUEUES; queue++)
      for (int entry = 0; entry < tx_posted[host][queue].size(); entry++)
        if (!tx_posted[host][queue][entry].sent)
          tx_posted[host][queue][entry].optional = 1'b1;
  endfunction

  // A new epoch after a host reset: the rings start again at index 0
  function automatic void host_restart(int host);
    tx_tolerate_host(host);
    host_epoch[host]++;
    frame_serial[host][0] = 0;
    frame_serial[host][1] = 0;
    doorbell_queue[host].delete();
    for (int queue = 0; queue < QUEUES; queue++) begin
      done_pending[host][queue].delete();
      queue_sent[host][queue] = 0;
      queue_failed[host][queue] = 0;
      ring_enabled[host][queue] = 1'b0;
      ring_producer[host][queue] = 16'd0;
      ring_consumer[host][queue] = 16'd0;
      ring_fetched[host][queue] = 16'd0;
      ring_base[host][queue] = ring_region(host, queue, host_epoch[host]);
    end
  endfunction

  // ==========================================================================
  // Receive frames: contents are a function of the frame's number
  // ==========================================================================

  typedef enum int {
    RX_GOOD, RX_FCS, RX_RUNT, RX_OVERSIZE, RX_PCS, RX_CONTROL, RX_ORPHAN, RX_CUT
  } rx_kind_t;

  typedef struct {
    int        serial;
    int        wire_length;
    bit [47:0] destination;
    bit [11:0] vlan;
    bit        vlan_tagged;
    rx_kind_t  kind;
    int        error_beat;
    bit [3:0]  mask;
    bit        optional;
  } rx_frame_t;

  rx_frame_t rx_plan [$];
  rx_frame_t rx_expected [HOSTS][$];
  int        rx_serial;
  bit        rx_drops_allowed [HOSTS];
  int        rx_dropped [HOSTS];
  int        rx_delivered [HOSTS];

  // Frame a host has begun and must finish; -1 for none, or for one begun
  // while the host may lose frames
  int        rx_open_serial [HOSTS] = '{default: -1};

  int        rx_sent_frames;
  int        rx_planned_deliveries;
  int        tx_posted_frames;

  // Expected receive counters
  int        expect_rx_frames;
  int        expect_rx_fcs;
  int        expect_rx_runts;
  int        expect_rx_oversize;
  int        expect_rx_pcs;
  int        expect_rx_control;
  int        expect_rx_miss;

  function automatic bit [7:0] rx_byte(rx_frame_t frame, int index);
    bit [63:0] mixed;
    if (index < 6)
      return frame.destination[8*(5 - index) +: 8];
    if (index < 12) begin
      bit [47:0] source;
      source = {16'h0200, 32'(frame.serial)};
      return source[8*(11 - index) +: 8];
    end
    if (frame.vlan_tagged) begin
      case (index)
        12: return 8'h81;
        13: return 8'h00;
        14: return {4'h0, frame.vlan[11:8]};
        15: return frame.vlan[7:0];
        16: return frame.kind == RX_CONTROL ? 8'h88 : 8'h08;
        17: return frame.kind == RX_CONTROL ? 8'h08 : 8'h00;
        default: ;
      endcase
    end
    else begin
      case (index)
        12: return frame.kind == RX_CONTROL ? 8'h88 : 8'h08;
        13: return frame.kind == RX_CONTROL ? 8'h08 : 8'h00;
        default: ;
      endcase
    end
    mixed = (64'(frame.serial) << 16 ^ 64'(index)) * 64'hC2B2_AE3D_27D4_EB4F;
    return mixed[63:56];
  endfunction

  // Plan one frame and its outcome; returns the hosts that get it
  function automatic bit [3:0] plan_rx(rx_kind_t kind, int wire_length, bit [47:0] destination,
                                       bit [11:0] vlan, bit vlan_tagged);
    rx_frame_t frame;
    bit        miss;
    frame.serial = rx_serial++;
    frame.wire_length = wire_length;
    frame.destination = destination;
    frame.vlan = vlan;
    frame.vlan_tagged = vlan_tagged;
    frame.kind = kind;
    frame.error_beat = (wire_length - 1) / BEAT;
    frame.mask = 4'h0;
    frame.optional = 1'b0;
    if (kind == RX_PCS)
      frame.error_beat = draw(STREAM_TEST, 0, (wire_length - 1) / BEAT);
    if (kind == RX_ORPHAN)
      frame.error_beat = -1;
    case (kind)
      RX_GOOD: begin
        expect_rx_frames++;
        frame.mask = lookup_mask(destination, vlan_tagged ? vlan : 12'h000, miss);
        if (miss)
          expect_rx_miss++;
      end
      RX_FCS:      expect_rx_fcs++;
      RX_RUNT:     expect_rx_runts++;
      RX_OVERSIZE: expect_rx_oversize++;
      RX_PCS:      expect_rx_pcs++;
      RX_CONTROL:  expect_rx_control++;
      RX_ORPHAN:   expect_rx_pcs++;
      RX_CUT:      expect_rx_pcs++;
      default: ;
    endcase
    for (int host = 0; host < HOSTS; host++)
      if (frame.mask[host]) begin
        rx_expected[host].push_back(frame);
        rx_planned_deliveries++;
      end
    rx_plan.push_back(frame);
    return frame.mask;
  endfunction

  // Last core cycle of a core reset, as the pin rises
  longint    core_reset_end = -1000;

  function automatic void rx_mark_optional(int serial);
    for (int host = 0; host < HOSTS; host++)
      for (int entry = 0; entry < rx_expected[host].size(); entry++)
        if (rx_expected[host][entry].serial == serial)
          rx_expected[host][entry].optional = 1'b1;
  endfunction

  // Frames planned or on their way to a host may be lost from here on
  function automatic void rx_tolerate_host(int host);
    for (int entry = 0; entry < rx_expected[host].size(); entry++)
      rx_expected[host][entry].optional = 1'b1;
    rx_open_serial[host] = -1;
  endfunction

  bit        rx_generator_busy;
  longint    rx_last_beat_cycle [HOSTS];

  // ==========================================================================
  // Pause frames seen on the PCS transmit port
  // ==========================================================================

  bit [47:0] station_mac;
  bit [15:0] pause_quanta;
  bit [11:0] host_priority;
  longint    pause_cycle [$];
  bit [7:0]  pause_xoff [$];
  bit [7:0]  pause_enable [$];

  function automatic bit [7:0] priority_enable();
    bit [7:0] enable;
    enable = 8'h00;
    for (int host = 0; host < HOSTS; host++)
      enable[host_priority[3*host +: 3]] = 1'b1;
    return enable;
  endfunction

  function automatic bit [7:0] priority_xoff(bit [3:0] host_xoff);
    bit [7:0] xoff;
    xoff = 8'h00;
    for (int host = 0; host < HOSTS; host++)
      if (host_xoff[host])
        xoff[host_priority[3*host +: 3]] = 1'b1;
    return xoff;
  endfunction

  // Whole pause frame with its FCS, byte 0 in bits 7:0
  function automatic bit [511:0] pause_frame_classes(bit [47:0] mac, bit [7:0] enable,
                                                     bit [7:0] xoff, bit [15:0] quanta);
    bit [511:0] frame;
    bit [31:0]  crc;
    frame = '0;
    frame[47:0] = 48'h01_00_00_C2_80_01;
    for (int index = 0; index < 6; index++)
      frame[8*(6 + index) +: 8] = mac[8*(5 - index) +: 8];
    frame[8*12 +: 16] = 16'h0888;
    frame[8*14 +: 16] = 16'h0101;
    frame[8*17 +: 8] = enable;
    for (int class_index = 0; class_index < 8; class_index++)
      if (xoff[class_index]) begin
        frame[8*(18 + 2*class_index) +: 8] = quanta[15:8];
        frame[8*(19 + 2*class_index) +: 8] = quanta[7:0];
      end
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 60; index++)
      crc = crc_byte(crc, frame[8*index +: 8]);
    frame[8*60 +: 32] = ~crc;
    return frame;
  endfunction

  function automatic bit [511:0] pause_frame_hosts(bit [47:0] mac, bit [11:0] priorities,
                                                   bit [3:0] host_xoff, bit [15:0] quanta);
    bit [7:0] enable;
    bit [7:0] xoff;
    enable = 8'h00;
    xoff = 8'h00;
    for (int host = 0; host < HOSTS; host++) begin
      enable[priorities[3*host +: 3]] = 1'b1;
      if (host_xoff[host])
        xoff[priorities[3*host +: 3]] = 1'b1;
    end
    return pause_frame_classes(mac, enable, xoff, quanta);
  endfunction

  // ==========================================================================
  // Bench functions against the reference model's vectors
  // ==========================================================================

  localparam bit [63:0] VECTOR_MAGIC = 64'h4D48_4645_5442_0001;

  bit [255:0] vectors [46];

  function automatic void check_vectors();
    bit [59:0]  key;
    bit [31:0]  crc;
    int         length;
    bit [255:0] config_word;
    bit [511:0] frame;
    for (int index = 0; index < 46; index++)
      vectors[index] = '0;
    $readmemh("tests/cases/bench_vectors.hex", vectors);
    if (vectors[0][63:0] != VECTOR_MAGIC || vectors[45][63:0] != VECTOR_MAGIC) begin
      fail("tests/cases/bench_vectors.hex is missing or incomplete");
      return;
    end
    for (int index = 1; index <= 16; index++) begin
      key = vectors[index][59:0];
      if (hash0(key) != vectors[index][71:64] || hash1(key) != vectors[index][79:72])
        fail($sformatf("bench hashes of key %015h give %02h %02h, the model %02h %02h", key,
                       hash0(key), hash1(key), vectors[index][71:64], vectors[index][79:72]));
    end
    for (int index = 17; index <= 32; index++) begin
      length = int'(vectors[index][15:0]);
      crc = 32'hFFFF_FFFF;
      for (int position = 0; position < length; position++)
        crc = crc_byte(crc, 8'((37 * position + length) % 256));
      if (~crc != vectors[index][47:16])
        fail($sformatf("bench CRC of %0d bytes gives %08h, the model %08h", length, ~crc,
                       vectors[index][47:16]));
    end
    for (int index = 0; index < 4; index++) begin
      config_word = vectors[33 + index];
      frame = pause_frame_hosts(config_word[47:0], config_word[59:48], config_word[63:60],
                                config_word[79:64]);
      if (frame != {vectors[38 + 2*index], vectors[37 + 2*index]})
        fail($sformatf("bench pause frame %0d differs from the model's", index));
    end
  endfunction

  // ==========================================================================
  // Throughput window
  // ==========================================================================

  longint window_start;
  longint window_end;
  longint tx_window_bytes;
  longint rx_window_bytes;

  function automatic bit in_window();
    return core_cycle >= window_start && core_cycle < window_end;
  endfunction

  // ==========================================================================
  // Waits and end checks, as class methods so that loops are not copied
  // into every caller
  // ==========================================================================

  localparam bit [47:0] GROUP_STATION = 48'h01_00_5E_00_00_01;
  localparam bit [47:0] OTHER_STATION = 48'h02_00_5E_00_07_77;
  localparam bit [47:0] BROADCAST     = 48'hFFFF_FFFF_FFFF;
  bit tx_stop;
  bit rx_stop;

  function automatic bit [47:0] host_station(input int host);
    return 48'h02_00_5E_00_00_10 + 48'(host);
  endfunction

  class bench;
    // ==========================================================================
    // Waits
    // ==========================================================================



    // ==========================================================================
    // Register helpers that keep the bench copy of the settings
    // ==========================================================================




    static function automatic void top_settings_default();
      station_mac = 48'h0;
      pause_quanta = 16'hFFFF;
      host_priority = {3'd3, 3'd2, 3'd1, 3'd0};
      default_mask = 4'h0;
    endfunction

    static task automatic set_station(input bit [47:0] mac);
      registers::write(R_MAC_ADDR_LO, mac[31:0]);
      registers::write(R_MAC_ADDR_HI, {16'h0, mac[47:32]});
      station_mac = mac;
    endtask

    static task automatic set_host_priority(input bit [11:0] priority_bits);
      bit [31:0] value;
      value = 32'h0;
      for (int host = 0; host < HOSTS; host++)
        value[4*host +: 3] = priority_bits[3*host +: 3];
      registers::write(R_HOST_PRIO, value);
      host_priority = priority_bits;
    endtask

    static task automatic set_default_mask(input bit [3:0] mask);
      registers::write(R_DEFAULT_MASK, {28'h0, mask});
      default_mask = mask;
    endtask

    static task automatic set_thresholds(input int xoff_beats, input int xon_beats, input int xoff_frames,
                                  input int xon_frames);
      registers::write(R_XOFF_BEATS, 32'(xoff_beats));
      registers::write(R_XON_BEATS, 32'(xon_beats));
      registers::write(R_XOFF_FRAMES, 32'(xoff_frames));
      registers::write(R_XON_FRAMES, 32'(xon_frames));
    endtask

    // ==========================================================================
    // Classifier table
    // ==========================================================================



    static task automatic table_write(input int way, input int index, input bit [63:0] entry);
      registers::write(R_CLS_DATA_LO, entry[31:0]);
      registers::write(R_CLS_DATA_HI, entry[63:32]);
      registers::write(R_CLS_CTRL, {1'b1, 1'b0, 13'h0, way[0], 8'h0, 8'(index)});
      if (way == 0)
        table_way0[index] = entry;
      else
        table_way1[index] = entry;
    endtask

    static task automatic add_station(input bit [47:0] mac, input bit [11:0] vlan, input bit [3:0] mask);
      bit [59:0] key;
      bit [63:0] entry;
      key = class_key(mac, vlan);
      entry = {mask, vlan, mac};
      if (table_way0[hash0(key)][63:60] == 0 || table_way0[hash0(key)][59:0] == key)
        table_write(0, int'(hash0(key)), entry);
      else if (table_way1[hash1(key)][63:60] == 0 || table_way1[hash1(key)][59:0] == key)
        table_write(1, int'(hash1(key)), entry);
      else
        fail($sformatf("no free way for station %012h vlan %0d", mac, vlan));
    endtask

    // Entries the bench never writes cannot match its keys, whatever the
    // SRAM holds, so only the stations in use are written.
    static task automatic configure_top(input bit full);
      for (int host = 0; host < HOSTS; host++)
        add_station(host_station(host), 12'h000, 4'(1 << host));
      if (full) begin
        for (int host = 0; host < HOSTS; host++)
          add_station(host_station(host), 12'(100 + host), 4'(1 << ((host + 1) % HOSTS)));
        add_station(GROUP_STATION, 12'h000, 4'b0101);
      end
    endtask

    // ==========================================================================
    // Host queues
    // ==========================================================================

    static task automatic queue_setup(input int host, input int queue, input int log2, input int weight);
      bit [63:0] base;
      base = ring_region(host, queue, host_epoch[host]);
      ring_base[host][queue] = base;
      ring_log2[host][queue] = log2;
      registers::write(queue_reg(host, queue, P_Q_BASE_LO), base[31:0]);
      if (weight != 2048)
        registers::write(queue_reg(host, queue, P_Q_WEIGHT), 32'(weight));
      registers::write(queue_reg(host, queue, P_Q_CTRL), {20'h0, 4'(log2), 7'h0, 1'b1});
      ring_enabled[host][queue] = 1'b1;
    endtask

    static task automatic configure_host(input int host, input int queues, input int log2);
      for (int queue = 0; queue < queues; queue++)
        queue_setup(host, qn(host, queue), log2, 2048);
    endtask

    // The core domain answers with an error until it has left its reset
    static task automatic wait_core_registers();
      bit [31:0] data;
      bit        error;
      for (int attempt = 0; attempt < 50; attempt++) begin
        registers::access(1'b0, R_ID, 32'h0, data, error);
        if (!error) begin
          if (data != 32'h4D48_4645)
            fail($sformatf("ID reads %08h after a core reset", data));
          return;
        end
        cycles(20);
      end
      fail("top registers answer with an error after the core reset");
    endtask

    // Frame and error counts and the consumer index of every enabled queue
    static task automatic check_queue_counters(input int host);
      for (int queue = 0; queue < QUEUES; queue++)
        if (ring_enabled[host][queue]) begin
          registers::expect_read(queue_reg(host, queue, P_Q_FRAMES), 32'(queue_sent[host][queue]),
                                 $sformatf("host %0d Q_FRAMES[%0d]", host, queue));
          registers::expect_read(queue_reg(host, queue, P_Q_ERRORS), 32'(queue_failed[host][queue]),
                                 $sformatf("host %0d Q_ERRORS[%0d]", host, queue));
          registers::expect_read(queue_reg(host, queue, P_Q_CONS), 32'(ring_consumer[host][queue]),
                                 $sformatf("host %0d Q_CONS[%0d]", host, queue));
        end
    endtask

    // A host register access may answer with an error until the host domain
    // has left its reset, so the first one is repeated.
    static task automatic wait_host_registers(input int host);
      bit [31:0] data;
      bit        error;
      for (int attempt = 0; attempt < 50; attempt++) begin
        registers::access(1'b0, host_reg(host, P_HOST_ID), 32'h0, data, error);
        if (!error) begin
          if (data != 32'h484F_5354)
            fail($sformatf("host %0d HOST_ID reads %08h", host, data));
          return;
        end
        cycles(20);
      end
      fail($sformatf("host %0d registers answer with an error after its reset", host));
    endtask

    // ==========================================================================
    // Traffic
    // ==========================================================================


    static task automatic tx_stream(input int host, input int queue, input int count, input int min_length,
                             input int max_length, input int ahead);
      int epoch;
      int length;
      epoch = host_epoch[host];
      for (int frame = 0; frame < count && !tx_stop; frame++) begin
        while ((ring_space(host, queue) == 0 || tx_outstanding(host, queue) >= ahead) && !tx_stop
               && epoch == host_epoch[host])
          cycles(2);
        if (tx_stop || epoch != host_epoch[host])
          return;
        // A negative range walks the lengths 14 to 255, a different one for
        // each of the first 128 frames
        if (min_length < 0)
          length = 14 + (37 * frame) % 242;
        else
          length = draw(STREAM_TX_FRAMES + host, min_length, max_length);
        post_frame(host, queue, next_frame_address(host, length, STREAM_TX_FRAMES + host), length);
        ring_doorbell(host, queue);
      end
    endtask

    // Receive frames to the hosts in turn, at most two planned ahead
    static task automatic rx_stream(input int count, input int min_wire, input int max_wire,
                             input bit [3:0] hosts, input bit mixed);
      int        host;
      int        wire_length;
      int        choice;
      bit [47:0] destination;
      bit [11:0] vlan;
      bit        vlan_tagged;
      host = 0;
      for (int frame = 0; frame < count && !rx_stop; frame++) begin
        while (rx_plan.size() >= 2 && !rx_stop)
          cycles(1);
        while (!hosts[host])
          host = (host + 1) % HOSTS;
        wire_length = draw(STREAM_RX_PLAN, min_wire, max_wire);
        destination = host_station(host);
        vlan = 12'h000;
        vlan_tagged = 1'b0;
        if (mixed) begin
          choice = draw(STREAM_RX_PLAN, 0, 9);
          if (choice == 0)
            destination = BROADCAST;
          else if (choice == 1)
            destination = GROUP_STATION;
          else if (choice == 2) begin
            vlan_tagged = 1'b1;
            vlan = 12'(100 + host);
          end
        end
        void'(plan_rx(RX_GOOD, wire_length, destination, vlan, vlan_tagged));
        host = (host + 1) % HOSTS;
      end
    endtask



    // ==========================================================================
    // Checks at the end of traffic
    // ==========================================================================

    static task automatic check_rx_counters();
      registers::expect_read(R_RX_FRAMES, 32'(expect_rx_frames), "RX_FRAMES");
      registers::expect_read(R_RX_FCS_ERRORS, 32'(expect_rx_fcs), "RX_FCS_ERRORS");
      registers::expect_read(R_RX_RUNTS, 32'(expect_rx_runts), "RX_RUNTS");
      registers::expect_read(R_RX_OVERSIZE, 32'(expect_rx_oversize), "RX_OVERSIZE");
      registers::expect_read(R_RX_PCS_ERRORS, 32'(expect_rx_pcs), "RX_PCS_ERRORS");
      registers::expect_read(R_RX_CLASS_MISS, 32'(expect_rx_miss), "RX_CLASS_MISS");
      registers::expect_read(R_RX_MAC_CONTROL, 32'(expect_rx_control), "RX_MAC_CONTROL");
    endtask

    static task automatic check_tx_counters();
      registers::expect_read(R_TX_FRAMES, 32'(tx_sent_frames + tx_bad_frames), "TX_FRAMES");
      registers::expect_read(R_TX_PAUSE_FRAMES, 32'(tx_pause_frames), "TX_PAUSE_FRAMES");
    endtask

    static task automatic check_host_counters(input int host);
      registers::expect_read(host_reg(host, P_RX_HOST_FRAMES), 32'(rx_delivered[host]),
                 $sformatf("host %0d RX_HOST_FRAMES", host));
      registers::expect_read(R_RX_FULL_DROPS + 16'(4 * host), 32'(rx_dropped[host]),
                 $sformatf("RX_FULL_DROPS[%0d]", host));
      registers::expect_read(R_RXBUF_BEATS + 16'(4 * host), 32'h0, $sformatf("RXBUF_BEATS[%0d]", host));
    endtask

    // ==========================================================================
    // Throughput window
    // ==========================================================================

    static task automatic measure(input int warm, input int length, output real tx_gbps, output real rx_gbps);
      cycles(warm);
      tx_window_bytes = 0;
      rx_window_bytes = 0;
      window_start = core_cycle;
      window_end = core_cycle + length;
      cycles(length);
      tx_gbps = real'(tx_window_bytes) * 8.0 / (real'(length) * core_period);
      rx_gbps = real'(rx_window_bytes) * 8.0 / (real'(length) * core_period);
    endtask


    static task automatic cycles(input int count);
      longint target;
      target = core_cycle + longint'(count);
      wait (core_cycle >= target);
    endtask

    static function automatic int tx_left();
      int count;
      count = 0;
      for (int host = 0; host < HOSTS; host++)
        for (int queue = 0; queue < QUEUES; queue++)
          count += tx_outstanding(host, queue) + done_pending[host][queue].size()
                   + doorbell_queue[host].size();
      return count;
    endfunction

    static function automatic int rx_left();
      int count;
      count = rx_plan.size() + (rx_generator_busy ? 1 : 0);
      for (int host = 0; host < HOSTS; host++) begin
        for (int entry = 0; entry < rx_expected[host].size(); entry++)
          if (!rx_expected[host][entry].optional && !rx_drops_allowed[host])
            count++;

        // A frame leaves the expected list at its first beat, so one still
        // arriving counts until its last
        if (rx_open_serial[host] >= 0 && !rx_drops_allowed[host])
          count++;
      end
      return count;
    endfunction

    static task automatic wait_idle(input int limit, input string what);
      int waited;
      waited = 0;
      while ((tx_left() > 0 || rx_left() > 0) && waited < limit) begin
        cycles(10);
        waited += 10;
      end
      if (tx_left() > 0 || rx_left() > 0)
        fail($sformatf("%s: %0d transmit and %0d receive items still open after %0d cycles", what,
                       tx_left(), rx_left(), limit));
      cycles(60);
    endtask

    // Receive side only: planned frames sent and every host's expectations met
    static task automatic wait_rx_idle(input int limit, input string what);
      int waited;
      waited = 0;
      while (rx_left() > 0 && waited < limit) begin
        cycles(10);
        waited += 10;
      end
      if (rx_left() > 0)
        fail($sformatf("%s: %0d receive items still open after %0d cycles", what, rx_left(), limit));
      cycles(40);
    endtask

    // A host that may drop frames is drained once its stream has been quiet;
    // the frames it never got are then counted as dropped.
    static task automatic drain_drops(input int host, input int quiet, input int limit);
      int waited;
      waited = 0;
      rx_last_beat_cycle[host] = core_cycle;
      while ((rx_plan.size() > 0 || rx_generator_busy || core_cycle - rx_last_beat_cycle[host] < quiet)
             && waited < limit) begin
        cycles(10);
        waited += 10;
      end
      if (waited >= limit)
        fail($sformatf("host %0d receive stream still busy after %0d cycles", host, limit));
      for (int entry = 0; entry < rx_expected[host].size(); entry++)
        if (!rx_expected[host][entry].optional)
          rx_dropped[host]++;
      rx_expected[host].delete();
      rx_drops_allowed[host] = 1'b0;
    endtask

    // Most a window of the port can carry: the line plus the 84-byte lead
    static function automatic real window_limit(input int length);
      return (real'(length) * 200.0 / 9.0 + 84.0) * 8.0 / (real'(length) * core_period);
    endfunction

    static task automatic wait_tx_idle(input int limit, input string what);
      int waited;
      waited = 0;
      while (tx_left() > 0 && waited < limit) begin
        cycles(10);
        waited += 10;
      end
      if (tx_left() > 0)
        fail($sformatf("%s: %0d transmit items still open after %0d cycles", what, tx_left(), limit));
    endtask

    // Frames of one host leave in the order of its status-0 done reports
    static function automatic void check_host_order();
      for (int host = 0; host < HOSTS; host++) begin
        int position;
        position = 0;
        for (int sent = 0; sent < tx_sent_order[host].size(); sent++) begin
          while (position < tx_done_order[host].size()
                 && tx_done_order[host][position] != tx_sent_order[host][sent])
            position++;
          if (position == tx_done_order[host].size()) begin
            fail($sformatf("host %0d queue %0d index %0d left out of the order of its done reports",
                           host, tx_sent_order[host][sent][19:16], tx_sent_order[host][sent][15:0]));
            break;
          end
          position++;
        end
      end
    endfunction

    static function automatic void check_leftovers();
      check_host_order();
      for (int host = 0; host < HOSTS; host++) begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          for (int entry = 0; entry < tx_posted[host][queue].size(); entry++)
            if (!tx_posted[host][queue][entry].optional && !tx_posted[host][queue][entry].sent)
              fail($sformatf("host %0d queue %0d index %0d length %0d never left", host, queue,
                             tx_posted[host][queue][entry].index,
                             tx_posted[host][queue][entry].length));
          if (done_pending[host][queue].size() > 0)
            fail($sformatf("host %0d queue %0d has %0d done reports missing", host, queue,
                           done_pending[host][queue].size()));
        end
        if (rx_open_serial[host] >= 0 && !rx_drops_allowed[host])
          fail($sformatf("host %0d never received the end of frame %0d", host, rx_open_serial[host]));
        for (int entry = 0; entry < rx_expected[host].size(); entry++)
          if (!rx_expected[host][entry].optional && !rx_drops_allowed[host])
            fail($sformatf("host %0d never received frame %0d", host,
                           rx_expected[host][entry].serial));
      end
    endfunction

  endclass

endpackage
