// ============================================================================
// power_up_request.sv  Request register power-up values and toggle report
// ============================================================================

// Bound into every partition. The request toggle and fields have no reset,
// so a run that names them in plusargs gets them set at time 0, before any
// clock edge, in place of the simulator's start values. Names below resolve
// upward into the partition. The values are assigned and not forced, since
// a forced register may return to its start value when it is released.
module power_up_request;

  bit [31:0] toggles;
  bit [31:0] write;
  bit [31:0] word;
  bit [31:0] wdata;
  string     path;
  int        host;

  // Partition number from the instance name, u_host0 to u_host3
  initial begin
    path = $sformatf("%m");
    host = -1;
    for (int index = 0; index + 6 < path.len(); index++)
      if (path.substr(index, index + 5) == "u_host")
        host = int'(path.getc(index + 6)) - int'("0");
    if (host < 0 || host > 3)
      $error("power-up values: no partition number in %s", path);
  end

  // ==========================================================================
  // Power-up values
  // ==========================================================================

  initial begin
    if ($value$plusargs("power_up_toggles=%h", toggles)) begin
      if (!$value$plusargs("power_up_write=%d", write))
        write = 0;
      if (!$value$plusargs("power_up_word=%h", word))
        word = 0;
      if (!$value$plusargs("power_up_wdata=%h", wdata))
        wdata = 0;
      #0;
      u_regs.request_toggle = toggles[host];
      u_regs.request_write  = write[0];
      u_regs.request_word   = word[9:0];
      u_regs.request_wdata  = wdata;
      mhfe_tb.power_up_partitions++;
      $display("power-up host %0d: request_toggle %0d, write %0d, word %03h, data %08h", host,
               toggles[host], write[0], word[9:0], wdata);
    end
  end

  // ==========================================================================
  // Toggle report
  // ==========================================================================

  // The request toggle as the core reset pin falls, so a log shows which
  // value each core reset met
  always @(negedge mhfe_tb.rst_core_n)
    if ($realtime > 1.0)
      $display("request toggle of host %0d at the core reset of %0.3f ns: %b", host, $realtime,
               u_regs.request_toggle);

endmodule

bind mhfe_host power_up_request u_power_up_request ();
