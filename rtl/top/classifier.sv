// ============================================================================
// classifier.sv  Destination and VLAN lookup to a host mask
// ============================================================================

module classifier
  import mhfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Header of a first beat
  input  logic                  lookup_valid,
  input  logic [47:0]           lookup_destination,
  input  logic [15:0]           lookup_type,
  input  logic [11:0]           lookup_vlan,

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

  localparam int unsigned KEY_BITS   = 60;
  localparam logic [7:0]  CRC8_POLY  = 8'h07;
  localparam logic [1:0]  TABLE_WAIT = 2'd3;

  // Table entry
  typedef struct packed {
    logic [HOSTS-1:0] mask;
    logic [11:0]      vlan;
    logic [47:0]      mac;
  } entry_t;

  // Index of way 0, the XOR of the key's bytes
  function automatic logic [7:0] way0_index(input logic [KEY_BITS-1:0] key);
    logic [7:0] index;
    index = {4'b0, key[59:56]};
    for (int slice = 0; slice < 7; slice++) begin
      index = index ^ key[8*slice +: 8];
    end
    return index;
  endfunction

  // Index of way 1, CRC-8 of the key from bit 59 down
  function automatic logic [7:0] way1_index(input logic [KEY_BITS-1:0] key);
    logic [7:0] crc;
    crc = '0;
    for (int bit_index = KEY_BITS - 1; bit_index >= 0; bit_index--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ key[bit_index]}} & CRC8_POLY);
    end
    return crc;
  endfunction

  // ==========================================================================
  // Key
  // ==========================================================================
  // The lookup runs from mac_rx's port register. The FCS strip there holds
  // each beat until the next arrives, so the mask is ready by the time the
  // first beat leaves mac_rx and the beats need no delay line.
  logic                vlan_tagged;
  logic [11:0]         vlan_id;
  logic [KEY_BITS-1:0] key;
  logic                broadcast;

  assign vlan_tagged = lookup_type == 16'h8100;
  assign vlan_id     = vlan_tagged ? lookup_vlan : 12'd0;
  assign key         = {vlan_id, lookup_destination};
  assign broadcast   = &lookup_destination;

  // ==========================================================================
  // Table port
  // ==========================================================================
  // Lookups go first. A table access that has waited three cycles takes the
  // next one anyway, so it completes within its bound even if the PCS sends
  // first beats back to back; the lookup it displaces counts as a miss.
  logic       table_pending;
  logic [1:0] table_waited;
  logic       lookup_memory;
  logic       table_go;
  logic       lookup_go;

  assign lookup_memory = lookup_valid && !broadcast;
  assign table_go      = table_pending && (!lookup_memory || table_waited == TABLE_WAIT);
  assign lookup_go     = lookup_memory && !table_go;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      table_pending <= 1'b0;
      table_waited  <= '0;
    end else if (table_go) begin
      table_pending <= 1'b0;
      table_waited  <= '0;
    end else if (table_pending) begin
      table_waited  <= table_waited + 1'b1;
    end else if (cls_req_valid) begin
      table_pending <= 1'b1;
    end
  end

  logic [1:0]       way_enable;
  logic [1:0]       way_write;
  logic [1:0][7:0]  way_address;
  entry_t [1:0]     way_entry;

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic       table_here;
    logic [7:0] hash_index;

    assign table_here       = table_go && cls_req_way == way;
    assign hash_index       = (way == 0) ? way0_index(key) : way1_index(key);
    assign way_enable[way]  = lookup_go || table_here;
    assign way_write[way]   = table_here && cls_req_write;
    assign way_address[way] = table_here ? cls_req_index : hash_index;

    sram_256x64 u_sram (
      .clock      (core_clk),
      .enable     (way_enable[way]),
      .write      (way_write[way]),
      .address    (way_address[way]),
      .write_data (cls_req_data),
      .read_data  (way_entry[way])
    );
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  logic                result_pending;
  logic                result_broadcast;
  logic                result_lost;
  logic [KEY_BITS-1:0] result_key;
  logic                key_clock;
  logic [1:0]          way_hit;
  logic                result_miss;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      result_pending <= 1'b0;
    end else begin
      result_pending <= lookup_valid;
    end
  end

  clock_gate u_key_gate (
    .clock       (core_clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clock (key_clock)
  );

  always_ff @(posedge key_clock) begin
    result_broadcast <= broadcast;
    result_lost      <= lookup_memory && table_go;
    result_key       <= key;
  end

  for (genvar way = 0; way < 2; way++) begin : g_hit
    assign way_hit[way] = way_entry[way].mask != '0
                       && way_entry[way].mac  == result_key[47:0]
                       && way_entry[way].vlan == result_key[59:48];
  end

  // Way 0 wins when both hit
  logic [HOSTS-1:0] result_mask;
  logic             result_missed;

  always_comb begin
    result_mask   = cfg_default_mask;
    result_missed = 1'b0;
    if (result_broadcast) begin
      result_mask = '1;
    end else if (!result_lost && way_hit[0]) begin
      result_mask = way_entry[0].mask;
    end else if (!result_lost && way_hit[1]) begin
      result_mask = way_entry[1].mask;
    end else begin
      result_missed = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_beat_mask <= '0;
      result_miss  <= 1'b0;
    end else if (result_pending) begin
      rx_beat_mask <= result_mask;
      result_miss  <= result_missed;
    end
  end

  // ==========================================================================
  // Table access acknowledge
  // ==========================================================================
  logic table_done;
  logic table_way;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      table_done    <= 1'b0;
      cls_ack_valid <= 1'b0;
    end else begin
      table_done    <= table_go;
      cls_ack_valid <= table_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_go) begin
      table_way <= cls_req_way;
    end
    if (table_done) begin
      cls_ack_data <= way_entry[table_way];
    end
  end

  // ==========================================================================
  // Miss counter
  // ==========================================================================
  // Only frames that turn out good are counted, at their end
  logic frame_miss;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_miss <= 1'b0;
    end else if (rx_beat_valid && rx_beat_first) begin
      frame_miss <= result_miss;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stat_rx_class_miss <= '0;
    end else if (rx_end_valid && rx_end_good && frame_miss) begin
      stat_rx_class_miss <= stat_rx_class_miss + 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // One table access at a time
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
                   cls_req_valid |-> !table_pending && !table_done && !cls_ack_valid);

endmodule
