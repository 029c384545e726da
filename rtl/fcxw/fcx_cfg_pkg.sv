// Frame buffer configuration of fcxw

package fcx_cfg_pkg;

  // four banks of 256 x 256 in two pairs
  localparam int LINE_BITS        = 256;
  localparam int LINE_NUMBER_BITS = 6;
  localparam int BANK_PAIRS       = 2;
  localparam int WRITE_ENTRIES    = 2;

endpackage
