// ============================================================================
// mhfe_pkg.sv  Design-wide parameters of the Ethernet front end
// ============================================================================

package mhfe_pkg;

  // Sizing
  localparam int unsigned TX_QUEUES       = 4;
  localparam int unsigned HOSTS           = 4;

  // Beats
  localparam int unsigned DATA_BITS       = 256;
  localparam int unsigned DATA_BYTES      = DATA_BITS / 8;

  // Frame limits in bytes
  localparam int unsigned MAX_FRAME       = 2048;
  localparam int unsigned MIN_TX_FRAME    = 14;
  localparam int unsigned MIN_RX_WIRE     = 64;

  // Host reads
  localparam int unsigned TAG_BITS        = 5;

  // Transmit reporting
  localparam int unsigned TX_REPORT_LIMIT = 8;

  // Receive storage
  localparam int unsigned RX_FIFO_BEATS   = 64;
  localparam int unsigned RXBUF_BEATS     = 512;
  localparam int unsigned RXBUF_FRAMES    = 256;

endpackage
