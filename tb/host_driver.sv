// ============================================================================
// host_driver.sv  Host doorbells and transmit done report checker
// ============================================================================

module host_driver
  import mhfe_tb_pkg::*;
(
  input  logic         host_clk,
  input  logic         rst_host_n,
  input  int           host,

  output logic         db_valid,
  input  logic         db_ready,
  output logic [3:0]   db_queue,
  output logic [15:0]  db_index,

  input  logic         done_valid,
  output logic         done_ready,
  input  logic [3:0]   done_queue,
  input  logic [15:0]  done_index,
  input  logic [1:0]   done_status
);

  int  doorbells;
  int  reports;

  // ==========================================================================
  // Done report check
  // ==========================================================================

  function automatic void mark_aborted(int queue, int index);
    for (int entry = 0; entry < tx_posted[host][queue].size(); entry++)
      if (tx_posted[host][queue][entry].index == index
          && tx_posted[host][queue][entry].epoch == host_epoch[host]) begin
        tx_posted[host][queue][entry].aborted = 1'b1;
        tx_posted[host][queue][entry].optional = 1'b1;
      end
  endfunction

  function automatic void take_report(int queue, bit [15:0] index, int status);
    done_t expected;
    reports++;
    done_reports[host]++;
    if (queue >= QUEUES) begin
      fail($sformatf("host %0d done report for queue %0d", host, queue));
      return;
    end
    if (done_pending[host][queue].size() == 0) begin
      fail($sformatf("host %0d queue %0d done report index %0d status %0d with none outstanding",
                     host, queue, index, status));
      return;
    end
    expected = done_pending[host][queue].pop_front();
    if (index != 16'(expected.index))
      fail($sformatf("host %0d queue %0d done index %0d, expected %0d", host, queue, index,
                     16'(expected.index)));
    if (expected.status == 1 && status != 1)
      fail($sformatf("host %0d queue %0d index %0d has a bad length, done status %0d",
                     host, queue, index, status));
    else if (expected.status == 0 && status == 2) begin
      done_aborted[host]++;
      if (!tolerating(host))
        fail($sformatf("host %0d queue %0d index %0d aborted outside a reset", host, queue, index));
      mark_aborted(queue, int'(index - 16'd1));
    end
    else if (expected.status == 0 && status != 0)
      fail($sformatf("host %0d queue %0d index %0d done status %0d, expected 0", host, queue,
                     index, status));
    if (status == 0) begin
      tx_done_order[host].push_back({8'(expected.epoch), 12'(queue), 16'(index - 16'd1)});
      queue_sent[host][queue]++;
    end
    else
      queue_failed[host][queue]++;
    if (status == 1)
      done_length_errors[host]++;
    ring_consumer[host][queue] = index;
  endfunction

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  always @(posedge host_clk) begin
    bit [19:0] doorbell;

    // Doorbells stay offered through a reset and are taken when ready rises
    if (db_valid && db_ready) begin
      db_valid <= 1'b0;
      doorbells++;
      host_doorbells[host]++;
    end
    if ((!db_valid || db_ready) && doorbell_queue[host].size() > 0
        && draw(STREAM_DRIVER + host, 0, 99) >= db_gap_percent[host]) begin
      doorbell = doorbell_queue[host].pop_front();
      db_valid <= 1'b1;
      db_queue <= doorbell[19:16];
      db_index <= doorbell[15:0];
    end

    if (!rst_host_n)
      done_ready <= 1'b0;
    else begin
      if (done_valid && done_ready)
        take_report(int'(done_queue), done_index, int'(done_status));
      done_ready <= draw(STREAM_DRIVER + host, 0, 99) < done_ready_percent[host];
    end
  end

  initial begin
    db_valid = 1'b0;
    db_queue = '0;
    db_index = '0;
    done_ready = 1'b0;
  end

endmodule
