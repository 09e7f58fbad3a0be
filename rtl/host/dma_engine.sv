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

  assign req_valid         = 1'b0;
  assign req_addr          = '0;
  assign req_len           = '0;
  assign req_tag           = '0;
  assign cpl_ready         = 1'b0;
  assign db_ready          = 1'b0;
  assign done_valid        = 1'b0;
  assign done_queue        = '0;
  assign done_index        = '0;
  assign done_status       = '0;
  assign tx_write_valid    = 1'b0;
  assign tx_write_data     = '0;
  assign tx_write_first    = 1'b0;
  assign tx_write_last     = 1'b0;
  assign tx_write_bytes    = '0;
  assign queue_producer    = '0;
  assign queue_consumer    = '0;
  assign event_db_error    = 1'b0;
  assign event_cpl_error   = 1'b0;
  assign event_done        = 1'b0;
  assign event_done_queue  = '0;
  assign event_done_status = '0;

endmodule
