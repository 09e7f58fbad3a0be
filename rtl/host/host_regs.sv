// ============================================================================
// host_regs.sv  Partition registers behind the core-to-host crossing
// ============================================================================

module host_regs
  import mhfe_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset_n,
  input  logic                        host_clk,
  input  logic                        host_reset_n,

  // Register bus (core_clk)
  input  logic                        reg_req_valid,
  input  logic                        reg_req_write,
  input  logic [11:0]                 reg_req_addr,
  input  logic [31:0]                 reg_req_wdata,
  output logic                        reg_ack_valid,
  output logic [31:0]                 reg_ack_rdata,
  output logic                        reg_ack_error,

  // Statistics events (host_clk)
  input  logic                        rx_host_frame,
  input  logic                        event_db_error,
  input  logic                        event_cpl_error,
  input  logic                        event_done,
  input  logic [3:0]                  event_done_queue,
  input  logic [1:0]                  event_done_status,

  // Queue indices
  input  logic [TX_QUEUES-1:0][15:0]  queue_producer,
  input  logic [TX_QUEUES-1:0][15:0]  queue_consumer,

  // Queue configuration
  output logic [TX_QUEUES-1:0]        queue_enable,
  output logic [TX_QUEUES-1:0][59:0]  queue_base,
  output logic [TX_QUEUES-1:0][3:0]   queue_ring_log2,
  output logic [TX_QUEUES-1:0][15:0]  queue_weight
);

  // Register map
  localparam logic [31:0] HOST_ID_VALUE  = 32'h484F_5354;
  localparam int unsigned TIMEOUT_CYCLES = 60;

  localparam logic [2:0] QUEUE_BASE_LOW  = 3'd0;
  localparam logic [2:0] QUEUE_BASE_HIGH = 3'd1;
  localparam logic [2:0] QUEUE_CONTROL   = 3'd2;
  localparam logic [2:0] QUEUE_WEIGHT    = 3'd3;
  localparam logic [2:0] QUEUE_PRODUCER  = 3'd4;
  localparam logic [2:0] QUEUE_CONSUMER  = 3'd5;
  localparam logic [2:0] QUEUE_FRAMES    = 3'd6;
  localparam logic [2:0] QUEUE_ERRORS    = 3'd7;

  localparam int unsigned QUEUE_BITS = $clog2(TX_QUEUES);

  // Registers are whole words, so the low address bits are ignored
  logic [1:0] address_byte_unused;

  assign address_byte_unused = reg_req_addr[1:0];

  // ==========================================================================
  // Crossing
  // ==========================================================================

  // The core side flips request_toggle to send and the host side flips
  // answer_toggle to reply. Request fields stay still from the flip to the
  // reply, and answer fields from the reply to the next request, so only
  // the two toggles and the host reset pass through synchronizers.

  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;

  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;

  logic        request_toggle_host;
  logic        answer_toggle_core;
  logic        host_running_core;

  sync_bit u_request_sync (
    .clock    (host_clk),
    .data_in  (request_toggle),
    .data_out (request_toggle_host)
  );

  sync_bit u_answer_sync (
    .clock    (core_clk),
    .data_in  (answer_toggle),
    .data_out (answer_toggle_core)
  );

  sync_bit u_host_reset_sync (
    .clock    (core_clk),
    .data_in  (host_reset_n),
    .data_out (host_running_core)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       waiting;
  logic [5:0] wait_cycles;
  logic       crossing_free;
  logic       send;
  logic       refuse;
  logic       answered;
  logic       timed_out;

  logic        ack_valid;
  logic [31:0] ack_rdata;
  logic        ack_error;

  // A reply that comes after its time-out leaves the toggles unequal until
  // it arrives, and requests meanwhile are refused
  assign crossing_free = request_toggle == answer_toggle_core;
  assign send          = reg_req_valid && !waiting && host_running_core && crossing_free;
  assign refuse        = reg_req_valid && !waiting && !(host_running_core && crossing_free);
  assign answered      = waiting && crossing_free;
  assign timed_out     = waiting && !crossing_free && (32'(wait_cycles) == TIMEOUT_CYCLES - 1);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      wait_cycles    <= '0;
    end else begin
      if (send) begin
        request_toggle <= !request_toggle;
        waiting        <= 1'b1;
      end else if (answered || timed_out) begin
        waiting <= 1'b0;
      end
      wait_cycles <= send ? 6'd1 : wait_cycles + 6'(waiting);
    end
  end

  // Request fields keep no reset, so a core reset in mid-access leaves the
  // host side a request that is whole, if repeated
  always_ff @(posedge core_clk) begin
    if (send) begin
      request_write <= reg_req_write;
      request_word  <= reg_req_addr[11:2];
      request_wdata <= reg_req_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ack_valid <= 1'b0;
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else begin
      ack_valid <= refuse || answered || timed_out;
      ack_rdata <= answered ? answer_rdata : 32'd0;
      ack_error <= refuse || timed_out || (answered && answer_error);
    end
  end

  assign reg_ack_valid = ack_valid;
  assign reg_ack_rdata = ack_rdata;
  assign reg_ack_error = ack_error;

  // ==========================================================================
  // Host side access
  // ==========================================================================

  logic        access_start;
  logic        access_busy;
  logic        access_decode;
  logic        access_result;
  logic        access_write;
  logic [9:0]  access_word;

  logic        word_global;
  logic [6:0]  word_queue_index;
  logic        word_queue;
  logic [2:0]  word_register;
  logic [QUEUE_BITS-1:0] word_queue_slot;

  logic        read_global;
  logic        read_queue;
  logic [31:0] read_global_value;
  logic [31:0] read_queue_value;

  // Statistics
  logic [31:0]                 db_errors;
  logic [31:0]                 cpl_errors;
  logic [31:0]                 rx_host_frames;
  logic [TX_QUEUES-1:0][31:0]  queue_frames;
  logic [TX_QUEUES-1:0][31:0]  queue_errors;

  // Configuration
  logic [TX_QUEUES-1:0]        enable;
  logic [TX_QUEUES-1:0][59:0]  base;
  logic [TX_QUEUES-1:0][3:0]   base_low;
  logic [TX_QUEUES-1:0][3:0]   ring_log2;
  logic [TX_QUEUES-1:0][15:0]  weight;

  assign access_start = (request_toggle_host != answer_toggle) && !access_busy;

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      access_busy   <= 1'b0;
      access_decode <= 1'b0;
      access_result <= 1'b0;
    end else begin
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_result) begin
        access_busy <= 1'b0;
      end
      access_decode <= access_start;
      access_result <= access_decode;
    end
  end

  always_ff @(posedge host_clk) begin
    if (access_start) begin
      access_write <= request_write;
      access_word  <= request_word;
    end
  end

  // Address decode
  assign word_global      = access_word[9:2] == 8'd0;
  assign word_queue_index = access_word[9:3] - 7'd8;
  assign word_queue       = (access_word[9:3] >= 7'd8) && (32'(word_queue_index) < TX_QUEUES);
  assign word_register    = access_word[2:0];
  assign word_queue_slot  = word_queue_index[QUEUE_BITS-1:0];

  // Read values
  always_comb begin
    case (access_word[1:0])
      2'd0:    read_global_value = HOST_ID_VALUE;
      2'd1:    read_global_value = db_errors;
      2'd2:    read_global_value = cpl_errors;
      default: read_global_value = rx_host_frames;
    endcase
  end

  always_comb begin
    case (word_register)
      QUEUE_BASE_LOW:  read_queue_value = {base[word_queue_slot][27:0], base_low[word_queue_slot]};
      QUEUE_BASE_HIGH: read_queue_value = base[word_queue_slot][59:28];
      QUEUE_CONTROL:   read_queue_value = {20'b0, ring_log2[word_queue_slot], 7'b0, enable[word_queue_slot]};
      QUEUE_WEIGHT:    read_queue_value = {16'b0, weight[word_queue_slot]};
      QUEUE_PRODUCER:  read_queue_value = {16'b0, queue_producer[word_queue_slot]};
      QUEUE_CONSUMER:  read_queue_value = {16'b0, queue_consumer[word_queue_slot]};
      QUEUE_FRAMES:    read_queue_value = queue_frames[word_queue_slot];
      QUEUE_ERRORS:    read_queue_value = queue_errors[word_queue_slot];
    endcase
  end

  assign read_global = word_global;
  assign read_queue  = word_queue;

  // Answer, with the toggle flipped a cycle after its fields settle. While
  // the host side is in reset it answers every request with an error.
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      answer_toggle <= request_toggle_host;
      answer_rdata  <= '0;
      answer_error  <= 1'b1;
    end else begin
      if (access_decode) begin
        answer_error <= !(read_global || read_queue);
        if (access_write || !(read_global || read_queue)) begin
          answer_rdata <= '0;
        end else if (read_global) begin
          answer_rdata <= read_global_value;
        end else begin
          answer_rdata <= read_queue_value;
        end
      end
      if (access_result) begin
        answer_toggle <= !answer_toggle;
      end
    end
  end

  // ==========================================================================
  // Queue configuration
  // ==========================================================================

  logic                 write_strobe;
  logic [TX_QUEUES-1:0] write_queue;
  logic [31:0]          write_value;

  assign write_strobe = access_decode && access_write && read_queue;

  always_comb begin
    for (int q = 0; q < TX_QUEUES; q++) begin
      write_queue[q] = write_strobe && (32'(word_queue_index) == q);
    end
  end

  always_ff @(posedge host_clk) begin
    if (access_start) begin
      write_value <= request_wdata;
    end
  end

  // Base and ring size of an enabled queue stay as they are. The low four
  // base bits are kept only to read back.
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      enable    <= '0;
      base      <= '0;
      base_low  <= '0;
      ring_log2 <= {TX_QUEUES{4'd4}};
      weight    <= {TX_QUEUES{16'd2048}};
    end else begin
      for (int q = 0; q < TX_QUEUES; q++) begin
        if (write_queue[q]) begin
          case (word_register)
            QUEUE_BASE_LOW: begin
              if (!enable[q]) begin
                base[q][27:0] <= write_value[31:4];
                base_low[q]   <= write_value[3:0];
              end
            end
            QUEUE_BASE_HIGH: begin
              if (!enable[q]) begin
                base[q][59:28] <= write_value;
              end
            end
            QUEUE_CONTROL: begin
              enable[q] <= write_value[0];
              if (!enable[q]) begin
                ring_log2[q] <= write_value[11:8];
              end
            end
            QUEUE_WEIGHT: begin
              weight[q] <= write_value[15:0];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  assign queue_enable    = enable;
  assign queue_base      = base;
  assign queue_ring_log2 = ring_log2;
  assign queue_weight    = weight;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Counter 0 DB_ERRORS, 1 CPL_ERRORS, 2 RX_HOST_FRAMES, then Q_FRAMES and
  // Q_ERRORS of each queue. A registered flag tells that a counter's lower
  // half is all ones, so its two 16-bit halves count without a carry chain
  // between them.
  localparam int unsigned COUNTERS = 3 + 2 * TX_QUEUES;

  logic [COUNTERS-1:0][31:0] count_value;
  logic [COUNTERS-1:0]       count_lower_full;
  logic [COUNTERS-1:0]       count_event;

  always_comb begin
    count_event[0] = event_db_error;
    count_event[1] = event_cpl_error;
    count_event[2] = rx_host_frame;
    for (int q = 0; q < TX_QUEUES; q++) begin
      count_event[3 + q]             = event_done && (32'(event_done_queue) == q) && (event_done_status == 2'd0);
      count_event[3 + TX_QUEUES + q] = event_done && (32'(event_done_queue) == q) && (event_done_status != 2'd0);
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      count_value      <= '0;
      count_lower_full <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (count_event[c]) begin
          count_value[c][15:0]  <= count_value[c][15:0] + 16'd1;
          count_value[c][31:16] <= count_value[c][31:16] + 16'(count_lower_full[c]);
          count_lower_full[c]   <= count_value[c][15:0] == 16'hFFFE;
        end
      end
    end
  end

  assign db_errors      = count_value[0];
  assign cpl_errors     = count_value[1];
  assign rx_host_frames = count_value[2];

  always_comb begin
    for (int q = 0; q < TX_QUEUES; q++) begin
      queue_frames[q] = count_value[3 + q];
      queue_errors[q] = count_value[3 + TX_QUEUES + q];
    end
  end

endmodule
