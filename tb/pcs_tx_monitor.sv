// ============================================================================
// pcs_tx_monitor.sv  Transmit port frame, pacing and pause checker
// ============================================================================

module pcs_tx_monitor
  import mhfe_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         pcs_tx_valid,
  input  logic         pcs_tx_first,
  input  logic         pcs_tx_last,
  input  logic [255:0] pcs_tx_data,
  input  logic [5:0]   pcs_tx_bytes
);

  // Frame being assembled
  bit [7:0] frame [$];
  bit       open;
  longint   first_cycle;
  int       beats;

  // Line behind the port, in ninths of a byte
  int       backlog;
  int       worst_backlog;

  // First beat of the last data frame, and its host
  longint   last_data_first_cycle;
  int       last_host = -1;

  function automatic int beat_charge(bit last, int wire_length, int beat_number);
    if (!last)
      return BEAT * COST;
    return (wire_length + LINE_OVERHEAD - BEAT * beat_number) * COST;
  endfunction

  // ==========================================================================
  // Pause frame check
  // ==========================================================================

  function automatic bit is_pause(int wire_length);
    if (wire_length != 64)
      return 1'b0;
    return frame[0] == 8'h01 && frame[1] == 8'h80 && frame[2] == 8'hC2 && frame[3] == 8'h00
        && frame[4] == 8'h00 && frame[5] == 8'h01 && frame[12] == 8'h88 && frame[13] == 8'h08;
  endfunction

  function automatic void check_pause();
    bit [7:0]  enable;
    bit [7:0]  xoff;
    bit [15:0] time_value;
    bit [47:0] source;
    for (int index = 0; index < 6; index++)
      source[8*(5 - index) +: 8] = frame[6 + index];
    if (source != station_mac)
      fail($sformatf("pause frame source %012h, station address is %012h", source, station_mac));
    if (frame[14] != 8'h01 || frame[15] != 8'h01)
      fail($sformatf("pause frame opcode %02h%02h, expected 0101", frame[14], frame[15]));
    if (frame[16] != 8'h00)
      fail($sformatf("pause class-enable high byte %02h", frame[16]));
    enable = frame[17];
    if (enable != priority_enable())
      fail($sformatf("pause class-enable %02h, priorities in use %02h", enable, priority_enable()));
    xoff = 8'h00;
    for (int class_index = 0; class_index < 8; class_index++) begin
      time_value = {frame[18 + 2*class_index], frame[19 + 2*class_index]};
      if (time_value == pause_quanta && enable[class_index] && time_value != 16'h0000)
        xoff[class_index] = 1'b1;
      else if (time_value != 16'h0000)
        fail($sformatf("pause time of class %0d is %04h, expected 0 or %04h", class_index,
                       time_value, pause_quanta));
    end
    for (int index = 34; index < 60; index++)
      if (frame[index] != 8'h00)
        fail($sformatf("pause frame byte %0d is %02h, expected 0", index, frame[index]));
    begin
      bit [511:0] expected;
      expected = pause_frame_classes(station_mac, priority_enable(), xoff, pause_quanta);
      for (int index = 0; index < 64; index++)
        if (frame[index] != expected[8*index +: 8]) begin
          fail($sformatf("pause frame byte %0d is %02h, expected %02h", index, frame[index],
                         expected[8*index +: 8]));
          break;
        end
    end
    pause_cycle.push_back(first_cycle);
    pause_xoff.push_back(xoff);
    pause_enable.push_back(enable);
    tx_pause_frames++;
    if (verbose)
      note($sformatf("pause frame at cycle %0d classes in XOFF %02h", first_cycle, xoff));
  endfunction

  // ==========================================================================
  // Data frame match against the posted descriptors
  // ==========================================================================

  function automatic bit head_matches(tx_frame_t candidate, int wire_length);
    if (wire_length > 64 ? candidate.length != wire_length - 4 : candidate.length > 60)
      return 1'b0;
    for (int index = 0; index < 14; index++)
      if (frame[index] != memory_byte(candidate.address + 64'(index)))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_data(int wire_length, bit good);
    int        found_host;
    int        found_queue;
    int        found_entry;
    tx_frame_t candidate;
    bit [7:0]  expected;
    found_host = -1;
    found_queue = -1;
    found_entry = -1;
    for (int host = 0; host < HOSTS && found_host < 0; host++)
      for (int queue = 0; queue < QUEUES && found_host < 0; queue++)
        for (int entry = 0; entry < tx_posted[host][queue].size(); entry++)
          if (found_host < 0 && !tx_posted[host][queue][entry].sent
              && head_matches(tx_posted[host][queue][entry], wire_length)) begin
            found_host = host;
            found_queue = queue;
            found_entry = entry;
          end

    if (found_host < 0) begin
      if (good)
        fail($sformatf("frame of %0d wire bytes at cycle %0d matches no posted descriptor",
                       wire_length, first_cycle));
      return;
    end

    candidate = tx_posted[found_host][found_queue][found_entry];
    if (!good && !tolerating(found_host))
      fail($sformatf("host %0d queue %0d index %0d left with an inverted FCS outside a reset",
                     found_host, found_queue, candidate.index));
    if (good && candidate.aborted)
      fail($sformatf("host %0d queue %0d index %0d was reported aborted but left with a good FCS",
                     found_host, found_queue, candidate.index));
    if (good) begin
      for (int index = 0; index < 60 || index < candidate.length; index++) begin
        expected = index < candidate.length ? memory_byte(candidate.address + 64'(index)) : 8'h00;
        if (frame[index] != expected) begin
          fail($sformatf("host %0d queue %0d index %0d byte %0d is %02h, expected %02h",
                         found_host, found_queue, candidate.index, index, frame[index], expected));
          break;
        end
      end
    end

    // Frames of one queue leave in ring order
    for (int entry = 0; entry < found_entry; entry++)
      if (!tx_posted[found_host][found_queue][entry].optional)
        fail($sformatf("host %0d queue %0d index %0d left before index %0d",
                       found_host, found_queue, candidate.index,
                       tx_posted[found_host][found_queue][entry].index));
    for (int entry = 0; entry <= found_entry; entry++)
      void'(tx_posted[found_host][found_queue].pop_front());
    if (good)
      tx_sent_order[found_host].push_back({8'(candidate.epoch), 12'(found_queue), 16'(candidate.index)});

    // With every host busy, whole frames alternate over the hosts
    if (round_robin_check && last_host >= 0 && found_host != (last_host + 1) % HOSTS)
      fail($sformatf("frame of host %0d at cycle %0d follows one of host %0d with all hosts busy",
                     found_host, first_cycle, last_host));
    last_host = found_host;
    if (verbose)
      note($sformatf("frame host %0d queue %0d index %0d length %0d %s", found_host, found_queue,
                     candidate.index, candidate.length, good ? "sent" : "ended with a bad FCS"));
  endfunction

  // ==========================================================================
  // Whole frame
  // ==========================================================================

  function automatic void close_frame();
    int        wire_length;
    bit [31:0] crc;
    bit [31:0] fcs;
    bit        good;
    bit        inverted;
    wire_length = frame.size();
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < wire_length - 4; index++)
      crc = crc_byte(crc, frame[index]);
    fcs = {frame[wire_length - 1], frame[wire_length - 2], frame[wire_length - 3], frame[wire_length - 4]};
    good = fcs == ~crc;
    inverted = fcs == crc;
    if (wire_length < 64 || wire_length > 2052)
      fail($sformatf("frame of %0d wire bytes at cycle %0d", wire_length, first_cycle));
    if (!good && !inverted)
      fail($sformatf("frame of %0d wire bytes at cycle %0d has a corrupt FCS", wire_length, first_cycle));
    if (inverted && !any_tolerating())
      fail($sformatf("frame of %0d wire bytes at cycle %0d has an inverted FCS outside a reset",
                     wire_length, first_cycle));

    if (good && is_pause(wire_length))
      check_pause();
    else begin
      last_data_first_cycle = first_cycle;
      check_data(wire_length, good);
      if (good)
        tx_sent_frames++;
      else
        tx_bad_frames++;
    end
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  // Outputs are judged from the edge after the first one that saw the reset
  bit       armed;
  bit       reset_seen;

  always @(posedge core_clk) begin
    int count;
    int charge;
    armed = reset_seen;
    if (!rst_core_n)
      reset_seen = 1'b1;
    if (pcs_tx_valid && armed) begin
      count = int'(pcs_tx_bytes);
      if (pcs_tx_first && open)
        fail($sformatf("first beat at cycle %0d inside an open frame", core_cycle));
      if (!pcs_tx_first && !open)
        fail($sformatf("beat without a first beat at cycle %0d", core_cycle));
      if (pcs_tx_first) begin
        frame.delete();
        open = 1'b1;
        first_cycle = core_cycle;
        beats = 0;
      end
      if (count < 1 || count > 32 || (!pcs_tx_last && count != 32))
        fail($sformatf("beat at cycle %0d carries %0d bytes", core_cycle, count));
      for (int index = 0; index < 32; index++)
        if (index < count)
          frame.push_back(pcs_tx_data[8*index +: 8]);
        else if (pcs_tx_data[8*index +: 8] != 8'h00)
          fail($sformatf("invalid byte %0d of the beat at cycle %0d is not zero", index, core_cycle));
      charge = beat_charge(pcs_tx_last, frame.size(), beats);
      backlog += charge;
      if (core_cycle >= window_start && core_cycle < window_end)
        tx_window_bytes += longint'(charge / COST);
      if (backlog > worst_backlog)
        worst_backlog = backlog;
      if (backlog > BACKLOG_BOUND)
        fail($sformatf("transmit port %0d ninths of a byte ahead of the line at cycle %0d",
                       backlog, core_cycle));
      beats++;
      if (pcs_tx_last) begin
        open = 1'b0;
        close_frame();
      end
    end
    backlog = backlog > GAIN ? backlog - GAIN : 0;

    // The beat at the edge where a core reset takes effect is the last one,
    // and a frame it leaves open never ends, which counts as not sent
    if (!rst_core_n && open) begin
      open = 1'b0;
      note($sformatf("frame started at cycle %0d cut by the core reset", first_cycle));
    end
  end

  // ==========================================================================
  // Port at rest during a core reset
  // ==========================================================================

  // From the edge where a core reset takes effect until the synchronized
  // reset ends, valid, first, last and bytes are 0 (interface specification,
  // sections 7.1 and 7.3). The synchronizer asserts at once, so the edge that
  // sees the pin low clears the port, and it releases on the second edge
  // after the pin rises, so the two edges after the last low one clear it
  // too. Each edge judges what the previous edge left on the port.
  int quiet_edges;

  always @(posedge core_clk) begin
    if (quiet_edges > 0
        && (pcs_tx_valid || pcs_tx_first || pcs_tx_last || pcs_tx_bytes != 6'd0))
      fail($sformatf("port not at rest in the core reset at cycle %0d: valid %0d first %0d last %0d bytes %0d",
                     core_cycle, pcs_tx_valid, pcs_tx_first, pcs_tx_last, pcs_tx_bytes));
    if (!rst_core_n)
      quiet_edges = 3;
    else if (quiet_edges > 0)
      quiet_edges--;
  end

  function automatic int worst_ahead();
    return worst_backlog;
  endfunction

  function automatic void reset_line();
    worst_backlog = 0;
  endfunction

endmodule
