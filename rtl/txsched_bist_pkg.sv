// Memory BIST control word

package txsched_bist_pkg;

  // bist_ctl bit positions
  localparam int BIST_SELECT = 0;
  localparam int BIST_READ = 1;
  localparam int BIST_WRITE = 2;
  localparam int BIST_ADDR_LO = 3;
  localparam int BIST_ADDR_W = 7;
  localparam int BIST_DATA = 10;
  localparam int BIST_CHECKER = 11;
  localparam int BIST_CLEAR = 12;

endpackage
