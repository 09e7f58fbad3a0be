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
  always_comb begin
    top_mapped = 1'b1;
    top_rdata  = '0;
    case (offset)
      REG_ID:              top_rdata = ID_VALUE;
      REG_MAC_ADDR_LO:     top_rdata = mac_addr_lo;
      REG_MAC_ADDR_HI:     top_rdata = {16'd0, mac_addr_hi};
      REG_PAUSE_QUANTA:    top_rdata = {16'd0, cfg_pause_quanta};
      REG_REFRESH_CYCLES:  top_rdata = {8'd0, cfg_refresh_cycles};
      REG_HOST_PRIO:       top_rdata = {16'd0,
                                        1'b0, cfg_host_prio[11:9], 1'b0, cfg_host_prio[8:6],
                                        1'b0, cfg_host_prio[5:3],  1'b0, cfg_host_prio[2:0]};
      REG_XOFF_BEATS:      top_rdata = {22'd0, cfg_xoff_beats};
      REG_XON_BEATS:       top_rdata = {22'd0, cfg_xon_beats};
      REG_XOFF_FRAMES:     top_rdata = {23'd0, cfg_xoff_frames};
      REG_XON_FRAMES:      top_rdata = {23'd0, cfg_xon_frames};
      REG_DEFAULT_MASK:    top_rdata = {28'd0, cfg_default_mask};
      REG_PAUSE_STATE:     top_rdata = {28'd0, pause_xoff};
      REG_CLS_CTRL:        top_rdata = {15'd0, cls_way, 8'd0, cls_index};
      REG_CLS_DATA_LO:     top_rdata = cls_data_lo;
      REG_CLS_DATA_HI:     top_rdata = cls_data_hi;
      REG_TX_FRAMES:       top_rdata = stat_tx_frames;
      REG_TX_PAUSE_FRAMES: top_rdata = stat_tx_pause_frames;
      REG_RX_FRAMES:       top_rdata = stat_rx_frames;
      REG_RX_FCS_ERRORS:   top_rdata = stat_rx_fcs_errors;
      REG_RX_RUNTS:        top_rdata = stat_rx_runts;
      REG_RX_OVERSIZE:     top_rdata = stat_rx_oversize;
      REG_RX_PCS_ERRORS:   top_rdata = stat_rx_pcs_errors;
      REG_RX_CLASS_MISS:   top_rdata = stat_rx_class_miss;
      REG_RX_MAC_CONTROL:  top_rdata = stat_rx_mac_control;
      REG_RX_FULL_DROPS,
      REG_RX_FULL_DROPS + 10'd1,
      REG_RX_FULL_DROPS + 10'd2,
      REG_RX_FULL_DROPS + 10'd3:   top_rdata = stat_rx_full_drops[offset[1:0]];
      REG_RXBUF_BEATS,
      REG_RXBUF_BEATS + 10'd1,
      REG_RXBUF_BEATS + 10'd2,
      REG_RXBUF_BEATS + 10'd3:     top_rdata = {22'd0, rxbuf_beats[offset[1:0]]};
      default:                     top_mapped = 1'b0;
    endcase
  end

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
      ACCESS_DECODE: begin
        finish       = !host_region && !table_strobe;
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
        ACCESS_TABLE: begin
          if (access_state == ACCESS_DECODE && host_region) begin
            access_state <= ACCESS_PARTITION;
          end else if (access_state == ACCESS_DECODE && table_strobe) begin
            access_state <= ACCESS_TABLE;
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
  // A partition gets no second request before its acknowledge
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
                   |reg_req_valid |-> access_state == ACCESS_PARTITION);

endmodule
