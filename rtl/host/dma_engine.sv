// ============================================================================
// dma_engine.sv  Transmit queues, descriptor and frame reads, done reports
// ============================================================================

module dma_engine
  import mhfe_pkg::*;
(
  input  logic                        host_clk,
  input  logic                        host_reset_n,

  // Read requests
  output logic                        req_valid,
  input  logic                        req_ready,
  output logic [63:0]                 req_addr,
  output logic [11:0]                 req_len,
  output logic [4:0]                  req_tag,

  // Completions
  input  logic                        cpl_valid,
  output logic                        cpl_ready,
  input  logic [255:0]                cpl_data,
  input  logic                        cpl_first,
  input  logic                        cpl_last,
  input  logic [5:0]                  cpl_bytes,
  input  logic [4:0]                  cpl_tag,

  // Doorbells
  input  logic                        db_valid,
  output logic                        db_ready,
  input  logic [3:0]                  db_queue,
  input  logic [15:0]                 db_index,

  // Done reports
  output logic                        done_valid,
  input  logic                        done_ready,
  output logic [3:0]                  done_queue,
  output logic [15:0]                 done_index,
  output logic [1:0]                  done_status,

  // Transmit FIFO write side
  output logic                        tx_write_valid,
  output logic [255:0]                tx_write_data,
  output logic                        tx_write_first,
  output logic                        tx_write_last,
  output logic [5:0]                  tx_write_bytes,
  input  logic                        tx_write_done,
  input  logic                        tx_write_committed,
  input  logic [7:0]                  tx_free_words,
  input  logic                        tx_write_flush,

  // Queue configuration
  input  logic [TX_QUEUES-1:0]        queue_enable,
  input  logic [TX_QUEUES-1:0][59:0]  queue_base,
  input  logic [TX_QUEUES-1:0][3:0]   queue_ring_log2,
  input  logic [TX_QUEUES-1:0][15:0]  queue_weight,

  // Queue indices
  output logic [TX_QUEUES-1:0][15:0]  queue_producer,
  output logic [TX_QUEUES-1:0][15:0]  queue_consumer,

  // Statistics events
  output logic                        event_db_error,
  output logic                        event_cpl_error,
  output logic                        event_done,
  output logic [3:0]                  event_done_queue,
  output logic [1:0]                  event_done_status
);

  // Sizes
  localparam int unsigned QUEUE_BITS      = $clog2(TX_QUEUES);
  localparam int unsigned SLOTS           = 256 / TX_QUEUES;
  localparam int unsigned SLOT_BITS       = $clog2(SLOTS);
  localparam int unsigned COUNT_BITS      = $clog2(SLOTS + 1);
  localparam int unsigned TAGS            = 1 << TAG_BITS;
  localparam int unsigned SELECT_DEPTH    = 4;
  localparam int unsigned DONE_DEPTH      = 32;
  localparam int unsigned DONE_BITS       = $clog2(DONE_DEPTH);
  localparam int unsigned RELEASE_DELAY   = 3;

  // Done status codes
  localparam logic [1:0] STATUS_SENT    = 2'd0;
  localparam logic [1:0] STATUS_LENGTH  = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd2;

  // Completion steering states
  typedef enum logic [1:0] {
    STEER_IDLE,
    STEER_FRAME,
    STEER_DESCRIPTOR,
    STEER_DROP
  } steer_state_t;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [TX_QUEUES-1:0][15:0]           producer;
  logic [TX_QUEUES-1:0][15:0]           consumer;
  logic [TX_QUEUES-1:0]                 consumer_low_full;
  logic [TX_QUEUES-1:0][15:0]           fetch_index;
  logic [TX_QUEUES-1:0][COUNT_BITS-1:0] cached_count;
  logic [TX_QUEUES-1:0][5:0]            busy_count;
  logic [TX_QUEUES-1:0][SLOT_BITS-1:0]  head_slot;
  logic [TX_QUEUES-1:0][16:0]           deficit;
  logic [TX_QUEUES-1:0][4:0]            ring_log2;
  logic [TX_QUEUES-1:0][15:0]           ring_mask;
  logic [TX_QUEUES-1:0]                 eligible;

  logic                                 running;
  logic [2:0]                           reads_in_flight;

  // Events between the sections below
  logic                                 doorbell_accept;
  logic                                 fetch_grant;
  logic                                 frame_grant;
  logic                                 clear_valid;
  logic [QUEUE_BITS-1:0]                clear_queue;
  logic                                 fill_valid;
  logic [3:0]                           fill_queue;
  logic                                 report_fire;
  logic [DONE_BITS:0]                   order_count;
  logic [QUEUE_BITS-1:0]                report_slot;
  logic [15:0]                          report_index;

  // Rings are at least 16 entries
  always_comb begin
    for (int q = 0; q < TX_QUEUES; q++) begin
      ring_log2[q] = (queue_ring_log2[q] < 4'd4) ? 5'd4 : {1'b0, queue_ring_log2[q]};
      ring_mask[q] = 16'((17'd1 << ring_log2[q]) - 17'd1);
    end
  end

  always_comb begin
    for (int q = 0; q < TX_QUEUES; q++) begin
      eligible[q] = queue_enable[q] && (cached_count[q] != '0);
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ==========================================================================
  // Doorbells
  // ==========================================================================

  logic                  doorbell_valid;
  logic [3:0]            doorbell_queue;
  logic [15:0]           doorbell_index;
  logic [QUEUE_BITS-1:0] doorbell_slot;
  logic                  doorbell_in_range;
  logic [15:0]           doorbell_distance;
  logic [16:0]           doorbell_ring_size;
  logic                  doorbell_error;
  logic                  doorbell_error_event;

  assign db_ready = running;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      doorbell_valid <= 1'b0;
    end else begin
      doorbell_valid <= db_valid && db_ready;
    end
  end

  always_ff @(posedge host_clk) begin
    if (db_valid && db_ready) begin
      doorbell_queue <= db_queue;
      doorbell_index <= db_index;
    end
  end

  assign doorbell_slot      = doorbell_queue[QUEUE_BITS-1:0];
  assign doorbell_in_range  = 32'(doorbell_queue) < TX_QUEUES;
  assign doorbell_distance  = doorbell_index - consumer[doorbell_slot];
  assign doorbell_ring_size = 17'd1 << ring_log2[doorbell_slot];
  assign doorbell_error     = !doorbell_in_range
                           || !queue_enable[doorbell_slot]
                           || ({1'b0, doorbell_distance} > doorbell_ring_size);
  assign doorbell_accept    = doorbell_valid && !doorbell_error;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      doorbell_error_event <= 1'b0;
    end else begin
      doorbell_error_event <= doorbell_valid && doorbell_error;
    end
  end

  assign event_db_error = doorbell_error_event;

  // ==========================================================================
  // Descriptor fetch scan
  // ==========================================================================

  // Three stages look at one queue each: a copy of its state, the
  // differences of its indices, and the fetch offered to the request port.
  // A queue's copy is taken at least one cycle after its last fetch was
  // granted, so its fetch index is never stale.

  logic [QUEUE_BITS-1:0] scan_queue;
  logic                  scan_advance;

  logic                  copy_valid;
  logic [QUEUE_BITS-1:0] copy_queue;
  logic                  copy_enable;
  logic [15:0]           copy_fetch;
  logic [15:0]           copy_outstanding;
  logic [15:0]           copy_issued;
  logic [15:0]           copy_ahead;
  logic [5:0]            copy_busy;
  logic [COUNT_BITS-1:0] copy_cached;
  logic [15:0]           copy_ring_mask;

  logic [15:0]           copy_ring_position;

  logic                  span_valid;
  logic [QUEUE_BITS-1:0] span_queue;
  logic                  span_enable;
  logic [15:0]           span_to_fetch;
  logic [15:0]           span_free;
  logic [16:0]           span_to_end;
  logic [15:0]           span_ring_position;
  logic                  span_idle;
  logic [59:0]           span_base;

  logic [3:0]            span_want;
  logic                  span_fetch;
  logic                  span_clear;

  logic                  fetch_offer_valid;
  logic [QUEUE_BITS-1:0] fetch_offer_queue;
  logic [3:0]            fetch_offer_count;
  logic [59:0]           fetch_offer_address;
  logic                  fetch_offer_cancel;
  logic                  fetch_taken;

  assign fetch_offer_cancel = fetch_offer_valid && !queue_enable[fetch_offer_queue];
  assign fetch_taken        = fetch_grant || fetch_offer_cancel;
  assign scan_advance       = !fetch_offer_valid || fetch_taken;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      scan_queue <= '0;
      copy_valid <= 1'b0;
      span_valid <= 1'b0;
    end else if (scan_advance) begin
      scan_queue <= (32'(scan_queue) == TX_QUEUES - 1) ? '0 : scan_queue + 1'b1;
      copy_valid <= 1'b1;
      span_valid <= copy_valid;
    end
  end

  // Copy of one queue
  always_ff @(posedge host_clk) begin
    if (scan_advance) begin
      copy_queue     <= scan_queue;
      copy_enable    <= queue_enable[scan_queue];
      copy_fetch       <= fetch_index[scan_queue];
      copy_outstanding <= producer[scan_queue] - consumer[scan_queue];
      copy_issued      <= fetch_index[scan_queue] - consumer[scan_queue];
      copy_ahead       <= producer[scan_queue] - fetch_index[scan_queue];
      copy_busy      <= busy_count[scan_queue];
      copy_cached    <= cached_count[scan_queue];
      copy_ring_mask <= ring_mask[scan_queue];
    end
  end

  assign copy_ring_position = copy_fetch & copy_ring_mask;

  // Index differences
  always_ff @(posedge host_clk) begin
    if (scan_advance) begin
      span_queue         <= copy_queue;
      span_enable        <= copy_enable;
      span_to_fetch      <= (copy_outstanding > copy_issued) ? copy_ahead : 16'd0;
      span_free          <= 16'(SLOTS) - copy_issued;
      span_to_end        <= {1'b0, ~copy_fetch & copy_ring_mask} + 17'd1;
      span_ring_position <= copy_ring_position;
      span_idle          <= (copy_issued == 16'(copy_cached)) && (copy_busy == 6'd0);
      span_base          <= queue_base[copy_queue];
    end
  end

  // Reads stop at eight descriptors, the ring end and the free slots. A
  // slot counts as used from its fetch until its descriptor's done report,
  // so with frames in flight a read takes what is free rather than wait.
  always_comb begin
    span_want = 4'd8;
    if (span_to_fetch < 16'(span_want)) begin
      span_want = span_to_fetch[3:0];
    end
    if (span_to_end < 17'(span_want)) begin
      span_want = span_to_end[3:0];
    end
    if (span_free < 16'(span_want)) begin
      span_want = span_free[3:0];
    end
  end

  assign span_fetch = span_valid && span_enable && (span_want != 4'd0);

  // A disabled queue drops its indices once nothing of it is in flight
  assign span_clear = span_valid && scan_advance && !span_enable && span_idle
                   && !queue_enable[span_queue];

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      fetch_offer_valid <= 1'b0;
    end else if (scan_advance) begin
      fetch_offer_valid <= span_fetch;
    end
  end

  // The base of an enabled queue cannot change, and a disabled queue's
  // offer is cancelled, so the copied base stays right
  always_ff @(posedge host_clk) begin
    if (scan_advance) begin
      fetch_offer_queue   <= span_queue;
      fetch_offer_count   <= span_want;
      fetch_offer_address <= span_base + 60'(span_ring_position);
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= span_clear && (reads_in_flight == 3'd0);
    end
  end

  always_ff @(posedge host_clk) begin
    if (span_clear) begin
      clear_queue <= span_queue;
    end
  end

  // ==========================================================================
  // Queue selection, deficit weighted round robin
  // ==========================================================================

  // The queue holding the turn has its next descriptors read ahead. Each
  // returns with its length, and the queue sends it while the length fits
  // its deficit. The first one that does not fit ends the turn; reads of
  // that turn still in flight come back with the old turn bit and are
  // dropped, and the descriptors stay in the cache for the queue's next turn.

  logic                  turn_active;
  logic [QUEUE_BITS-1:0] turn_queue;
  logic                  turn_bit;
  logic [SLOT_BITS-1:0]  peek_slot;
  logic [2:0]            peeks_pending;
  logic [SELECT_DEPTH-1:0] select_credit;
  logic                    credit_return_one;
  logic                    credit_return_two;
  logic [16:0]           turn_deficit;

  logic                  search_found;
  logic [QUEUE_BITS-1:0] search_queue;
  logic                  next_found;
  logic [QUEUE_BITS-1:0] next_queue;
  logic                  turn_settled;
  logic [16:0]           next_deficit;
  logic [15:0]           next_weight;
  logic [15:0]           turn_weight;
  logic                  turn_end;
  logic                  turn_start;
  logic                  turn_change;
  logic                  peek_fire;

  logic                  descriptor_valid;
  logic                  descriptor_turn;
  logic [79:0]           descriptor_data;
  logic [15:0]           descriptor_length;
  logic [17:0]           descriptor_remainder;
  logic                  descriptor_bad;
  logic                  descriptor_current;
  logic                  descriptor_fits;
  logic                  descriptor_take;
  logic                  descriptor_pass;
  logic                  descriptor_frame;

  // Next queue with a fetched descriptor, the turn's own queue last. The
  // search is registered to keep it off the deficit adder, and a turn never
  // changes in the cycle after a change, so its result always starts from
  // the queue holding the turn. A descriptor fetched in the cycle before a
  // change may miss that change.
  always_comb begin
    search_found = 1'b0;
    search_queue = turn_queue;
    for (int step = 1; step <= TX_QUEUES; step++) begin
      if (!search_found && eligible[(32'(turn_queue) + step) % TX_QUEUES]) begin
        search_found = 1'b1;
        search_queue = QUEUE_BITS'((32'(turn_queue) + step) % TX_QUEUES);
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      next_found   <= 1'b0;
      next_queue   <= '0;
      turn_settled <= 1'b0;
      next_deficit <= '0;
      next_weight  <= '0;
      turn_weight  <= '0;
    end else begin
      next_found   <= search_found;
      next_queue   <= search_queue;
      turn_settled <= !turn_change;
      next_deficit <= deficit[search_queue];
      next_weight  <= queue_weight[search_queue];
      turn_weight  <= queue_weight[turn_queue];
    end
  end

  // Length check, and the deficit left if the frame is sent. A descriptor of
  // the current turn belongs to the turn's queue, whose deficit is kept in
  // turn_deficit while the turn lasts.
  assign descriptor_length    = descriptor_data[79:64];
  assign descriptor_remainder = {1'b0, turn_deficit} - {2'b0, descriptor_length};
  assign descriptor_bad       = (32'(descriptor_length) < MIN_TX_FRAME)
                             || (32'(descriptor_length) > MAX_FRAME);
  assign descriptor_current   = descriptor_valid && (descriptor_turn == turn_bit)
                             && queue_enable[turn_queue];
  assign descriptor_fits      = !descriptor_remainder[17];
  assign descriptor_take      = descriptor_current && (descriptor_bad || descriptor_fits);
  assign descriptor_pass      = descriptor_current && !descriptor_bad && !descriptor_fits;
  assign descriptor_frame     = descriptor_take && !descriptor_bad;

  // A turn also ends when its queue has nothing fetched left, once its reads
  // are back; a new turn starts when a queue has descriptors again
  assign turn_end    = turn_settled && turn_active && (reads_in_flight == 3'd0) && !eligible[turn_queue];
  assign turn_start  = turn_settled && !turn_active && next_found;
  assign turn_change = descriptor_pass || turn_end || turn_start;

  // A read issued in the cycle that ends the turn carries the old turn bit
  // and is dropped when it returns
  assign peek_fire = running
                  && turn_active
                  && queue_enable[turn_queue]
                  && (cached_count[turn_queue] > COUNT_BITS'(peeks_pending))
                  && !select_credit[SELECT_DEPTH-1]
                  && (32'(order_count) < DONE_DEPTH - SELECT_DEPTH);

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      turn_active <= 1'b0;
      turn_queue  <= '0;
      turn_bit    <= 1'b0;
      peek_slot   <= '0;
    end else if (turn_change) begin
      turn_active <= next_found;
      turn_queue  <= next_queue;
      turn_bit    <= !turn_bit;
      peek_slot   <= head_slot[next_queue];
    end else if (peek_fire) begin
      peek_slot <= (32'(peek_slot) == SLOTS - 1) ? '0 : peek_slot + 1'b1;
    end
  end

  // Reads ahead in this turn, reads in flight, and selections not yet read,
  // the last counted in a thermometer code so that a read issued meets only
  // a multiplexer
  assign credit_return_two = (descriptor_valid && !descriptor_frame) && frame_grant;
  assign credit_return_one = (descriptor_valid && !descriptor_frame) != frame_grant;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      peeks_pending   <= '0;
      reads_in_flight <= '0;
      select_credit   <= '0;
    end else begin
      if (turn_change) begin
        peeks_pending <= '0;
      end else begin
        peeks_pending <= peeks_pending + 3'(peek_fire) - 3'(descriptor_valid && (descriptor_turn == turn_bit));
      end
      reads_in_flight <= reads_in_flight + 3'(peek_fire) - 3'(descriptor_valid);
      case ({peek_fire, credit_return_two, credit_return_one})
        3'b100:  select_credit <= {select_credit[SELECT_DEPTH-2:0], 1'b1};
        3'b001:  select_credit <= {1'b0, select_credit[SELECT_DEPTH-1:1]};
        3'b010:  select_credit <= {2'b0, select_credit[SELECT_DEPTH-1:2]};
        3'b110:  select_credit <= {1'b0, select_credit[SELECT_DEPTH-1:1]};
        default: select_credit <= select_credit;
      endcase
    end
  end

  // ==========================================================================
  // Descriptor cache
  // ==========================================================================

  logic [79:0] fill_data;

  desc_cache u_desc_cache (
    .host_clk        (host_clk),
    .host_reset_n    (host_reset_n),
    .fill_valid      (fill_valid),
    .fill_queue      (fill_queue),
    .fill_data       (fill_data),
    .read_valid      (peek_fire),
    .read_queue      (4'(turn_queue)),
    .read_slot       (8'(peek_slot)),
    .read_turn       (turn_bit),
    .read_data_valid (descriptor_valid),
    .read_data_turn  (descriptor_turn),
    .read_data       (descriptor_data),
    .clear_valid     (clear_valid),
    .clear_queue     (4'(clear_queue))
  );

  // ==========================================================================
  // Selected frames waiting for a read
  // ==========================================================================

  logic [SELECT_DEPTH-1:0][63:0] select_address;
  logic [SELECT_DEPTH-1:0][11:0] select_length;
  logic [1:0]                    select_write_pointer;
  logic [1:0]                    select_read_pointer;
  logic [2:0]                    select_count;
  logic [63:0]                   head_address;
  logic [11:0]                   head_length;
  logic [6:0]                    head_beats;
  logic                          head_valid;

  always_ff @(posedge host_clk) begin
    if (descriptor_frame) begin
      select_address[select_write_pointer] <= descriptor_data[63:0];
      select_length[select_write_pointer]  <= descriptor_length[11:0];
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      select_write_pointer <= '0;
      select_read_pointer  <= '0;
      select_count         <= '0;
    end else begin
      if (descriptor_frame) begin
        select_write_pointer <= select_write_pointer + 1'b1;
      end
      if (frame_grant) begin
        select_read_pointer <= select_read_pointer + 1'b1;
      end
      select_count <= select_count + 3'(descriptor_frame) - 3'(frame_grant);
    end
  end

  assign head_valid   = select_count != 3'd0;
  assign head_address = select_address[select_read_pointer];
  assign head_length  = select_length[select_read_pointer];
  assign head_beats   = head_length[11:5] + 7'(head_length[4:0] != 5'd0);

  // ==========================================================================
  // Transmit FIFO room
  // ==========================================================================

  // A written beat leaves the reservation only once the FIFO's free count
  // can show it, RELEASE_DELAY cycles after it was offered.

  logic [7:0]               reserved_words;
  logic [RELEASE_DELAY-1:0] release_line;
  logic signed [9:0]        available_words;
  logic                     frame_room;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      release_line <= '0;
    end else begin
      release_line <= {release_line[RELEASE_DELAY-2:0], tx_write_valid};
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      reserved_words <= '0;
    end else begin
      reserved_words <= reserved_words
                      + (frame_grant ? 8'(head_beats) : 8'd0)
                      - 8'(release_line[RELEASE_DELAY-1]);
    end
  end

  assign available_words = signed'({2'b0, tx_free_words}) - signed'({2'b0, reserved_words});
  assign frame_room      = available_words >= signed'({3'b0, head_beats});

  // ==========================================================================
  // Read requests
  // ==========================================================================

  // Entry of a read in flight, by tag: a frame keeps the index and byte
  // count of its last beat, a descriptor read its queue and count.
  logic [TAGS-1:0]       entry_frame;
  logic [TAGS-1:0][11:0] entry_detail;
  logic                  new_frame;
  logic [11:0]           new_detail;

  logic [TAG_BITS:0]     issued_reads;
  logic [TAG_BITS:0]     completed_reads;
  logic [TAG_BITS:0]     outstanding_reads;
  logic                  tag_free;
  logic                  request_open;
  logic                  frame_want;
  logic                  fetch_want;
  logic                  fetch_first;
  logic                  request_fire;

  logic [5:0]            head_last_beat;
  logic [5:0]            head_last_bytes;

  logic                  request_valid;
  logic [63:0]           request_address;
  logic [11:0]           request_length;
  logic [TAG_BITS-1:0]   request_tag;

  assign outstanding_reads = issued_reads - completed_reads;
  assign tag_free          = 32'(outstanding_reads) < TAGS;
  assign request_open      = running && !tx_write_flush && tag_free && (!request_valid || req_ready);

  assign frame_want = request_open && head_valid && frame_room;
  assign fetch_want = request_open && fetch_offer_valid && !fetch_offer_cancel;

  // Frames and descriptor reads take turns when both wait
  assign frame_grant  = frame_want && (!fetch_want || !fetch_first);
  assign fetch_grant  = fetch_want && (!frame_want || fetch_first);
  assign request_fire = frame_grant || fetch_grant;

  assign head_last_beat  = 6'(head_beats - 7'd1);
  assign head_last_bytes = (head_length[4:0] == 5'd0) ? 6'd32 : {1'b0, head_length[4:0]};

  assign new_frame  = frame_grant;
  assign new_detail = frame_grant ? {head_last_beat, head_last_bytes}
                                  : {5'b0, 4'(fetch_offer_queue), 3'(fetch_offer_count - 4'd1)};

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      fetch_first <= 1'b0;
    end else if (frame_want && fetch_want) begin
      fetch_first <= !fetch_first;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      request_valid <= 1'b0;
      issued_reads  <= '0;
    end else begin
      if (request_fire) begin
        request_valid <= 1'b1;
      end else if (req_ready) begin
        request_valid <= 1'b0;
      end
      if (request_fire) begin
        issued_reads <= issued_reads + 1'b1;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (request_fire) begin
      request_address <= frame_grant ? head_address : {fetch_offer_address, 4'b0};
      request_length  <= frame_grant ? head_length : {4'b0, fetch_offer_count, 4'b0};
      request_tag     <= issued_reads[TAG_BITS-1:0];
    end
  end

  always_ff @(posedge host_clk) begin
    if (request_fire) begin
      entry_frame[issued_reads[TAG_BITS-1:0]]  <= new_frame;
      entry_detail[issued_reads[TAG_BITS-1:0]] <= new_detail;
    end
  end

  assign req_valid = request_valid;
  assign req_addr  = request_address;
  assign req_len   = request_length;
  assign req_tag   = request_tag;

  // ==========================================================================
  // Completion steering
  // ==========================================================================

  steer_state_t        steer_state;
  logic [TAG_BITS-1:0] oldest_tag;
  logic [TAG_BITS:0]   next_completed;
  logic [TAG_BITS-1:0] following_tag;
  logic                oldest_frame;
  logic [11:0]         oldest_detail;
  logic                cpl_match;
  logic                cpl_reject;
  logic                frame_beat;
  logic                descriptor_beat;
  logic                descriptor_hold;

  logic [5:0]          frame_beat_index;
  logic [5:0]          frame_last_beat;
  logic [5:0]          frame_last_bytes;
  logic [5:0]          beat_last_beat;
  logic [5:0]          beat_last_bytes;
  logic                beat_is_last;

  logic [3:0]          fill_queue_held;
  logic [2:0]          fill_last_held;
  logic [2:0]          fill_index;
  logic [2:0]          beat_fill_last;
  logic                fill_upper;
  logic                fill_final;

  logic                read_complete;
  logic                cpl_error_event;
  logic [5:0]          cpl_bytes_unused;

  // The oldest read's entry is kept in a register so that a completion
  // beat meets only a tag compare on its way to the FIFO. A read issued
  // with nothing outstanding becomes the oldest at once.
  assign oldest_tag     = completed_reads[TAG_BITS-1:0];
  assign next_completed = completed_reads + (TAG_BITS + 1)'(read_complete);

  always_ff @(posedge host_clk) begin
    if (request_fire && (issued_reads == next_completed)) begin
      oldest_frame  <= new_frame;
      oldest_detail <= new_detail;
    end else if (read_complete) begin
      oldest_frame  <= entry_frame[following_tag];
      oldest_detail <= entry_detail[following_tag];
    end
  end

  // Only the first beat of the oldest read's completion opens a completion
  assign cpl_match  = cpl_first && (outstanding_reads != '0) && (cpl_tag == oldest_tag);
  assign cpl_reject = (steer_state == STEER_IDLE) && cpl_valid && !cpl_match;

  assign frame_beat      = running && cpl_valid
                        && ((steer_state == STEER_FRAME)
                         || ((steer_state == STEER_IDLE) && cpl_match && oldest_frame));
  assign descriptor_beat = running && cpl_valid
                        && ((steer_state == STEER_DESCRIPTOR)
                         || ((steer_state == STEER_IDLE) && cpl_match && !oldest_frame));

  // Frame beats
  assign beat_last_beat  = (steer_state == STEER_IDLE) ? oldest_detail[11:6] : frame_last_beat;
  assign beat_last_bytes = (steer_state == STEER_IDLE) ? oldest_detail[5:0] : frame_last_bytes;
  assign beat_is_last    = frame_beat_index == beat_last_beat;

  // Descriptor beats carry two descriptors, written one a cycle
  assign fill_queue     = (steer_state == STEER_IDLE) ? oldest_detail[6:3] : fill_queue_held;
  assign beat_fill_last = (steer_state == STEER_IDLE) ? oldest_detail[2:0] : fill_last_held;
  assign fill_valid     = descriptor_beat;
  assign fill_data      = fill_upper ? cpl_data[207:128] : cpl_data[79:0];
  assign fill_final     = fill_index == beat_fill_last;

  // A descriptor beat stays until its last descriptor is written
  assign descriptor_hold = descriptor_beat && !fill_upper && !fill_final;
  assign cpl_ready       = running && !descriptor_hold;

  assign read_complete = (frame_beat && beat_is_last) || (fill_valid && fill_final);

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      steer_state      <= STEER_IDLE;
      frame_beat_index <= '0;
      fill_index       <= '0;
      fill_upper       <= 1'b0;
      completed_reads  <= '0;
      following_tag    <= TAG_BITS'(1);
    end else begin
      completed_reads <= next_completed;
      if (read_complete) begin
        following_tag <= following_tag + 1'b1;
      end

      case (steer_state)
        STEER_IDLE: begin
          if (cpl_reject && !cpl_last) begin
            steer_state <= STEER_DROP;
          end else if (frame_beat && !beat_is_last) begin
            steer_state <= STEER_FRAME;
          end else if (descriptor_beat && !fill_final) begin
            steer_state <= STEER_DESCRIPTOR;
          end
        end
        STEER_FRAME: begin
          if (frame_beat && beat_is_last) begin
            steer_state <= STEER_IDLE;
          end
        end
        STEER_DESCRIPTOR: begin
          if (fill_valid && fill_final) begin
            steer_state <= STEER_IDLE;
          end
        end
        default: begin
          if (cpl_valid && cpl_last) begin
            steer_state <= STEER_IDLE;
          end
        end
      endcase

      if (frame_beat) begin
        frame_beat_index <= beat_is_last ? 6'd0 : frame_beat_index + 1'b1;
      end

      if (fill_valid) begin
        fill_index <= fill_final ? 3'd0 : fill_index + 1'b1;
        fill_upper <= !fill_final && !fill_upper;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if ((steer_state == STEER_IDLE) && cpl_match) begin
      frame_last_beat  <= oldest_detail[11:6];
      frame_last_bytes <= oldest_detail[5:0];
      fill_queue_held  <= oldest_detail[6:3];
      fill_last_held   <= oldest_detail[2:0];
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      cpl_error_event <= 1'b0;
    end else begin
      cpl_error_event <= running && cpl_reject;
    end
  end

  assign event_cpl_error = cpl_error_event;

  // Frame beats go to the FIFO as they come, with the engine's own count of
  // beats and bytes, so the completion's byte count is not needed
  assign cpl_bytes_unused = cpl_bytes;
  assign tx_write_valid = frame_beat;
  assign tx_write_data  = cpl_data;
  assign tx_write_first = frame_beat_index == 6'd0;
  assign tx_write_last  = beat_is_last;
  assign tx_write_bytes = beat_is_last ? beat_last_bytes : 6'd32;

  // ==========================================================================
  // Done reports
  // ==========================================================================

  // Every descriptor taken holds a place in selection order; a frame's
  // place waits for the FIFO's verdict, which comes back in frame order.

  logic [DONE_DEPTH-1:0][3:0] order_queue;
  logic [DONE_DEPTH-1:0]      order_skip;
  logic [DONE_BITS-1:0]       order_write_pointer;
  logic [DONE_BITS-1:0]       order_read_pointer;

  logic [DONE_DEPTH-1:0]      verdict_committed;
  logic [DONE_BITS-1:0]       verdict_write_pointer;
  logic [DONE_BITS-1:0]       verdict_read_pointer;
  logic [DONE_BITS:0]         verdict_count;

  logic                       report_ready;
  logic [3:0]                 report_queue;
  logic                       report_skip;

  logic                       stage_valid;
  logic [3:0]                 stage_queue;
  logic [1:0]                 stage_status;
  logic                       stage_move;

  logic                       done_valid_q;
  logic [3:0]                 done_queue_q;
  logic [15:0]                done_index_q;
  logic [1:0]                 done_status_q;

  logic                       done_event;
  logic [3:0]                 done_event_queue;
  logic [1:0]                 done_event_status;

  always_ff @(posedge host_clk) begin
    if (descriptor_take) begin
      order_queue[order_write_pointer] <= 4'(turn_queue);
      order_skip[order_write_pointer]  <= descriptor_bad;
    end
    if (tx_write_done) begin
      verdict_committed[verdict_write_pointer] <= tx_write_committed;
    end
  end

  assign report_queue = order_queue[order_read_pointer];
  assign report_skip  = order_skip[order_read_pointer];
  assign report_ready = (order_count != '0) && (report_skip || (verdict_count != '0));

  // A report is staged before its index is formed, which keeps the order
  // store's read apart from the index increment
  assign stage_move   = stage_valid && (!done_valid_q || done_ready);
  assign report_fire  = running && report_ready && (!stage_valid || stage_move);
  assign report_slot  = stage_queue[QUEUE_BITS-1:0];
  // The upper byte takes its carry from a registered flag of each queue
  assign report_index = {consumer[report_slot][15:8] + 8'(consumer_low_full[report_slot]),
                         consumer[report_slot][7:0] + 8'd1};

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      stage_valid <= 1'b0;
    end else if (report_fire) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    if (report_fire) begin
      stage_queue  <= report_queue;
      stage_status <= report_skip ? STATUS_LENGTH
                    : (verdict_committed[verdict_read_pointer] ? STATUS_SENT : STATUS_ABORTED);
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      order_write_pointer   <= '0;
      order_read_pointer    <= '0;
      order_count           <= '0;
      verdict_write_pointer <= '0;
      verdict_read_pointer  <= '0;
      verdict_count         <= '0;
    end else begin
      if (descriptor_take) begin
        order_write_pointer <= order_write_pointer + 1'b1;
      end
      if (report_fire) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      order_count <= order_count + (DONE_BITS + 1)'(descriptor_take) - (DONE_BITS + 1)'(report_fire);

      if (tx_write_done) begin
        verdict_write_pointer <= verdict_write_pointer + 1'b1;
      end
      if (report_fire && !report_skip) begin
        verdict_read_pointer <= verdict_read_pointer + 1'b1;
      end
      verdict_count <= verdict_count + (DONE_BITS + 1)'(tx_write_done)
                     - (DONE_BITS + 1)'(report_fire && !report_skip);
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      done_valid_q <= 1'b0;
    end else if (stage_move) begin
      done_valid_q <= 1'b1;
    end else if (done_ready) begin
      done_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    if (stage_move) begin
      done_queue_q  <= stage_queue;
      done_index_q  <= report_index;
      done_status_q <= stage_status;
    end
  end

  assign done_valid  = done_valid_q;
  assign done_queue  = done_queue_q;
  assign done_index  = done_index_q;
  assign done_status = done_status_q;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      done_event <= 1'b0;
    end else begin
      done_event <= done_valid_q && done_ready;
    end
  end

  always_ff @(posedge host_clk) begin
    done_event_queue  <= done_queue_q;
    done_event_status <= done_status_q;
  end

  assign event_done        = done_event;
  assign event_done_queue  = done_event_queue;
  assign event_done_status = done_event_status;

  // ==========================================================================
  // Queue index and count updates
  // ==========================================================================

  // One queue at most moves each index in a cycle, so each new value is
  // formed once and loaded into the queue it belongs to

  logic [15:0]          fetch_next_index;
  logic [SLOT_BITS-1:0] head_next_slot;

  logic [TX_QUEUES-1:0] queue_fetched;
  logic [TX_QUEUES-1:0] queue_filled;
  logic [TX_QUEUES-1:0] queue_taken;
  logic [TX_QUEUES-1:0] queue_reported;
  logic [TX_QUEUES-1:0] queue_cleared;
  logic [TX_QUEUES-1:0] queue_doorbell;
  logic [TX_QUEUES-1:0] queue_left;

  assign fetch_next_index = fetch_index[fetch_offer_queue] + 16'(fetch_offer_count);
  assign head_next_slot   = (32'(head_slot[turn_queue]) == SLOTS - 1) ? '0 : head_slot[turn_queue] + 1'b1;

  always_comb begin
    for (int q = 0; q < TX_QUEUES; q++) begin
      queue_fetched[q]  = fetch_grant && (32'(fetch_offer_queue) == q);
      queue_filled[q]   = fill_valid && (32'(fill_queue) == q);
      queue_taken[q]    = descriptor_take && (32'(turn_queue) == q);
      queue_reported[q] = stage_move && (32'(report_slot) == q);
      queue_cleared[q]  = clear_valid && (32'(clear_queue) == q);
      queue_doorbell[q] = doorbell_accept && (32'(doorbell_slot) == q);
      queue_left[q]     = turn_change && turn_active && (32'(turn_queue) == q);
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      producer          <= '0;
      consumer          <= '0;
      consumer_low_full <= '0;
      fetch_index  <= '0;
      cached_count <= '0;
      busy_count   <= '0;
      head_slot    <= '0;
    end else begin
      for (int q = 0; q < TX_QUEUES; q++) begin
        if (queue_cleared[q]) begin
          producer[q]          <= '0;
          consumer[q]          <= '0;
          consumer_low_full[q] <= 1'b0;
          fetch_index[q]  <= '0;
          cached_count[q] <= '0;
          head_slot[q]    <= '0;
        end else begin
          if (queue_doorbell[q]) begin
            producer[q] <= doorbell_index;
          end
          if (queue_reported[q]) begin
            consumer[q]          <= report_index;
            consumer_low_full[q] <= consumer[q][7:0] == 8'hFE;
          end
          if (queue_fetched[q]) begin
            fetch_index[q] <= fetch_next_index;
          end
          if (queue_taken[q]) begin
            head_slot[q] <= head_next_slot;
          end
          cached_count[q] <= cached_count[q] + COUNT_BITS'(queue_filled[q]) - COUNT_BITS'(queue_taken[q]);
        end
        busy_count[q] <= busy_count[q] + 6'(queue_taken[q]) - 6'(queue_reported[q]);
      end
    end
  end

  // Deficits: a turn's queue gains its weight, a frame sent takes its
  // length, and a queue left with nothing fetched loses what it had. The
  // turn's own deficit lives in turn_deficit and goes back to its queue
  // when the turn moves on. A frame is never charged in the cycle of a
  // turn change.
  //
  // A turn that passes to its own queue adds the weight to the deficit it
  // has. Another queue's deficit and weight were taken with the search, a
  // cycle early; stored deficits change only at turn changes, which are a
  // cycle apart, so they are current. A weight written in that cycle counts
  // from the queue's next turn.
  logic [16:0] leaving_deficit;
  logic [16:0] arrival_deficit;

  assign leaving_deficit = turn_end ? 17'd0 : turn_deficit;
  assign arrival_deficit = (turn_active && (next_queue == turn_queue)) ? turn_deficit + {1'b0, turn_weight}
                                                                       : next_deficit + {1'b0, next_weight};

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      turn_deficit <= '0;
    end else if (turn_change) begin
      turn_deficit <= arrival_deficit;
    end else if (descriptor_frame) begin
      turn_deficit <= descriptor_remainder[16:0];
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      deficit <= '0;
    end else begin
      for (int q = 0; q < TX_QUEUES; q++) begin
        if (queue_cleared[q]) begin
          deficit[q] <= '0;
        end else if (queue_left[q]) begin
          deficit[q] <= leaving_deficit;
        end
      end
    end
  end

  assign queue_producer = producer;
  assign queue_consumer = consumer;

endmodule
