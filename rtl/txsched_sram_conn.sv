// Connection memory wrapper

module txsched_sram_conn
  import txsched_pkg::*;
#(
  // clock gate cell of each macro clock pin, as txsched_clock_gate numbers it
  parameter int GATE_CELL = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  rd_clock_en,
  input  logic                  wr_clock_en,
  input  logic                  rd_en,
  input  logic [6:0]            rd_addr,
  output logic [WORD_W-1:0]     rd_data,
  input  logic                  wr_en,
  input  logic [6:0]            wr_addr,
  input  logic [WORD_W-1:0]     wr_data,
  input  logic [WORD_W-1:0]     wr_mask,
  input  logic [BIST_CTL_W-1:0] bist_ctl,
  output logic                  bist_error
);

  logic macro_ren;
  logic [6:0] macro_raddr;
  logic macro_wen;
  logic [6:0] macro_waddr;
  logic [WORD_W-1:0] macro_wdata;
  logic [WORD_W-1:0] macro_wmask;

  txsched_bist_collar #(
    .ADDR_W(7)
  ) u_collar (
    .clk         (clk),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .macro_ren   (macro_ren),
    .macro_raddr (macro_raddr),
    .macro_wen   (macro_wen),
    .macro_waddr (macro_waddr),
    .macro_wdata (macro_wdata),
    .macro_wmask (macro_wmask),
    .macro_rdata (rd_data),
    .bist_ctl    (bist_ctl),
    .bist_error  (bist_error)
  );

  // Each macro clock pin has its own gate. The read gate opens on the caller's registered
  // superset of the read enable, or on the BIST read; the write gate on the write enable after
  // the collar, or a registered superset of it where the caller gives one. Shift mode opens both.
  logic rd_gate_en;
  logic wr_gate_en;
  logic rclk_gated;
  logic wclk_gated;

  assign rd_gate_en = bist_ctl[txsched_bist_pkg::BIST_SELECT] ? macro_ren : rd_clock_en;
  assign wr_gate_en = bist_ctl[txsched_bist_pkg::BIST_SELECT] ? macro_wen : wr_clock_en;

  txsched_clock_gate #(
    .CELL (GATE_CELL)
  ) u_rgate (
    .clk         (clk),
    .enable      (rd_gate_en),
    .test_enable (scan_en),
    .gated_clk   (rclk_gated)
  );

  txsched_clock_gate #(
    .CELL (GATE_CELL)
  ) u_wgate (
    .clk         (clk),
    .enable      (wr_gate_en),
    .test_enable (scan_en),
    .gated_clk   (wclk_gated)
  );

  // Both ports run on the core clock, gated
  fakeregfile_128x64 u_macro (
    .rclk      (rclk_gated),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wclk      (wclk_gated),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

`ifndef SYNTHESIS
  // A gate is never closed in a cycle in which its port is enabled, from the first reset on
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!macro_ren || rd_gate_en)
        else $error("%m: read clock gate closed under a read");
      assert (!macro_wen || wr_gate_en)
        else $error("%m: write clock gate closed under a write");
    end
  end
`endif

endmodule
