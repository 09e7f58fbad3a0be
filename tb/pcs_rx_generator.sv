// ============================================================================
// pcs_rx_generator.sv  Receive port frame source paced to the line
// ============================================================================

module pcs_rx_generator
  import mhfe_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_core_n,

  output logic         pcs_rx_valid,
  output logic         pcs_rx_first,
  output logic         pcs_rx_last,
  output logic         pcs_rx_error,
  output logic [255:0] pcs_rx_data,
  output logic [5:0]   pcs_rx_bytes
);

  // Settings, changed by the test
  int  gap_percent = 0;
  bit  paused      = 1'b0;

  // Frame being sent
  bit [7:0]  wire_bytes [$];
  rx_frame_t current;
  bit        sending;
  int        offset;
  int        beat_number;

  // Line credit in ninths of a byte
  int        credit = 32 * COST;
  int        frames;
  longint    last_beat_cycle;

  function automatic void build(rx_frame_t frame);
    bit [31:0] crc;
    int        body;
    wire_bytes.delete();
    body = frame.wire_length - 4;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < body; index++) begin
      wire_bytes.push_back(rx_byte(frame, index));
      crc = crc_byte(crc, wire_bytes[index]);
    end
    crc = ~crc;
    if (frame.kind == RX_FCS)
      crc ^= 32'h0000_0100;
    for (int index = 0; index < 4; index++)
      wire_bytes.push_back(crc[8*index +: 8]);
  endfunction

  always @(posedge core_clk) begin
    int count;
    int charge;
    bit last;
    pcs_rx_valid <= 1'b0;
    pcs_rx_first <= 1'b0;
    pcs_rx_last <= 1'b0;
    pcs_rx_error <= 1'b0;
    pcs_rx_data <= '0;
    pcs_rx_bytes <= '0;

    if (!sending && !paused && rx_plan.size() > 0) begin
      current = rx_plan.pop_front();
      build(current);

      // A frame that starts while the core domain is in reset, or just after,
      // may be lost
      if (!rst_core_n || core_cycle <= core_reset_end + 20)
        rx_mark_optional(current.serial);
      sending = 1'b1;
      rx_generator_busy = 1'b1;
      offset = 0;
      beat_number = 0;
    end

    if (sending && credit >= 0 && draw(STREAM_PCS_RX, 0, 99) >= gap_percent) begin
      count = current.wire_length - offset;
      if (count > BEAT)
        count = BEAT;
      last = offset + count >= current.wire_length;

      // A cut frame stops after its first beat, and an orphan beat has no first
      if (current.kind == RX_CUT && beat_number == 0)
        last = 1'b0;
      pcs_rx_valid <= 1'b1;
      pcs_rx_first <= beat_number == 0 && current.kind != RX_ORPHAN;
      pcs_rx_last <= last;
      pcs_rx_error <= (current.kind == RX_PCS || current.kind == RX_ORPHAN)
                      && beat_number == current.error_beat;
      pcs_rx_bytes <= 6'(count);
      for (int index = 0; index < BEAT; index++)
        pcs_rx_data[8*index +: 8] <= index < count ? wire_bytes[offset + index] : 8'h00;
      charge = last ? (current.wire_length - offset + LINE_OVERHEAD) * COST : BEAT * COST;
      if (current.kind == RX_CUT && beat_number == 0)
        charge = (BEAT + LINE_OVERHEAD) * COST;
      credit -= charge;
      offset += count;
      beat_number++;
      last_beat_cycle = core_cycle;
      if (last || current.kind == RX_CUT) begin
        sending = 1'b0;
        rx_generator_busy = 1'b0;
        frames++;
        rx_sent_frames++;
      end
    end
    credit = credit + GAIN > 32 * COST ? 32 * COST : credit + GAIN;
  end

  initial begin
    pcs_rx_valid = 1'b0;
    pcs_rx_first = 1'b0;
    pcs_rx_last = 1'b0;
    pcs_rx_error = 1'b0;
    pcs_rx_data = '0;
    pcs_rx_bytes = '0;
  end

endmodule
