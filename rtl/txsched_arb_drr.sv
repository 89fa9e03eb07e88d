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

  // Find the lowest set bit by a tree of pairs
  // Written as a loop over the bits, synthesis built a chain of 64 steps. The tree
  // has six levels, and each takes the lower half where that half has a bit.
  function automatic logic [5:0] lowest(input logic [63:0] bits);
    logic [63:0] valid;
    logic [5:0] index [64];
    for (int i = 0; i < 64; i++) begin
      valid[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int j = 0; j < (32 >> level); j++) begin
        index[j] = valid[2*j] ? index[2*j] : (index[2*j+1] | 6'(1 << level));
        valid[j] = valid[2*j] | valid[2*j+1];
      end
    end
    return index[0];
  endfunction

  // Find the lowest candidate above, then the lowest overall
  assign first_above = lowest(above);
  assign first_any = lowest(candidates);

  assign found = keep | (|candidates);
  assign fresh = ~keep;
  assign group = keep ? current : ((|above) ? first_above : first_any);

endmodule
