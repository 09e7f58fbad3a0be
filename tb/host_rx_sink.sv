// ============================================================================
// host_rx_sink.sv  Host receive stream sink and frame scoreboard
// ============================================================================

module host_rx_sink
  import mhfe_tb_pkg::*;
(
  input  logic         host_clk,
  input  logic         rst_host_n,
  input  int           host,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [5:0]   rx_bytes
);

  // Frame being received
  bit        open;
  rx_frame_t current;
  int        offset;
  bit        current_bad;
  int        frames;
  int        beats;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic bit beat_matches(rx_frame_t frame, int start);
    int length;
    length = frame.wire_length - 4;
    if (int'(rx_bytes) != ((length - start) > BEAT ? BEAT : length - start))
      return 1'b0;
    if (rx_last != (start + BEAT >= length))
      return 1'b0;
    for (int index = 0; index < int'(rx_bytes); index++)
      if (rx_data[8*index +: 8] != rx_byte(frame, start + index))
        return 1'b0;
    return 1'b1;
  endfunction

  // The frame received is looked up among those expected, so that a lost
  // frame is reported once and the frames after it still compare.
  function automatic void first_beat();
    int found;
    found = -1;
    for (int entry = 0; entry < rx_expected[host].size(); entry++)
      if (found < 0 && beat_matches(rx_expected[host][entry], 0))
        found = entry;
    if (found < 0) begin
      fail($sformatf("host %0d received a first beat of %0d bytes from frame %0d that it does not expect",
                     host, rx_bytes, int'(rx_data[8*8 +: 8]) << 24 | int'(rx_data[9*8 +: 8]) << 16
                     | int'(rx_data[10*8 +: 8]) << 8 | int'(rx_data[11*8 +: 8])));
      current_bad = 1'b1;
      return;
    end
    for (int entry = 0; entry < found; entry++) begin
      if (!rx_expected[host][0].optional) begin
        if (rx_drops_allowed[host])
          rx_dropped[host]++;
        else
          fail($sformatf("host %0d never received frame %0d of %0d bytes, frame %0d came instead",
                         host, rx_expected[host][0].serial, rx_expected[host][0].wire_length - 4,
                         rx_expected[host][found - entry].serial));
      end
      void'(rx_expected[host].pop_front());
    end
    current = rx_expected[host].pop_front();
    current_bad = 1'b0;
    rx_open_serial[host] = tolerating(host) || current.optional ? -1 : current.serial;
  endfunction

  function automatic void take_beat();
    for (int index = int'(rx_bytes); index < BEAT; index++)
      if (rx_data[8*index +: 8] != 8'h00) begin
        fail($sformatf("host %0d receive beat byte %0d past the end is not zero", host, index));
        break;
      end
    // A frame cut by a flush after a core reset ends with the next first beat
    if (rx_first && open && !tolerating(host))
      fail($sformatf("host %0d first beat inside an open frame", host));
    if (!rx_first && !open) begin
      fail($sformatf("host %0d beat outside a frame", host));
      return;
    end
    if (rx_first) begin
      open = 1'b1;
      offset = 0;
      first_beat();
    end
    else if (!current_bad && !beat_matches(current, offset)) begin
      fail($sformatf("host %0d frame %0d beat at byte %0d differs from the frame sent", host,
                     current.serial, offset));
      current_bad = 1'b1;
    end
    offset += BEAT;
    beats++;
    rx_last_beat_cycle[host] = core_cycle;
    if (rx_last) begin
      open = 1'b0;
      rx_open_serial[host] = -1;
      frames++;
      rx_delivered[host]++;
      if (!current_bad && offset < current.wire_length - 4)
        fail($sformatf("host %0d frame %0d ended early", host, current.serial));
      if (rx_window_open())
        rx_window_bytes += longint'(current.wire_length + LINE_OVERHEAD);
    end
  endfunction

  function automatic bit rx_window_open();
    return in_window();
  endfunction

  always @(posedge host_clk) begin
    if (!rst_host_n) begin
      rx_ready <= 1'b0;
      open = 1'b0;
      rx_open_serial[host] = -1;
    end
    else begin
      if (rx_valid && rx_ready)
        take_beat();
      rx_ready <= !rx_stalled[host] && draw(STREAM_SINK + host, 0, 99) < rx_ready_percent[host];
    end
  end

  initial
    rx_ready = 1'b0;

endmodule
