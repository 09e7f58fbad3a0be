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

  assign reg_ack_valid   = 1'b0;
  assign reg_ack_rdata   = '0;
  assign reg_ack_error   = 1'b0;
  assign queue_enable    = '0;
  assign queue_base      = '0;
  assign queue_ring_log2 = '0;
  assign queue_weight    = '0;

endmodule
