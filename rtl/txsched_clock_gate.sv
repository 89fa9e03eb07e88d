// Clock gate wrapper

module txsched_clock_gate #(
  // 1: the listed-bit gates of the enqueue unit; 4: the register-file gates, each into one 25 fF
  // macro clock pin, where the x1 gate's slew is past the macro's tables
  parameter int CELL = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (CELL == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
