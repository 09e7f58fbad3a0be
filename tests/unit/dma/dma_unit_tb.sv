// ============================================================================
// dma_unit_tb.sv  Unit bench of the DMA engine and partition registers
// ============================================================================

module dma_unit_tb;
  import mhfe_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic host_clk       = 1'b0;
  logic core_clk       = 1'b0;
  logic host_clock_run = 1'b1;
  logic host_reset_n   = 1'b0;
  logic core_reset_n   = 1'b0;

  always begin
    #500;
    if (host_clock_run) begin
      host_clk = !host_clk;
    end
  end

  always begin
    #444;
    core_clk = 1'b1;
    #445;
    core_clk = 1'b0;
  end

  longint unsigned host_cycle = 0;
  always @(posedge host_clk) begin
    host_cycle <= host_cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_addr;
  logic [11:0]  req_len;
  logic [4:0]   req_tag;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [255:0] cpl_data;
  logic         cpl_first;
  logic         cpl_last;
  logic [5:0]   cpl_bytes;
  logic [4:0]   cpl_tag;
  logic         db_valid;
  logic         db_ready;
  logic [3:0]   db_queue;
  logic [15:0]  db_index;
  logic         done_valid;
  logic         done_ready;
  logic [3:0]   done_queue;
  logic [15:0]  done_index;
  logic [1:0]   done_status;
  logic         tx_write_valid;
  logic [255:0] tx_write_data;
  logic         tx_write_first;
  logic         tx_write_last;
  logic [5:0]   tx_write_bytes;
  logic         tx_write_done;
  logic         tx_write_committed;
  logic [7:0]   tx_free_words;
  logic         tx_write_flush;

  logic [TX_QUEUES-1:0]       queue_enable;
  logic [TX_QUEUES-1:0][59:0] queue_base;
  logic [TX_QUEUES-1:0][3:0]  queue_ring_log2;
  logic [TX_QUEUES-1:0][15:0] queue_weight;
  logic [TX_QUEUES-1:0][15:0] queue_producer;
  logic [TX_QUEUES-1:0][15:0] queue_consumer;

  logic         event_db_error;
  logic         event_cpl_error;
  logic         event_done;
  logic [3:0]   event_done_queue;
  logic [1:0]   event_done_status;
  logic         rx_host_frame;

  logic         reg_req_valid;
  logic         reg_req_write;
  logic [11:0]  reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         reg_ack_valid;
  logic [31:0]  reg_ack_rdata;
  logic         reg_ack_error;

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

  host_regs u_regs (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .host_clk          (host_clk),
    .host_reset_n      (host_reset_n),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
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

  // ==========================================================================
  // Test settings
  // ==========================================================================

  string test_name;
  int    errors            = 0;
  int    request_stall_pct = 0;
  int    done_stall_pct    = 0;
  int    drain_pct         = 100;
  int    latency_min       = 4;
  int    latency_max       = 30;
  int    inject_bad_tags   = 0;
  int    frame_good_pct    = 100;

  task automatic fail(input string text);
    errors++;
    $error("%0s", text);
  endtask

  // ==========================================================================
  // Host memory
  // ==========================================================================

  localparam longint unsigned RING_AREA  = 64'h0000_00AB_0000_0000;
  localparam longint unsigned FRAME_AREA = 64'h0000_0100_0000_0000;

  byte unsigned memory [longint unsigned];

  function automatic byte unsigned memory_byte(input longint unsigned address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return 8'((address * 37) ^ (address >> 11) ^ (address >> 29));
  endfunction

  function automatic longint unsigned ring_base(input int queue);
    return RING_AREA + (longint'(queue) << 20);
  endfunction

  function automatic longint unsigned frame_address(input int queue, input int index);
    return FRAME_AREA + (longint'(queue) << 28) + (longint'(index & 16'hFFFF) << 12) + longint'((index * 7) % 61);
  endfunction

  // ==========================================================================
  // Driver model of the rings
  // ==========================================================================

  int ring_log2_model [TX_QUEUES];
  int producer_model  [TX_QUEUES];
  int consumer_model  [TX_QUEUES];
  int length_model    [TX_QUEUES][int];
  int frame_status    [TX_QUEUES][int];
  int frames_model    [TX_QUEUES];
  int skipped_model   [TX_QUEUES];
  int rung_model      [TX_QUEUES];
  int fetched_model   [TX_QUEUES];
  int done_count      = 0;
  int aborted_count   = 0;
  int posted_count    = 0;
  int cpl_error_model = 0;

  function automatic bit length_bad(input int length);
    return (length < MIN_TX_FRAME) || (length > MAX_FRAME);
  endfunction

  task automatic post_descriptor(input int queue, input int length);
    int               index;
    longint unsigned  slot;
    longint unsigned  address;
    index   = producer_model[queue];
    slot    = ring_base(queue) + 16 * longint'(index % (1 << ring_log2_model[queue]));
    address = frame_address(queue, index);
    for (int b = 0; b < 8; b++) begin
      memory[slot + b] = 8'(address >> (8 * b));
    end
    memory[slot + 8] = 8'(length);
    memory[slot + 9] = 8'(length >> 8);
    for (int b = 10; b < 16; b++) begin
      memory[slot + b] = 8'($urandom);
    end
    length_model[queue][index & 16'hFFFF] = length;
    producer_model[queue] = (index + 1) & 16'hFFFF;
    posted_count++;
  endtask

  function automatic int random_length();
    int pick;
    pick = $urandom_range(99);
    if (pick >= frame_good_pct) begin
      case ($urandom_range(3))
        0:       return 0;
        1:       return 13;
        2:       return 2049;
        default: return 16'hFFFF;
      endcase
    end
    case ($urandom_range(5))
      0:       return 14;
      1:       return 2048;
      2:       return 60;
      3:       return $urandom_range(14, 96);
      default: return $urandom_range(14, 2048);
    endcase
  endfunction

  // ==========================================================================
  // Doorbells
  // ==========================================================================

  initial begin
    db_valid = 1'b0;
    db_queue = '0;
    db_index = '0;
  end

  task automatic ring_doorbell(input int queue, input int index);
    if (queue < TX_QUEUES && ((index - consumer_model[queue]) & 16'hFFFF) <= (1 << ring_log2_model[queue])) begin
      rung_model[queue] = index;
    end
    @(posedge host_clk);
    db_valid <= 1'b1;
    db_queue <= 4'(queue);
    db_index <= 16'(index);
    do begin
      @(posedge host_clk);
    end while (!db_ready);
    db_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Host read requests
  // ==========================================================================

  typedef struct {
    longint unsigned address;
    int              length;
    int              tag;
    longint unsigned due;
    bit              bogus;
  } read_t;

  read_t reads [$];
  read_t frame_reads [$];

  always @(posedge host_clk) begin
    if (!host_reset_n) begin
      req_ready <= 1'b0;
      reads.delete();
    end else begin
      req_ready <= $urandom_range(99) >= request_stall_pct;
      if (req_valid && req_ready) begin
        read_t read;
        read.address = req_addr;
        read.length  = (req_len == 12'd0) ? 4096 : int'(req_len);
        read.tag     = int'(req_tag);
        read.due     = host_cycle + longint'($urandom_range(latency_min, latency_max));
        read.bogus   = 1'b0;
        check_request(read);
        if (inject_bad_tags != 0 && $urandom_range(9) == 0) begin
          read_t bogus;
          bogus        = read;
          bogus.tag    = (read.tag + 1 + $urandom_range(30)) % 32;
          bogus.bogus  = 1'b1;
          reads.push_back(bogus);
          cpl_error_model++;
        end
        reads.push_back(read);
      end
    end
  end

  task automatic check_request(input read_t read);
    if (read.address >= FRAME_AREA) begin
      int queue;
      int index;
      queue = int'((read.address - FRAME_AREA) >> 28);
      index = int'(((read.address - FRAME_AREA) >> 12) & 64'hFFFF);
      if (!length_model[queue].exists(index)) begin
        fail($sformatf("frame read of queue %0d index %0d that was never posted", queue, index));
      end else if (length_bad(length_model[queue][index])) begin
        fail($sformatf("frame read for a descriptor of bad length %0d", length_model[queue][index]));
      end else if (read.length != length_model[queue][index]) begin
        fail($sformatf("frame read length %0d, descriptor says %0d", read.length, length_model[queue][index]));
      end else if (read.address != frame_address(queue, index)) begin
        fail("frame read address differs from the descriptor");
      end
      frame_reads.push_back(read);
    end else begin
      int queue;
      int slot;
      int count;
      queue = int'((read.address - RING_AREA) >> 20);
      slot  = int'(((read.address - RING_AREA) & 64'hFFFFF) >> 4);
      count = read.length / 16;
      if (read.address[3:0] != 4'd0 || (read.length % 16) != 0 || count < 1 || count > 8) begin
        fail($sformatf("descriptor read of %0d bytes at %h", read.length, read.address));
      end
      if (slot + count > (1 << ring_log2_model[queue])) begin
        fail($sformatf("descriptor read across the ring end of queue %0d", queue));
      end
      if (slot != fetched_model[queue] % (1 << ring_log2_model[queue])) begin
        fail($sformatf("descriptor read of queue %0d at slot %0d, next in ring order is %0d",
                       queue, slot, fetched_model[queue] % (1 << ring_log2_model[queue])));
      end
      fetched_model[queue] = fetched_model[queue] + count;
      // The engine counts a report as given once it holds it in its output
      // register, one ahead of the bench
      if (fetched_model[queue] - consumer_model[queue] > 256 / TX_QUEUES + 1) begin
        fail($sformatf("queue %0d has %0d descriptors fetched and not reported", queue,
                       fetched_model[queue] - consumer_model[queue]));
      end
      if (((rung_model[queue] - fetched_model[queue]) & 16'hFFFF) > (1 << ring_log2_model[queue])) begin
        fail($sformatf("descriptor read of queue %0d past the producer index %0d", queue, rung_model[queue]));
      end
    end
  endtask

  // A frame read is issued only while the FIFO is not flushing
  bit previous_flush    = 1'b0;
  bit previous_valid    = 1'b0;
  bit previous_taken    = 1'b0;

  always @(posedge host_clk) begin
    if (host_reset_n && req_valid && (!previous_valid || previous_taken)
        && previous_flush && req_addr >= FRAME_AREA) begin
      fail("frame read issued while the transmit FIFO flushes");
    end
    previous_flush = tx_write_flush;
    previous_valid = req_valid;
    previous_taken = req_valid && req_ready;
  end

  // ==========================================================================
  // Completions, in request order
  // ==========================================================================

  read_t           active;
  bit              active_valid = 1'b0;
  int              active_beat;

  function automatic logic [255:0] beat_data(input read_t read, input int beat, output logic [5:0] bytes);
    logic [255:0] data;
    int           remaining;
    remaining = read.length - 32 * beat;
    bytes     = (remaining >= 32) ? 6'd32 : 6'(remaining);
    for (int k = 0; k < 32; k++) begin
      if (k < remaining) begin
        data[8*k +: 8] = memory_byte(read.address + longint'(32 * beat + k));
      end else begin
        data[8*k +: 8] = 8'($urandom);
      end
    end
    return data;
  endfunction

  task automatic drive_beat();
    logic [5:0] bytes;
    cpl_valid <= 1'b1;
    cpl_data  <= beat_data(active, active_beat, bytes);
    cpl_bytes <= bytes;
    cpl_first <= active_beat == 0;
    cpl_last  <= 32 * (active_beat + 1) >= active.length;
    cpl_tag   <= 5'(active.tag);
  endtask

  always @(posedge host_clk) begin
    if (!host_reset_n) begin
      cpl_valid    <= 1'b0;
      active_valid  = 1'b0;
    end else begin
      if (cpl_valid && cpl_ready) begin
        if (cpl_last) begin
          active_valid = 1'b0;
        end else begin
          active_beat++;
        end
      end
      if (!active_valid && reads.size() != 0 && reads[0].due <= host_cycle) begin
        active       = reads.pop_front();
        active_valid = 1'b1;
        active_beat  = 0;
      end
      if (active_valid) begin
        drive_beat();
      end else begin
        cpl_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Transmit FIFO model
  // ==========================================================================

  int           stored_words  = 0;
  int           peak_words    = 0;
  int           freed_words   = 0;
  int           drain_queue [$];
  byte unsigned frame_bytes [$];
  bit           frame_open    = 1'b0;
  bit           frame_dropped = 1'b0;
  int           frame_beats   = 0;
  bit           flush_level   = 1'b0;
  bit           done_pending  = 1'b0;
  bit           done_verdict  = 1'b0;

  initial begin
    tx_write_flush = 1'b0;
  end

  always @(posedge host_clk) begin
    if (!host_reset_n) begin
      stored_words   = 0;
      freed_words    = 0;
      drain_queue.delete();
      frame_open     = 1'b0;
      done_pending   = 1'b0;
      tx_write_done <= 1'b0;
      tx_free_words <= 8'd128;
    end else begin
      tx_write_done      <= done_pending;
      tx_write_committed <= done_verdict;
      done_pending        = 1'b0;

      if (tx_write_flush) begin
        stored_words = 0;
        freed_words  = 0;
        drain_queue.delete();
      end

      if (tx_write_valid) begin
        if (tx_write_first) begin
          if (frame_open) begin
            fail("first beat while a frame is open");
          end
          frame_open    = 1'b1;
          frame_dropped = tx_write_flush;
          frame_beats   = 0;
          frame_bytes.delete();
        end else if (!frame_open) begin
          fail("beat outside a frame");
        end
        if (tx_write_flush) begin
          frame_dropped = 1'b1;
        end
        if (!frame_dropped) begin
          stored_words++;
        end
        frame_beats++;
        if (!tx_write_last && tx_write_bytes != 6'd32) begin
          fail("short beat inside a frame");
        end
        for (int k = 0; k < int'(tx_write_bytes); k++) begin
          frame_bytes.push_back(tx_write_data[8*k +: 8]);
        end
        if (tx_write_last) begin
          frame_open   = 1'b0;
          done_pending = 1'b1;
          done_verdict = !frame_dropped;
          check_frame(!frame_dropped);
          if (!frame_dropped) begin
            drain_queue.push_back(frame_beats);
          end
        end
      end

      // Core side pulls
      if (drain_queue.size() != 0 && $urandom_range(99) < drain_pct) begin
        freed_words++;
        drain_queue[0]--;
        if (drain_queue[0] == 0) begin
          void'(drain_queue.pop_front());
        end
      end

      if (stored_words - freed_words > peak_words) begin
        peak_words = stored_words - freed_words;
      end
      if (stored_words - freed_words > 128) begin
        fail($sformatf("transmit FIFO overflow, %0d words", stored_words - freed_words));
      end
      tx_free_words <= 8'(128 - (stored_words - freed_words));
    end
  end

  task automatic check_frame(input bit committed);
    read_t read;
    int    queue;
    int    index;
    if (frame_reads.size() == 0) begin
      fail("frame written with no frame read");
      return;
    end
    read  = frame_reads.pop_front();
    queue = int'((read.address - FRAME_AREA) >> 28);
    index = int'(((read.address - FRAME_AREA) >> 12) & 64'hFFFF);
    if (frame_bytes.size() != read.length) begin
      fail($sformatf("frame of %0d bytes, read was %0d", frame_bytes.size(), read.length));
    end
    for (int k = 0; k < frame_bytes.size() && k < read.length; k++) begin
      if (frame_bytes[k] != memory_byte(read.address + longint'(k))) begin
        fail($sformatf("queue %0d index %0d byte %0d wrong", queue, index, k));
        break;
      end
    end
    frame_status[queue][index] = committed ? 0 : 2;
  endtask

  // ==========================================================================
  // Done reports
  // ==========================================================================

  always @(posedge host_clk) begin
    if (!host_reset_n) begin
      done_ready <= 1'b0;
    end else begin
      done_ready <= $urandom_range(99) >= done_stall_pct;
      if (done_valid && done_ready) begin
        check_done(int'(done_queue), int'(done_index), int'(done_status));
      end
    end
  end

  task automatic check_done(input int queue, input int index, input int status);
    int expected_index;
    int expected_status;
    expected_index = consumer_model[queue];
    if (queue >= TX_QUEUES || !length_model[queue].exists(expected_index)) begin
      fail($sformatf("done report for queue %0d index %0d that was never posted", queue, index));
      return;
    end
    if (length_bad(length_model[queue][expected_index])) begin
      expected_status = 1;
    end else if (frame_status[queue].exists(expected_index)) begin
      expected_status = frame_status[queue][expected_index];
    end else begin
      fail($sformatf("done report of queue %0d index %0d before its frame was written", queue, expected_index));
      expected_status = -1;
    end
    if (index != ((expected_index + 1) & 16'hFFFF)) begin
      fail($sformatf("done index %0d on queue %0d, expected %0d", index, queue, (expected_index + 1) & 16'hFFFF));
    end
    if (status != expected_status) begin
      fail($sformatf("done status %0d on queue %0d index %0d, expected %0d", status, queue, expected_index, expected_status));
    end
    if (status == 2) begin
      aborted_count++;
    end
    if (status == 0) begin
      frames_model[queue]++;
    end else begin
      skipped_model[queue]++;
    end
    consumer_model[queue] = (expected_index + 1) & 16'hFFFF;
    done_count++;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  initial begin
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr  = '0;
    reg_req_wdata = '0;
    rx_host_frame = 1'b0;
  end

  task automatic register_access(input bit write, input int address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit error, output int cycles);
    @(posedge core_clk);
    reg_req_valid <= 1'b1;
    reg_req_write <= write;
    reg_req_addr  <= 12'(address);
    reg_req_wdata <= wdata;
    @(posedge core_clk);
    reg_req_valid <= 1'b0;
    cycles = 1;
    while (!reg_ack_valid) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for register %h", address));
        break;
      end
    end
    rdata = reg_ack_rdata;
    error = reg_ack_error;
    if (cycles > 62) begin
      fail($sformatf("acknowledge of register %h after %0d cycles", address, cycles));
    end
    @(posedge core_clk);
    if (reg_ack_valid) begin
      fail("acknowledge longer than one cycle");
    end
  endtask

  task automatic register_write(input int address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    register_access(1'b1, address, wdata, rdata, error, cycles);
    if (error) begin
      fail($sformatf("write of register %h acknowledged with error", address));
    end
  endtask

  task automatic register_expect(input int address, input logic [31:0] expected);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    register_access(1'b0, address, 32'd0, rdata, error, cycles);
    if (error || rdata !== expected) begin
      fail($sformatf("register %h reads %h error %0d, expected %h", address, rdata, error, expected));
    end
  endtask

  task automatic register_expect_error(input bit write, input int address);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    register_access(write, address, 32'hFFFF_FFFF, rdata, error, cycles);
    if (!error || rdata !== 32'd0) begin
      fail($sformatf("register %h gave no error (data %h)", address, rdata));
    end
  endtask

  function automatic int queue_register(input int queue, input int offset);
    return 32'h100 + 32'h20 * queue + offset;
  endfunction

  task automatic configure_queue(input int queue, input int log2, input int weight);
    longint unsigned base;
    base                   = ring_base(queue);
    ring_log2_model[queue] = log2;
    register_write(queue_register(queue, 32'h00), base[31:0]);
    register_write(queue_register(queue, 32'h04), base[63:32]);
    register_write(queue_register(queue, 32'h0C), 32'(weight));
    register_write(queue_register(queue, 32'h08), 32'((log2 << 8) | 1));
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic start_up();
    host_reset_n = 1'b0;
    core_reset_n = 1'b0;
    repeat (40) @(posedge host_clk);
    @(posedge core_clk);
    core_reset_n <= 1'b1;
    @(posedge host_clk);
    host_reset_n <= 1'b1;
    repeat (4) @(posedge host_clk);
  endtask

  task automatic clear_models();
    for (int q = 0; q < TX_QUEUES; q++) begin
      producer_model[q] = 0;
      consumer_model[q] = 0;
      rung_model[q]     = 0;
      fetched_model[q]  = 0;
      frames_model[q]   = 0;
      skipped_model[q]  = 0;
      length_model[q].delete();
      frame_status[q].delete();
    end
    frame_reads.delete();
    done_count      = 0;
    posted_count    = 0;
    cpl_error_model = 0;
  endtask

  task automatic wait_all_done(input int limit);
    int waited;
    waited = 0;
    while (done_count < posted_count && waited < limit) begin
      @(posedge host_clk);
      waited++;
    end
    if (done_count != posted_count) begin
      fail($sformatf("%0d of %0d descriptors reported", done_count, posted_count));
    end
  endtask

  // Traffic on several queues, posted in bursts and rung at random
  task automatic traffic(input int queues, input int per_queue, input int log2);
    int posted [TX_QUEUES];
    int total;
    for (int q = 0; q < queues; q++) begin
      posted[q] = 0;
    end
    total = 0;
    while (total < queues * per_queue) begin
      int q;
      int burst;
      q     = $urandom_range(queues - 1);
      burst = $urandom_range(1, 12);
      for (int b = 0; b < burst && posted[q] < per_queue; b++) begin
        if (((producer_model[q] - consumer_model[q]) & 16'hFFFF) >= (1 << log2)) begin
          break;
        end
        post_descriptor(q, random_length());
        posted[q]++;
        total++;
      end
      ring_doorbell(q, producer_model[q]);
      repeat ($urandom_range(0, 20)) @(posedge host_clk);
    end
  endtask

  task automatic check_counters(input int queues);
    for (int q = 0; q < queues; q++) begin
      register_expect(queue_register(q, 32'h10), 32'(producer_model[q]));
      register_expect(queue_register(q, 32'h14), 32'(consumer_model[q]));
      register_expect(queue_register(q, 32'h18), 32'(frames_model[q]));
      register_expect(queue_register(q, 32'h1C), 32'(skipped_model[q]));
    end
    register_expect(32'h008, 32'(cpl_error_model));
  endtask

  // --------------------------------------------------------------------------

  task automatic test_traffic();
    request_stall_pct = 30;
    done_stall_pct    = 30;
    drain_pct         = 70;
    frame_good_pct    = 85;
    for (int q = 0; q < 4; q++) begin
      configure_queue(q, (q == 0) ? 4 : 6, 2048);
    end
    traffic(4, 150, 4);
    wait_all_done(200000);
    check_counters(4);
    register_expect(32'h004, 32'd0);
  endtask

  task automatic test_completion_errors();
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    inject_bad_tags = 1;
    frame_good_pct  = 95;
    configure_queue(0, 5, 2048);
    configure_queue(1, 5, 2048);
    traffic(2, 100, 5);
    wait_all_done(200000);
    inject_bad_tags = 0;

    // A completion with nothing outstanding
    begin
      read_t stray;
      stray.address = FRAME_AREA;
      stray.length  = 70;
      stray.tag     = 3;
      stray.due     = host_cycle;
      stray.bogus   = 1'b1;
      reads.push_back(stray);
      cpl_error_model++;
    end
    repeat (40) @(posedge host_clk);
    check_counters(2);
    if (cpl_error_model < 2) begin
      fail("too few completion errors injected");
    end
    register_access(1'b0, 32'h008, 32'd0, rdata, error, cycles);
    $display("completion errors counted %0d", rdata);
  endtask

  task automatic test_doorbell_errors();
    int expected;
    configure_queue(0, 4, 2048);
    expected = 0;

    // Queue out of range, queue disabled, too far ahead of the consumer
    ring_doorbell(TX_QUEUES, 1);
    expected++;
    ring_doorbell(3, 1);
    expected++;
    ring_doorbell(0, 17);
    expected++;
    ring_doorbell(0, 16'hFFFF);
    expected++;
    repeat (10) @(posedge host_clk);
    register_expect(32'h004, 32'(expected));
    register_expect(queue_register(0, 32'h10), 32'd0);

    // A full ring is accepted
    for (int k = 0; k < 16; k++) begin
      post_descriptor(0, 64);
    end
    ring_doorbell(0, 16);
    wait_all_done(20000);
    register_expect(32'h004, 32'(expected));
    register_expect(queue_register(0, 32'h14), 32'd16);
  endtask

  task automatic test_flush();
    frame_good_pct = 90;
    drain_pct      = 60;
    configure_queue(0, 6, 2048);
    configure_queue(1, 6, 2048);
    fork
      traffic(2, 200, 6);
      begin
        repeat (6) begin
          repeat ($urandom_range(200, 900)) @(posedge host_clk);
          tx_write_flush <= 1'b1;
          repeat ($urandom_range(5, 60)) @(posedge host_clk);
          tx_write_flush <= 1'b0;
        end
      end
    join
    wait_all_done(200000);
    check_counters(2);
    $display("aborted %0d, skipped or aborted %0d", aborted_count, skipped_model[0] + skipped_model[1]);
    if (aborted_count == 0) begin
      fail("no frame was aborted by the flushes");
    end
  endtask

  task automatic test_disable();
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    drain_pct = 50;
    configure_queue(0, 5, 2048);
    configure_queue(1, 5, 2048);
    for (int k = 0; k < 20; k++) begin
      post_descriptor(0, 1500);
      post_descriptor(1, 200);
    end
    ring_doorbell(0, 20);
    ring_doorbell(1, 20);
    repeat (60) @(posedge host_clk);

    // Writes to an enabled queue's base and ring size are ignored
    register_write(queue_register(0, 32'h00), 32'h1230);
    register_write(queue_register(0, 32'h08), 32'h0000_0701);
    register_expect(queue_register(0, 32'h00), ring_base(0));
    register_expect(queue_register(0, 32'h08), 32'h0000_0501);

    register_write(queue_register(0, 32'h08), 32'h0000_0500);
    repeat (3000) @(posedge host_clk);
    register_expect(queue_register(0, 32'h10), 32'd0);
    register_expect(queue_register(0, 32'h14), 32'd0);
    register_access(1'b0, queue_register(1, 32'h14), 32'd0, rdata, error, cycles);
    if (rdata != 32'd20) begin
      fail($sformatf("queue 1 consumer %0d after the other queue was disabled", rdata));
    end

    // Queue 0 reports stop where it was disabled; it starts again at zero
    $display("queue 0 reported %0d of 20 before its indices were dropped", consumer_model[0]);
    posted_count = done_count;
    producer_model[0] = 0;
    consumer_model[0] = 0;
    rung_model[0]     = 0;
    fetched_model[0]  = 0;
    length_model[0].delete();
    frame_status[0].delete();
    frame_reads.delete();
    configure_queue(0, 5, 2048);
    for (int k = 0; k < 10; k++) begin
      post_descriptor(0, 100);
    end
    ring_doorbell(0, 10);
    wait_all_done(20000);
    register_expect(queue_register(0, 32'h14), 32'd10);
  endtask

  // Both queues stay backlogged, so after the first turn the order of frame
  // reads follows the deficit rule exactly
  int frame_order [$];

  always @(posedge host_clk) begin
    if (host_reset_n && req_valid && req_ready && req_addr >= FRAME_AREA) begin
      frame_order.push_back(int'((req_addr - FRAME_AREA) >> 28));
    end
  end

  task automatic test_weights();
    int weight [2];
    int deficit [2];
    int runs [$];
    int run_queue [$];
    int served [2];
    int length;
    int checked;
    weight[0]         = 1000;
    weight[1]         = 700;
    length            = 300;
    drain_pct         = 25;
    request_stall_pct = 0;
    latency_min       = 4;
    latency_max       = 8;
    configure_queue(0, 8, weight[0]);
    configure_queue(1, 8, weight[1]);
    for (int k = 0; k < 200; k++) begin
      post_descriptor(0, length);
      post_descriptor(1, length);
    end
    ring_doorbell(0, 200);
    ring_doorbell(1, 200);
    wait_all_done(400000);

    // Runs of one queue
    foreach (frame_order[k]) begin
      if (runs.size() == 0 || run_queue[$] != frame_order[k]) begin
        runs.push_back(0);
        run_queue.push_back(frame_order[k]);
      end
      runs[$]++;
    end
    served[0] = 0;
    served[1] = 0;
    foreach (frame_order[k]) begin
      served[frame_order[k]]++;
    end

    // The first turn leaves its queue the rest of one weight
    deficit[run_queue[0]]     = weight[run_queue[0]] - runs[0] * length;
    deficit[1 - run_queue[0]] = 0;
    if (deficit[run_queue[0]] < 0 || deficit[run_queue[0]] >= length) begin
      fail($sformatf("first turn sent %0d frames of %0d bytes on weight %0d", runs[0], length, weight[run_queue[0]]));
    end
    checked = 0;
    for (int r = 1; r < runs.size() - 1; r++) begin
      int queue;
      int expected;
      queue          = run_queue[r];
      deficit[queue] = deficit[queue] + weight[queue];
      expected       = deficit[queue] / length;
      deficit[queue] = deficit[queue] - expected * length;
      if (runs[r] != expected) begin
        fail($sformatf("turn %0d of queue %0d sent %0d frames, the deficit rule gives %0d", r, queue, runs[r], expected));
        break;
      end
      checked++;
    end
    $display("%0d turns checked, frames read: queue 0 %0d, queue 1 %0d", checked, served[0], served[1]);
    if (checked < 40) begin
      fail("too few turns to check");
    end
  endtask

  task automatic test_room();
    drain_pct   = 20;
    latency_min = 1;
    latency_max = 3;
    configure_queue(0, 6, 2048);
    configure_queue(1, 6, 2048);
    for (int k = 0; k < 60; k++) begin
      post_descriptor(0, $urandom_range(900, 2048));
      post_descriptor(1, $urandom_range(14, 2048));
    end
    ring_doorbell(0, 60);
    ring_doorbell(1, 60);
    wait_all_done(400000);
    $display("peak transmit FIFO occupancy %0d words", peak_words);
    if (peak_words < 120) begin
      fail("the transmit FIFO never came near full");
    end
  endtask

  task automatic test_rate();
    longint unsigned start;
    int              frames;
    real             rate;
    latency_min = 20;
    latency_max = 40;
    configure_queue(0, 12, 2048);
    for (int k = 0; k < 2000; k++) begin
      post_descriptor(0, 64);
    end
    ring_doorbell(0, 2000);
    repeat (300) @(posedge host_clk);
    start  = host_cycle;
    frames = done_count;
    repeat (2000) @(posedge host_clk);
    rate = real'(done_count - frames) / real'(host_cycle - start);
    $display("FIGURE dma_frames_per_cycle %0.3f", rate);
    if (rate < 0.29) begin
      fail("one queue of 64-byte frames is read at under 0.29 frames a cycle");
    end
    wait_all_done(400000);
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    bit          error;
    int          cycles;

    // Reset values
    register_expect(32'h000, 32'h484F_5354);
    register_expect(32'h004, 32'd0);
    register_expect(32'h008, 32'd0);
    register_expect(32'h00C, 32'd0);
    for (int q = 0; q < TX_QUEUES; q++) begin
      register_expect(queue_register(q, 32'h00), 32'd0);
      register_expect(queue_register(q, 32'h04), 32'd0);
      register_expect(queue_register(q, 32'h08), 32'h0000_0400);
      register_expect(queue_register(q, 32'h0C), 32'd2048);
      register_expect(queue_register(q, 32'h10), 32'd0);
      register_expect(queue_register(q, 32'h14), 32'd0);
      register_expect(queue_register(q, 32'h18), 32'd0);
      register_expect(queue_register(q, 32'h1C), 32'd0);
    end

    // Read and write back
    register_write(queue_register(2, 32'h00), 32'hDEAD_BEEF);
    register_write(queue_register(2, 32'h04), 32'h0123_4567);
    register_write(queue_register(2, 32'h08), 32'hFFFF_FFFE);
    register_write(queue_register(2, 32'h0C), 32'hFFFF_1234);
    register_expect(queue_register(2, 32'h00), 32'hDEAD_BEEF);
    register_expect(queue_register(2, 32'h04), 32'h0123_4567);
    register_expect(queue_register(2, 32'h08), 32'h0000_0F00);
    register_expect(queue_register(2, 32'h0C), 32'h0000_1234);

    // Read-only registers ignore writes without error
    register_write(32'h000, 32'h0);
    register_write(queue_register(2, 32'h10), 32'h55);
    register_expect(32'h000, 32'h484F_5354);
    register_expect(queue_register(2, 32'h10), 32'd0);

    // Unmapped addresses
    register_expect_error(1'b0, 32'h010);
    register_expect_error(1'b1, 32'h0FC);
    register_expect_error(1'b0, queue_register(TX_QUEUES, 32'h00));
    register_expect_error(1'b1, queue_register(TX_QUEUES, 32'h08));
    register_expect_error(1'b0, 32'hFFC);

    // The three host-side counters
    repeat (5) begin
      @(posedge host_clk);
      rx_host_frame <= 1'b1;
      @(posedge host_clk);
      rx_host_frame <= 1'b0;
    end
    register_expect(32'h00C, 32'd5);

    // Across the carry between the counter's halves
    @(posedge host_clk);
    rx_host_frame <= 1'b1;
    repeat (65531) @(posedge host_clk);
    rx_host_frame <= 1'b0;
    register_expect(32'h00C, 32'h0001_0000);

    // Host side in reset: answered at once with an error
    @(posedge host_clk);
    host_reset_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    register_access(1'b0, 32'h000, 32'd0, rdata, error, cycles);
    if (!error || cycles > 3) begin
      fail($sformatf("access to a host in reset: error %0d after %0d cycles", error, cycles));
    end
    register_access(1'b1, queue_register(0, 32'h0C), 32'd7, rdata, error, cycles);
    if (!error || cycles > 3) begin
      fail("write to a host in reset not refused");
    end
    @(posedge host_clk);
    host_reset_n <= 1'b1;
    repeat (6) @(posedge core_clk);
    register_expect(queue_register(0, 32'h0C), 32'd2048);
    register_expect(queue_register(2, 32'h00), 32'd0);

    // A stopped host clock: time-out, then refusals until the late answer
    register_write(queue_register(1, 32'h0C), 32'd77);
    host_clock_run = 1'b0;
    register_access(1'b0, 32'h000, 32'd0, rdata, error, cycles);
    if (!error || cycles < 50) begin
      fail($sformatf("stopped host clock: error %0d after %0d cycles", error, cycles));
    end
    register_access(1'b0, 32'h000, 32'd0, rdata, error, cycles);
    if (!error || cycles > 3) begin
      fail("busy crossing did not refuse at once");
    end
    host_clock_run = 1'b1;
    repeat (20) @(posedge core_clk);
    register_expect(queue_register(1, 32'h0C), 32'd77);

    // Core reset alone in mid-access
    @(posedge core_clk);
    reg_req_valid <= 1'b1;
    reg_req_write <= 1'b1;
    reg_req_addr  <= 12'(queue_register(3, 32'h0C));
    reg_req_wdata <= 32'd99;
    @(posedge core_clk);
    reg_req_valid <= 1'b0;
    @(posedge core_clk);
    core_reset_n <= 1'b0;
    repeat (32) @(posedge core_clk);
    core_reset_n <= 1'b1;
    register_access(1'b0, queue_register(3, 32'h0C), 32'd0, rdata, error, cycles);
    if (error || (rdata != 32'd99 && rdata != 32'd2048)) begin
      fail($sformatf("after a core reset in mid-write the weight reads %h error %0d", rdata, error));
    end
  endtask

  task automatic test_host_reset();
    frame_good_pct = 90;
    configure_queue(0, 6, 2048);
    configure_queue(1, 6, 2048);
    fork
      traffic(2, 60, 6);
      begin
        repeat (700) @(posedge host_clk);
        host_reset_n <= 1'b0;
      end
    join_any
    disable fork;
    db_valid <= 1'b0;
    @(posedge host_clk);
    host_reset_n <= 1'b0;
    repeat (32) @(posedge host_clk);
    if (req_valid || done_valid || db_ready || cpl_ready || tx_write_valid) begin
      fail("a port is active in reset");
    end
    host_reset_n <= 1'b1;
    clear_models();
    repeat (4) @(posedge host_clk);
    register_expect(queue_register(0, 32'h10), 32'd0);
    register_expect(queue_register(0, 32'h08), 32'h0000_0400);
    configure_queue(0, 6, 2048);
    configure_queue(1, 6, 2048);
    traffic(2, 60, 6);
    wait_all_done(200000);
    check_counters(2);
  endtask

  // ==========================================================================
  // No unknown control output once reset has acted
  // ==========================================================================

  bit host_settled = 1'b0;
  bit core_settled = 1'b0;

  always @(posedge host_clk) begin
    host_settled <= host_reset_n;
    if (host_settled) begin
      if ($isunknown({req_valid, cpl_ready, db_ready, done_valid, tx_write_valid,
                      event_db_error, event_cpl_error, event_done, queue_enable})) begin
        fail("unknown host-side control output");
      end
      if (req_valid && $isunknown({req_addr, req_len, req_tag})) begin
        fail("unknown request fields");
      end
      if (done_valid && $isunknown({done_queue, done_index, done_status})) begin
        fail("unknown done report fields");
      end
      if (tx_write_valid && $isunknown({tx_write_first, tx_write_last, tx_write_bytes})) begin
        fail("unknown FIFO write fields");
      end
      if (event_done && $isunknown({event_done_queue, event_done_status})) begin
        fail("unknown done event fields");
      end
    end
  end

  always @(posedge core_clk) begin
    core_settled <= core_reset_n;
    if (core_settled && host_clock_run) begin
      if ($isunknown(reg_ack_valid) || (reg_ack_valid && $isunknown({reg_ack_rdata, reg_ack_error}))) begin
        fail("unknown register acknowledge");
      end
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    clear_models();
    start_up();
    case (test_name)
      "traffic":     test_traffic();
      "completions": test_completion_errors();
      "doorbells":   test_doorbell_errors();
      "flush":       test_flush();
      "disable":     test_disable();
      "weights":     test_weights();
      "rate":        test_rate();
      "room":        test_room();
      "registers":   test_registers();
      "host_reset":  test_host_reset();
      default:       fail($sformatf("unknown test %0s", test_name));
    endcase
    repeat (20) @(posedge host_clk);
    $display("%0s: %0d descriptors reported, %0d errors", test_name, done_count, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000000;
    $error("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
