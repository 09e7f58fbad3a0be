// ============================================================================
// host_controller.sv  Host memory and PCIe read controller model
// ============================================================================

module host_controller
  import mhfe_tb_pkg::*;
(
  input  logic         host_clk,
  input  logic         rst_host_n,
  input  int           host,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_addr,
  input  logic [11:0]  req_len,
  input  logic [4:0]   req_tag,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [255:0] cpl_data,
  output logic         cpl_first,
  output logic         cpl_last,
  output logic [5:0]   cpl_bytes,
  output logic [4:0]   cpl_tag
);

  // ==========================================================================
  // Reads waiting for their completion, in request order
  // ==========================================================================

  typedef struct {
    bit [63:0]   address;
    int          length;
    bit [4:0]    tag;
    longint      due;
    bit          descriptor;
    bit [1023:0] contents;
  } read_t;

  read_t  pending [$];
  read_t  current;
  bit     sending;
  int     sent_bytes;
  longint host_cycle;
  int     requests;
  int     discarded;
  int     bad_tags_sent;
  bit     stray_on_bus;
  int     stray_left;

  // ==========================================================================
  // Request check against the rings and the posted frames
  // ==========================================================================

  function automatic bit take_descriptor_read(ref read_t read);
    int        queue;
    int        epoch;
    int        slot;
    int        count;
    int        size;
    bit [31:0] offset;
    queue = int'(read.address[19:16]);
    epoch = int'(read.address[27:20]);
    offset = {16'h0000, read.address[15:0]};
    if (int'(read.address[31:28]) != host + 1 || read.address[63:32] != 0 || queue >= QUEUES)
      return 1'b0;
    if (epoch != (host_epoch[host] & 8'hFF)) begin
      fail($sformatf("host %0d descriptor read at %016h from an old ring", host, read.address));
      return 1'b1;
    end
    if (!ring_enabled[host][queue]) begin
      fail($sformatf("host %0d descriptor read at %016h of queue %0d after its disable", host,
                     read.address, queue));
      return 1'b1;
    end
    size = 1 << ring_log2[host][queue];
    slot = int'(offset) / 16;
    count = read.length / 16;
    if (offset[3:0] != 0 || read.length % 16 != 0 || count < 1 || count > 8)
      fail($sformatf("host %0d descriptor read at %016h of %0d bytes", host, read.address,
                     read.length));
    else if (slot + count > size)
      fail($sformatf("host %0d queue %0d descriptor read of %0d entries from slot %0d crosses the ring end",
                     host, queue, count, slot));
    else if (16'(slot) != (ring_fetched[host][queue] & 16'(size - 1)))
      fail($sformatf("host %0d queue %0d descriptor read from slot %0d, next unread slot %0d",
                     host, queue, slot, ring_fetched[host][queue] & 16'(size - 1)));
    else if (count > int'(16'(ring_producer[host][queue] - ring_fetched[host][queue])))
      fail($sformatf("host %0d queue %0d descriptor read of %0d entries, %0d posted and unread",
                     host, queue, count, 16'(ring_producer[host][queue] - ring_fetched[host][queue])));
    else
      ring_fetched[host][queue] = ring_fetched[host][queue] + 16'(count);
    read.descriptor = 1'b1;
    read.contents = '0;
    for (int entry = 0; entry < count && entry < 8; entry++) begin
      read.contents[128*entry +: 64] = ring_address[host][queue][(slot + entry) % size];
      read.contents[128*entry + 64 +: 16] = ring_length[host][queue][(slot + entry) % size];
    end
    return 1'b1;
  endfunction

  function automatic void take_frame_read(ref read_t read);
    for (int queue = 0; queue < QUEUES; queue++)
      for (int entry = 0; entry < tx_posted[host][queue].size(); entry++)
        if (!tx_posted[host][queue][entry].requested
            && tx_posted[host][queue][entry].epoch == host_epoch[host]) begin
          if (tx_posted[host][queue][entry].address == read.address) begin
            if (tx_posted[host][queue][entry].length != read.length)
              fail($sformatf("host %0d frame read at %016h of %0d bytes, descriptor gives %0d",
                             host, read.address, read.length, tx_posted[host][queue][entry].length));
            tx_posted[host][queue][entry].requested = 1'b1;
            return;
          end
          break;
        end
    fail($sformatf("host %0d read at %016h of %0d bytes matches no descriptor or next frame",
                   host, read.address, read.length));
  endfunction

  function automatic bit tag_outstanding(bit [4:0] tag);
    if (sending && current.tag == tag)
      return 1'b1;
    foreach (pending[entry])
      if (pending[entry].tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Completion beat
  // ==========================================================================

  function automatic void load_beat();
    int        count;
    bit [63:0] address;
    count = current.length - sent_bytes;
    if (count > BEAT)
      count = BEAT;
    cpl_valid <= 1'b1;
    cpl_first <= sent_bytes == 0;
    cpl_last <= sent_bytes + count == current.length;
    cpl_bytes <= 6'(count);
    cpl_tag <= current.tag;
    for (int index = 0; index < BEAT; index++) begin
      address = current.address + 64'(sent_bytes + index);
      if (index >= count)
        cpl_data[8*index +: 8] <= 8'h00;
      else if (current.descriptor)
        cpl_data[8*index +: 8] <= current.contents[8*(sent_bytes + index) +: 8];
      else
        cpl_data[8*index +: 8] <= memory_byte(address);
    end
  endfunction

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  always @(posedge host_clk) begin
    read_t read;
    host_cycle++;

    // Integration rule: a host in reset loses its reads and completions
    if (!rst_host_n) begin
      discarded += pending.size() + (sending ? 1 : 0);
      host_discarded[host] += pending.size() + (sending ? 1 : 0);
      pending.delete();
      sending = 1'b0;
      stray_on_bus = 1'b0;
      stray_left = 0;
      cpl_valid <= 1'b0;
      req_ready <= 1'b0;
    end
    else begin

      // Requests
      if (req_valid && req_ready) begin
        read.address = req_addr;
        read.length = req_len == 0 ? 4096 : int'(req_len);
        read.tag = req_tag;
        read.due = host_cycle
                   + longint'(draw(STREAM_CONTROLLER + host, cpl_latency_min[host], cpl_latency_max[host]));
        read.descriptor = 1'b0;
        read.contents = '0;
        if (tag_outstanding(req_tag))
          fail($sformatf("host %0d read tag %0d reused while outstanding", host, req_tag));
        if (read.length < 1 || read.length > 2048)
          fail($sformatf("host %0d read of %0d bytes", host, read.length));
        if (!take_descriptor_read(read))
          take_frame_read(read);
        request_descriptor[host].push_back(read.descriptor);
        pending.push_back(read);
        requests++;
        host_requests[host]++;
      end
      req_ready <= draw(STREAM_CONTROLLER + host, 0, 99) < req_ready_percent[host];

      // Completions in request order
      if (cpl_valid && cpl_ready) begin
        if (stray_on_bus)
          stray_on_bus = stray_left > 0;
        else begin
          sent_bytes += int'(cpl_bytes);
          if (sent_bytes >= current.length)
            sending = 1'b0;
        end
        cpl_valid <= 1'b0;
      end
      if (!cpl_valid || cpl_ready) begin
        if (!sending && pending.size() > 0 && pending[0].due <= host_cycle) begin
          current = pending.pop_front();
          sending = 1'b1;
          sent_bytes = 0;
        end
        if (sending && draw(STREAM_CONTROLLER + host, 0, 99) >= cpl_gap_percent[host]) begin
          if ((cpl_inject_bad_tag[host] || stray_left > 0) && sent_bytes == 0) begin
            // A stray completion of two beats ahead of the real one, its tag
            // not the oldest
            if (cpl_inject_bad_tag[host]) begin
              cpl_inject_bad_tag[host] = 1'b0;
              stray_left = 2;
              bad_tags_sent++;
            end
            stray_left--;
            stray_on_bus = 1'b1;
            cpl_valid <= 1'b1;
            cpl_first <= stray_left == 1;
            cpl_last <= stray_left == 0;
            cpl_bytes <= stray_left == 1 ? 6'd32 : 6'd16;
            cpl_tag <= current.tag + 5'd17;
            cpl_data <= stray_left == 1 ? {16{16'hDEAD}} : {128'h0, {8{16'hBEEF}}};
          end
          else
            load_beat();
        end
      end
    end
  end

  initial begin
    req_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    cpl_first = 1'b0;
    cpl_last = 1'b0;
    cpl_bytes = '0;
    cpl_tag = '0;
  end

endmodule
