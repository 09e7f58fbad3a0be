// ============================================================================
// cfg_regs.sv  Register port, top registers and partition register bus
// ============================================================================

module cfg_regs
  import mhfe_pkg::*;
(
  input  logic                    mgmt_clk,
  input  logic                    mgmt_reset_n,
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,

  // Register port (mgmt_clk)
  input  logic                    cfg_req_valid,
  output logic                    cfg_req_ready,
  input  logic                    cfg_req_write,
  input  logic [15:0]             cfg_req_addr,
  input  logic [31:0]             cfg_req_wdata,
  output logic                    cfg_ack_valid,
  output logic [31:0]             cfg_ack_rdata,
  output logic                    cfg_ack_error,

  // Configuration
  output logic [47:0]             cfg_mac_addr,
  output logic [15:0]             cfg_pause_quanta,
  output logic [23:0]             cfg_refresh_cycles,
  output logic [11:0]             cfg_host_prio,
  output logic [9:0]              cfg_xoff_beats,
  output logic [9:0]              cfg_xon_beats,
  output logic [8:0]              cfg_xoff_frames,
  output logic [8:0]              cfg_xon_frames,
  output logic [HOSTS-1:0]        cfg_default_mask,

  // Classifier table
  output logic                    cls_req_valid,
  output logic                    cls_req_write,
  output logic                    cls_req_way,
  output logic [7:0]              cls_req_index,
  output logic [63:0]             cls_req_data,
  input  logic                    cls_ack_valid,
  input  logic [63:0]             cls_ack_data,

  // Counters and state
  input  logic [31:0]             stat_tx_frames,
  input  logic [31:0]             stat_tx_pause_frames,
  input  logic [31:0]             stat_rx_frames,
  input  logic [31:0]             stat_rx_fcs_errors,
  input  logic [31:0]             stat_rx_runts,
  input  logic [31:0]             stat_rx_oversize,
  input  logic [31:0]             stat_rx_pcs_errors,
  input  logic [31:0]             stat_rx_class_miss,
  input  logic [31:0]             stat_rx_mac_control,
  input  logic [HOSTS-1:0][31:0]  stat_rx_full_drops,
  input  logic [HOSTS-1:0][9:0]   rxbuf_beats,
  input  logic [HOSTS-1:0]        pause_xoff,

  // Partition register bus (core_clk)
  output logic [HOSTS-1:0]        reg_req_valid,
  output logic                    reg_req_write,
  output logic [11:0]             reg_req_addr,
  output logic [31:0]             reg_req_wdata,
  input  logic [HOSTS-1:0]        reg_ack_valid,
  input  logic [HOSTS-1:0][31:0]  reg_ack_rdata,
  input  logic [HOSTS-1:0]        reg_ack_error
);

  localparam logic [31:0] ID_VALUE = 32'h4D484645;

  // Word offsets of the top registers
  localparam logic [9:0] REG_ID              = 10'h000;
  localparam logic [9:0] REG_MAC_ADDR_LO     = 10'h001;
  localparam logic [9:0] REG_MAC_ADDR_HI     = 10'h002;
  localparam logic [9:0] REG_PAUSE_QUANTA    = 10'h003;
  localparam logic [9:0] REG_REFRESH_CYCLES  = 10'h004;
  localparam logic [9:0] REG_HOST_PRIO       = 10'h005;
  localparam logic [9:0] REG_XOFF_BEATS      = 10'h006;
  localparam logic [9:0] REG_XON_BEATS       = 10'h007;
  localparam logic [9:0] REG_XOFF_FRAMES     = 10'h008;
  localparam logic [9:0] REG_XON_FRAMES      = 10'h009;
  localparam logic [9:0] REG_DEFAULT_MASK    = 10'h00A;
  localparam logic [9:0] REG_PAUSE_STATE     = 10'h00B;
  localparam logic [9:0] REG_CLS_CTRL        = 10'h010;
  localparam logic [9:0] REG_CLS_DATA_LO     = 10'h011;
  localparam logic [9:0] REG_CLS_DATA_HI     = 10'h012;
  localparam logic [9:0] REG_TX_FRAMES       = 10'h040;
  localparam logic [9:0] REG_TX_PAUSE_FRAMES = 10'h041;
  localparam logic [9:0] REG_RX_FRAMES       = 10'h042;
  localparam logic [9:0] REG_RX_FCS_ERRORS   = 10'h043;
  localparam logic [9:0] REG_RX_RUNTS        = 10'h044;
  localparam logic [9:0] REG_RX_OVERSIZE     = 10'h045;
  localparam logic [9:0] REG_RX_PCS_ERRORS   = 10'h046;
  localparam logic [9:0] REG_RX_CLASS_MISS   = 10'h047;
  localparam logic [9:0] REG_RX_MAC_CONTROL  = 10'h048;
  localparam logic [9:0] REG_RX_FULL_DROPS   = 10'h04C;
  localparam logic [9:0] REG_RXBUF_BEATS     = 10'h050;

  // ==========================================================================
  // Management side
  // ==========================================================================
  // The request crosses as a level with its fields held, and the core side
  // answers with a level. A level, unlike a toggle, cannot be faked by the
  // reset of either side; the core side also drops an access whose request
  // fell while it worked, so a management reset never pairs an old answer
  // with a new request.
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_SEND,
    PORT_WAIT
  } port_state_t;

  port_state_t port_state;
  logic        port_valid;
  logic        port_write;
  logic [13:0] port_addr;
  logic [31:0] port_wdata;
  logic        ready_seen;
  logic        request_level;
  logic        hold_write;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        answer_seen;
  logic        core_up_seen;
  logic        answer_level;
  logic        core_answer_error;
  logic [31:0] core_answer_rdata;

  logic        taken;
  logic        acknowledge;
  logic        acknowledge_error;

  // Port registers take the pins every cycle
  always_ff @(posedge mgmt_clk) begin
    port_valid <= cfg_req_valid;
    port_write <= cfg_req_write;
    port_addr  <= cfg_req_addr[15:2];
    port_wdata <= cfg_req_wdata;
  end

  sync_bit u_answer_sync (
    .clock    (mgmt_clk),
    .data_in  (answer_level),
    .data_out (answer_seen)
  );

  sync_bit u_core_reset_sync (
    .clock    (mgmt_clk),
    .data_in  (core_reset_n),
    .data_out (core_up_seen)
  );

  // A request counts only if ready was high in the cycle it came
  assign taken = port_valid && ready_seen;

  always_comb begin
    acknowledge       = 1'b0;
    acknowledge_error = 1'b0;
    case (port_state)
      PORT_IDLE: begin
        acknowledge       = taken && !core_up_seen;
        acknowledge_error = 1'b1;
      end
      PORT_SEND: begin
        acknowledge       = !core_up_seen;
        acknowledge_error = 1'b1;
      end
      PORT_WAIT: begin
        acknowledge       = answer_seen || !core_up_seen;
        acknowledge_error = !core_up_seen || core_answer_error;
      end
      default: begin
        acknowledge       = 1'b0;
        acknowledge_error = 1'b0;
      end
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_reset_n) begin
      port_state    <= PORT_IDLE;
      request_level <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (taken && core_up_seen) begin
            port_state <= PORT_SEND;
          end
        end
        PORT_SEND: begin
          // The answer of the last access must have fallen first
          if (!core_up_seen) begin
            port_state <= PORT_IDLE;
          end else if (!answer_seen) begin
            port_state    <= PORT_WAIT;
            request_level <= 1'b1;
          end
        end
        PORT_WAIT: begin
          if (acknowledge) begin
            port_state    <= PORT_IDLE;
            request_level <= 1'b0;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // The ready register cannot see a request taken in its own cycle, so it
  // is high at most every other cycle and falls for good behind a request.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_reset_n) begin
      cfg_req_ready <= 1'b0;
      ready_seen    <= 1'b0;
    end else begin
      cfg_req_ready <= !cfg_req_ready && port_state == PORT_IDLE && !taken;
      ready_seen    <= cfg_req_ready;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (taken) begin
      hold_write <= port_write;
      hold_addr  <= port_addr;
      hold_wdata <= port_wdata;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_reset_n) begin
      cfg_ack_valid <= 1'b0;
      cfg_ack_error <= 1'b0;
      cfg_ack_rdata <= '0;
    end else begin
      cfg_ack_valid <= acknowledge;
      if (acknowledge) begin
        cfg_ack_error <= acknowledge_error;
        cfg_ack_rdata <= acknowledge_error ? 32'd0 : core_answer_rdata;
      end
    end
  end

  // ==========================================================================
  // Core side access
  // ==========================================================================
  typedef enum logic [2:0] {
    ACCESS_SETTLE,
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_PARTITION,
    ACCESS_TABLE,
    ACCESS_READ,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t    access_state;
  logic             request_seen;
  logic             abandoned;
  logic             access_write;
  logic [13:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_clock;
  logic [1:0]       access_host;

  logic             access_start;
  logic [3:0]       region;
  logic [9:0]       offset;
  logic             top_region;
  logic             host_region;
  logic             table_strobe;
  logic             finish;
  logic             finish_error;
  logic [31:0]      finish_rdata;

  sync_bit u_request_sync (
    .clock    (core_clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  assign access_start = access_state == ACCESS_IDLE && request_seen;

  // Fields are copied on the start, after the level has crossed
  clock_gate u_access_gate (
    .clock       (core_clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= hold_write;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  assign region       = access_addr[13:10];
  assign offset       = access_addr[9:0];
  assign top_region   = region == 4'd0;
  assign host_region  = region >= 4'd1 && region <= 4'(HOSTS);
  assign table_strobe = top_region && access_write && offset == REG_CLS_CTRL
                     && (access_wdata[31] || access_wdata[30]);

  // ==========================================================================
  // Top registers
  // ==========================================================================
  logic [31:0] mac_addr_lo;
  logic [15:0] mac_addr_hi;
  logic        cls_way;
  logic [7:0]  cls_index;
  logic [31:0] cls_data_lo;
  logic [31:0] cls_data_hi;
  logic        top_write;
  logic        top_mapped;
  logic [31:0] top_rdata;

  assign top_write = access_state == ACCESS_DECODE && top_region && access_write;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mac_addr_lo        <= '0;
      mac_addr_hi        <= '0;
      cfg_pause_quanta   <= 16'hFFFF;
      cfg_refresh_cycles <= 24'h010000;
      cfg_host_prio      <= {3'd3, 3'd2, 3'd1, 3'd0};
      cfg_xoff_beats     <= 10'd96;
      cfg_xon_beats      <= 10'd64;
      cfg_xoff_frames    <= 9'd96;
      cfg_xon_frames     <= 9'd64;
      cfg_default_mask   <= '0;
      cls_way            <= 1'b0;
      cls_index          <= '0;
      cls_data_lo        <= '0;
      cls_data_hi        <= '0;
    end else begin
      if (top_write) begin
        case (offset)
          REG_MAC_ADDR_LO:    mac_addr_lo        <= access_wdata;
          REG_MAC_ADDR_HI:    mac_addr_hi        <= access_wdata[15:0];
          REG_PAUSE_QUANTA:   cfg_pause_quanta   <= access_wdata[15:0];
          REG_REFRESH_CYCLES: cfg_refresh_cycles <= access_wdata[23:0];
          REG_HOST_PRIO:      cfg_host_prio      <= {access_wdata[14:12], access_wdata[10:8],
                                                     access_wdata[6:4],   access_wdata[2:0]};
          REG_XOFF_BEATS:     cfg_xoff_beats     <= access_wdata[9:0];
          REG_XON_BEATS:      cfg_xon_beats      <= access_wdata[9:0];
          REG_XOFF_FRAMES:    cfg_xoff_frames    <= access_wdata[8:0];
          REG_XON_FRAMES:     cfg_xon_frames     <= access_wdata[8:0];
          REG_DEFAULT_MASK:   cfg_default_mask   <= access_wdata[HOSTS-1:0];
          REG_CLS_CTRL: begin
            cls_way   <= access_wdata[16];
            cls_index <= access_wdata[7:0];
          end
          REG_CLS_DATA_LO:    cls_data_lo        <= access_wdata;
          REG_CLS_DATA_HI:    cls_data_hi        <= access_wdata;
          default:            ;
        endcase
      end

      // A table read lands in the data registers
      if (access_state == ACCESS_TABLE && cls_ack_valid && !cls_req_write) begin
        cls_data_lo <= cls_ack_data[31:0];
        cls_data_hi <= cls_ack_data[63:32];
      end
    end
  end

  assign cfg_mac_addr = {mac_addr_hi, mac_addr_lo};

  // Read multiplexer
  // The sources lie all over the die, so the read takes two cycles. The
  // decode cycle registers a select bit for each source, and the read cycle
  // ORs the selected source into the answer, which leaves the address
  // decode and its fanout off the long wires.
  localparam int unsigned READ_SOURCES = 32;

  logic [READ_SOURCES-1:0][31:0] read_source;
  logic [READ_SOURCES-1:0]       read_decode;
  logic [READ_SOURCES-1:0]       read_select;

  assign read_source[0]  = ID_VALUE;
  assign read_source[1]  = mac_addr_lo;
  assign read_source[2]  = {16'd0, mac_addr_hi};
  assign read_source[3]  = {16'd0, cfg_pause_quanta};
  assign read_source[4]  = {8'd0, cfg_refresh_cycles};
  assign read_source[5]  = {16'd0,
                            1'b0, cfg_host_prio[11:9], 1'b0, cfg_host_prio[8:6],
                            1'b0, cfg_host_prio[5:3],  1'b0, cfg_host_prio[2:0]};
  assign read_source[6]  = {22'd0, cfg_xoff_beats};
  assign read_source[7]  = {22'd0, cfg_xon_beats};
  assign read_source[8]  = {23'd0, cfg_xoff_frames};
  assign read_source[9]  = {23'd0, cfg_xon_frames};
  assign read_source[10] = {28'd0, cfg_default_mask};
  assign read_source[11] = {28'd0, pause_xoff};
  assign read_source[12] = {15'd0, cls_way, 8'd0, cls_index};
  assign read_source[13] = cls_data_lo;
  assign read_source[14] = cls_data_hi;
  assign read_source[15] = stat_tx_frames;
  assign read_source[16] = stat_tx_pause_frames;
  assign read_source[17] = stat_rx_frames;
  assign read_source[18] = stat_rx_fcs_errors;
  assign read_source[19] = stat_rx_runts;
  assign read_source[20] = stat_rx_oversize;
  assign read_source[21] = stat_rx_pcs_errors;
  assign read_source[22] = stat_rx_class_miss;
  assign read_source[23] = stat_rx_mac_control;

  for (genvar host = 0; host < HOSTS; host++) begin : g_host_source
    assign read_source[24 + host] = stat_rx_full_drops[host];
    assign read_source[28 + host] = {22'd0, rxbuf_beats[host]};
  end

  always_comb begin
    read_decode = '0;
    case (offset)
      REG_ID:              read_decode[0]  = 1'b1;
      REG_MAC_ADDR_LO:     read_decode[1]  = 1'b1;
      REG_MAC_ADDR_HI:     read_decode[2]  = 1'b1;
      REG_PAUSE_QUANTA:    read_decode[3]  = 1'b1;
      REG_REFRESH_CYCLES:  read_decode[4]  = 1'b1;
      REG_HOST_PRIO:       read_decode[5]  = 1'b1;
      REG_XOFF_BEATS:      read_decode[6]  = 1'b1;
      REG_XON_BEATS:       read_decode[7]  = 1'b1;
      REG_XOFF_FRAMES:     read_decode[8]  = 1'b1;
      REG_XON_FRAMES:      read_decode[9]  = 1'b1;
      REG_DEFAULT_MASK:    read_decode[10] = 1'b1;
      REG_PAUSE_STATE:     read_decode[11] = 1'b1;
      REG_CLS_CTRL:        read_decode[12] = 1'b1;
      REG_CLS_DATA_LO:     read_decode[13] = 1'b1;
      REG_CLS_DATA_HI:     read_decode[14] = 1'b1;
      REG_TX_FRAMES:       read_decode[15] = 1'b1;
      REG_TX_PAUSE_FRAMES: read_decode[16] = 1'b1;
      REG_RX_FRAMES:       read_decode[17] = 1'b1;
      REG_RX_FCS_ERRORS:   read_decode[18] = 1'b1;
      REG_RX_RUNTS:        read_decode[19] = 1'b1;
      REG_RX_OVERSIZE:     read_decode[20] = 1'b1;
      REG_RX_PCS_ERRORS:   read_decode[21] = 1'b1;
      REG_RX_CLASS_MISS:   read_decode[22] = 1'b1;
      REG_RX_MAC_CONTROL:  read_decode[23] = 1'b1;
      REG_RX_FULL_DROPS,
      REG_RX_FULL_DROPS + 10'd1,
      REG_RX_FULL_DROPS + 10'd2,
      REG_RX_FULL_DROPS + 10'd3:   read_decode[24 + 32'(offset[1:0])] = 1'b1;
      REG_RXBUF_BEATS,
      REG_RXBUF_BEATS + 10'd1,
      REG_RXBUF_BEATS + 10'd2,
      REG_RXBUF_BEATS + 10'd3:     read_decode[28 + 32'(offset[1:0])] = 1'b1;
      default:                     ;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access_state == ACCESS_DECODE) begin
      read_select <= read_decode;
    end
  end

  always_comb begin
    top_rdata = '0;
    for (int source = 0; source < READ_SOURCES; source++) begin
      top_rdata = top_rdata | (read_select[source] ? read_source[source] : 32'd0);
    end
  end

  assign top_mapped = |read_select;

  // ==========================================================================
  // Classifier table and partitions
  // ==========================================================================
  assign cls_req_way   = cls_way;
  assign cls_req_index = cls_index;
  assign cls_req_data  = {cls_data_hi, cls_data_lo};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cls_req_valid <= 1'b0;
      reg_req_valid <= '0;
    end else begin
      cls_req_valid <= access_state == ACCESS_DECODE && table_strobe;
      for (int host = 0; host < HOSTS; host++) begin
        reg_req_valid[host] <= access_state == ACCESS_DECODE && host_region
                            && access_host == 2'(host);
      end
    end
  end

  // The write strobe wins when both are set
  always_ff @(posedge core_clk) begin
    if (access_state == ACCESS_DECODE) begin
      cls_req_write <= access_wdata[31];
      reg_req_write <= access_write;
      reg_req_addr  <= {access_addr[9:0], 2'b00};
      reg_req_wdata <= access_wdata;
    end
  end

  assign access_host = 2'(region - 4'd1);

  // ==========================================================================
  // Core side sequence
  // ==========================================================================
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    case (access_state)
      ACCESS_READ: begin
        finish       = 1'b1;
        finish_error = !top_region || !top_mapped;
        finish_rdata = (top_region && top_mapped && !access_write) ? top_rdata : 32'd0;
      end
      ACCESS_PARTITION: begin
        finish       = reg_ack_valid[access_host];
        finish_error = reg_ack_error[access_host];
        finish_rdata = (access_write || reg_ack_error[access_host]) ? 32'd0
                                                                    : reg_ack_rdata[access_host];
      end
      ACCESS_TABLE: begin
        finish = cls_ack_valid;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access_state <= ACCESS_SETTLE;
      abandoned    <= 1'b0;
      answer_level <= 1'b0;
    end else begin
      case (access_state)
        // After a reset the request must be seen low before one is taken
        ACCESS_SETTLE: begin
          if (!request_seen) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_IDLE: begin
          abandoned <= 1'b0;
          if (request_seen) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE,
        ACCESS_PARTITION,
        ACCESS_TABLE,
        ACCESS_READ: begin
          if (access_state == ACCESS_DECODE && host_region) begin
            access_state <= ACCESS_PARTITION;
          end else if (access_state == ACCESS_DECODE && table_strobe) begin
            access_state <= ACCESS_TABLE;
          end else if (access_state == ACCESS_DECODE) begin
            access_state <= ACCESS_READ;
          end

          if (!request_seen) begin
            abandoned <= 1'b1;
          end

          if (finish) begin
            if (abandoned || !request_seen) begin
              access_state <= ACCESS_IDLE;
            end else begin
              access_state <= ACCESS_ANSWER;
              answer_level <= 1'b1;
            end
          end
        end
        ACCESS_ANSWER: begin
          if (!request_seen) begin
            access_state <= ACCESS_IDLE;
            answer_level <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_SETTLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish) begin
      core_answer_error <= finish_error;
      core_answer_rdata <= finish_rdata;
    end
  end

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

  // A partition gets no second request before its acknowledge
  assert property (@(posedge core_clk) disable iff (!core_reset_n || !core_reset_seen)
                   |reg_req_valid |-> access_state == ACCESS_PARTITION);

endmodule
