// NCIC parameters

package ncic_pkg;

  // MAC lanes, 3 to 5
  localparam int LANES = 3;

  // scan chains: 0 to 5 on clk, 6 on fe_clk, 7 on ring_clk
  localparam int SCAN_CHAINS = 8;

  // register ring node address
  localparam logic [7:0] RING_ADDRESS = 8'h01;

  // window and slot geometry
  localparam int WINDOW_CHIPS = 512;
  localparam int WINDOWS_PER_SLOT = 5;
  localparam int SLOTS_PER_FRAME = 15;
  localparam int FRAME_CHIPS = 38400;

  // tap set layout, in 32-bit link words
  localparam int TAP_SET_WORDS = 80;
  localparam int TAPS_PER_FILTER = 16;

endpackage
