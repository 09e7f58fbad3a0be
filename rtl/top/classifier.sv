// ============================================================================
// classifier.sv  Destination and VLAN lookup to a host mask
// ============================================================================

module classifier
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,

  // Header of a first beat
  input  logic                  lookup_valid,
  input  logic [127:0]          lookup_header,

  // Frame boundaries of the delivered stream
  input  logic                  rx_beat_valid,
  input  logic                  rx_beat_first,
  input  logic                  rx_end_valid,
  input  logic                  rx_end_good,

  // Hosts of the frame, held from its first beat
  output logic [HOSTS-1:0]      rx_beat_mask,

  // Table access
  input  logic [HOSTS-1:0]      cfg_default_mask,
  input  logic                  cls_req_valid,
  input  logic                  cls_req_write,
  input  logic                  cls_req_way,
  input  logic [7:0]            cls_req_index,
  input  logic [63:0]           cls_req_data,
  output logic                  cls_ack_valid,
  output logic [63:0]           cls_ack_data,

  // Counter
  output logic [31:0]           stat_rx_class_miss
);

  assign rx_beat_mask       = '0;
  assign cls_ack_valid      = 1'b0;
  assign cls_ack_data       = '0;
  assign stat_rx_class_miss = '0;

endmodule
