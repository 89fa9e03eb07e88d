// Queue-group memory wrapper

module txsched_sram_group
  import txsched_pkg::*;
(
  input  logic                  clk,
  input  logic                  rd_en,
  input  logic [5:0]            rd_addr,
  output logic [WORD_W-1:0]     rd_data,
  input  logic                  wr_en,
  input  logic [5:0]            wr_addr,
  input  logic [WORD_W-1:0]     wr_data,
  input  logic [WORD_W-1:0]     wr_mask,
  input  logic [BIST_CTL_W-1:0] bist_ctl,
  output logic                  bist_error
);

  logic macro_ren;
  logic [5:0] macro_raddr;
  logic macro_wen;
  logic [5:0] macro_waddr;
  logic [WORD_W-1:0] macro_wdata;
  logic [WORD_W-1:0] macro_wmask;

  txsched_bist_collar #(
    .ADDR_W(6)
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

  // Both ports run on the core clock
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
