// Token bucket arithmetic

package txsched_token_pkg;

  localparam int TOKEN_WIDTH = 34;
  localparam int FRACTION = 18;
  localparam int RATE_WIDTH = 24;
  localparam int CYCLE_WIDTH = 24;
  localparam int LENGTH_WIDTH = 14;
  localparam int CODE_WIDTH = 4;
  localparam int PRODUCT_WIDTH = RATE_WIDTH + CYCLE_WIDTH + 1;
  localparam int WAIT_MAX = 23;
  localparam int WAIT_NONE = 31;
  localparam real CLOCK_HZ = 1.2e9;

  typedef logic [TOKEN_WIDTH-1:0] tokens_t;
  typedef logic [RATE_WIDTH-1:0] rate_t;
  typedef logic [CYCLE_WIDTH-1:0] cycle_t;
  typedef logic [LENGTH_WIDTH-1:0] length_t;
  typedef logic [CODE_WIDTH-1:0] code_t;
  typedef logic [PRODUCT_WIDTH-1:0] wide_t;

  typedef struct packed {
    tokens_t tokens;
    cycle_t last;
    code_t code;
    rate_t rate;
  } bucket_t;

  // burst of a code in 16.18 bytes
  function automatic tokens_t burst_of(input code_t code);
    wide_t bytes;
    wide_t full;
    bytes = (wide_t'(code) + 1) << (12 + FRACTION);
    full = (wide_t'(1) << TOKEN_WIDTH) - 1;
    if (bytes > full) begin
      return tokens_t'(full);
    end
    return tokens_t'(bytes);
  endfunction

  // length in 16.18 bytes
  function automatic tokens_t tokens_of(input length_t length);
    return tokens_t'(length) << FRACTION;
  endfunction

  // refill tokens' = min(burst, tokens + rate * (now - last))
  function automatic tokens_t refill(input tokens_t tokens, input rate_t rate, input code_t code,
                                     input cycle_t last, input cycle_t now);
    cycle_t elapsed;
    wide_t sum;
    elapsed = now - last;
    sum = wide_t'(rate) * wide_t'(elapsed) + wide_t'(tokens);
    if (sum > wide_t'(burst_of(code))) begin
      return burst_of(code);
    end
    return tokens_t'(sum);
  endfunction

  // refresh a bucket to now
  function automatic bucket_t refresh(input bucket_t bucket, input cycle_t now);
    bucket_t fresh;
    fresh = bucket;
    fresh.tokens = refill(bucket.tokens, bucket.rate, bucket.code, bucket.last, now);
    fresh.last = now;
    return fresh;
  endfunction

  // enough tokens for a length
  function automatic bit enough(input tokens_t tokens, input length_t length);
    return tokens >= tokens_of(length);
  endfunction

  // debit a granted length
  function automatic tokens_t debit(input tokens_t tokens, input length_t length);
    return tokens - tokens_of(length);
  endfunction

  // init with a full bucket
  function automatic bucket_t init_bucket(input rate_t rate, input code_t code, input cycle_t now);
    bucket_t bucket;
    bucket.tokens = burst_of(code);
    bucket.last = now;
    bucket.code = code;
    bucket.rate = rate;
    return bucket;
  endfunction

  // rate update without init
  // Tokens are brought up to date at the old rate and burst before the new burst clips them.
  function automatic bucket_t rate_update(input bucket_t bucket, input rate_t rate, input code_t code,
                                          input cycle_t now);
    bucket_t fresh;
    fresh = refresh(bucket, now);
    fresh.rate = rate;
    fresh.code = code;
    if (fresh.tokens > burst_of(code)) begin
      fresh.tokens = burst_of(code);
    end
    return fresh;
  endfunction

  // index of the highest set bit, -1 for zero
  function automatic int top_bit(input wide_t value);
    int index;
    index = -1;
    for (int i = 0; i < PRODUCT_WIDTH; i++) begin
      if (value[i]) begin
        index = i;
      end
    end
    return index;
  endfunction

  // wait exponent of a token-short head
  // Both operands carry 18 fraction bits, which cancel, so the exponent comes from bit
  // positions alone. 2^exponent cycles never exceeds the real wait.
  function automatic int wait_exponent(input tokens_t tokens, input length_t length, input rate_t rate);
    wide_t short_by;
    int rate_top;
    int rate_ceiling;
    int exponent;
    if (rate == 0 || enough(tokens, length)) begin
      return WAIT_NONE;
    end

    short_by = wide_t'(tokens_of(length)) - wide_t'(tokens);
    rate_top = top_bit(wide_t'(rate));
    rate_ceiling = rate_top;
    if ((rate & (rate - 1)) != 0) begin
      rate_ceiling = rate_top + 1;
    end

    exponent = top_bit(short_by) - rate_ceiling;
    if (exponent < 0) begin
      return 0;
    end
    if (exponent > WAIT_MAX) begin
      return WAIT_MAX;
    end
    return exponent;
  endfunction

  // rate field from bit/s, rounded to nearest
  function automatic rate_t rate_from_bps(input real bps);
    real scaled;
    scaled = bps / 8.0 / CLOCK_HZ * real'(1 << FRACTION);
    if (scaled <= 0.0) begin
      return '0;
    end
    if (scaled >= real'((1 << RATE_WIDTH) - 1)) begin
      return '1;
    end
    return rate_t'($rtoi($floor(scaled + 0.5)));
  endfunction

  // bit/s of a rate field
  function automatic real bps_of_rate(input rate_t rate);
    return real'(rate) / real'(1 << FRACTION) * 8.0 * CLOCK_HZ;
  endfunction

endpackage
