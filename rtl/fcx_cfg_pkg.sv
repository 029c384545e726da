// Frame buffer configuration of fcx

package fcx_cfg_pkg;

  // eight banks of 256 x 128 in four pairs
  localparam int LINE_BITS        = 128;
  localparam int LINE_NUMBER_BITS = 7;
  localparam int BANK_PAIRS       = 4;
  localparam int WRITE_ENTRIES    = 3;

  // egress prefetch FIFO, entries of 128 bits
  localparam int FIFO_ENTRIES     = 8;

endpackage
