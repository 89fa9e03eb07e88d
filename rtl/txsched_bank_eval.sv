// Token evaluation pipeline

module txsched_bank_eval
  import txsched_pkg::*;
#(
  localparam int SUM_W = 50,
  localparam int LOW_W = 25,
  localparam int HIGH_W = SUM_W - LOW_W
) (
  input  logic                clk,

  // V2, straight from the forwarded read data
  input  logic [TIME_W-1:0]   now,
  input  logic [TIME_W-1:0]   last,
  input  logic [RATE_W-1:0]   rate,
  input  logic [TOKEN_W-1:0]  tokens,

  // V3, the head's length as the bank registered it
  input  logic [LEN_W-1:0]    v3_length,

  // V5, from the registered halves
  output logic [SUM_W-1:0]    fill,
  output logic [SUM_W-1:0]    margin,
  output logic [SUM_W-1:0]    short_by,
  output logic [4:0]          rate_ceiling,
  output logic                rate_zero
);

  localparam int DIGITS = 13;
  localparam int ROWS = DIGITS + 2;

  logic [TIME_W-1:0] elapsed;
  logic [RATE_W+1:0] rate_ext;
  logic [DIGITS-1:0] booth_neg;
  logic [DIGITS-1:0] booth_one;
  logic [DIGITS-1:0] booth_two;

  logic [TIME_W-1:0] v3_elapsed [3];
  logic [DIGITS-1:0] v3_neg;
  logic [DIGITS-1:0] v3_one;
  logic [DIGITS-1:0] v3_two;
  logic [TOKEN_W-1:0] v3_tokens;
  logic [RATE_W-1:0] v3_rate;

  logic [SUM_W-1:0] rows [ROWS];
  logic [SUM_W-1:0] level1 [10];
  logic [SUM_W-1:0] level2 [7];
  logic [SUM_W-1:0] level3 [5];
  logic [4:0] rate_top;
  logic rate_power;

  logic [SUM_W-1:0] first [2];
  logic [SUM_W-1:0] length_pair [2];
  logic [SUM_W-1:0] v4_first [2];
  logic [SUM_W-1:0] v4_rows [2];
  logic [SUM_W-1:0] v4_length_pair [2];
  logic [4:0] v4_ceiling;
  logic v4_zero;
  logic [SUM_W-1:0] fill_sum;
  logic [SUM_W-1:0] fill_carry;
  logic [SUM_W-1:0] margin_sum;
  logic [SUM_W-1:0] margin_carry;

  logic [LOW_W:0] fill_low;
  logic [HIGH_W-1:0] fill_high [2];
  logic [LOW_W:0] margin_low;
  logic [HIGH_W-1:0] margin_high [2];
  logic [SUM_W-1:0] short_carry;
  logic [LOW_W:0] short_low;
  logic [HIGH_W-1:0] short_high [2];

  // Add three rows into a sum row and a carry row
  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                  input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Add with a parallel-prefix carry network, six levels for 50 bits
  function automatic logic [SUM_W-1:0] fast_add(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                input logic carry_in);
    logic [SUM_W-1:0] generate_bits;
    logic [SUM_W-1:0] propagate_bits;
    logic [SUM_W-1:0] next_generate;
    logic [SUM_W-1:0] next_propagate;
    logic [SUM_W-1:0] half;
    half = a ^ b;
    generate_bits = (a & b) | {{(SUM_W-1){1'b0}}, half[0] & carry_in};
    propagate_bits = half;
    for (int distance = 1; distance < SUM_W; distance = distance * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < SUM_W; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return half ^ {generate_bits[SUM_W-2:0], carry_in};
  endfunction

  // Add two halves with a parallel-prefix carry network, carry out on top
  function automatic logic [LOW_W:0] half_add(input logic [LOW_W-1:0] a, input logic [LOW_W-1:0] b,
                                              input logic carry_in);
    logic [LOW_W-1:0] generate_bits;
    logic [LOW_W-1:0] propagate_bits;
    logic [LOW_W-1:0] next_generate;
    logic [LOW_W-1:0] next_propagate;
    logic [LOW_W-1:0] half;
    half = a ^ b;
    generate_bits = (a & b) | {{(LOW_W-1){1'b0}}, half[0] & carry_in};
    propagate_bits = half;
    for (int distance = 1; distance < LOW_W; distance = distance * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < LOW_W; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return {generate_bits[LOW_W-1], half ^ {generate_bits[LOW_W-2:0], carry_in}};
  endfunction

  // V2, elapsed time and radix-4 recoding of the rate
  assign elapsed = TIME_W'(fast_add({{(SUM_W-TIME_W){1'b0}}, now}, {{(SUM_W-TIME_W){1'b1}}, ~last}, 1'b1));
  assign rate_ext = {2'b00, rate};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic high;
      logic middle;
      logic low;
      high = rate_ext[2*i+1];
      middle = rate_ext[2*i];
      low = (i == 0) ? 1'b0 : rate_ext[2*i-1];
      booth_neg[i] = high & ~(middle & low);
      booth_one[i] = middle ^ low;
      booth_two[i] = (high & ~middle & ~low) | (~high & middle & low);
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 3; copy++) begin
      v3_elapsed[copy] <= elapsed;
    end
    v3_neg <= booth_neg;
    v3_one <= booth_one;
    v3_two <= booth_two;
    v3_tokens <= tokens;
    v3_rate <= rate;
  end

  // V3, partial products, with the negation carries in a row of their own
  // Elapsed is held in three copies, each feeding five digits or fewer, so
  // that no register drives all 26 selects of a bit.
  always_comb begin
    logic [SUM_W-1:0] carries;
    carries = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [TIME_W:0] magnitude;
      logic [SUM_W-1:0] product;
      magnitude = ({(TIME_W+1){v3_one[i]}} & {1'b0, v3_elapsed[i / 5]})
                | ({(TIME_W+1){v3_two[i]}} & {v3_elapsed[i / 5], 1'b0});
      product = {{(SUM_W-TIME_W-1){1'b0}}, magnitude};
      if (v3_neg[i]) begin
        product = ~product;
      end
      rows[i] = product << (2 * i);
      carries[2*i] = v3_neg[i];
    end
    rows[DIGITS] = carries;
    rows[DIGITS+1] = {{(SUM_W-TOKEN_W){1'b0}}, v3_tokens};
  end

  // Reduce fifteen rows to five
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[6] = level1[9];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
  end

  // Find ceil(log2(rate)) beside the tree
  always_comb begin
    rate_top = '0;
    for (int i = 0; i < RATE_W; i++) begin
      if (v3_rate[i]) begin
        rate_top = 5'(i);
      end
    end
  end

  assign rate_power = (v3_rate & (v3_rate - RATE_W'(1))) == '0;

  // Reduce the first three of the five rows, and the last two with the inverted length
  // This fourth level sits in V3, which has the slack for it, so that V4 keeps two levels
  // ahead of its adders.
  always_comb begin
    logic [SUM_W-1:0] minus_length;
    minus_length = ~({{(SUM_W-LEN_W-TOKEN_FRAC){1'b0}}, v3_length, {TOKEN_FRAC{1'b0}}});
    {first[1], first[0]} = compress(level3[0], level3[1], level3[2]);
    {length_pair[1], length_pair[0]} = compress(level3[3], level3[4], minus_length);
  end

  always_ff @(posedge clk) begin
    v4_first <= first;
    v4_rows[0] <= level3[3];
    v4_rows[1] <= level3[4];
    v4_length_pair <= length_pair;
    // A logical not keeps one bit, where a bitwise one would widen to the cast first
    v4_ceiling <= rate_top + 5'(!rate_power);
    v4_zero <= v3_rate == '0;
  end

  // V4, two levels to a sum and a carry row for the refill and for the margin
  // The margin takes the missing +1 of the inverted length in bit 0 of its
  // carry row, which is always free after the shift.
  always_comb begin
    logic [SUM_W-1:0] fill_pair [2];
    logic [SUM_W-1:0] margin_pair [2];
    logic [SUM_W-1:0] margin_carry_raw;
    {fill_pair[1], fill_pair[0]} = compress(v4_first[0], v4_first[1], v4_rows[0]);
    {fill_carry, fill_sum} = compress(fill_pair[0], fill_pair[1], v4_rows[1]);
    {margin_pair[1], margin_pair[0]} = compress(v4_first[0], v4_first[1], v4_length_pair[0]);
    {margin_carry_raw, margin_sum} = compress(margin_pair[0], margin_pair[1], v4_length_pair[1]);
    margin_carry = margin_carry_raw | {{(SUM_W-1){1'b0}}, 1'b1};
  end

  // Negate the margin beside it for the wait exponent
  // -margin is ~sum + ~carry + 2. Bit 0 of ~carry is always 0, so setting it
  // adds one, and the carry into the low half adds the other.
  assign short_carry = ~margin_carry | {{(SUM_W-1){1'b0}}, 1'b1};

  // Add the low halves, and the high halves for either carry
  // V5 then takes each sum through one select on the registered carry.
  always_ff @(posedge clk) begin
    fill_low <= half_add(fill_sum[LOW_W-1:0], fill_carry[LOW_W-1:0], 1'b0);
    margin_low <= half_add(margin_sum[LOW_W-1:0], margin_carry[LOW_W-1:0], 1'b0);
    for (int carry = 0; carry < 2; carry++) begin
      fill_high[carry] <= HIGH_W'(half_add(fill_sum[SUM_W-1:LOW_W], fill_carry[SUM_W-1:LOW_W], 1'(carry)));
      margin_high[carry] <= HIGH_W'(half_add(margin_sum[SUM_W-1:LOW_W], margin_carry[SUM_W-1:LOW_W], 1'(carry)));
      short_high[carry] <= HIGH_W'(half_add(~margin_sum[SUM_W-1:LOW_W], short_carry[SUM_W-1:LOW_W], 1'(carry)));
    end
    short_low <= half_add(~margin_sum[LOW_W-1:0], short_carry[LOW_W-1:0], 1'b1);
    rate_ceiling <= v4_ceiling;
    rate_zero <= v4_zero;
  end

  // V5, whole sums
  assign fill = {fill_high[fill_low[LOW_W]], fill_low[LOW_W-1:0]};
  assign margin = {margin_high[margin_low[LOW_W]], margin_low[LOW_W-1:0]};
  assign short_by = {short_high[short_low[LOW_W]], short_low[LOW_W-1:0]};

endmodule
