// ============================================================================
// reg_driver.sv  Register port driver with one access in flight
// ============================================================================

module reg_driver
  import mhfe_tb_pkg::*;
(
  input  logic         mgmt_clk,
  input  logic         rst_mgmt_n,

  output logic         cfg_req_valid,
  input  logic         cfg_req_ready,
  output logic         cfg_req_write,
  output logic [15:0]  cfg_req_addr,
  output logic [31:0]  cfg_req_wdata,
  input  logic         cfg_ack_valid,
  input  logic [31:0]  cfg_ack_rdata,
  input  logic         cfg_ack_error
);

  localparam int ACK_LIMIT = 32;

  bit      in_flight;
  int      waited;
  longint  mgmt_cycle;
  int      accesses;
  int      worst_cycles;
  longint  taken_cycle;
  bit      armed;
  bit      reset_seen;

  // ==========================================================================
  // Port
  // ==========================================================================

  always @(posedge mgmt_clk) begin
    answer_t answer;
    access_t access;
    mgmt_cycle++;

    // Outputs are judged from the edge after the first one that saw the reset
    if (cfg_ack_valid && !in_flight && armed)
      fail("register acknowledge with no access in flight");
    armed = armed || reset_seen;
    if (!rst_mgmt_n)
      reset_seen = 1'b1;

    if (!rst_mgmt_n) begin
      // An access in flight is aborted and gets no acknowledge
      if (in_flight) begin
        answer.data = '0;
        answer.error = 1'b1;
        answer.cycles = waited;
        answer.aborted = 1'b1;
        reg_answers.push_back(answer);
        in_flight = 1'b0;
      end
    end
    else if (in_flight) begin
      waited++;
      if (cfg_ack_valid) begin
        answer.data = cfg_ack_rdata;
        answer.error = cfg_ack_error;
        answer.cycles = waited;
        answer.aborted = 1'b0;
        reg_answers.push_back(answer);
        in_flight = 1'b0;
        if (waited > worst_cycles)
          worst_cycles = waited;
      end
      else if (waited > ACK_LIMIT) begin
        fail($sformatf("register access to %04h not acknowledged in %0d cycles", cfg_req_addr,
                       ACK_LIMIT));
        answer.data = '0;
        answer.error = 1'b1;
        answer.cycles = waited;
        answer.aborted = 1'b1;
        reg_answers.push_back(answer);
        in_flight = 1'b0;
      end
    end

    // The request stays offered, also through a reset, until ready takes it
    if (cfg_req_valid && cfg_req_ready && rst_mgmt_n) begin
      cfg_req_valid <= 1'b0;
      in_flight = 1'b1;
      waited = 0;
      accesses++;
      taken_cycle = mgmt_cycle;
      if (cfg_ack_valid)
        fail("register request taken in the cycle of an acknowledge");
    end
    else if (!cfg_req_valid && !in_flight && reg_requests.size() > 0) begin
      access = reg_requests.pop_front();
      cfg_req_valid <= 1'b1;
      cfg_req_write <= access.write;
      cfg_req_addr <= access.address;
      cfg_req_wdata <= access.data;
    end
  end

  initial begin
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
  end

endmodule
