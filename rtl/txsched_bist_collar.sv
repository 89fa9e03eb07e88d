// Memory BIST collar

module txsched_bist_collar
  import txsched_pkg::*;
  import txsched_bist_pkg::*;
#(
  parameter int ADDR_W = 7
) (
  input  logic                  clk,
  input  logic                  rd_en,
  input  logic [ADDR_W-1:0]     rd_addr,
  input  logic                  wr_en,
  input  logic [ADDR_W-1:0]     wr_addr,
  input  logic [WORD_W-1:0]     wr_data,
  input  logic [WORD_W-1:0]     wr_mask,
  output logic                  macro_ren,
  output logic [ADDR_W-1:0]     macro_raddr,
  output logic                  macro_wen,
  output logic [ADDR_W-1:0]     macro_waddr,
  output logic [WORD_W-1:0]     macro_wdata,
  output logic [WORD_W-1:0]     macro_wmask,
  input  logic [WORD_W-1:0]     macro_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BIST_CTL_W-1:0] bist_ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  bist_error
);

  logic selected;
  logic [BIST_ADDR_W-1:0] bist_addr;
  logic in_range;
  logic bist_read;
  logic bist_write;
  logic even_value;
  logic odd_value;
  logic [WORD_W-1:0] pattern;
  logic check_pending;
  logic expect_even;
  logic expect_odd;
  logic [WORD_W-1:0] expected;
  logic mismatch;

  // Decode the control word
  assign selected = bist_ctl[BIST_SELECT];
  assign bist_addr = bist_ctl[BIST_ADDR_LO+:BIST_ADDR_W];
  assign in_range = (32'(bist_addr) < (32'd1 << ADDR_W));
  assign bist_read = bist_ctl[BIST_READ] & in_range;
  assign bist_write = bist_ctl[BIST_WRITE] & in_range;

  // Solid or checkerboard background for this word
  assign even_value = bist_ctl[BIST_DATA] ^ (bist_ctl[BIST_CHECKER] & bist_addr[0]);
  assign odd_value = bist_ctl[BIST_DATA] ^ (bist_ctl[BIST_CHECKER] & ~bist_addr[0]);
  assign pattern = {(WORD_W / 2){odd_value, even_value}};

  // Select the macro inputs
  assign macro_ren = selected ? bist_read : rd_en;
  assign macro_raddr = selected ? bist_addr[ADDR_W-1:0] : rd_addr;
  assign macro_wen = selected ? bist_write : wr_en;
  assign macro_waddr = selected ? bist_addr[ADDR_W-1:0] : wr_addr;
  assign macro_wdata = selected ? pattern : wr_data;
  assign macro_wmask = selected ? {WORD_W{1'b1}} : wr_mask;

  // Remember what the read should return
  always_ff @(posedge clk) begin
    check_pending <= selected & bist_read;
    expect_even <= even_value;
    expect_odd <= odd_value;
  end

  // Compare the read data one cycle later
  assign expected = {(WORD_W / 2){expect_odd, expect_even}};
  assign mismatch = |(macro_rdata ^ expected);

  // Keep a sticky error until the controller clears it
  always_ff @(posedge clk) begin
    if (bist_ctl[BIST_CLEAR]) begin
      bist_error <= 1'b0;
    end else if (check_pending && mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
