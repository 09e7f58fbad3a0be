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

  // Slot reads
  input  logic                read_valid,
  input  logic [3:0]          read_queue,
  input  logic [7:0]          read_slot,
  input  logic                read_turn,
  output logic                read_data_valid,
  output logic                read_data_turn,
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

  // Waiting reads
  logic [READ_DEPTH-1:0][7:0] waiting_address;
  logic [READ_DEPTH-1:0]      waiting_turn;
  logic [1:0]                 waiting_write_pointer;
  logic [1:0]                 waiting_read_pointer;
  logic [2:0]                 waiting_count;
  logic [7:0]                 head_address;
  logic                       head_turn;

  // Access arbitration
  logic                 access_read;
  logic                 access_write;
  logic [7:0]           fill_address;

  // Memory inputs
  logic                 memory_enable;
  logic                 memory_write;
  logic                 memory_read;
  logic [7:0]           memory_address;
  logic                 memory_turn;
  logic [127:0]         memory_write_data;
  logic [127:0]         memory_read_data;
  logic [47:0]          memory_read_unused;

  // Read pipeline
  logic                 read_stage_valid;
  logic                 read_stage_turn;
  logic                 output_valid;
  logic                 output_turn;
  logic [79:0]          output_data;

  // Waiting reads, in order
  always_ff @(posedge host_clk) begin
    if (read_valid) begin
      waiting_address[waiting_write_pointer] <= 8'(32'(read_queue) * SLOTS + 32'(read_slot));
      waiting_turn[waiting_write_pointer]    <= read_turn;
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

  assign head_address = waiting_address[waiting_read_pointer];
  assign head_turn    = waiting_turn[waiting_read_pointer];

  // Fills come with completion beats that cannot wait, so they take the
  // memory first and a read waits for a free cycle
  assign access_write = fill_valid;
  assign access_read  = !fill_valid && (waiting_count != 3'd0);
  assign fill_address = 8'(32'(fill_queue) * SLOTS + 32'(write_slot[fill_queue[QUEUE_BITS-1:0]]));

  // Fill pointers
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      write_slot <= '0;
    end else begin
      for (int q = 0; q < TX_QUEUES; q++) begin
        if (clear_valid && clear_queue == 4'(q)) begin
          write_slot[q] <= '0;
        end else if (access_write && fill_queue == 4'(q)) begin
          write_slot[q] <= (32'(write_slot[q]) == LAST_SLOT) ? '0 : write_slot[q] + 1'b1;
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
    memory_address    <= fill_valid ? fill_address : head_address;
    memory_write_data <= {48'b0, fill_data};
    memory_turn       <= head_turn;
  end

  sram_256x128 u_memory (
    .clock      (host_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Descriptor bytes 10 to 15 are not stored
  assign memory_read_unused = memory_read_data[127:80];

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
      read_stage_turn <= memory_turn;
    end
    if (read_stage_valid) begin
      output_turn <= read_stage_turn;
      output_data <= memory_read_data[79:0];
    end
  end

  assign read_data_valid = output_valid;
  assign read_data_turn  = output_turn;
  assign read_data       = output_data;

endmodule
