// Group selection of one port

module txsched_arb_drr (
  input  logic [63:0] candidates,
  input  logic [5:0]  current,
  input  logic [63:0] above_mask,
  input  logic        keep_allowed,
  output logic        found,
  output logic [5:0]  group,
  output logic        fresh
);

  logic keep;
  logic [63:0] above;
  logic [5:0] first_above;
  logic [5:0] first_any;

  // Keep the current group while its deficit and its last visit allow it
  assign keep = keep_allowed & candidates[current];

  // Split the candidates at the current group
  assign above = candidates & above_mask;

  // Find the lowest candidate above, then the lowest overall
  always_comb begin
    first_above = '0;
    first_any = '0;
    for (int i = 63; i >= 0; i--) begin
      if (above[i]) begin
        first_above = 6'(i);
      end
      if (candidates[i]) begin
        first_any = 6'(i);
      end
    end
  end

  assign found = keep | (|candidates);
  assign fresh = ~keep;
  assign group = keep ? current : ((|above) ? first_above : first_any);

endmodule
