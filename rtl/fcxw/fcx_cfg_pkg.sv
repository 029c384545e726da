// Frame buffer configuration of fcxw

package fcx_cfg_pkg;

  // four banks of 256 x 256 in two pairs
  localparam int LINE_BITS        = 256;
  localparam int LINE_NUMBER_BITS = 6;
  localparam int BANK_PAIRS       = 2;
  localparam int WRITE_ENTRIES    = 2;

  // Three lines in flight hold six halves of the egress prefetch FIFO, so
  // it takes twelve entries of 128 bits to leave room for a line read ahead.
  localparam int FIFO_ENTRIES     = 12;

endpackage
