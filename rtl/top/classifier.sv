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

  // Hosts of the frame, a cycle after its first beat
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

  // Rows of a hash as key masks
  // Both hashes are linear, so each index bit is the XOR of the key bits
  // that its row selects. Written as reductions, the index bits become
  // balanced XOR trees instead of the chains of 15 gates that the loops
  // above unroll into.
  typedef logic [7:0][KEY_BITS-1:0] rows_t;

  function automatic rows_t hash_rows(input int way);
    rows_t      rows;
    logic [7:0] column;
    for (int bit_index = 0; bit_index < KEY_BITS; bit_index++) begin
      if (way == 0) begin
        column = way0_index(KEY_BITS'(1) << bit_index);
      end else begin
        column = way1_index(KEY_BITS'(1) << bit_index);
      end
      for (int row = 0; row < 8; row++) begin
        rows[row][bit_index] = column[row];
      end
    end
    return rows;
  endfunction

  localparam rows_t WAY0_ROWS = hash_rows(0);
  localparam rows_t WAY1_ROWS = hash_rows(1);

  function automatic logic [7:0] hashed(input rows_t rows, input logic [KEY_BITS-1:0] key);
    logic [7:0] index;
    for (int row = 0; row < 8; row++) begin
      index[row] = ^(key & rows[row]);
    end
    return index;
  endfunction

  // Counter step of 0 to 2 in 8-bit segments
  // A plain 32-bit increment becomes one carry chain, far too slow for the
  // core clock. Each segment here carries from a registered flag that
  // segments 1 and 2 are all ones, so no path is longer than one segment.
  typedef struct packed {
    logic [2:1]  full;
    logic [31:0] value;
  } counter_t;

  function automatic counter_t count_up(input counter_t counter,
                                        input logic [1:0] amount);
    counter_t   next;
    logic [3:1] carry;
    carry[1] = &counter.value[7:1] && (counter.value[0] ? amount != 2'd0 : amount[1]);
    carry[2] = carry[1] && counter.full[1];
    carry[3] = carry[2] && counter.full[2];
    next.value[7:0] = counter.value[7:0] + 8'(amount);
    for (int segment = 1; segment < 4; segment++) begin
      next.value[8*segment +: 8] = counter.value[8*segment +: 8] + 8'(carry[segment]);
    end
    for (int segment = 1; segment < 3; segment++) begin
      next.full[segment] = carry[segment] ? counter.value[8*segment +: 8] == 8'hFE
                                          : counter.full[segment];
    end
    return next;
  endfunction

  // ==========================================================================
  // Key
  // ==========================================================================
  // The key and both indices are taken from mac_rx's port register into a
  // register here, the memories are read in the next cycle and the mask is
  // registered in the one after. The FCS strip in mac_rx holds each beat
  // until the next arrives, so the first beat is then one stage down the
  // bus, and the mask joins it at the second stage; no delay line is needed.
  logic                vlan_tagged;
  logic [11:0]         vlan_id;
  logic [KEY_BITS-1:0] key;
  logic                key_valid;
  logic                key_broadcast;
  logic [KEY_BITS-1:0] key_value;
  logic [1:0][7:0]     key_index;
  logic                key_clock;

  assign vlan_tagged = lookup_type == 16'h8100;
  assign vlan_id     = vlan_tagged ? lookup_vlan : 12'd0;
  assign key         = {vlan_id, lookup_destination};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= lookup_valid;
    end
  end

  clock_gate u_key_gate (
    .clock       (core_clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clock (key_clock)
  );

  // Both hashes are linear in the key, so the destination's part and the
  // VLAN's part are hashed apart and the tag compare only selects the
  // second. The compare then runs beside the XOR trees, not ahead of them.
  logic [KEY_BITS-1:0] destination_key;
  logic [KEY_BITS-1:0] vlan_key;

  assign destination_key = {12'd0, lookup_destination};
  assign vlan_key        = {lookup_vlan, 48'd0};

  always_ff @(posedge key_clock) begin
    key_broadcast <= &lookup_destination;
    key_value     <= key;
    key_index[0]  <= hashed(WAY0_ROWS, destination_key) ^ (vlan_tagged ? hashed(WAY0_ROWS, vlan_key) : 8'd0);
    key_index[1]  <= hashed(WAY1_ROWS, destination_key) ^ (vlan_tagged ? hashed(WAY1_ROWS, vlan_key) : 8'd0);
  end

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

  assign lookup_memory = key_valid && !key_broadcast;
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
    logic table_here;

    assign table_here       = table_go && cls_req_way == way;
    assign way_enable[way]  = lookup_go || table_here;
    assign way_write[way]   = table_here && cls_req_write;
    assign way_address[way] = table_here ? cls_req_index : key_index[way];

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
  // The key register may already hold the next frame's key, but only when
  // that frame's first beat ended this one as a PCS error, so the result is
  // then never used.
  logic             result_pending;
  logic             result_lost;
  logic [1:0]       way_hit;
  logic             result_miss;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      result_pending <= 1'b0;
      result_lost    <= 1'b0;
    end else begin
      result_pending <= key_valid;
      result_lost    <= lookup_memory && table_go;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_hit
    assign way_hit[way] = way_entry[way].mask != '0
                       && way_entry[way].mac  == key_value[47:0]
                       && way_entry[way].vlan == key_value[59:48];
  end

  // Way 0 wins when both hit
  logic [HOSTS-1:0] result_mask;
  logic             result_missed;

  always_comb begin
    result_mask   = cfg_default_mask;
    result_missed = 1'b0;
    if (key_broadcast) begin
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
  // Only frames that turn out good are counted. The mask and miss come a
  // cycle after the first beat leaves mac_rx, so the miss is taken and the
  // end counted a cycle late.
  logic first_passed;
  logic good_end_passed;
  logic frame_miss;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      first_passed    <= 1'b0;
      good_end_passed <= 1'b0;
      frame_miss      <= 1'b0;
    end else begin
      first_passed    <= rx_beat_valid && rx_beat_first;
      good_end_passed <= rx_end_valid && rx_end_good;
      if (first_passed) begin
        frame_miss <= result_miss;
      end
    end
  end

  counter_t miss_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      miss_count <= '0;
    end else if (good_end_passed && frame_miss) begin
      miss_count <= count_up(miss_count, 2'd1);
    end
  end

  assign stat_rx_class_miss = miss_count.value;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the synchronized reset has been low at an edge,
  // because the state is arbitrary before that. The flag is two-state, so
  // it starts at 0 in simulation from any state.
  bit core_reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // One table access at a time
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   cls_req_valid |-> !table_pending && !table_done && !cls_ack_valid);

endmodule
