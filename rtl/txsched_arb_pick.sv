// Round-robin pick among bank heads

module txsched_arb_pick #(
  parameter int BANKS = 8,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic [BANKS-1:0]  eligible,
  input  logic [BANK_W-1:0] start,
  output logic              found,
  output logic [BANKS-1:0]  picked,
  output logic [BANK_W-1:0] index
);

  logic [BANKS-1:0] rotated;
  logic [BANK_W-1:0] offset;

  // Rotate the start bank to position 0
  assign rotated = BANKS'({eligible, eligible} >> start);

  // Take the first eligible bank from the start
  always_comb begin
    offset = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = BANK_W'(i);
      end
    end
  end

  assign found = |eligible;
  assign index = start + offset;

  always_comb begin
    picked = '0;
    picked[index] = found;
  end

endmodule
