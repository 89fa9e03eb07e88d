// Pacing accuracy check

module pacing_accuracy;

  import txsched_token_pkg::*;
  import txsched_model_pkg::*;

  localparam int PACKETS = 5000;
  localparam int WINDOW = 1000;
  localparam int WINDOW_STEP = 100;
  localparam int WARMUP_LIMIT = 100000;
  localparam longint SLOT_PERIOD = 4;
  localparam longint CHUNK = 64'd1 << 22;
  localparam real LIMIT = 0.01;
  localparam code_t BURST_CODE = 4'd3;

  // settings under test, bit/s
  localparam int RATE_COUNT = 12;
  localparam real RATES[RATE_COUNT] = '{
    10.0e6, 13.7e6, 100.0e6, 777.7e6, 1.0e9, 2.5e9, 10.0e9, 33.3e9,
    100.0e9, 150.0e9, 199.99e9, 200.0e9
  };
  localparam int LENGTH_COUNT = 2;
  localparam int LENGTHS[LENGTH_COUNT] = '{1500, 64};

  // mixed port scenario
  localparam longint MIXED_CYCLES = 2000000;
  localparam longint MIXED_SETTLE = 200000;
  localparam int MIXED_LENGTH = 1500;
  localparam longint ENGINE_LATENCY = 8;
  localparam int FAST_CONN = 63;
  localparam real SLOW_BPS = 10.0e6;
  localparam real FAST_BPS = 200.0e9;

  int fraction_bits;
  int failures;
  int spot_checks;

  // rate field as programmed
  // With +fraction_bits below 18 the rate is truncated to that many fraction bits, a deliberately
  // wrong conversion that the check must reject.
  function automatic rate_t programmed_rate(real bps);
    real scaled;
    if (fraction_bits >= FRACTION) begin
      return rate_from_bps(bps);
    end
    scaled = bps / 8.0 / CLOCK_HZ * real'(1 << fraction_bits);
    return rate_t'($rtoi($floor(scaled))) << (FRACTION - fraction_bits);
  endfunction

  // grants of the fixed-point bucket, stepped from grant to grant
  function automatic void fixed_grants(rate_t rate, int packet_length, ref longint times[$]);
    bucket_t bucket;
    length_t length;
    longint visit;
    int warm_grants;
    bit warm;
    length = length_t'(packet_length);
    bucket = init_bucket(rate, BURST_CODE, '0);
    visit = 0;
    warm = 1;
    warm_grants = 0;
    times.delete();

    // refuse a rate that rounds to zero, since its bucket never refills
    if (rate == 0) begin
      $display("error: rate field is zero");
      failures++;
      return;
    end

    while (times.size() < PACKETS + 1) begin
      bit waited;
      bucket = refresh(bucket, cycle_t'(visit));
      waited = 0;

      // jump to the first visit with enough tokens
      if (!enough(bucket.tokens, length)) begin
        longint short_by;
        longint per_visit;
        longint target;
        bucket_t previous;
        short_by = longint'(tokens_of(length)) - longint'(bucket.tokens);
        per_visit = longint'(rate) * SLOT_PERIOD;
        target = visit + SLOT_PERIOD * ((short_by + per_visit - 1) / per_visit);
        previous = bucket;
        waited = 1;

        // refresh in chunks so that the 24-bit elapsed time never wraps
        while (visit < target) begin
          longint span;
          span = target - visit;
          if (span > CHUNK) begin
            span = CHUNK;
          end
          visit += span;
          previous = bucket;
          bucket = refresh(bucket, cycle_t'(visit));
        end

        // check the jump against the visit before it
        if (!enough(bucket.tokens, length) ||
            enough(refill(previous.tokens, rate, BURST_CODE, previous.last, cycle_t'(visit - SLOT_PERIOD)), length)) begin
          $display("error: grant jump missed the first eligible visit at cycle %0d", visit);
          failures++;
        end
      end

      // grant
      bucket.tokens = debit(bucket.tokens, length);
      if (warm && (waited || warm_grants >= WARMUP_LIMIT)) begin
        warm = 0;
      end
      if (warm) begin
        warm_grants++;
      end else begin
        times.push_back(visit);
      end
      visit += SLOT_PERIOD;
    end
  endfunction

  // grants of the double-precision reference on the same visits
  function automatic void reference_grants(real bps, int packet_length, ref longint times[$]);
    real rate;
    real burst;
    real tokens;
    real length;
    longint last;
    longint visit;
    int warm_grants;
    bit warm;
    rate = bps / 8.0 / CLOCK_HZ;
    burst = (real'(BURST_CODE) + 1.0) * 4096.0;
    length = real'(packet_length);
    tokens = burst;
    last = 0;
    visit = 0;
    warm = 1;
    warm_grants = 0;
    times.delete();

    while (times.size() < PACKETS + 1) begin
      bit waited;
      waited = 0;
      tokens = tokens + rate * real'(visit - last);
      if (tokens > burst) begin
        tokens = burst;
      end
      last = visit;

      // jump to the first visit with enough tokens
      if (tokens < length) begin
        longint skip;
        skip = longint'($ceil((length - tokens) / (rate * SLOT_PERIOD)));
        if (skip < 1) begin
          skip = 1;
        end
        visit += SLOT_PERIOD * skip;
        tokens = tokens + rate * real'(visit - last);
        last = visit;
        while (tokens < length) begin
          visit += SLOT_PERIOD;
          tokens = tokens + rate * SLOT_PERIOD;
          last = visit;
        end
        if (tokens > burst) begin
          tokens = burst;
        end
        waited = 1;
      end

      // grant
      tokens = tokens - length;
      if (warm && (waited || warm_grants >= WARMUP_LIMIT)) begin
        warm = 0;
      end
      if (warm) begin
        warm_grants++;
      end else begin
        times.push_back(visit);
      end
      visit += SLOT_PERIOD;
    end
  endfunction

  // rate in bytes per cycle over one window
  function automatic real window_rate(ref longint times[$], int first, int packet_length);
    return real'(WINDOW) * real'(packet_length) / real'(times[first + WINDOW] - times[first]);
  endfunction

  // average and worst window error against a target
  function automatic void window_errors(ref longint times[$], int packet_length, real target,
                                        output real average, output real worst);
    int windows;
    real error;
    average = 0.0;
    worst = 0.0;
    windows = 0;
    for (int first = 0; first + WINDOW <= PACKETS; first += WINDOW_STEP) begin
      error = (window_rate(times, first, packet_length) - target) / target;
      if (error < 0.0) begin
        error = -error;
      end
      average += error;
      if (error > worst) begin
        worst = error;
      end
      windows++;
    end
    average = average / real'(windows);
  endfunction

  // worst window difference between model and reference
  function automatic real worst_difference(ref longint fixed[$], ref longint reference[$],
                                           int packet_length, real target);
    real worst;
    real difference;
    worst = 0.0;
    for (int first = 0; first + WINDOW <= PACKETS; first += WINDOW_STEP) begin
      difference = (window_rate(fixed, first, packet_length) - window_rate(reference, first, packet_length)) / target;
      if (difference < 0.0) begin
        difference = -difference;
      end
      if (difference > worst) begin
        worst = difference;
      end
    end
    return worst;
  endfunction

  function automatic real to_mbps(real bytes_per_cycle);
    return bytes_per_cycle * 8.0 * CLOCK_HZ / 1.0e6;
  endfunction

  // one setting and length
  task automatic check_rate(real bps, int packet_length);
    longint fixed[$];
    longint reference[$];
    rate_t rate;
    real target;
    real fixed_rate;
    real reference_rate;
    real fixed_average;
    real fixed_worst;
    real reference_average;
    real reference_worst;
    real difference;
    string limited;
    string verdict;
    rate = programmed_rate(bps);

    // target is the setting, or one packet per slot where that is lower
    target = bps / 8.0 / CLOCK_HZ;
    limited = "";
    if (real'(packet_length) / SLOT_PERIOD < target) begin
      target = real'(packet_length) / SLOT_PERIOD;
      limited = " slot";
    end

    fixed_grants(rate, packet_length, fixed);
    reference_grants(bps, packet_length, reference);
    if (fixed.size() < PACKETS + 1) begin
      $display("%12.3f %6d  no grants  FAIL", bps / 1.0e6, packet_length);
      return;
    end
    fixed_rate = real'(PACKETS) * real'(packet_length) / real'(fixed[PACKETS] - fixed[0]);
    reference_rate = real'(PACKETS) * real'(packet_length) / real'(reference[PACKETS] - reference[0]);
    window_errors(fixed, packet_length, target, fixed_average, fixed_worst);
    window_errors(reference, packet_length, target, reference_average, reference_worst);
    difference = worst_difference(fixed, reference, packet_length, target);

    verdict = "PASS";
    if (fixed_worst > LIMIT || reference_worst > LIMIT) begin
      verdict = "FAIL";
      failures++;
    end
    $display("%12.3f %6d %12.3f %12.3f %12.3f %9.4f%% %9.4f%% %9.4f%% %9.4f%%  %s%s",
             bps / 1.0e6, packet_length, to_mbps(target), to_mbps(fixed_rate), to_mbps(reference_rate),
             100.0 * fixed_average, 100.0 * fixed_worst, 100.0 * reference_worst, 100.0 * difference,
             verdict, limited);
  endtask

  // compare one arithmetic result
  function automatic void expect_equal(string name, longint actual, longint expected);
    spot_checks++;
    if (actual != expected) begin
      $display("error: %s: got %0d, expected %0d", name, actual, expected);
      failures++;
    end
  endfunction

  // spot checks of the token arithmetic
  task automatic check_arithmetic();
    bucket_t bucket;
    int samples;
    int checked;
    samples = 20000;
    checked = 0;

    // bursts, conversion and refill across the time wrap
    expect_equal("burst of code 3", longint'(burst_of(4'd3)), longint'(16384) << FRACTION);
    expect_equal("burst of code 15", longint'(burst_of(4'd15)), (longint'(1) << TOKEN_WIDTH) - 1);
    expect_equal("200 Gb/s field", longint'(rate_from_bps(200.0e9)), 5461333);
    expect_equal("10 Mb/s field", longint'(rate_from_bps(10.0e6)), 273);
    expect_equal("refill across the wrap",
                 longint'(refill('0, 24'd1 << FRACTION, 4'd15, 24'hfffff0, 24'h000010)),
                 longint'(32) << FRACTION);
    expect_equal("refill held at burst",
                 longint'(refill('0, 24'hffffff, 4'd3, 24'd0, 24'hffffff)), longint'(burst_of(4'd3)));

    // rate update refreshes at the old rate, then clips to the new burst
    bucket = init_bucket(24'd1 << FRACTION, 4'd7, 24'd100);
    bucket.tokens = '0;
    bucket = rate_update(bucket, 24'd5, 4'd7, 24'd1100);
    expect_equal("refresh at the old rate", longint'(bucket.tokens), longint'(1000) << FRACTION);
    expect_equal("new rate written", longint'(bucket.rate), 5);
    bucket = init_bucket(24'd1 << FRACTION, 4'd15, 24'd0);
    bucket = rate_update(bucket, 24'd5, 4'd3, 24'd10);
    expect_equal("clip to the new burst", longint'(bucket.tokens), longint'(burst_of(4'd3)));
    expect_equal("wait of a rate of zero", longint'(wait_exponent('0, 14'd64, '0)), longint'(WAIT_NONE));

    // a head is still short 2^e - 1 cycles after it was found short
    void'($urandom(7));
    for (int i = 0; i < samples; i++) begin
      tokens_t tokens;
      length_t length;
      rate_t rate;
      int exponent;
      length = length_t'($urandom_range(16383, 1));
      tokens = tokens_t'({$urandom, $urandom}) % tokens_of(length);
      rate = rate_t'($urandom_range(32'hffffff, 1) >> $urandom_range(23, 0));
      if (rate == 0) begin
        rate = 1;
      end
      exponent = wait_exponent(tokens, length, rate);
      if (exponent > 0 && enough(refill(tokens, rate, 4'd15, '0, cycle_t'((1 << exponent) - 1)), length)) begin
        $display("error: wait exponent %0d too large for tokens %0d, length %0d, rate %0d", exponent, tokens, length, rate);
        failures++;
      end
      checked++;
    end
    $display("arithmetic: %0d spot checks and %0d wait bounds done, %0d failures", spot_checks, checked, failures);
  endtask

  // rate update word with init
  function automatic logic [47:0] init_word(int conn, int group, rate_t rate);
    logic [47:0] word;
    word = '0;
    word[10:0] = 11'(conn);
    word[18:11] = 8'(group);
    word[42:19] = rate;
    word[46:43] = BURST_CODE;
    word[47] = 1'b1;
    return word;
  endfunction

  function automatic logic [63:0] doorbell_word(int conn, int group, int packet_length);
    logic [63:0] word;
    word = '0;
    word[10:0] = 11'(conn);
    word[18:11] = 8'(group);
    word[32:19] = 14'(packet_length);
    return word;
  endfunction

  function automatic logic [47:0] head_word(int conn, int group, int packet_length);
    logic [47:0] word;
    word = '0;
    word[10:0] = 11'(conn);
    word[18:11] = 8'(group);
    word[32:19] = 14'(packet_length);
    return word;
  endfunction

  // 63 slow groups and one fast group on port 0
  task automatic check_mixed_port();
    txsched_model model;
    grant_t grant;
    longint due[$];
    grant_t answered[$];
    longint first_fast;
    longint last_fast;
    longint fast_packets;
    longint slow_bytes;
    real fast_rate;
    real slow_rate;
    real error;
    string verdict;
    model = new(8);
    first_fast = -1;
    last_fast = -1;
    fast_packets = 0;
    slow_bytes = 0;

    // set up quanta, credits and connections
    for (int group = 0; group < PORT_GROUPS; group++) begin
      model.write_group_quantum(group, 24);
    end
    model.add_credit(0, 256);
    for (int conn = 0; conn <= FAST_CONN; conn++) begin
      real bps;
      bps = conn == FAST_CONN ? FAST_BPS : SLOW_BPS;
      model.rate_update_word(init_word(conn, conn, programmed_rate(bps)));
      model.doorbell(doorbell_word(conn, conn, MIXED_LENGTH));
    end

    // run slot by slot, the engine answering each grant after a fixed latency
    for (longint cycle = 0; cycle < MIXED_CYCLES; cycle++) begin
      while (due.size() > 0 && due[0] <= model.now) begin
        grant_t done;
        void'(due.pop_front());
        done = answered.pop_front();
        model.head_update(head_word(int'(done.conn), int'(done.group), MIXED_LENGTH));
        model.add_credit(0, 1);
      end

      grant = model.step();
      if (grant.valid) begin
        due.push_back(model.now - 1 + ENGINE_LATENCY);
        answered.push_back(grant);
        if (cycle >= MIXED_SETTLE) begin
          if (int'(grant.conn) == FAST_CONN) begin
            if (first_fast < 0) begin
              first_fast = cycle;
            end else begin
              fast_packets++;
            end
            last_fast = cycle;
          end else begin
            slow_bytes += longint'(MIXED_LENGTH);
          end
        end
      end

      if ((cycle + 1) % 500000 == 0) begin
        $display("mixed port: %0d cycles, %0d grants to the fast connection", cycle + 1,
                 model.granted_packets[FAST_CONN]);
      end
    end

    // achieved rates after the initial bursts
    fast_rate = 0.0;
    if (fast_packets > 0) begin
      fast_rate = real'(fast_packets) * MIXED_LENGTH / real'(last_fast - first_fast);
    end
    slow_rate = real'(slow_bytes) / real'(MIXED_CYCLES - MIXED_SETTLE);
    error = (to_mbps(fast_rate) - FAST_BPS / 1.0e6) / (FAST_BPS / 1.0e6);
    verdict = "PASS";
    if (!(error <= LIMIT && error >= -LIMIT) || model.protocol_errors != 0) begin
      verdict = "FAIL";
      failures++;
    end
    $display("mixed port: fast connection %0.3f Mb/s (%0.4f%%), 63 slow connections %0.3f Mb/s in all, %0d visits, %0d idle slots  %s",
             to_mbps(fast_rate), 100.0 * error, to_mbps(slow_rate), model.visits[0], model.idle_slots[0], verdict);
  endtask

  initial begin
    failures = 0;
    spot_checks = 0;
    if (!$value$plusargs("fraction_bits=%d", fraction_bits)) begin
      fraction_bits = FRACTION;
    end
    if (fraction_bits < 1 || fraction_bits > FRACTION) begin
      $fatal(1, "fraction_bits must be 1 to %0d", FRACTION);
    end
    check_arithmetic();
    $display("pacing: %0d packets a setting, windows of %0d packets, limit %0.1f%%, rate with %0d fraction bits",
             PACKETS, WINDOW, 100.0 * LIMIT, fraction_bits);
    $display("%12s %6s %12s %12s %12s %10s %10s %10s %10s  %s",
             "set Mb/s", "bytes", "target Mb/s", "model Mb/s", "ref Mb/s",
             "avg err", "worst err", "ref worst", "model-ref", "result");

    // sweep the settings
    for (int r = 0; r < RATE_COUNT; r++) begin
      for (int l = 0; l < LENGTH_COUNT; l++) begin
        check_rate(RATES[r], LENGTHS[l]);
      end
    end

    // mixed port through the transaction model
    check_mixed_port();

    if (failures == 0) begin
      $display("PACING PASS");
      $finish;
    end else begin
      $display("PACING FAIL");
      $fatal(1);
    end
  end

endmodule
