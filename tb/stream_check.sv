// ============================================================================
// stream_check.sv  Valid and ready rule checker of one stream
// ============================================================================

module stream_check
  import mhfe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           host,
  input  int           stream,
  input  logic         valid,
  input  logic         ready,
  input  logic [263:0] payload
);

  bit           held;
  bit [263:0]   held_payload;
  bit           reset_seen;
  int           transfers;

  function automatic string name();
    return $sformatf("host %0d %s", host, stream == 0 ? "read request" : stream == 1 ? "receive" : "done");
  endfunction

  // A beat offered and not taken stays offered with the same fields; a reset
  // of the domain clears the offer.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && valid)
        fail($sformatf("%s valid during reset", name()));
      reset_seen = 1'b1;
      held = 1'b0;
    end
    else begin
      reset_seen = 1'b0;
      if (held && !valid)
        fail($sformatf("%s beat withdrawn before it was taken", name()));
      if (held && valid && payload != held_payload)
        fail($sformatf("%s beat changed before it was taken", name()));
      if (valid && ready)
        transfers++;
      held = valid && !ready;
      held_payload = payload;
    end
  end

  // Between beats the fields keep the last beat's values. The reset may
  // clear the delimiters, so the rule starts 4 edges after the pin rises,
  // once the synchronized reset has ended.
  logic [263:0] idle_payload;
  bit           host_reset_seen = 1'b0;
  int           edges_released  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      host_reset_seen = 1'b1;
      edges_released  = 0;
    end
    else if (edges_released < 4) begin
      edges_released++;
    end
    if (host_reset_seen && edges_released >= 4 && valid !== 1'b1 && payload !== idle_payload)
      fail($sformatf("%s fields changed while valid was 0", name()));
    idle_payload = payload;
  end

endmodule
