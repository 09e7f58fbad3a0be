// ============================================================================
// desc_cache.sv  Per-queue descriptor slots in one SRAM
// ============================================================================

module desc_cache
  import mhfe_pkg::*;
(
  input  logic                host_clk,
  input  logic                host_reset_n,

  // Fetched descriptors
  input  logic                fill_valid,
  input  logic [3:0]          fill_queue,
  input  logic [79:0]         fill_data,

  // Head read and pop
  input  logic                read_valid,
  input  logic [3:0]          read_queue,
  output logic                read_data_valid,
  output logic [3:0]          read_data_queue,
  output logic [79:0]         read_data,

  // Queue clear
  input  logic                clear_valid,
  input  logic [3:0]          clear_queue
);

  // Slots
  localparam int unsigned SLOTS      = 256 / TX_QUEUES;
  localparam int unsigned SLOT_BITS  = $clog2(SLOTS);
  localparam int unsigned LAST_SLOT  = SLOTS - 1;
  localparam int unsigned QUEUE_BITS = $clog2(TX_QUEUES);

  // The engine has at most four reads outstanding
  localparam int unsigned READ_DEPTH = 4;

  logic [TX_QUEUES-1:0][SLOT_BITS-1:0] write_slot;
  logic [TX_QUEUES-1:0][SLOT_BITS-1:0] read_slot;

  // Waiting reads
  logic [READ_DEPTH-1:0][3:0] waiting_queue;
  logic [1:0]                 waiting_write_pointer;
  logic [1:0]                 waiting_read_pointer;
  logic [2:0]                 waiting_count;
  logic [3:0]                 head_queue;

  // Access arbitration
  logic                 access_read;
  logic                 access_write;
  logic [3:0]           access_queue;
  logic [SLOT_BITS-1:0] access_slot;
  logic [7:0]           access_address;

  // Memory inputs
  logic                 memory_enable;
  logic                 memory_write;
  logic                 memory_read;
  logic [7:0]           memory_address;
  logic [3:0]           memory_queue;
  logic [127:0]         memory_write_data;
  logic [127:0]         memory_read_data;

  // Read pipeline
  logic                 read_stage_valid;
  logic [3:0]           read_stage_queue;
  logic                 output_valid;
  logic [3:0]           output_queue;
  logic [79:0]          output_data;

  // Waiting reads, in order
  always_ff @(posedge host_clk) begin
    if (read_valid) begin
      waiting_queue[waiting_write_pointer] <= read_queue;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      waiting_write_pointer <= '0;
      waiting_read_pointer  <= '0;
      waiting_count         <= '0;
    end else begin
      if (read_valid) begin
        waiting_write_pointer <= waiting_write_pointer + 1'b1;
      end
      if (access_read) begin
        waiting_read_pointer <= waiting_read_pointer + 1'b1;
      end
      waiting_count <= waiting_count + 3'(read_valid) - 3'(access_read);
    end
  end

  assign head_queue = waiting_queue[waiting_read_pointer];

  // Fills come with completion beats that cannot wait, so they take the
  // memory first and a read waits for a free cycle
  assign access_write = fill_valid;
  assign access_read  = !fill_valid && (waiting_count != 3'd0);
  assign access_queue = fill_valid ? fill_queue : head_queue;
  assign access_slot  = fill_valid ? write_slot[fill_queue[QUEUE_BITS-1:0]]
                                   : read_slot[head_queue[QUEUE_BITS-1:0]];

  always_comb begin
    access_address = 8'(32'(access_queue) * SLOTS + 32'(access_slot));
  end

  // Slot pointers
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      for (int q = 0; q < TX_QUEUES; q++) begin
        if (clear_valid && clear_queue == 4'(q)) begin
          write_slot[q] <= '0;
          read_slot[q]  <= '0;
        end else begin
          if (access_write && fill_queue == 4'(q)) begin
            write_slot[q] <= (32'(write_slot[q]) == LAST_SLOT) ? '0 : write_slot[q] + 1'b1;
          end
          if (access_read && head_queue == 4'(q)) begin
            read_slot[q] <= (32'(read_slot[q]) == LAST_SLOT) ? '0 : read_slot[q] + 1'b1;
          end
        end
      end
    end
  end

  // Memory input register
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_read   <= 1'b0;
    end else begin
      memory_enable <= access_read || access_write;
      memory_write  <= access_write;
      memory_read   <= access_read;
    end
  end

  always_ff @(posedge host_clk) begin
    memory_address    <= access_address;
    memory_write_data <= {48'b0, fill_data};
    memory_queue      <= head_queue;
  end

  sram_256x128 u_memory (
    .clock      (host_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Read data capture
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      read_stage_valid <= 1'b0;
      output_valid     <= 1'b0;
    end else begin
      read_stage_valid <= memory_read;
      output_valid     <= read_stage_valid;
    end
  end

  always_ff @(posedge host_clk) begin
    if (memory_read) begin
      read_stage_queue <= memory_queue;
    end
    if (read_stage_valid) begin
      output_queue <= read_stage_queue;
      output_data  <= memory_read_data[79:0];
    end
  end

  assign read_data_valid = output_valid;
  assign read_data_queue = output_queue;
  assign read_data       = output_data;

endmodule
