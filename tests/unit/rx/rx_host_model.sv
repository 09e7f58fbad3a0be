// ============================================================================
// rx_host_model.sv  Partition side of a receive buffer with a scoreboard
// ============================================================================

module rx_host_model
  import mhfe_pkg::*;
#(
  parameter int unsigned HOST = 0
) (
  input  logic                  core_clk,
  input  logic                  core_reset_n,

  // Receive buffer port
  input  logic                  rx_frame_valid,
  input  logic [DATA_BITS-1:0]  rx_frame_data,
  input  logic                  rx_frame_first,
  input  logic                  rx_frame_last,
  input  logic [5:0]            rx_frame_bytes,
  input  logic                  rx_frame_flush_ack,
  output logic [2:0]            rx_credit_count,
  output logic                  rx_credit_flush,

  // Behaviour
  input  logic                  stall,
  input  logic                  flush_request,
  input  int unsigned           drain_percent
);

  typedef struct packed {
    logic                 first;
    logic                 last;
    logic [5:0]           bytes;
    logic [DATA_BITS-1:0] data;
  } beat_t;

  beat_t       expected [$];
  beat_t       assembly [$];
  int unsigned held;
  int unsigned frames_good;
  int unsigned frames_lost;
  int unsigned errors;
  int unsigned credits_due [$];
  logic        flushing;
  logic        flush_seen_ack;
  int unsigned flush_hold;

  // Expected beats, in delivery order
  task automatic expect_beat(input logic first, input logic last, input logic [5:0] bytes,
                             input logic [DATA_BITS-1:0] data);
    expected.push_back('{first: first, last: last, bytes: bytes, data: data});
  endtask

  function automatic int unsigned expected_beats();
    return expected.size();
  endfunction

  // Drop the expected frame at the head, which a flush cut short
  task automatic lose_frame();
    beat_t item;
    frames_lost++;
    do begin
      if (expected.size() == 0) begin
        $error("host %0d: a frame was lost but none was expected", HOST);
        errors++;
        return;
      end
      item = expected.pop_front();
    end while (!item.last);
  endtask

  task automatic check_frame();
    beat_t item;
    foreach (assembly[index]) begin
      if (expected.size() == 0) begin
        $error("host %0d: beat %0d of an unexpected frame", HOST, index);
        errors++;
        return;
      end
      item = expected.pop_front();
      if (item !== assembly[index]) begin
        $error("host %0d: frame %0d beat %0d is %0b %0b %0d %h, expected %0b %0b %0d %h",
               HOST, frames_good, index, assembly[index].first, assembly[index].last,
               assembly[index].bytes, assembly[index].data, item.first, item.last,
               item.bytes, item.data);
        errors++;
      end
    end
    frames_good++;
  endtask

  // Receive side, drain, credit return three cycles behind, and the flush
  // handshake, which also runs once after reset
  int unsigned flush_low;

  always @(posedge core_clk) begin
    int unsigned freed;
    if (!core_reset_n) begin
      assembly.delete();
      credits_due.delete();
      held            = 0;
      rx_credit_count <= '0;
      flushing        = 1'b1;
      rx_credit_flush <= 1'b1;
      flush_seen_ack  = 1'b0;
      flush_hold      = 0;
      flush_low       = 0;
    end else begin
      // Beats
      if (rx_frame_valid) begin
        if (flushing) begin
          // The buffer skips the rest of a frame whose beat meets a flush
          if (rx_frame_first) begin
            lose_frame();
          end
        end else begin
          if (held >= RX_FIFO_BEATS) begin
            $error("host %0d: beat without a credit", HOST);
            errors++;
          end
          held++;
          if (rx_frame_first && assembly.size() != 0) begin
            $error("host %0d: first beat inside a frame", HOST);
            errors++;
            assembly.delete();
          end
          if (!rx_frame_first && assembly.size() == 0) begin
            $error("host %0d: beat outside a frame", HOST);
            errors++;
          end else begin
            assembly.push_back('{first: rx_frame_first, last: rx_frame_last,
                                 bytes: rx_frame_bytes, data: rx_frame_data});
          end
          if (rx_frame_last && assembly.size() != 0) begin
            check_frame();
            assembly.delete();
          end
        end
      end

      // Drain and credits
      if (flushing) begin
        credits_due.delete();
        rx_credit_count <= '0;
      end else begin
        freed = 0;
        if (!stall && held > 0 && $urandom_range(99) < drain_percent) begin
          freed = $urandom_range(4, 1);
          if (freed > held) begin
            freed = held;
          end
        end
        held = held - freed;
        credits_due.push_back(freed);
        if (credits_due.size() > 3) begin
          rx_credit_count <= 3'(credits_due.pop_front());
        end else begin
          rx_credit_count <= '0;
        end
      end

      // Flush
      if (flushing) begin
        if (rx_frame_flush_ack) begin
          flush_seen_ack = 1'b1;
        end
        if (flush_seen_ack && !flush_request) begin
          if (flush_hold == 3) begin
            flushing         = 1'b0;
            rx_credit_flush <= 1'b0;
            held             = 0;
          end
          flush_hold++;
        end
      end else if (flush_request) begin
        // A flush in the middle of a frame cuts it
        if (assembly.size() != 0) begin
          lose_frame();
          assembly.delete();
        end
        flushing         = 1'b1;
        rx_credit_flush <= 1'b1;
        flush_seen_ack   = 1'b0;
        flush_hold       = 0;
      end

      // The acknowledge falls two cycles after the flush, through the
      // buffer's input register
      if (rx_credit_flush) begin
        flush_low = 0;
      end else begin
        flush_low++;
      end
      if (flush_low > 2 && rx_frame_flush_ack) begin
        $error("host %0d: flush acknowledge high with no flush", HOST);
        errors++;
      end
    end
  end

endmodule
