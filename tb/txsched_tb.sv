// txsched top-level testbench

module txsched_tb;

  import txsched_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        db_valid;
  logic        db_ready;
  logic [63:0] db_data;
  logic        cc_valid;
  logic        cc_ready;
  logic [47:0] cc_data;
  logic [3:0]  credit_valid;
  logic        credit_ready;
  logic [31:0] credit_count;
  logic        credit_init;
  logic        grant_valid;
  logic [47:0] grant_data;
  logic        head_valid;
  logic        head_ready;
  logic [47:0] head_data;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  txsched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_data       (db_data),
    .cc_valid      (cc_valid),
    .cc_ready      (cc_ready),
    .cc_data       (cc_data),
    .credit_valid  (credit_valid),
    .credit_ready  (credit_ready),
    .credit_count  (credit_count),
    .credit_init   (credit_init),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_data     (head_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // run settings
  real    period_ns;
  string  test_name;
  int     seed;
  int     banks;
  int     errors;
  longint cycle;
  longint ring_cycle;

  // clocks
  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts on an even picosecond, so its falling edges never meet those of clk.
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #2.0;
      ring_clk = ~ring_clk;
    end
  end

  // failure report
  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // connection setup
  int     conn_group [CONNS];
  int     conn_rate [CONNS];
  int     conn_burst [CONNS];
  int     length_min [CONNS];
  int     length_max [CONNS];
  bit     conn_used [CONNS];
  bit     backlogged [CONNS];
  int     backlog_depth [CONNS];
  int     doorbells_queued [CONNS];
  int     head_delay_fixed [CONNS];
  bit     skip_init [CONNS];

  // engine queues, indexed by packet serial
  int     packet_length [CONNS][QUEUE_DEPTH];
  longint packet_doorbell [CONNS][QUEUE_DEPTH];
  longint packet_named [CONNS][QUEUE_DEPTH];
  int     serial_head [CONNS];
  int     serial_tail [CONNS];
  bit     outstanding [CONNS];
  int     phantom_length [CONNS][4];
  int     phantom_count [CONNS];

  // token bounds in 16.18 bytes
  longint unsigned token_low [CONNS];
  longint unsigned token_high [CONNS];
  longint          token_time [CONNS];
  longint unsigned rate_low [CONNS];
  longint unsigned rate_high [CONNS];
  longint unsigned bucket_low [CONNS];
  longint unsigned bucket_high [CONNS];
  longint          settle_cycle [CONNS];
  longint unsigned rate_final [CONNS];
  longint unsigned bucket_final [CONNS];

  // grant statistics
  longint conn_bytes [CONNS];
  longint conn_grants [CONNS];
  longint conn_last_grant [CONNS];
  longint group_bytes [GROUPS];
  longint group_grants [GROUPS];
  longint group_run_longest [GROUPS];
  longint port_grants [PORTS];
  longint total_grants;
  longint phantom_grants;
  int     slot_phase;
  int     run_group [PORTS];
  int     run_length [PORTS];
  int     run_longest [PORTS];
  longint group_runs [GROUPS];
  int     watch_group;
  int     watch_runs [$];
  int     first_group [PORTS];

  // pacing windows
  bit     pace_armed;
  bit     pace_tracked [CONNS];
  longint pace_first [CONNS];
  longint pace_last [CONNS];
  longint pace_bytes [CONNS];
  longint pace_packets [CONNS];
  longint pace_late [CONNS];

  // engine credits
  int     credit_free [PORTS];
  int     credit_pool [PORTS];
  int     credit_block [PORTS];
  longint credit_taken [PORTS];
  bit     credit_enable [PORTS];
  int     credit_chunk;
  int     credit_return_delay;
  int     credit_return_max;
  longint credit_transfer_cycle [PORTS];
  longint credit_first_transfer [PORTS];

  // connection deficits, counted while a step watches them
  localparam int LIST_QUANTUM_RESET = 16383;
  bit     deficit_watch;
  int     list_deficit [CONNS];
  longint deficit_topups;

  // host and engine pacing
  bit     host_refill;
  bit     host_hold;
  int     refill_delay;
  int     head_delay_min;
  int     head_delay_max;
  int     doorbell_gap_percent;
  int     rate_window;
  int     phantom_margin;
  bit     phantom_allowed;
  bit     head_by_due;
  longint last_early_cycle;
  longint db_refused_expected;
  longint cc_refused_expected;
  longint head_stale_expected;

  // port queues
  typedef struct packed {
    int     conn;
    int     group;
    int     length;
    longint not_before;
    bit     refuse;
    bit     early;
    int     serial;
  } doorbell_entry_t;

  typedef struct packed {
    int     conn;
    int     group;
    int     rate;
    int     burst_code;
    bit     init;
    bit     refuse;
    longint not_before;
  } rate_entry_t;

  typedef struct packed {
    int     conn;
    longint due;
    bit     stale;
    int     group;
    int     serial;
    bit     named;
    int     length;
  } head_entry_t;

  typedef struct packed {
    int     port;
    longint due;
  } credit_entry_t;

  doorbell_entry_t doorbell_fifo [$];
  rate_entry_t     rate_fifo [$];
  head_entry_t     head_fifo [$];
  credit_entry_t   return_fifo [$];
  bit              doorbell_busy;
  bit              rate_busy;
  bit              head_busy;
  head_entry_t     head_current;
  longint          rate_accept_cycle;
  longint          conn_rate_accept [CONNS];
  longint          head_accept_cycle;

  // reset tracking
  int     reset_request;
  int     reset_left;
  longint reset_assert_cycle;
  longint reset_release_cycle;
  longint clear_end_cycle;
  bit     core_in_reset;
  bit     credit_init_seen;
  bit     checks_armed;

  // ready monitors
  longint db_ready_low;
  longint db_ready_run;
  longint db_ready_run_longest;
  longint cc_ready_low;
  longint head_ready_low;
  longint cc_wait_longest;
  longint cc_wait_start;

  // initial state, set explicitly because gate runs start from random values
  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    db_valid = 1'b0;
    db_data = '0;
    cc_valid = 1'b0;
    cc_data = '0;
    credit_valid = '0;
    credit_count = '0;
    head_valid = 1'b0;
    head_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    for (int c = 0; c < CONNS; c++) begin
      conn_group[c] = 0;
      conn_rate[c] = 0;
      conn_burst[c] = 3;
      length_min[c] = 64;
      length_max[c] = 64;
      conn_used[c] = 1'b0;
      backlogged[c] = 1'b0;
      backlog_depth[c] = 0;
      doorbells_queued[c] = 0;
      head_delay_fixed[c] = -1;
      skip_init[c] = 1'b0;
      serial_head[c] = 0;
      serial_tail[c] = 0;
      outstanding[c] = 1'b0;
      phantom_count[c] = 0;
      token_low[c] = 0;
      token_high[c] = 0;
      token_time[c] = 0;
      rate_low[c] = 0;
      rate_high[c] = 0;
      bucket_low[c] = 0;
      bucket_high[c] = 0;
      settle_cycle[c] = 0;
      rate_final[c] = 0;
      bucket_final[c] = 0;
      conn_bytes[c] = 0;
      conn_grants[c] = 0;
      conn_last_grant[c] = -1;
      conn_rate_accept[c] = -1;
      list_deficit[c] = 0;
      pace_tracked[c] = 1'b0;
      pace_first[c] = -1;
      pace_last[c] = -1;
      pace_bytes[c] = 0;
      pace_packets[c] = 0;
      pace_late[c] = 0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        packet_length[c][i] = 0;
        packet_doorbell[c][i] = -1;
        packet_named[c][i] = -1;
      end
      for (int i = 0; i < 4; i++) begin
        phantom_length[c][i] = 0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_bytes[g] = 0;
      group_grants[g] = 0;
      group_run_longest[g] = 0;
      group_runs[g] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_grants[p] = 0;
      first_group[p] = -2;
      run_group[p] = -1;
      run_length[p] = 0;
      run_longest[p] = 0;
      credit_free[p] = 0;
      credit_pool[p] = 0;
      credit_block[p] = 0;
      credit_taken[p] = 0;
      credit_enable[p] = 1'b1;
      credit_transfer_cycle[p] = -1;
      credit_first_transfer[p] = -1;
    end
    total_grants = 0;
    phantom_grants = 0;
    watch_group = -1;
    pace_armed = 1'b0;
    slot_phase = -1;
    credit_chunk = 4;
    credit_return_delay = 12;
    credit_return_max = -1;
    deficit_watch = 1'b0;
    deficit_topups = 0;
    host_refill = 1'b1;
    host_hold = 1'b0;
    refill_delay = 1;
    head_delay_min = 1;
    head_delay_max = 4;
    doorbell_gap_percent = 0;
    rate_window = 96;
    phantom_margin = 8;
    phantom_allowed = 1'b1;
    head_by_due = 1'b0;
    last_early_cycle = -1;
    db_refused_expected = 0;
    cc_refused_expected = 0;
    head_stale_expected = 0;
    doorbell_busy = 1'b0;
    rate_busy = 1'b0;
    head_busy = 1'b0;
    head_current = '0;
    rate_accept_cycle = 0;
    head_accept_cycle = 0;
    reset_request = 0;
    reset_left = 1 << 30;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    clear_end_cycle = -1;
    core_in_reset = 1'b1;
    credit_init_seen = 1'b1;
    checks_armed = 1'b0;
    db_ready_low = 0;
    db_ready_run = 0;
    db_ready_run_longest = 0;
    cc_ready_low = 0;
    head_ready_low = 0;
    cc_wait_longest = 0;
    cc_wait_start = -1;
    ring_init();
  end

  // token bounds

  function automatic void token_advance(input int c, input longint when);
    longint elapsed;
    if (settle_cycle[c] != 0 && when >= settle_cycle[c]) begin
      elapsed = settle_cycle[c] - token_time[c];
      if (elapsed > 0) begin
        token_low[c] = refill(token_low[c], rate_low[c], elapsed, bucket_low[c]);
        token_high[c] = refill(token_high[c], rate_high[c], elapsed, bucket_high[c]);
        token_time[c] = settle_cycle[c];
      end
      rate_low[c] = rate_final[c];
      rate_high[c] = rate_final[c];
      bucket_low[c] = bucket_final[c];
      bucket_high[c] = bucket_final[c];
      if (token_low[c] > bucket_final[c]) token_low[c] = bucket_final[c];
      if (token_high[c] > bucket_final[c]) token_high[c] = bucket_final[c];
      settle_cycle[c] = 0;
    end
    elapsed = when - token_time[c];
    if (elapsed > 0) begin
      token_low[c] = refill(token_low[c], rate_low[c], elapsed, bucket_low[c]);
      token_high[c] = refill(token_high[c], rate_high[c], elapsed, bucket_high[c]);
      token_time[c] = when;
    end
  endfunction

  function automatic void token_init(input int c, input longint when, input int rate, input int code);
    settle_cycle[c] = 0;
    rate_low[c] = rate;
    rate_high[c] = rate;
    bucket_low[c] = burst_tokens(code);
    bucket_high[c] = burst_tokens(code);
    token_low[c] = burst_tokens(code);
    token_high[c] = burst_tokens(code);
    token_time[c] = when;
  endfunction

  // A rate update lands somewhere in the window, so the bounds take the wider of both settings until it closes.
  function automatic void token_rate_update(input int c, input longint when, input int rate, input int code);
    longint unsigned burst;
    burst = burst_tokens(code);
    token_advance(c, when);
    if (rate < rate_low[c]) rate_low[c] = rate;
    if (rate > rate_high[c]) rate_high[c] = rate;
    if (burst < bucket_low[c]) bucket_low[c] = burst;
    if (burst > bucket_high[c]) bucket_high[c] = burst;
    if (token_low[c] > bucket_low[c]) token_low[c] = bucket_low[c];
    rate_final[c] = rate;
    bucket_final[c] = burst;
    settle_cycle[c] = when + rate_window;
  endfunction

  // Tokens are unknown after a core reset without init, because the cycle counter restarts.
  function automatic void token_unknown(input int c, input longint when);
    settle_cycle[c] = 0;
    token_low[c] = 0;
    token_high[c] = burst_tokens(conn_burst[c]);
    rate_low[c] = conn_rate[c];
    rate_high[c] = conn_rate[c];
    bucket_low[c] = burst_tokens(conn_burst[c]);
    bucket_high[c] = burst_tokens(conn_burst[c]);
    token_time[c] = when;
  endfunction

  // engine side of a grant

  function automatic int queue_count(input int c);
    return serial_tail[c] - serial_head[c];
  endfunction

  function automatic void push_packet(input int c, input int length, input longint doorbell_cycle);
    int slot;
    if (queue_count(c) >= QUEUE_DEPTH) begin
      fail($sformatf("bench queue of connection %0d overflows", c));
      return;
    end
    slot = serial_tail[c] % QUEUE_DEPTH;
    packet_length[c][slot] = length;
    packet_doorbell[c][slot] = doorbell_cycle;
    packet_named[c][slot] = -1;
    serial_tail[c]++;
  endfunction

  function automatic void note_phantom(input int c, input int length);
    if (phantom_count[c] < 4) begin
      phantom_length[c][phantom_count[c]] = length;
      phantom_count[c]++;
    end
  endfunction

  // A packet named by a head-length update before its doorbell reached the bank can be granted once more.
  function automatic bit late_doorbell(input int c, input int slot);
    if (!phantom_allowed || packet_named[c][slot] < 0) return 1'b0;
    if (packet_doorbell[c][slot] < 0) return 1'b1;
    return packet_named[c][slot] < packet_doorbell[c][slot] + phantom_margin;
  endfunction

  function automatic bit take_phantom(input int c, input int length);
    for (int i = 0; i < phantom_count[c]; i++) begin
      if (phantom_length[c][i] == length) begin
        for (int j = i; j < 3; j++) begin
          phantom_length[c][j] = phantom_length[c][j + 1];
        end
        phantom_count[c]--;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void schedule_head(input int c);
    head_entry_t entry;
    int delay;
    delay = (head_delay_fixed[c] >= 0) ? head_delay_fixed[c]
                                       : $urandom_range(head_delay_max, head_delay_min);
    entry.conn = c;
    entry.due = cycle + delay;
    entry.stale = 1'b0;
    entry.group = conn_group[c];
    entry.serial = 0;
    entry.named = 1'b0;
    entry.length = 0;
    if (head_by_due) begin
      int index;
      index = head_fifo.size();
      while (index > 0 && head_fifo[index - 1].due > entry.due) index--;
      if (index == 0 && head_busy) index = 1;
      head_fifo.insert(index, entry);
    end else begin
      head_fifo.push_back(entry);
    end
  endfunction

  function automatic void schedule_refill(input int c);
    if (host_refill && backlogged[c] && queue_count(c) + doorbells_queued[c] < backlog_depth[c]) begin
      new_packet(c, $urandom_range(length_max[c], length_min[c]), cycle + refill_delay);
    end
  endfunction

  // Credits returned after random delays come back out of order, so each is queued by its due cycle.
  function automatic void return_credit(input int port, input longint due);
    credit_entry_t entry;
    int index;
    entry.port = port;
    entry.due = due;
    index = return_fifo.size();
    while (index > 0 && return_fifo[index - 1].due > due) index--;
    return_fifo.insert(index, entry);
  endfunction

  function automatic void check_grant();
    int c;
    int group;
    int length;
    int port;
    int slot;
    bit normal;
    longint unsigned need;
    c = int'(grant_data[10:0]);
    group = int'(grant_data[18:11]);
    length = int'(grant_data[32:19]);
    port = int'(grant_data[34:33]);

    // word layout and ownership
    if (grant_data[47:35] != 0) fail($sformatf("grant reserved bits %h", grant_data[47:35]));
    if (port != conn_port(c)) fail($sformatf("grant of connection %0d names port %0d", c, port));
    if ((group >> 6) != port) fail($sformatf("grant group %0d is not on port %0d", group, port));
    if (!conn_used[c]) begin
      fail($sformatf("grant of connection %0d, which was never set up", c));
      return;
    end
    if (group != conn_group[c]) fail($sformatf("grant of connection %0d names group %0d, expected %0d",
                                               c, group, conn_group[c]));
    if (outstanding[c]) fail($sformatf("connection %0d granted again before its head-length update", c));

    // slot order
    if (slot_phase < 0) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (slot_port(cycle + phase) == port) slot_phase = phase;
      end
    end else if (slot_port(cycle + slot_phase) != port) begin
      fail($sformatf("grant for port %0d outside its slot", port));
    end

    // credit
    if (credit_block[port] <= 0) begin
      fail($sformatf("grant on port %0d without credit", port));
    end else begin
      credit_block[port]--;
    end

    // tokens at the evaluation time
    token_advance(c, cycle);
    need = bytes_tokens(length);
    if (token_high[c] < need) begin
      fail($sformatf("connection %0d granted %0d bytes with at most %0d.%03d bytes of tokens", c, length,
                     token_high[c] >> FRACTION, ((token_high[c] & 64'h3FFFF) * 1000) >> FRACTION));
    end
    token_low[c] = (token_low[c] > need) ? token_low[c] - need : 0;
    token_high[c] = (token_high[c] > need) ? token_high[c] - need : 0;

    // packet
    normal = 1'b0;
    if (queue_count(c) > 0) begin
      slot = serial_head[c] % QUEUE_DEPTH;
      normal = (packet_length[c][slot] == length);
    end
    if (normal) begin
      if (late_doorbell(c, slot)) note_phantom(c, length);
      serial_head[c]++;
    end else if (take_phantom(c, length)) begin
      phantom_grants++;
      if (queue_count(c) > 0) begin
        serial_head[c]++;
      end
    end else if (queue_count(c) == 0) begin
      fail($sformatf("grant of connection %0d (%0d bytes) with no packet queued", c, length));
    end else begin
      fail($sformatf("grant of connection %0d names %0d bytes, head packet has %0d", c, length,
                     packet_length[c][slot]));
      serial_head[c]++;
    end

    // A head short of its connection deficit takes LIST_QUANTUM at a visit with no grant.
    if (deficit_watch) begin
      while (list_deficit[c] < length) begin
        list_deficit[c] += LIST_QUANTUM_RESET;
        deficit_topups++;
      end
      list_deficit[c] -= length;
    end

    // statistics
    conn_bytes[c] += length;
    conn_grants[c]++;
    conn_last_grant[c] = cycle;
    group_bytes[group] += length;
    group_grants[group]++;
    port_grants[port]++;
    total_grants++;
    if (run_group[port] == group) begin
      run_length[port]++;
    end else begin
      if (watch_group >= 0 && run_group[port] == watch_group) watch_runs.push_back(run_length[port]);
      run_group[port] = group;
      run_length[port] = 1;
      group_runs[group]++;
    end
    if (run_length[port] > run_longest[port]) run_longest[port] = run_length[port];
    if (run_length[port] > group_run_longest[group]) group_run_longest[group] = run_length[port];
    if (first_group[port] == -1) first_group[port] = group;
    if (pace_armed && pace_tracked[c]) begin
      if (pace_first[c] < 0) begin
        pace_first[c] = cycle;
      end else begin
        pace_bytes[c] += length;
        pace_packets[c]++;
        pace_last[c] = cycle;
      end

      // The tokens left over after the debit count the cycles since the head had enough.
      if (rate_low[c] > 0 && longint'(token_low[c] / rate_low[c]) - EVALUATION_LEAD > pace_late[c]) begin
        pace_late[c] = longint'(token_low[c] / rate_low[c]) - EVALUATION_LEAD;
      end
    end

    // answer
    outstanding[c] = 1'b1;
    schedule_head(c);
    if (credit_return_delay >= 0 && credit_return_max > credit_return_delay) begin
      return_credit(port, cycle + $urandom_range(credit_return_max, credit_return_delay));
    end else if (credit_return_delay >= 0) begin
      return_fifo.push_back('{port: port, due: cycle + credit_return_delay});
    end
    schedule_refill(c);
  endfunction

  // host packets and doorbells

  function automatic void new_packet(input int c, input int length, input longint not_before);
    doorbell_entry_t entry;
    entry.conn = c;
    entry.group = conn_group[c];
    entry.length = length;
    entry.not_before = not_before;
    entry.refuse = 1'b0;
    entry.early = 1'b0;
    entry.serial = 0;
    doorbells_queued[c]++;
    doorbell_fifo.push_back(entry);
  endfunction

  // An early packet is visible to the engine now and rings its doorbell later.
  function automatic void early_packet(input int c, input int length, input longint not_before);
    doorbell_entry_t entry;
    entry.conn = c;
    entry.group = conn_group[c];
    entry.length = length;
    entry.not_before = not_before;
    entry.refuse = 1'b0;
    entry.early = 1'b1;
    entry.serial = serial_tail[c];
    push_packet(c, length, -1);
    doorbell_fifo.push_back(entry);
  endfunction

  function automatic void refused_doorbell(input int c, input int group, input int length);
    doorbell_entry_t entry;
    entry.conn = c;
    entry.group = group;
    entry.length = length;
    entry.not_before = cycle;
    entry.refuse = 1'b1;
    entry.early = 1'b0;
    entry.serial = 0;
    doorbell_fifo.push_back(entry);
  endfunction

  function automatic void send_rate(input int c, input int rate, input int code, input bit init,
                                    input longint not_before);
    rate_entry_t entry;
    entry.conn = c;
    entry.group = conn_group[c];
    entry.rate = rate;
    entry.burst_code = code;
    entry.init = init;
    entry.refuse = 1'b0;
    entry.not_before = not_before;
    rate_fifo.push_back(entry);
  endfunction

  function automatic void refused_rate(input int c, input int group, input int code);
    rate_entry_t entry;
    entry.conn = c;
    entry.group = group;
    entry.rate = 1000;
    entry.burst_code = code;
    entry.init = 1'b0;
    entry.refuse = 1'b1;
    entry.not_before = cycle;
    rate_fifo.push_back(entry);
  endfunction

  function automatic void drive_doorbell();
    doorbell_entry_t entry;
    int slot;
    if (!doorbell_busy && doorbell_fifo.size() > 0 && !host_hold && rst_n) begin
      if (doorbell_fifo[0].not_before <= cycle && $urandom_range(99, 0) >= doorbell_gap_percent) begin
        doorbell_busy = 1'b1;
      end
    end
    db_valid = doorbell_busy;
    if (doorbell_busy) begin
      entry = doorbell_fifo[0];
      db_data = doorbell_word(entry.conn, entry.group, entry.length);
    end else begin
      db_data = '0;
    end
    if (doorbell_busy && rst_n && db_ready === 1'b1) begin
      entry = doorbell_fifo.pop_front();
      doorbell_busy = 1'b0;
      if (entry.refuse) begin
        db_refused_expected++;
      end else if (entry.early) begin
        last_early_cycle = cycle;
        if (entry.serial >= serial_head[entry.conn]) begin
          slot = entry.serial % QUEUE_DEPTH;
          packet_doorbell[entry.conn][slot] = cycle;
        end
      end else begin
        doorbells_queued[entry.conn]--;
        push_packet(entry.conn, entry.length, cycle);
      end
    end
  endfunction

  function automatic void drive_rate();
    rate_entry_t entry;
    if (!rate_busy && rate_fifo.size() > 0 && !host_hold && rst_n) begin
      if (rate_fifo[0].not_before <= cycle) begin
        rate_busy = 1'b1;
        cc_wait_start = cycle;
      end
    end
    cc_valid = rate_busy;
    if (rate_busy) begin
      entry = rate_fifo[0];
      cc_data = rate_word(entry.conn, entry.group, entry.rate, entry.burst_code, entry.init);
    end else begin
      cc_data = '0;
    end
    if (rate_busy && rst_n && cc_ready === 1'b1) begin
      entry = rate_fifo.pop_front();
      rate_busy = 1'b0;
      rate_accept_cycle = cycle;
      conn_rate_accept[entry.conn] = cycle;
      if (cycle - cc_wait_start > cc_wait_longest) cc_wait_longest = cycle - cc_wait_start;
      if (entry.refuse) begin
        cc_refused_expected++;
      end else if (entry.init) begin
        conn_rate[entry.conn] = entry.rate;
        conn_burst[entry.conn] = entry.burst_code;
        token_init(entry.conn, cycle + 1, entry.rate, entry.burst_code);
      end else begin
        conn_rate[entry.conn] = entry.rate;
        conn_burst[entry.conn] = entry.burst_code;
        token_rate_update(entry.conn, cycle + 1, entry.rate, entry.burst_code);
      end
    end
  endfunction

  // engine head-length updates and credits

  function automatic void drive_head();
    int c;
    int slot;
    if (!head_busy && head_fifo.size() > 0 && rst_n) begin
      if (head_fifo[0].due <= cycle) begin
        head_current = head_fifo[0];
        head_busy = 1'b1;
        c = head_current.conn;
        head_current.named = 1'b0;
        if (head_current.stale) begin
          head_data = head_word(c, head_current.group, head_current.length, head_current.length == 0);
        end else if (queue_count(c) == 0) begin
          head_data = head_word(c, head_current.group, 0, 1'b1);
        end else begin
          slot = serial_head[c] % QUEUE_DEPTH;
          head_current.named = 1'b1;
          head_current.serial = serial_head[c];
          head_data = head_word(c, head_current.group, packet_length[c][slot], 1'b0);
        end
      end
    end
    head_valid = head_busy;
    if (!head_busy) head_data = '0;
    if (head_busy && rst_n && head_ready === 1'b1) begin
      void'(head_fifo.pop_front());
      head_busy = 1'b0;
      head_accept_cycle = cycle;
      c = head_current.conn;
      if (head_current.stale) begin
        head_stale_expected++;
      end else begin
        outstanding[c] = 1'b0;
        if (head_current.named && head_current.serial >= serial_head[c]) begin
          packet_named[c][head_current.serial % QUEUE_DEPTH] = cycle;
        end
      end
    end
  endfunction

  function automatic void drive_credit();
    int count;
    while (return_fifo.size() > 0 && return_fifo[0].due <= cycle) begin
      credit_free[return_fifo[0].port]++;
      void'(return_fifo.pop_front());
    end
    credit_valid = '0;
    credit_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (credit_enable[p] && credit_free[p] > 0) begin
        count = (credit_free[p] < credit_chunk) ? credit_free[p] : credit_chunk;
        credit_valid[p] = 1'b1;
        credit_count[8*p +: 8] = count[7:0];
      end
    end
    if (rst_n && credit_ready === 1'b1) begin
      for (int p = 0; p < PORTS; p++) begin
        if (credit_valid[p]) begin
          count = int'(credit_count[8*p +: 8]);
          credit_free[p] -= count;
          credit_block[p] += count;
          credit_taken[p] += count;
          credit_transfer_cycle[p] = cycle;
          if (credit_first_transfer[p] < 0) credit_first_transfer[p] = cycle;
        end
      end
    end
  endfunction

  // The engine takes back every credit that the block held, because credit_init says it holds none.
  function automatic void reclaim_credits();
    for (int p = 0; p < PORTS; p++) begin
      credit_free[p] += credit_block[p];
      credit_block[p] = 0;
      while (return_fifo.size() > 0) begin
        credit_free[return_fifo[0].port]++;
        void'(return_fifo.pop_front());
      end
    end
  endfunction

  // reset rules and output checks

  function automatic void check_outputs();
    bit settled;
    settled = checks_armed && cycle > reset_assert_cycle;
    if (!settled) return;

    // no unknown control outputs
    if ($isunknown({db_ready, cc_ready, credit_ready, credit_init, grant_valid, head_ready, bist_done,
                    bist_fail})) begin
      fail("control output unknown");
    end
    if (grant_valid === 1'b1 && $isunknown(grant_data)) fail("grant word unknown");

    // reset and clear
    if (!rst_n && credit_init !== 1'b1) fail("credit_init low during reset");
    if (credit_init === 1'b1) begin
      if (db_ready !== 1'b0 || cc_ready !== 1'b0 || credit_ready !== 1'b0 || head_ready !== 1'b0) begin
        fail("a port is ready while credit_init is high");
      end
      if (grant_valid !== 1'b0) fail("grant while credit_init is high");
    end

    // BIST mode
    if (bist_mode) begin
      if (db_ready !== 1'b0 || cc_ready !== 1'b0 || credit_ready !== 1'b0 || head_ready !== 1'b0) begin
        fail("a port is ready in BIST mode");
      end
      if (grant_valid !== 1'b0) fail("grant in BIST mode");
      if (credit_init !== 1'b1) fail("credit_init low in BIST mode");
    end

    // end of the flag clear
    if (rst_n && core_in_reset && !bist_mode && credit_init === 1'b0) begin
      core_in_reset = 1'b0;
      clear_end_cycle = cycle;
      if (credit_ready !== 1'b1) fail("credit_init fell without credit_ready rising");
      if (cycle < reset_release_cycle + CLEAR_CYCLES) begin
        fail($sformatf("flag clear ended %0d cycles after reset release", cycle - reset_release_cycle));
      end
      if (cycle > reset_release_cycle + CLEAR_CYCLES + 8) begin
        fail($sformatf("flag clear ended late, %0d cycles after reset release", cycle - reset_release_cycle));
      end
    end

    // readiness in normal operation
    if (rst_n && !core_in_reset && !bist_mode) begin
      if (db_ready !== 1'b1) begin
        db_ready_low++;
        db_ready_run++;
        if (db_ready_run > db_ready_run_longest) db_ready_run_longest = db_ready_run;
      end else begin
        db_ready_run = 0;
      end
      if (cc_ready !== 1'b1) cc_ready_low++;
      if (head_ready !== 1'b1) head_ready_low++;
    end
  endfunction

  // apply a requested core reset
  function automatic void drive_reset();
    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      reset_assert_cycle = cycle;
      core_in_reset = 1'b1;
      checks_armed = 1'b1;
      slot_phase = -1;
      doorbell_busy = 1'b0;
      rate_busy = 1'b0;
      head_busy = 1'b0;
      doorbell_fifo.delete();
      rate_fifo.delete();
      head_fifo.delete();
      for (int c = 0; c < CONNS; c++) begin
        outstanding[c] = 1'b0;
        doorbells_queued[c] = 0;
        phantom_count[c] = 0;
      end
      reclaim_credits();
      for (int p = 0; p < PORTS; p++) credit_first_transfer[p] = -1;
      db_refused_expected = 0;
      cc_refused_expected = 0;
      head_stale_expected = 0;
    end else if (!rst_n) begin
      if (reset_left > 0) reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_release_cycle = cycle;
      end
    end
  endfunction

  // per-cycle work at the falling edge, where every output is settled
  always @(negedge clk) begin
    cycle++;
    check_outputs();
    if (grant_valid === 1'b1 && checks_armed && cycle > reset_assert_cycle) begin
      if (!rst_n || core_in_reset || bist_mode) begin
        fail("grant while the core is not running");
      end else begin
        check_grant();
      end
    end
    drive_reset();
    drive_head();
    drive_credit();
    drive_doorbell();
    drive_rate();
  end

  // ring master

  typedef struct packed {
    longint due;
    logic [31:0] word;
  } forward_entry_t;

  localparam int RING_REQUESTS = 64;

  logic [31:0]    ring_tx [$];
  forward_entry_t ring_expect [$];
  int             ring_passthrough_percent;
  bit             ring_hold;
  int             ring_reset_request;
  int             ring_reset_left;
  bit             ring_in_reset;
  bit             ring_armed;
  longint         ring_release_cycle;
  logic [23:0]    request_address [RING_REQUESTS];
  bit             request_open [RING_REQUESTS];
  bit             request_dropped [RING_REQUESTS];
  logic [1:0]     request_kind [RING_REQUESTS];
  logic [31:0]    request_data [RING_REQUESTS];
  int             request_next;
  bit             response_active;
  int             response_id;
  logic [31:0]    response_header;
  int             passthrough_left;
  longint         ring_words_forwarded;
  longint         ring_responses;
  bit             ring_passthrough_once;
  bit             ring_sent_in_clear;

  function automatic void ring_init();
    ring_passthrough_percent = 0;
    ring_hold = 1'b0;
    ring_reset_request = 0;
    ring_reset_left = 1 << 30;
    ring_in_reset = 1'b1;
    ring_armed = 1'b0;
    ring_release_cycle = 0;
    for (int i = 0; i < RING_REQUESTS; i++) begin
      request_address[i] = '0;
      request_open[i] = 1'b0;
      request_dropped[i] = 1'b0;
      request_kind[i] = '0;
      request_data[i] = '0;
    end
    request_next = 0;
    response_active = 1'b0;
    response_id = -1;
    response_header = '0;
    passthrough_left = 0;
    ring_words_forwarded = 0;
    ring_responses = 0;
    ring_passthrough_once = 1'b0;
    ring_sent_in_clear = 1'b0;
  endfunction

  function automatic int ring_issue(input bit write, input logic [23:0] address, input logic [31:0] data);
    int id;
    id = request_next;
    request_next = (request_next + 1) % RING_REQUESTS;
    request_address[id] = address;
    request_open[id] = 1'b1;
    request_dropped[id] = 1'b0;
    request_kind[id] = 2'bxx;
    request_data[id] = '0;
    ring_tx.push_back(ring_header(0, write ? KIND_WRITE : KIND_READ, address));
    if (write) ring_tx.push_back(data);
    return id;
  endfunction

  function automatic void ring_response_word(input logic [31:0] word);
    int id;
    if (!response_active) begin
      response_header = word;
      response_active = 1'b1;
      response_id = -1;
      if (word[31:28] != 0 || word[27:26] < KIND_OK) begin
        fail($sformatf("ring word %h is neither a forward nor a response header", word));
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < RING_REQUESTS; i++) begin
          id = (request_next + i) % RING_REQUESTS;
          if (response_id < 0 && request_address[id] == word[23:0]
              && (pass == 0 ? request_open[id] : request_dropped[id])) begin
            response_id = id;
          end
        end
      end
      if (response_id < 0) begin
        fail($sformatf("ring response %h answers no open request", word));
      end else if (request_dropped[response_id]) begin
        fail($sformatf("ring response %h answers a request from before the ring reset", word));
      end
    end else begin
      response_active = 1'b0;
      ring_responses++;
      if (response_id >= 0 && request_open[response_id]) begin
        request_open[response_id] = 1'b0;
        request_kind[response_id] = response_header[27:26];
        request_data[response_id] = word;
        if (response_header[27:26] == KIND_ERROR && word != 0) begin
          fail($sformatf("error response to %h carries data %h", response_header[23:0], word));
        end
      end
    end
  endfunction

  function automatic void ring_passthrough();
    logic [31:0] header;
    logic [31:0] forwarded;
    int choice;
    choice = $urandom_range(3, 0);
    if (choice == 0) begin
      header = ring_header($urandom_range(15, 1), KIND_READ, 24'($urandom));
      forwarded = header;
      forwarded[31:28] = header[31:28] - 1;
      passthrough_left = 0;
    end else if (choice == 1) begin
      header = ring_header($urandom_range(15, 1), KIND_WRITE, 24'($urandom));
      forwarded = header;
      forwarded[31:28] = header[31:28] - 1;
      passthrough_left = 1;
    end else begin
      header = ring_header($urandom_range(15, 0), (choice == 2) ? KIND_OK : KIND_ERROR, 24'($urandom));
      forwarded = header;
      passthrough_left = 1;
    end
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_expect.push_back('{due: ring_cycle + RING_FORWARD_CYCLES, word: forwarded});
  endfunction

  always @(negedge ring_clk) begin
    logic [31:0] word;
    ring_cycle++;

    // output side
    if (ring_in_reset) begin
      if (ring_armed && ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
    end else begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_expect.size() > 0 && ring_expect[0].due == ring_cycle) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_expect[0].word) begin
          fail($sformatf("ring forward expected %h, saw valid %b word %h", ring_expect[0].word,
                         ring_out_valid, ring_out_data));
        end
        ring_words_forwarded++;
        void'(ring_expect.pop_front());
      end else if (ring_out_valid === 1'b1) begin
        ring_response_word(ring_out_data);
      end else if (response_active) begin
        fail("ring response header without its data word");
        response_active = 1'b0;
      end
    end

    // ring reset
    if (ring_reset_request > 0) begin
      ring_rst_n = 1'b0;
      ring_armed = 1'b1;
      ring_in_reset = 1'b1;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_expect.delete();
      ring_tx.delete();
      response_active = 1'b0;
      passthrough_left = 0;
      for (int i = 0; i < RING_REQUESTS; i++) begin
        if (request_open[i]) begin
          request_open[i] = 1'b0;
          request_dropped[i] = 1'b1;
        end
      end
    end else if (!ring_rst_n) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        ring_release_cycle = ring_cycle;
      end
    end

    // input side
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // send nothing in the ring cycles after release that the node drops
    if (ring_rst_n && ring_cycle >= ring_release_cycle + RING_QUIET_CYCLES) begin
      if (passthrough_left > 0) begin
        word = $urandom;
        ring_in_valid = 1'b1;
        ring_in_data = word;
        ring_expect.push_back('{due: ring_cycle + RING_FORWARD_CYCLES, word: word});
        passthrough_left--;
      end else if (ring_tx.size() > 0 && !ring_hold) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx.pop_front();
        ring_sent_in_clear = core_in_reset;
      end else if (ring_passthrough_once) begin
        ring_passthrough_once = 1'b0;
        ring_passthrough();
      end else if (ring_passthrough_percent > 0 && $urandom_range(99, 0) < ring_passthrough_percent) begin
        ring_passthrough();
      end
    end
  end

  // test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_wait(input int id, output logic [1:0] kind, output logic [31:0] data);
    longint start;
    start = ring_cycle;
    while (request_open[id] && ring_cycle < start + 3000) @(posedge ring_clk);
    if (request_open[id]) begin
      fail($sformatf("no ring response to address %h", request_address[id]));
      request_open[id] = 1'b0;
      kind = KIND_ERROR;
      data = '0;
    end else begin
      kind = request_kind[id];
      data = request_data[id];
    end
  endtask

  // Send a write header alone, then another packet a few cycles later.
  task automatic ring_write_split(input logic [23:0] address, output logic [1:0] kind);
    int id;
    logic [31:0] ignored;
    id = ring_issue(1'b0, address, '0);
    ring_tx[ring_tx.size() - 1] = ring_header(0, KIND_WRITE, address);
    while (ring_tx.size() > 0) @(posedge ring_clk);
    wait_ring_cycles(3);
    ring_passthrough_once = 1'b1;
    ring_wait(id, kind, ignored);
  endtask

  task automatic ring_read(input logic [23:0] address, output logic [1:0] kind, output logic [31:0] data);
    int id;
    id = ring_issue(1'b0, address, '0);
    ring_wait(id, kind, data);
  endtask

  task automatic ring_write(input logic [23:0] address, input logic [31:0] data, output logic [1:0] kind);
    int id;
    logic [31:0] ignored;
    id = ring_issue(1'b1, address, data);
    ring_wait(id, kind, ignored);
  endtask

  task automatic expect_read(input logic [23:0] address, input logic [31:0] value, input string name);
    logic [1:0] kind;
    logic [31:0] data;
    ring_read(address, kind, data);
    if (kind != KIND_OK) fail($sformatf("read of %s answered with kind %0d", name, kind));
    else if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic expect_write(input logic [23:0] address, input logic [31:0] value, input string name);
    logic [1:0] kind;
    ring_write(address, value, kind);
    if (kind != KIND_OK) fail($sformatf("write of %s answered with kind %0d", name, kind));
  endtask

  task automatic expect_error(input bit write, input logic [23:0] address, input string name);
    logic [1:0] kind;
    logic [31:0] data;
    if (write) ring_write(address, 32'h1234_5678, kind);
    else ring_read(address, kind, data);
    if (kind != KIND_ERROR) fail($sformatf("%s answered with kind %0d, expected an error", name, kind));
  endtask

  // Assert a core reset and wait until the falling edge has taken it.
  task automatic request_reset(input int length);
    reset_request = length;
    while (reset_request != 0) @(posedge clk);
  endtask

  task automatic request_ring_reset();
    ring_reset_request = RING_RESET_CYCLES;
    while (ring_reset_request != 0) @(posedge ring_clk);
  endtask

  task automatic wait_clear_end();
    longint start;
    start = cycle;
    while (core_in_reset && cycle < start + 400) @(posedge clk);
    if (core_in_reset) fail("credit_init never fell after reset");
  endtask

  // Start both domains from reset.
  task automatic power_up(input bit bist);
    bist_mode = bist;
    ring_reset_request = RING_RESET_CYCLES;
    request_reset(RESET_CYCLES);
    while (!rst_n) @(posedge clk);
    while (!ring_rst_n) @(posedge ring_clk);
    if (!bist) wait_clear_end();

    // let the ring node see the core ready through its synchronizer
    repeat (4) @(posedge ring_clk);
  endtask

  // Set up a connection and send its init rate update.
  task automatic add_conn(input int c, input int group, input int rate, input int code,
                          input int shortest, input int longest);
    conn_used[c] = 1'b1;
    conn_group[c] = group;
    conn_rate[c] = rate;
    conn_burst[c] = code;
    length_min[c] = shortest;
    length_max[c] = longest;
    send_rate(c, rate, code, 1'b1, cycle);
  endtask

  // Wait until the rate updates are taken and have landed.
  task automatic settle_rates();
    longint start;
    start = cycle;
    while ((rate_fifo.size() > 0 || rate_busy) && cycle < start + 20000) @(posedge clk);
    if (rate_fifo.size() > 0 || rate_busy) fail("rate updates not taken");
    wait_cycles(rate_window);
  endtask

  task automatic backlog(input int c, input int depth);
    backlogged[c] = 1'b1;
    backlog_depth[c] = depth;
    while (queue_count(c) + doorbells_queued[c] < depth) begin
      new_packet(c, $urandom_range(length_max[c], length_min[c]), cycle);
    end
  endtask

  function automatic void set_credits(input int port, input int pool);
    credit_free[port] = pool;
    credit_pool[port] = pool;
  endfunction

  // Allow each port the time its credits need for the packets still queued on it. A port with one
  // credit grants once per credit round trip, so a long backlog on it outlasts a fixed limit.
  function automatic int drain_limit(input int base);
    longint packets [PORTS];
    longint limit;
    int period;
    packets = '{default: 0};
    for (int c = 0; c < CONNS; c++) begin
      if (conn_used[c]) packets[conn_port(c)] += queue_count(c) + doorbells_queued[c];
    end
    limit = base;
    for (int p = 0; p < PORTS; p++) begin
      if (credit_pool[p] > 0) begin
        period = (credit_return_delay + CREDIT_LATENCY_MAX + credit_pool[p] - 1) / credit_pool[p];
        if (period < PORTS) period = PORTS;
        if (base + packets[p] * period > limit) limit = base + packets[p] * period;
      end
    end
    return int'(limit);
  endfunction

  // Stop new packets and wait until every queued packet has been granted.
  task automatic drain(input int limit);
    longint start;
    bit busy;
    host_refill = 1'b0;
    start = cycle;
    busy = 1'b1;
    while (busy && cycle < start + limit) begin
      @(posedge clk);
      busy = doorbell_fifo.size() > 0 || head_fifo.size() > 0 || head_busy;
      for (int c = 0; c < CONNS && !busy; c++) begin
        busy = queue_count(c) > 0 || outstanding[c];
      end
    end
    if (busy) begin
      for (int c = 0; c < CONNS; c++) begin
        if (queue_count(c) > 0 || outstanding[c]) begin
          fail($sformatf("connection %0d stranded with %0d packets, update outstanding %0b, tokens %0d..%0d",
                         c, queue_count(c), outstanding[c], token_low[c] >> FRACTION, token_high[c] >> FRACTION));
        end
      end
    end

    // let late doorbells show their single extra grant
    wait_cycles(300);
    $display("drained in %0d cycles, %0d extra grants after late doorbells", cycle - start, phantom_grants);
    host_refill = 1'b1;
  endtask

  task automatic check_counters();
    expect_read(REG_DB_REFUSED, 32'(db_refused_expected), "DB_REFUSED");
    expect_read(REG_CC_REFUSED, 32'(cc_refused_expected), "CC_REFUSED");
    expect_read(REG_HEAD_STALE, 32'(head_stale_expected), "HEAD_STALE");
  endtask

  // Re-initialise every connection in use after a core reset, and ring again for queued packets.
  task automatic restart_traffic();
    int slot;
    for (int c = 0; c < CONNS; c++) begin
      if (conn_used[c] && !skip_init[c]) send_rate(c, conn_rate[c], conn_burst[c], 1'b1, cycle);
    end
    settle_rates();
    for (int c = 0; c < CONNS; c++) begin
      if (conn_used[c] && !skip_init[c] && queue_count(c) > 0) begin
        slot = serial_head[c] % QUEUE_DEPTH;
        serial_tail[c] = serial_head[c];
        new_packet(c, packet_length[c][slot], cycle);
      end
      if (conn_used[c] && backlogged[c]) backlog(c, backlog_depth[c]);
      skip_init[c] = 1'b0;
    end
  endtask

  task automatic finish();
    $display("%0d cycles, grants %0d, per port %0d %0d %0d %0d, extra grants %0d", cycle, total_grants, port_grants[0],
             port_grants[1], port_grants[2], port_grants[3], phantom_grants);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(400us);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // tests

  localparam int RATE_MAX = 24'hFF_FFFF;

  // BIST start pulse and level, driven at the falling edge like every other input
  bit bist_start_request;
  bit bist_start_level;
  longint bist_start_cycle;

  initial begin
    bist_start_request = 1'b0;
    bist_start_level = 1'b0;
    bist_start_cycle = 0;
  end

  always @(negedge clk) begin
    bist_start = bist_start_request | bist_start_level;
    if (bist_start_request) bist_start_cycle = cycle;
    bist_start_request = 1'b0;
  end

  // wait for the next grant of a connection
  task automatic wait_grant(input int c, input int limit, output longint when);
    longint start;
    longint grants;
    start = cycle;
    grants = conn_grants[c];
    while (conn_grants[c] == grants && cycle < start + limit) @(posedge clk);
    if (conn_grants[c] == grants) begin
      fail($sformatf("connection %0d not granted within %0d cycles", c, limit));
      when = -1;
    end else begin
      when = conn_last_grant[c];
    end
  endtask

  // wait until a connection has nothing queued and nothing outstanding
  task automatic wait_quiet(input int c, input int limit);
    longint start;
    start = cycle;
    while ((queue_count(c) > 0 || outstanding[c] || doorbells_queued[c] > 0) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (queue_count(c) > 0 || outstanding[c]) fail($sformatf("connection %0d did not empty", c));
  endtask

  function automatic void check_rate(input string name, input int c, input longint bytes,
                                     input longint cycles, input longint extra_bytes);
    real expected;
    real measured;
    expected = real'(conn_rate[c]) / 262144.0 * real'(cycles);
    measured = real'(bytes);
    $display("%s: connection %0d sent %0d bytes in %0d cycles, %0.1f expected", name, c, bytes, cycles,
             expected);
    if (measured > expected * 1.01 + real'(extra_bytes) || measured < expected * 0.99 - real'(extra_bytes)) begin
      fail($sformatf("%s: rate of connection %0d off by more than 1%%", name, c));
    end
  endfunction

  // sustained workload

  task automatic test_workload();
    longint start;
    longint grants;
    longint cycles;
    int c;
    int group;
    power_up(1'b0);
    $display("core ready at cycle %0d", cycle);

    // four ports, eight groups each, one connection per bank
    credit_return_delay = 16;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 8; index++) begin
        group = group_number(p, index);
        for (int bank = 0; bank < 8; bank++) begin
          c = conn_number(p, bank, index);
          add_conn(c, group, RATE_MAX, 15, 64, 1500);
        end
      end
    end

    // set the group quanta while the rate updates land
    fork
      for (int p = 0; p < PORTS; p++) begin
        for (int index = 0; index < 8; index++) begin
          expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, index)), 8 + 4 * index, "GROUP_QUANTUM");
        end
      end
      settle_rates();
    join
    $display("256 connections set up at cycle %0d", cycle);

    // Fill every queue before the first credit. The doorbell port takes one doorbell per cycle, as
    // many as the grants refill, so doorbells of a fill that overlaps the grants stay queued for
    // good and the connections run dry behind them.
    for (int i = 0; i < CONNS; i++) begin
      if (conn_used[i]) backlog(i, 4);
    end
    start = cycle;
    while ((doorbell_fifo.size() > 0 || doorbell_busy) && cycle < start + 5000) @(posedge clk);
    if (doorbell_fifo.size() > 0 || doorbell_busy) fail("workload fill not taken");
    $display("every queue filled at cycle %0d", cycle);

    // give credit and warm up
    for (int p = 0; p < PORTS; p++) begin
      set_credits(p, 64);
    end
    wait_cycles(2000);

    // measure
    start = cycle;
    grants = total_grants;
    wait_cycles(6000);
    grants = total_grants - grants;
    cycles = cycle - start;
    $display("%0d grants in %0d cycles", grants, cycles);
    $display("FIGURE grants_per_cycle %s", ratio_text(grants, cycles));
    if (grants != cycles) fail($sformatf("workload missed %0d grant slots", cycles - grants));

    drain(4000);
    check_counters();
  endtask

  // random traffic against the scoreboard

  task automatic random_setup(input int count);
    int c;
    int group;
    int kind;
    int shortest;
    int longest;
    int rate;
    int made;
    made = 0;
    while (made < count) begin
      c = $urandom_range(CONNS - 1, 0);
      if (!conn_used[c]) begin
        group = group_number(conn_port(c), $urandom_range(3, 0) * 5);
        kind = $urandom_range(9, 0);
        if (kind < 4) rate = RATE_MAX;
        else if (kind < 8) rate = $urandom_range(1 << 21, 1 << 16);
        else rate = $urandom_range(1 << 15, 1 << 12);
        kind = $urandom_range(9, 0);
        if (kind < 5) begin
          shortest = 64;
          longest = 256;
        end else if (kind < 8) begin
          shortest = 64;
          longest = 1500;
        end else begin
          shortest = 1;
          longest = 16383;
        end
        add_conn(c, group, rate, $urandom_range(15, 3), shortest, longest);
        made++;
      end
    end
  endtask

  task automatic random_traffic(input int cycles, input int packet_percent, input int update_per_mille);
    int c;
    int used [$];
    for (int i = 0; i < CONNS; i++) begin
      if (conn_used[i]) used.push_back(i);
    end
    repeat (cycles) begin
      @(posedge clk);
      if ($urandom_range(99, 0) < packet_percent) begin
        c = used[$urandom_range(used.size() - 1, 0)];
        if (queue_count(c) + doorbells_queued[c] < QUEUE_DEPTH - 4) begin
          if ($urandom_range(19, 0) == 0 && doorbells_queued[c] == 0) begin
            early_packet(c, $urandom_range(length_max[c], length_min[c]), cycle + $urandom_range(2, 0));
          end else begin
            new_packet(c, $urandom_range(length_max[c], length_min[c]), cycle);
          end
        end
      end
      if ($urandom_range(999, 0) < update_per_mille) begin
        c = used[$urandom_range(used.size() - 1, 0)];
        send_rate(c, ($urandom_range(1, 0) == 1) ? RATE_MAX : $urandom_range(1 << 21, 1 << 14),
                  $urandom_range(15, 3), 1'b0, cycle);
      end
      if ($urandom_range(399, 0) == 0) begin
        c = used[$urandom_range(used.size() - 1, 0)];
        if ($urandom_range(1, 0) == 1) refused_doorbell(c, group_number((conn_port(c) + 1) % 4, 2), 100);
        else refused_doorbell(c, conn_group[c], 0);
      end
      if ($urandom_range(399, 0) == 0) begin
        c = used[$urandom_range(used.size() - 1, 0)];
        if ($urandom_range(1, 0) == 1) refused_rate(c, conn_group[c], $urandom_range(2, 0));
        else refused_rate(c, group_number((conn_port(c) + 3) % 4, 1), 5);
      end
      if ($urandom_range(299, 0) == 0) begin
        credit_chunk = $urandom_range(8, 1);
        head_delay_max = $urandom_range(10, 1);
        doorbell_gap_percent = $urandom_range(30, 0);
      end
    end
  endtask

  // raise every rate so that the queues drain in reasonable time
  task automatic speed_up_all();
    for (int c = 0; c < CONNS; c++) begin
      if (conn_used[c]) send_rate(c, RATE_MAX, 15, 1'b0, cycle);
    end
    settle_rates();
  endtask

  task automatic test_random();
    logic [31:0] quantum;
    power_up(1'b0);
    quantum = $urandom_range(16383, 1024);
    expect_write(REG_LIST_QUANTUM, quantum, "LIST_QUANTUM");
    for (int p = 0; p < PORTS; p++) begin
      set_credits(p, $urandom_range(24, 1));
      for (int index = 0; index < 4; index++) begin
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, index * 5)), $urandom_range(64, 1),
                     "GROUP_QUANTUM");
      end
    end
    credit_return_delay = $urandom_range(40, 4);
    head_delay_min = 1;
    head_delay_max = 6;
    random_setup(160);
    settle_rates();
    $display("random traffic from cycle %0d, list quantum %0d", cycle, quantum);
    random_traffic(12000, 70, 20);
    $display("draining from cycle %0d", cycle);
    speed_up_all();
    drain(drain_limit(20000));
    check_counters();
  endtask

  // Read column A of a connection word, repeating until both halves come from the same refresh.
  task automatic read_conn_tokens(input int c, output longint unsigned tokens, output int last);
    logic [1:0] kind;
    logic [31:0] high_first;
    logic [31:0] low;
    logic [31:0] high_second;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_read(REG_CONN_WORD + 24'(4 * c + 1), kind, high_first);
      if (kind != KIND_OK) break;
      ring_read(REG_CONN_WORD + 24'(4 * c), kind, low);
      if (kind != KIND_OK) break;
      ring_read(REG_CONN_WORD + 24'(4 * c + 1), kind, high_second);
      if (kind != KIND_OK) break;
      if (high_first == high_second) begin
        tokens = {30'h0, high_first[1:0], low};
        last = int'(high_first[25:2]);
        return;
      end
    end
    fail($sformatf("no consistent CONN_WORD A of connection %0d, last kind %0d", c, kind));
    tokens = 0;
    last = 0;
  endtask

  // Hold a long head short of tokens, and wake its group with single packets of a neighbour so
  // that its visits refresh the head. Each stored refresh must follow the refill rule from the
  // previous one. The group sleeps between the wakes, which lets the two halves be read.
  task automatic check_refresh_arithmetic();
    int short_conns [PORTS];
    int neighbours [PORTS];
    int rates [PORTS];
    longint unsigned tokens [PORTS];
    longint unsigned expected;
    longint unsigned next_tokens;
    int last [PORTS];
    int next_last;
    int refreshes;
    rates[0] = 24'h01_2345;
    rates[1] = 24'h00_9A6B;
    rates[2] = 24'h02_F0E1;
    rates[3] = 24'h00_3C5D;
    for (int p = 0; p < PORTS; p++) begin
      short_conns[p] = conn_number(p, 4 * (p % 2), 60);
      neighbours[p] = conn_number(p, 4 * (p % 2) + 1, 60);
      add_conn(short_conns[p], group_number(p, 60), rates[p], 3, 16383, 16383);
      add_conn(neighbours[p], group_number(p, 60), RATE_MAX, 15, 64, 64);
    end
    settle_rates();

    // empty each bucket with one long packet, then queue a second that waits for tokens
    for (int p = 0; p < PORTS; p++) new_packet(short_conns[p], 16383, cycle);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) wait_quiet(short_conns[p], 2000);
    for (int p = 0; p < PORTS; p++) new_packet(short_conns[p], 16383, cycle);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) read_conn_tokens(short_conns[p], tokens[p], last[p]);

    // hold every step of the stored words to min(burst, tokens + rate * elapsed)
    refreshes = 0;
    for (int round = 0; round < 12; round++) begin
      for (int p = 0; p < PORTS; p++) new_packet(neighbours[p], 64, cycle + p * (round % 3));
      wait_cycles(150 + 37 * (round % 4));
      for (int p = 0; p < PORTS; p++) begin
        read_conn_tokens(short_conns[p], next_tokens, next_last);
        expected = tokens[p] + longint'(rates[p]) * longint'((next_last - last[p]) & 24'hFF_FFFF);
        if (expected > burst_tokens(3)) expected = burst_tokens(3);
        if (next_tokens != expected) begin
          fail($sformatf("connection %0d refreshed from %h at %0d to %h at %0d, expected %h", short_conns[p],
                         tokens[p], last[p], next_tokens, next_last, expected));
        end
        if (next_last != last[p]) refreshes++;
        tokens[p] = next_tokens;
        last[p] = next_last;
      end
    end
    $display("refresh arithmetic: %0d stored refreshes checked", refreshes);
    if (refreshes < 24) fail($sformatf("only %0d refreshes of the waiting heads were seen", refreshes));

    // release the long heads at full rate
    for (int p = 0; p < PORTS; p++) send_rate(short_conns[p], RATE_MAX, 3, 1'b0, cycle);
    settle_rates();
  endtask

  // rate updates aimed at heads under visit

  task automatic test_rate();
    int conns [PORTS];
    int rates [4];
    longint start;
    longint bytes;
    longint unsigned low;
    longint restart;
    int fresh;
    power_up(1'b0);
    rates[0] = 1 << 20;
    rates[1] = 1 << 18;
    rates[2] = 3 << 19;
    rates[3] = 1 << 17;
    for (int p = 0; p < PORTS; p++) begin
      conns[p] = conn_number(p, (p * 3 + 1) % 8, 7 + p);
      add_conn(conns[p], group_number(p, 5 + p), rates[p], 3, 256, 256);
      set_credits(p, 16);
    end
    credit_return_delay = 8;
    settle_rates();
    for (int p = 0; p < PORTS; p++) backlog(conns[p], 4);

    // updates with credit
    wait_cycles(500);
    for (int k = 0; k < 24; k++) begin
      wait_cycles($urandom_range(120, 20));
      for (int p = 0; p < PORTS; p++) begin
        send_rate(conns[p], rates[(p + k) % 4], $urandom_range(6, 3), 1'b0, cycle + p);
      end
    end
    settle_rates();
    for (int p = 0; p < PORTS; p++) begin
      send_rate(conns[p], rates[p], 3, 1'b0, cycle);
    end
    settle_rates();
    wait_cycles(300);
    start = cycle;
    for (int p = 0; p < PORTS; p++) conn_bytes[conns[p]] = 0;
    wait_cycles(4000);
    for (int p = 0; p < PORTS; p++) begin
      check_rate("rate with credit", conns[p], conn_bytes[conns[p]], cycle - start, 2 * 256);
    end

    // Withhold credit so that every visit holds the eligible head while the updates land.
    for (int p = 0; p < PORTS; p++) credit_enable[p] = 1'b0;
    wait_cycles(1200);
    for (int p = 0; p < PORTS; p++) begin
      send_rate(conns[p], (p % 2 == 0) ? (rates[p] >> 3) : (rates[p] << 2), 3, 1'b0, cycle);
    end
    wait_cycles(1200);
    if (cc_wait_longest > 64) fail($sformatf("a rate update waited %0d cycles", cc_wait_longest));

    // tokens accrued at the old rate must come out after credit returns
    restart = cycle;
    for (int p = 0; p < PORTS; p++) begin
      token_advance(conns[p], cycle);
      conn_bytes[conns[p]] = 0;
      credit_enable[p] = 1'b1;
    end
    wait_cycles(1500);
    for (int p = 0; p < PORTS; p++) begin
      token_advance(conns[p], restart);
      low = token_low[conns[p]] + rate_low[conns[p]] * longint'(cycle - restart);
      low = (low >> FRACTION);
      $display("catch-up of connection %0d: %0d bytes granted, at least %0d due", conns[p],
               conn_bytes[conns[p]], low);
      if (conn_bytes[conns[p]] + 2 * 256 < low) begin
        fail($sformatf("connection %0d lost tokens across a rate update without credit", conns[p]));
      end
    end

    // Ring new connections as soon as their init updates are taken, for longer than a scrub
    // period, so that some inits wait behind a scrub while their doorbells go ahead.
    $display("doorbells right behind 40 init updates");
    for (int k = 0; k < 40; k++) begin
      fresh = conn_number(k % PORTS, k % 8, 40 + k / PORTS);
      add_conn(fresh, group_number(k % PORTS, 30), 1 << 20, 3, 128, 128);
      while (rate_fifo.size() > 0 || rate_busy) @(posedge clk);
      new_packet(fresh, 128, cycle);
      wait_cycles(7);
    end
    check_refresh_arithmetic();
    drain(20000);
    check_counters();
  endtask

  // doorbell, grant, EMPTY update and removal in every order

  task automatic order_scenario(input int c, input int offset, input bit early, input int delay,
                                input longint lead, output longint seen);
    longint start;
    longint first;
    int slot;
    head_delay_fixed[c] = delay;
    start = cycle;
    new_packet(c, 200, start);
    if (early) begin
      while (queue_count(c) == 0) @(posedge clk);
      early_packet(c, 300, start + lead + offset);
    end else begin
      new_packet(c, 300, start + lead + offset);
    end
    wait_grant(c, 400, first);
    wait_quiet(c, 600);
    wait_cycles(40);
    seen = first;
  endtask

  // Send 1 to 3 doorbells of listed neighbours in the same bank row just ahead of the second
  // doorbell, so that it may wait behind them in the row's update queue while c is removed.
  task automatic queued_removal_scenario(input int c, input int neighbours [3], input int ahead,
                                         input int offset, input longint lead);
    longint start;
    longint first;
    head_delay_fixed[c] = 1;
    start = cycle;
    new_packet(c, 200, start);
    for (int k = 0; k < ahead; k++) new_packet(neighbours[k], 64, start + lead + offset);
    new_packet(c, 300, start + lead + offset);
    wait_grant(c, 400, first);
    wait_quiet(c, 600);
    wait_cycles(40);
  endtask

  task automatic test_order();
    int c;
    longint lead;
    longint first;
    int covered;
    power_up(1'b0);
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 6;
    c = conn_number(0, 5, 9);
    add_conn(c, group_number(0, 9), RATE_MAX, 15, 200, 200);
    settle_rates();

    // measure the doorbell-to-grant time of an idle connection
    head_delay_fixed[c] = 2;
    lead = cycle;
    new_packet(c, 200, cycle);
    wait_grant(c, 400, first);
    lead = first - lead;
    wait_quiet(c, 600);
    wait_cycles(40);
    $display("doorbell to grant of an idle connection: %0d cycles", lead);

    // second doorbell in every cycle around the first grant, its update and the removal
    covered = 0;
    for (int early = 0; early < 2; early++) begin
      for (int delay = 1; delay <= 4; delay += 3) begin
        for (int offset = -6; offset <= 16; offset++) begin
          order_scenario(c, offset, early[0], delay, lead, first);
          covered++;
        end
      end
    end
    $display("%0d orders run, %0d extra grants after late doorbells", covered, phantom_grants);

    // the same on a connection whose group has company in another bank
    add_conn(conn_number(0, 6, 9), group_number(0, 9), RATE_MAX, 3, 400, 400);
    settle_rates();
    backlog(conn_number(0, 6, 9), 2);
    for (int offset = -6; offset <= 16; offset += 2) begin
      order_scenario(c, offset, 1'b0, 1, lead, first);
    end
    backlogged[conn_number(0, 6, 9)] = 1'b0;
    wait_quiet(conn_number(0, 6, 9), 2000);

    // the first sweep on a connection in each other bank, whose update stages are separate logic
    for (int b = 0; b < 4; b++) begin
      int other;
      longint other_lead;
      if (b == c % banks) continue;
      other = conn_number(0, b, 10);
      add_conn(other, group_number(0, 10 + b), RATE_MAX, 15, 200, 200);
      settle_rates();
      head_delay_fixed[other] = 2;
      other_lead = cycle;
      new_packet(other, 200, cycle);
      wait_grant(other, 400, first);
      other_lead = first - other_lead;
      wait_quiet(other, 600);
      wait_cycles(40);
      for (int early = 0; early < 2; early++) begin
        for (int delay = 1; delay <= 4; delay += 3) begin
          for (int offset = -6; offset <= 16; offset++) begin
            order_scenario(other, offset, early[0], delay, other_lead, first);
            covered++;
          end
        end
      end
      $display("orders on connection %0d of bank %0d run, %0d in all", other, b, covered);
    end

    // removals beside doorbells queued in every row of every bank
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        int subject;
        int neighbours [3];
        longint subject_lead;
        subject = conn_number(p, b, 30);
        add_conn(subject, group_number(p, 30 + b), RATE_MAX, 15, 200, 200);
        for (int k = 0; k < 3; k++) begin
          neighbours[k] = conn_number(p, b, 31 + k);
          add_conn(neighbours[k], group_number(p, 30 + b), 273, 3, 16383, 16383);
        end
        settle_rates();
        for (int k = 0; k < 3; k++) hold_listed(neighbours[k]);
        head_delay_fixed[subject] = 2;
        subject_lead = cycle;
        new_packet(subject, 200, cycle);
        wait_grant(subject, 400, first);
        subject_lead = first - subject_lead;
        wait_quiet(subject, 600);
        wait_cycles(40);
        // Rotate the neighbours so that none queues more packets than the bench holds.
        for (int ahead = 1; ahead <= 3; ahead++) begin
          int order [3];
          for (int k = 0; k < 3; k++) order[k] = neighbours[(k + (ahead == 2 ? 1 : 0)) % 3];
          for (int offset = 4; offset <= 16; offset++) begin
            queued_removal_scenario(subject, order, ahead, offset, subject_lead);
            covered++;
          end
        end
        for (int k = 0; k < 3; k++) release_listed(neighbours[k]);
      end
      $display("removals beside queued doorbells in bank %0d run, %0d orders in all", b, covered);
    end
    drain(20000);
    check_counters();
  endtask

  // appends to the group under visit, lists of one and two

  // Queue a second packet behind an emptied bucket at 10 Mb/s, so that the connection stays listed.
  task automatic hold_listed(input int c);
    new_packet(c, 16383, cycle);
    wait_quiet(c, 2000);
    new_packet(c, 16383, cycle);
  endtask

  task automatic release_listed(input int c);
    send_rate(c, RATE_MAX, 3, 1'b0, cycle);
    settle_rates();
    wait_quiet(c, 2000);
  endtask

  // Sweep an append across a removal in the same bank row, whose link write claims the row at V7.
  // Anchors waiting for tokens keep both lists non-empty, so the append writes a link and a word.
  // A partner in another bank makes it the second of its batch, and a third group ahead makes the
  // port run two batches at once.
  task automatic check_append_beside_removal();
    int leaving;
    int anchor;
    int joining;
    int partner;
    int second_anchor;
    int ahead;
    longint when;
    leaving = conn_number(1, 2, 50);
    anchor = conn_number(1, 2, 52);
    joining = conn_number(1, 2, 51);
    partner = conn_number(1, 3, 51);
    second_anchor = conn_number(1, 2, 54);
    ahead = conn_number(1, 1, 53);
    add_conn(leaving, group_number(1, 50), RATE_MAX, 15, 64, 64);
    add_conn(anchor, group_number(1, 50), 273, 3, 16383, 16383);
    add_conn(joining, group_number(1, 51), RATE_MAX, 15, 64, 64);
    add_conn(partner, group_number(1, 51), RATE_MAX, 15, 64, 64);
    add_conn(second_anchor, group_number(1, 51), 273, 3, 16383, 16383);
    add_conn(ahead, group_number(1, 53), RATE_MAX, 15, 64, 64);
    settle_rates();
    hold_listed(anchor);
    hold_listed(second_anchor);
    wait_cycles(100);
    for (int delay = 1; delay <= 4; delay += 3) begin
      head_delay_fixed[leaving] = delay;
      for (int form = 0; form < 3; form++) begin
        for (int offset = 0; offset < 12; offset++) begin
          new_packet(leaving, 64, cycle);
          wait_grant(leaving, 400, when);
          if (form == 2) new_packet(ahead, 64, when + offset);
          if (form >= 1) new_packet(partner, 64, when + offset);
          new_packet(joining, 64, when + offset);
          wait_quiet(leaving, 400);
          wait_quiet(joining, 400);
          wait_quiet(partner, 400);
          wait_quiet(ahead, 400);
          wait_cycles(50);
        end
      end
    end
    head_delay_fixed[leaving] = -1;
    release_listed(anchor);
    release_listed(second_anchor);
    $display("appends beside removals done at cycle %0d", cycle);
  endtask

  // Start two append batches of one port at once, the second of two connections, one of which
  // links behind a waiting anchor. Each connection must be granted with no later append to help.
  task automatic check_append_batches();
    int single;
    int pair_first;
    int pair_second;
    int anchor;
    single = conn_number(3, 0, 40);
    pair_first = conn_number(3, 1, 41);
    pair_second = conn_number(3, 2, 41);
    anchor = conn_number(3, 2, 42);
    add_conn(single, group_number(3, 62), RATE_MAX, 15, 64, 64);
    add_conn(pair_first, group_number(3, 63), RATE_MAX, 15, 64, 64);
    add_conn(pair_second, group_number(3, 63), RATE_MAX, 15, 64, 64);
    add_conn(anchor, group_number(3, 63), 273, 3, 16383, 16383);
    settle_rates();
    hold_listed(anchor);
    wait_cycles(100);
    for (int round = 0; round < 12; round++) begin
      wait_cycles(round % 4);
      new_packet(single, 64, cycle);
      new_packet(pair_first, 64, cycle + round / 4);
      new_packet(pair_second, 64, cycle + round / 4);
      wait_quiet(single, 300);
      wait_quiet(pair_first, 300);
      wait_quiet(pair_second, 300);
      wait_cycles(50);
    end
    release_listed(anchor);
    $display("concurrent append batches done at cycle %0d", cycle);
  endtask

  task automatic test_lists();
    int anchor;
    int empty_list;
    int shared_list;
    int second;
    longint when;
    longint start;
    int group;
    int deficit_conn;
    int c_small;
    int c_fast;
    power_up(1'b0);
    for (int p = 0; p < PORTS; p++) set_credits(p, 32);
    credit_return_delay = 6;
    group = group_number(2, 20);
    anchor = conn_number(2, 4, 1);
    shared_list = conn_number(2, 4, 2);
    second = conn_number(2, 4, 3);
    empty_list = conn_number(2, 5, 1);
    add_conn(anchor, group, RATE_MAX, 15, 64, 128);
    add_conn(shared_list, group, RATE_MAX, 15, 64, 128);
    add_conn(second, group, RATE_MAX, 15, 64, 128);
    add_conn(empty_list, group, RATE_MAX, 15, 64, 128);
    settle_rates();
    backlog(anchor, 3);
    wait_cycles(100);

    // append to an empty bank list and to a list of one, in each cycle after a grant
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < 8; offset++) begin
        wait_grant(anchor, 200, when);
        new_packet(empty_list, 100 + offset, when + offset);
        new_packet(shared_list, 120 + offset, when + offset + round);
        wait_quiet(empty_list, 400);
        wait_quiet(shared_list, 400);
        wait_cycles(offset + 8);
      end
    end
    $display("appends to the visited group done at cycle %0d", cycle);

    // lists of two with removals while the other entry stays
    for (int round = 0; round < 12; round++) begin
      new_packet(shared_list, 64 + round, cycle);
      new_packet(second, 80 + round, cycle + round % 4);
      if (round % 3 == 0) new_packet(second, 90, cycle + 6);
      wait_cycles(round % 5);
      new_packet(empty_list, 70, cycle);
      wait_quiet(shared_list, 400);
      wait_quiet(second, 400);
      wait_quiet(empty_list, 400);
    end

    // two appends to one empty list in consecutive cycles
    backlogged[anchor] = 1'b0;
    wait_quiet(anchor, 400);
    wait_cycles(40);
    for (int round = 0; round < 4; round++) begin
      new_packet(shared_list, 100, cycle);
      new_packet(second, 100, cycle + round);
      wait_quiet(shared_list, 400);
      wait_quiet(second, 400);
      wait_cycles(20);
    end

    check_append_beside_removal();
    check_append_batches();

    // A small list quantum makes a new head wait one visit per 64 bytes of its first packet.
    expect_write(REG_LIST_QUANTUM, 32'd64, "LIST_QUANTUM");
    deficit_conn = conn_number(1, 6, 40);
    add_conn(deficit_conn, group_number(1, 40), RATE_MAX, 15, 8192, 8192);
    settle_rates();
    start = cycle;
    new_packet(deficit_conn, 8192, cycle);
    wait_grant(deficit_conn, 3000, when);
    $display("8192-byte head with a 64-byte list quantum granted after %0d cycles", when - start);
    if (when - start < 4 * 8192 / 64) fail("head granted before its deficit covered the packet");
    if (when - start > 4 * 8192 / 64 + 200) fail("deficit-short head waited too long");
    expect_write(REG_LIST_QUANTUM, 32'd16383, "LIST_QUANTUM");

    // A 64-byte group quantum lets the deficit of 16383-byte packets sink to its floor.
    c_small = conn_number(3, 2, 44);
    add_conn(c_small, group_number(3, 44), RATE_MAX, 15, 16383, 16383);
    c_fast = conn_number(3, 1, 45);
    add_conn(c_fast, group_number(3, 45), RATE_MAX, 3, 16383, 16383);
    expect_write(REG_GROUP_QUANTUM + 24'(group_number(3, 44)), 32'd1, "GROUP_QUANTUM");
    expect_write(REG_GROUP_QUANTUM + 24'(group_number(3, 45)), 32'd255, "GROUP_QUANTUM");
    settle_rates();
    for (int i = 0; i < 4; i++) new_packet(c_small, 16383, cycle);
    wait_quiet(c_small, 2000);

    // Each packet empties the bucket, so the head waits for tokens at the full rate.
    start = cycle;
    for (int i = 0; i < 16; i++) new_packet(c_fast, 16383, cycle);
    wait_quiet(c_fast, 8000);
    $display("16 packets of 16383 bytes at the full rate took %0d cycles", cycle - start);
    drain(20000);
    check_counters();
  endtask

  // credit-to-grant latency

  task automatic test_latency();
    int conns [PORTS];
    longint when;
    longint latency;
    longint longest;
    longint shortest;
    power_up(1'b0);
    credit_return_delay = -1;
    for (int p = 0; p < PORTS; p++) begin
      conns[p] = conn_number(p, p + 1, 11);
      add_conn(conns[p], group_number(p, 11), RATE_MAX, 15, 64, 64);
      set_credits(p, 0);
    end
    settle_rates();
    for (int p = 0; p < PORTS; p++) backlog(conns[p], 2);
    longest = 0;
    shortest = 1000;
    for (int trial = 0; trial < 12; trial++) begin
      for (int p = 0; p < PORTS; p++) begin
        wait_cycles(40 + (trial + p) % 4);
        if (outstanding[conns[p]] || queue_count(conns[p]) == 0) fail("latency head not waiting");
        credit_free[p] = 1;
        wait_grant(conns[p], 200, when);
        latency = when - credit_transfer_cycle[p];
        if (latency > longest) longest = latency;
        if (latency < shortest) shortest = latency;
      end
    end
    $display("credit to grant between %0d and %0d cycles", shortest, longest);
    $display("FIGURE credit_to_grant_cycles %0d", longest);
    if (longest > CREDIT_LATENCY_MAX) fail($sformatf("credit to grant takes %0d cycles", longest));
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 8;
    drain(4000);
  endtask

  // queue-group DRR

  task automatic test_drr();
    int slow;
    int fast [8];
    int c;
    int fast_rate;
    int paced;
    longint start;
    longint slots;
    longint fast_grants;
    longint first;
    longint last;
    longint bytes_a;
    longint bytes_b;
    real share;
    power_up(1'b0);
    for (int p = 0; p < PORTS; p++) set_credits(p, 32);
    credit_return_delay = 8;

    // slow and fast group on port 0
    slow = conn_number(0, 0, 1);
    add_conn(slow, group_number(0, 1), 273, 3, 16383, 16383);
    for (int bank = 0; bank < 8; bank++) begin
      add_conn(conn_number(0, bank, 2), group_number(0, 2), RATE_MAX, 15, 64, 256);
    end

    // quanta 1 to 3 on port 1, the second group in the upper quarter of the port
    for (int bank = 0; bank < 8; bank++) begin
      add_conn(conn_number(1, bank, 3), group_number(1, 3), RATE_MAX, 15, 64, 64);
      add_conn(conn_number(1, bank, 4), group_number(1, 52), RATE_MAX, 15, 64, 64);
    end

    // 63 slow groups and one at 200 Gb/s on port 2
    for (int index = 0; index < 63; index++) begin
      add_conn(conn_number(2, index % 8, 8 + index / 8), group_number(2, index), 273, 3, 16383, 16383);
    end
    paced = conn_number(2, 7, 60);
    fast_rate = rate_field(200.0e9);
    add_conn(paced, group_number(2, 63), fast_rate, 3, 1500, 1500);

    // fast group and token-starved group on port 3
    for (int bank = 0; bank < 8; bank++) begin
      add_conn(conn_number(3, bank, 1), group_number(3, 1), RATE_MAX, 15, 64, 64);
      add_conn(conn_number(3, bank, 2), group_number(3, 2), 273, 3, 8192, 8192);
    end

    fork
      settle_rates();
      begin
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(0, 1)), 16, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(0, 2)), 16, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(1, 3)), 4, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(1, 52)), 12, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(2, 63)), 64, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(3, 1)), 16, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(3, 2)), 128, "GROUP_QUANTUM");
      end
    join

    // Queue packets, slow connections with several doorbells each. A full bank update queue may
    // hold a doorbell for a few cycles, but queued packets of slow connections must never keep
    // db_ready low.
    db_ready_low = 0;
    db_ready_run_longest = 0;
    for (int i = 0; i < CONNS; i++) begin
      if (conn_used[i]) backlog(i, (conn_rate[i] == 273) ? 4 : 3);
    end
    wait_cycles(1500);
    for (int i = 0; i < CONNS; i++) begin
      if (conn_used[i] && conn_rate[i] == 273) begin
        new_packet(i, 16383, cycle);
        new_packet(i, 16383, cycle);
      end
    end
    wait_cycles(1500);
    $display("db_ready low for %0d cycles while slow connections queue, longest run %0d", db_ready_low,
             db_ready_run_longest);
    if (db_ready_run_longest > 8 || db_ready_low * 100 > 3000) begin
      fail($sformatf("db_ready low for %0d cycles behind slow connections, %0d in a row", db_ready_low,
                     db_ready_run_longest));
    end

    // measure all ports over one window
    start = cycle;
    for (int g = 0; g < GROUPS; g++) begin
      group_grants[g] = 0;
      group_bytes[g] = 0;
      group_run_longest[g] = 0;
    end
    first = -1;
    last = -1;
    fork
      begin
        longint grants;
        grants = conn_grants[paced];
        while (cycle < start + 12000) begin
          @(posedge clk);
          if (conn_grants[paced] != grants) begin
            grants = conn_grants[paced];
            if (first < 0) begin
              first = conn_last_grant[paced];
              conn_bytes[paced] = 0;
            end else begin
              last = conn_last_grant[paced];
            end
          end
        end
      end
      begin
        wait_cycles(4000);
        group_run_longest[group_number(3, 2)] = 0;
        for (int bank = 0; bank < 8; bank++) begin
          send_rate(conn_number(3, bank, 2), RATE_MAX, 3, 1'b0, cycle);
        end
      end
    join
    slots = (cycle - start) / 4;

    fast_grants = group_grants[group_number(0, 2)];
    $display("port 0: fast group %0d grants, slow group %0d, of %0d slots", fast_grants,
             group_grants[group_number(0, 1)], slots);
    if (real'(fast_grants) < 0.99 * real'(slots - group_grants[group_number(0, 1)]) - 8.0) begin
      fail("slow group takes slots from the fast group on port 0");
    end

    bytes_a = group_bytes[group_number(1, 3)];
    bytes_b = group_bytes[group_number(1, 52)];
    share = real'(bytes_a) / real'(bytes_a + bytes_b);
    $display("port 1: quantum 4 group %0d bytes, quantum 12 group %0d bytes, share %0.4f", bytes_a, bytes_b,
             share);
    if (share < 0.23 || share > 0.27) fail("port 1 shares do not follow the quanta");

    if (first < 0 || last <= first) begin
      fail("the 200 Gb/s connection was not granted");
    end else begin
      check_rate("port 2 fast group among 63 slow groups", paced, conn_bytes[paced], last - first, 1500);
    end

    $display("port 3: longest run of the token-waiting group %0d", group_run_longest[group_number(3, 2)]);
    if (group_run_longest[group_number(3, 2)] > 3) begin
      fail("a group without eligible heads collected quanta");
    end
    if (group_grants[group_number(3, 2)] < 8) fail("the token-waiting group was not served after its update");

    // fast connections drain quickly, slow ones get a rate that lets them finish
    speed_up_all();
    drain(20000);
    check_counters();
  endtask

  // all traffic in one bank

  task automatic test_skew();
    int c;
    longint start;
    longint grants;
    longint cycles;
    int checked;
    logic [1:0] kind;
    logic [31:0] data;
    power_up(1'b0);
    rate_window = 3000;
    phantom_margin = 3000;
    for (int p = 0; p < PORTS; p++) set_credits(p, 64);
    credit_return_delay = 12;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 16; index++) begin
        c = conn_number(p, 0, index);
        add_conn(c, group_number(p, 30 + index % 2), RATE_MAX, 15, 64, 512);
      end
    end
    settle_rates();
    for (int i = 0; i < CONNS; i++) begin
      if (conn_used[i]) backlog(i, 3);
    end
    wait_cycles(1500);

    // measure while rate updates crowd the same bank
    cc_ready_low = 0;
    start = cycle;
    grants = total_grants;
    fork
      while (cycle < start + 5000) begin
        @(posedge clk);
        if (rate_fifo.size() < 2) begin
          c = conn_number($urandom_range(3, 0), 0, $urandom_range(15, 0));
          send_rate(c, $urandom_range(RATE_MAX, 1 << 23), $urandom_range(15, 3), 1'b0, cycle);
        end
      end
    join
    grants = total_grants - grants;
    cycles = cycle - start;
    $display("one bank: %0d grants in %0d cycles, cc_ready low %0d cycles, head_ready low %0d cycles",
             grants, cycles, cc_ready_low, head_ready_low);
    $display("FIGURE skew_grants_per_cycle %s", ratio_text(grants, cycles));
    if (cc_ready_low == 0) fail("no backpressure on rate updates while one bank takes all traffic");

    // every rate update must have landed
    settle_rates();
    wait_cycles(200);
    checked = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 16; index += 3) begin
        c = conn_number(p, 0, index);
        ring_read(REG_CONN_WORD + 24'(4 * c + 2), kind, data);
        if (kind != KIND_OK) fail($sformatf("CONN_WORD read of connection %0d answered %0d", c, kind));
        else if (data[23:0] != conn_rate[c][23:0]) begin
          fail($sformatf("connection %0d holds rate %h, last update sent %h", c, data[23:0], conn_rate[c]));
        end
        checked++;
      end
    end
    $display("%0d connection rates read back", checked);
    drain(20000);
    check_counters();
  endtask

  // register ring

  task automatic ring_traffic_setup();
    int c;
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 10;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 8; index++) begin
        c = conn_number(p, index, 20 + index % 2);
        add_conn(c, group_number(p, 40 + index % 2), (index < 6) ? RATE_MAX : (1 << 19), 3 + index, 64, 1500);
      end
    end
    settle_rates();
    for (int i = 0; i < CONNS; i++) begin
      if (conn_used[i]) backlog(i, 3);
    end
  endtask

  // A request may meet a node that is still busy with an earlier one, so retry on error.
  task automatic read_until_ok(input logic [23:0] address, input logic [31:0] value, input string name);
    logic [1:0] kind;
    logic [31:0] data;
    int tries;
    tries = 0;
    kind = KIND_ERROR;
    while (kind != KIND_OK && tries < 20) begin
      ring_read(address, kind, data);
      tries++;
    end
    if (kind != KIND_OK) fail($sformatf("%s never answered OK", name));
    else if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // A read issued near the end of the flag clear can reach the node after it. Only a request that
  // was on ring_in while the clear ran must be refused, because the node samples the core's
  // readiness through its synchronizer, which lags the core.
  task automatic read_in_clear();
    int id;
    bit in_clear;
    logic [1:0] kind;
    logic [31:0] data;
    id = ring_issue(1'b0, REG_LIST_QUANTUM, '0);
    while (ring_tx.size() > 0) @(posedge ring_clk);
    in_clear = ring_sent_in_clear;
    ring_wait(id, kind, data);
    if (in_clear && kind != KIND_ERROR) begin
      fail($sformatf("read sent during flag clear answered with kind %0d, expected an error", kind));
    end else if (kind == KIND_OK && data !== 32'd16383) begin
      fail($sformatf("LIST_QUANTUM read after flag clear reads %h", data));
    end
    if (!in_clear) $display("read issued in flag clear reached the ring after it ended, answered with kind %0d", kind);
  endtask

  task automatic test_ring();
    int c;
    int id;
    int id2;
    logic [1:0] kind;
    logic [31:0] data;
    logic [31:0] value;
    logic [33:0] tokens_high;
    longint grants;
    power_up(1'b0);
    ring_passthrough_percent = 30;
    ring_traffic_setup();

    // identity, status and quanta during traffic
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    expect_read(REG_LIST_QUANTUM, 32'd16383, "LIST_QUANTUM");
    expect_write(REG_LIST_QUANTUM, 32'hFFFF_2328, "LIST_QUANTUM");
    expect_read(REG_LIST_QUANTUM, 32'h0000_2328, "LIST_QUANTUM");
    expect_write(REG_LIST_QUANTUM, 32'd16383, "LIST_QUANTUM");
    for (int index = 0; index < 6; index++) begin
      value = $urandom;
      expect_write(REG_GROUP_QUANTUM + 24'(group_number(index % 4, 40 + index % 2)), value, "GROUP_QUANTUM");
      expect_read(REG_GROUP_QUANTUM + 24'(group_number(index % 4, 40 + index % 2)), {24'h0, value[7:0]},
                  "GROUP_QUANTUM");
    end

    // read back the quanta while visits use the group rows
    for (int round = 0; round < 24; round++) begin
      c = group_number(round % 4, 40 + (round / 4) % 2);
      expect_write(REG_GROUP_QUANTUM + 24'(c), 32'(round + 1), "GROUP_QUANTUM");
      wait_cycles(round % 5);
      expect_read(REG_GROUP_QUANTUM + 24'(c), 32'(round + 1), "GROUP_QUANTUM");
    end

    // connection words
    for (int p = 0; p < PORTS; p++) begin
      c = conn_number(p, 2 * p, 20);
      // Each read shows the word of its own cycle, and a head under traffic is refreshed between
      // two reads, so only the high tokens bits of one read are held to the bucket.
      ring_read(REG_CONN_WORD + 24'(4 * c + 1), kind, value);
      tokens_high = burst_tokens(conn_burst[c]) >> 32;
      if (kind != KIND_OK || value[1:0] > tokens_high[1:0]) begin
        fail($sformatf("CONN_WORD tokens of connection %0d read %h in bits 33:32, above the bucket", c, value[1:0]));
      end
      ring_read(REG_CONN_WORD + 24'(4 * c + 1), kind, data);
      if (kind != KIND_OK || data[29:26] != conn_burst[c][3:0] || data[31:30] != 0) begin
        fail($sformatf("CONN_WORD A high of connection %0d reads kind %0d data %h", c, kind, data));
      end
      ring_read(REG_CONN_WORD + 24'(4 * c + 2), kind, data);
      if (kind != KIND_OK || data[23:0] != conn_rate[c][23:0]) begin
        fail($sformatf("CONN_WORD B low of connection %0d reads kind %0d data %h", c, kind, data));
      end
      ring_read(REG_CONN_WORD + 24'(4 * c + 3), kind, data);
      if (kind != KIND_OK || data[29] != 0 || data[31:30] == 2'd3 || data[8:6] > STATE_HELD) begin
        fail($sformatf("CONN_WORD B high of connection %0d reads kind %0d data %h", c, kind, data));
      end
    end

    // refusals and bad accesses
    expect_error(1'b0, 24'h000006, "read of an unused address");
    expect_error(1'b0, 24'h00FFFF, "read of an unused address");
    expect_error(1'b1, REG_ID, "write of ID");
    expect_error(1'b1, REG_BIST_DONE, "write of BIST_DONE");
    expect_error(1'b1, 24'h000007, "write of an unused address");
    expect_error(1'b1, REG_DB_REFUSED, "write of DB_REFUSED");
    expect_error(1'b1, REG_CC_REFUSED, "write of CC_REFUSED");
    expect_error(1'b1, REG_HEAD_STALE, "write of HEAD_STALE");
    expect_error(1'b1, REG_CONN_WORD + 24'd5, "write of CONN_WORD");
    ring_passthrough_percent = 0;
    ring_write_split(REG_LIST_QUANTUM, kind);
    if (kind != KIND_ERROR) fail("write without its data word not answered with an error");
    expect_read(REG_LIST_QUANTUM, 32'd16383, "LIST_QUANTUM after a write without data");
    ring_passthrough_percent = 30;
    c = conn_number(1, 3, 20);
    refused_doorbell(c, group_number(2, 40), 64);
    refused_doorbell(c, conn_group[c], 0);
    refused_rate(c, conn_group[c], 2);
    refused_rate(c, group_number(0, 41), 4);
    wait_cycles(100);
    check_counters();

    // a second request while the first is open is answered with an error
    id = ring_issue(1'b0, REG_ID, '0);
    id2 = ring_issue(1'b0, REG_STATUS, '0);
    ring_wait(id, kind, data);
    if (kind != KIND_OK || data != ID_VALUE) fail($sformatf("first of two requests answered %0d %h", kind, data));
    ring_wait(id2, kind, data);
    if (kind != KIND_ERROR) fail("second request to a busy node not answered with an error");
    $display("register accesses during traffic done at cycle %0d", cycle);

    // ring reset alone, in each ring cycle of a request's crossing
    for (int delay = 0; delay < 12; delay++) begin
      grants = total_grants;
      id = ring_issue(1'b0, REG_ID, '0);
      wait_ring_cycles(delay);
      request_ring_reset();
      id = ring_issue(1'b0, REG_STATUS, '0);
      ring_wait(id, kind, data);
      if (kind == KIND_OK && data != 32'h1) fail($sformatf("STATUS after ring reset reads %h", data));
      if (kind != KIND_OK && kind != KIND_ERROR) fail("request in the first cycle after ring reset lost");
      read_until_ok(REG_ID, ID_VALUE, "ID after ring reset");
      if (total_grants == grants) fail("traffic stopped during a ring reset");
    end
    $display("ring resets done at cycle %0d, %0d words forwarded", cycle, ring_words_forwarded);

    // core reset alone, in each core cycle of a request's crossing
    host_hold = 1'b1;
    for (int delay = 0; delay < 24; delay += 2) begin
      id = ring_issue(1'b0, REG_ID, '0);
      wait_cycles(delay);
      request_reset(RESET_CYCLES);
      ring_wait(id, kind, data);
      if (kind == KIND_OK && data != ID_VALUE) fail($sformatf("ID read across a core reset reads %h", data));
      wait_cycles(4);
      if (!rst_n) expect_error(1'b0, REG_ID, "ID read during core reset");
      while (!rst_n) @(posedge clk);
      if (core_in_reset) read_in_clear();
      wait_clear_end();
      read_until_ok(REG_STATUS, 32'h1, "STATUS after core reset");
    end
    host_hold = 1'b0;
    restart_traffic();
    wait_cycles(1000);
    ring_passthrough_percent = 0;
    drain(20000);
    check_counters();
  endtask

  // resets in mid-traffic

  int spare [PORTS];

  task automatic reset_traffic_setup();
    int c;
    for (int p = 0; p < PORTS; p++) set_credits(p, 8);
    credit_return_delay = 10;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 16; index++) begin
        c = conn_number(p, index % 8, 30 + index / 8);
        add_conn(c, group_number(p, 30 + index % 4), (index % 5 == 0) ? (1 << 19) : RATE_MAX, 4, 64, 1024);
      end
      spare[p] = conn_number(p, p, 50);
      add_conn(spare[p], group_number(p, 50), RATE_MAX, 15, 100, 100);
    end
    settle_rates();
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 16; index++) backlog(conn_number(p, index % 8, 30 + index / 8), 3);
    end
  endtask

  // Present a stale update, a doorbell and credits through the reset, so each lands in the first ready cycle.
  task automatic core_reset_with_accesses(input int release_delay);
    longint doorbell_cycle;
    head_entry_t stale;
    request_reset(RESET_CYCLES + release_delay);
    stale.conn = spare[1];
    stale.due = cycle;
    stale.stale = 1'b1;
    stale.group = conn_group[spare[1]];
    stale.serial = 0;
    stale.named = 1'b0;
    stale.length = 0;
    head_fifo.push_back(stale);
    token_unknown(spare[0], cycle);
    skip_init[spare[0]] = 1'b1;
    new_packet(spare[0], 100, cycle);
    send_rate(spare[2], RATE_MAX, 15, 1'b0, cycle);
    while (!rst_n) @(posedge clk);
    wait_clear_end();
    wait_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      if (credit_first_transfer[p] != clear_end_cycle) begin
        fail($sformatf("credit of port %0d taken in cycle %0d, flag clear ended in %0d", p,
                       credit_first_transfer[p], clear_end_cycle));
      end
    end
    if (head_accept_cycle != clear_end_cycle) fail("stale head-length update not taken in the first ready cycle");
    if (rate_accept_cycle != clear_end_cycle) fail("rate update not taken in the first ready cycle");
    if (queue_count(spare[0]) == 0 && conn_grants[spare[0]] == 0) fail("doorbell not taken in the first ready cycle");
  endtask

  task automatic test_reset();
    longint grants [PORTS];
    longint taken [PORTS];
    longint grants_during;
    logic [1:0] kind;
    logic [31:0] data;
    int id;
    power_up(1'b0);
    reset_traffic_setup();
    wait_cycles(1500);

    // core reset alone at its minimum length, released in each slot phase
    for (int round = 0; round < 4; round++) begin
      core_reset_with_accesses(round);
      $display("core reset %0d: released at cycle %0d, flag clear ended at %0d", round, reset_release_cycle,
               clear_end_cycle);
      restart_traffic();
      wait_cycles(800);
    end
    expect_read(REG_HEAD_STALE, 32'h1, "HEAD_STALE after a stale update");

    // Give a fixed pool across a reset, which must come back as exactly that many grants.
    credit_return_delay = -1;
    request_reset(RESET_CYCLES);
    while (!rst_n) @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      credit_free[p] = 6;
      credit_block[p] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      grants[p] = port_grants[p];
      taken[p] = credit_taken[p];
    end
    wait_clear_end();
    restart_traffic();
    wait_cycles(600);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d credits taken, %0d grants", p, credit_taken[p] - taken[p], port_grants[p] - grants[p]);
      if (port_grants[p] - grants[p] != 6) begin
        fail($sformatf("port %0d gave %0d grants for 6 credits after reset", p, port_grants[p] - grants[p]));
      end
    end
    for (int p = 0; p < PORTS; p++) credit_free[p] += 6;
    credit_return_delay = 10;
    wait_cycles(500);

    // ring reset alone, in mid-traffic, with a request in its first cycle
    grants_during = total_grants;
    request_ring_reset();
    id = ring_issue(1'b0, REG_ID, '0);
    ring_wait(id, kind, data);
    if (kind != KIND_OK || data != ID_VALUE) begin
      fail($sformatf("request in the first cycle after ring reset answered %0d %h", kind, data));
    end
    if (total_grants == grants_during) fail("traffic stopped during the ring reset");

    // both resets together
    ring_reset_request = RING_RESET_CYCLES;
    request_reset(RESET_CYCLES);
    while (ring_reset_request != 0) @(posedge ring_clk);
    id = ring_issue(1'b0, REG_STATUS, '0);
    ring_wait(id, kind, data);
    if (kind != KIND_ERROR) fail("core register answered during core reset");
    while (!rst_n) @(posedge clk);
    wait_clear_end();
    read_until_ok(REG_STATUS, 32'h1, "STATUS after both resets");
    restart_traffic();
    wait_cycles(800);
    drain(20000);
    check_counters();
    for (int c = 0; c < CONNS; c++) backlogged[c] = 1'b0;
    check_reset_order();
  endtask

  // memory BIST

  task automatic bist_session(input string name, input logic [31:0] fail_low, input logic [31:0] fail_high);
    longint start;
    logic [1:0] kind;
    logic [31:0] data;
    wait_cycles(20);
    bist_start_request = 1'b1;
    @(posedge clk);
    start = cycle;
    while (bist_done !== 1'b1 && cycle < start + 60000) @(posedge clk);
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: BIST session did not finish", name));
      return;
    end
    $display("%s: BIST session took %0d cycles", name, cycle - bist_start_cycle);
    if (name == "clean") $display("FIGURE bist_cycles %0d", cycle - bist_start_cycle);
    if (cycle - bist_start_cycle > 40000) fail("BIST session longer than 40000 cycles");
    if (cycle - bist_start_cycle < BIST_ACCESS_CYCLES) begin
      fail($sformatf("%s: BIST session shorter than its %0d access cycles", name, BIST_ACCESS_CYCLES));
    end
    if (bist_fail !== ((fail_low | fail_high) != 0)) fail($sformatf("%s: bist_fail is %b", name, bist_fail));
    expect_read(REG_BIST_DONE, 32'h1, "BIST_DONE");
    expect_read(REG_BIST_FAIL_LO, fail_low, "BIST_FAIL_LO");
    expect_read(REG_BIST_FAIL_HI, fail_high, "BIST_FAIL_HI");
    ring_read(REG_STATUS, kind, data);
    if (kind != KIND_OK || data[3:1] != {(fail_low | fail_high) != 0, 2'b11}) begin
      fail($sformatf("%s: STATUS after BIST reads %0d %h", name, kind, data));
    end
  endtask

  // Macro i is 4 * bank + 2 * row + column at 8 banks and 8 * bank + 2 * row + column at 4.
  function automatic logic [31:0] row0_b_macros();
    logic [31:0] mask;
    mask = '0;
    for (int bank = 0; bank < banks; bank++) begin
      mask[(32 / banks) * bank + 1] = 1'b1;
    end
    return mask;
  endfunction

  task automatic enter_mode(input bit bist);
    request_reset(RESET_CYCLES);
    @(posedge clk);
    bist_mode = bist;
    while (!rst_n) @(posedge clk);
  endtask

  task automatic test_bist();
    logic [1:0] kind;
    logic [31:0] data;
    int c;
    power_up(1'b1);
    wait_cycles(100);
    expect_read(REG_ID, ID_VALUE, "ID in BIST mode");
    expect_read(REG_BIST_DONE, 32'h0, "BIST_DONE before the session");
    expect_error(1'b0, REG_LIST_QUANTUM, "LIST_QUANTUM in BIST mode");
    expect_error(1'b0, REG_CONN_WORD, "CONN_WORD in BIST mode");
    bist_session("clean", 32'h0, 32'h0);

    // Stick one cell in column B, row 0 of every bank.
    enter_mode(1'b1);
    txsched_sram_fault_pkg::arm("u_conn_b0.u_macro", 37, 5, 1'b1);
    bist_session("connection macros of row 0, column B", row0_b_macros(), 32'h0);

    // stick one cell in group macro 39 (port 2, column T)
    enter_mode(1'b1);
    txsched_sram_fault_pkg::arm("u_group_t2.u_macro", 11, 60, 1'b0);
    bist_session("group macro 39", 32'h0, 32'h1 << 7);
    txsched_sram_fault_pkg::disarm();

    // back to functional mode: traffic must start from clean lists
    enter_mode(1'b0);
    wait_clear_end();
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 8;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 8; index++) begin
        c = conn_number(p, index, 3 + index % 3);
        add_conn(c, group_number(p, 3 + index % 3), RATE_MAX, 15, 64, 1500);
      end
    end
    settle_rates();
    for (int i = 0; i < CONNS; i++) begin
      if (conn_used[i]) backlog(i, 3);
    end
    wait_cycles(2000);
    drain(20000);
    check_counters();
  endtask

  // doorbell after the grant of its own packet

  // The engine names the second packet before the host rings for it, and the doorbell arrives
  // while the connection is PENDING after that packet's grant. Every grant must name a queued
  // packet, so a second grant of the packet fails this test.
  task automatic test_late_doorbell();
    int c;
    longint when;
    longint grants;
    power_up(1'b0);
    phantom_allowed = 1'b0;
    for (int p = 0; p < PORTS; p++) set_credits(p, 8);
    credit_return_delay = 6;
    c = conn_number(1, 2, 17);
    add_conn(c, group_number(1, 17), RATE_MAX, 15, 200, 300);
    settle_rates();

    // first packet, with the second visible to the engine before its doorbell
    head_delay_fixed[c] = 3;
    new_packet(c, 200, cycle);
    while (queue_count(c) == 0) @(posedge clk);
    early_packet(c, 300, cycle + 100000);
    wait_grant(c, 400, when);
    $display("first packet granted at cycle %0d", when);

    // the update names the second packet, which is granted before its doorbell
    head_delay_fixed[c] = 40;
    wait_grant(c, 400, when);
    $display("second packet granted at cycle %0d, before its doorbell", when);

    // ring while the connection is PENDING, ahead of the empty update
    doorbell_fifo[0].not_before = cycle + 4;
    grants = conn_grants[c];
    wait_quiet(c, 600);
    wait_cycles(300);
    $display("%0d grants of connection %0d after the late doorbell", conn_grants[c] - grants, c);
    if (conn_grants[c] != grants) begin
      fail($sformatf("connection %0d granted %0d more times after its late doorbell", c, conn_grants[c] - grants));
    end
    check_counters();
  endtask

  // first group served on each port after a core reset

  task automatic reset_order_setup(input int low [PORTS], input int high [PORTS], input int middle [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      add_conn(low[p], group_number(p, 0), RATE_MAX, 15, 64, 64);
      add_conn(high[p], group_number(p, 63), RATE_MAX, 15, 64, 64);
      add_conn(middle[p], group_number(p, 32), RATE_MAX, 15, 64, 64);
    end
    fork
      settle_rates();
      for (int p = 0; p < PORTS; p++) begin
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 0)), 16, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 63)), 16, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 32)), 16, "GROUP_QUANTUM");
      end
    join
  endtask

  // DRR starts every port from group 63 after a reset, so of groups 0 and 63, rung for back to
  // back, group 0 must be served first, whatever group the port served before the reset. The
  // append unit activates one group at a time, so the first selection after a reset never sees
  // both, and a pointer kept across the reset gives the same grants.
  task automatic check_reset_order();
    int low [PORTS];
    int high [PORTS];
    int middle [PORTS];
    int first [PORTS];
    int passed;
    for (int p = 0; p < PORTS; p++) begin
      low[p] = conn_number(p, 1, 44);
      high[p] = conn_number(p, 2, 45);
      middle[p] = conn_number(p, 3, 46);
    end
    reset_order_setup(low, high, middle);
    passed = 0;
    for (int round = 0; round < 4; round++) begin
      // leave every port at group 32
      for (int p = 0; p < PORTS; p++) new_packet(middle[p], 64, cycle);
      for (int p = 0; p < PORTS; p++) wait_quiet(middle[p], 600);
      wait_cycles(40);

      // reset and set the groups up again
      request_reset(RESET_CYCLES);
      while (!rst_n) @(posedge clk);
      wait_clear_end();
      wait_ring_cycles(4);
      reset_order_setup(low, high, middle);

      // ring for groups 0 and 63
      wait_cycles(round);
      for (int p = 0; p < PORTS; p++) first_group[p] = -1;
      for (int p = 0; p < PORTS; p++) begin
        new_packet(low[p], 64, cycle);
        new_packet(high[p], 64, cycle);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_quiet(low[p], 600);
        wait_quiet(high[p], 600);
      end
      for (int p = 0; p < PORTS; p++) begin
        first[p] = first_group[p];
        first_group[p] = -2;
        if (first[p] != group_number(p, 0)) begin
          fail($sformatf("port %0d served group %0d first after reset %0d, expected group %0d", p, first[p], round,
                         group_number(p, 0)));
        end else begin
          passed++;
        end
      end
      $display("reset order %0d: first groups %0d %0d %0d %0d", round, first[0], first[1], first[2], first[3]);
    end
    $display("reset order: %0d of 16 ports served their lowest group first", passed);
    check_counters();
  endtask

  task automatic test_reset_order();
    power_up(1'b0);
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 10;
    check_reset_order();
  endtask

  // pacing on the RTL

  // Drop the connections of earlier steps, so that refills and speed-ups leave them alone.
  function automatic void forget_conns();
    for (int c = 0; c < CONNS; c++) begin
      conn_used[c] = 1'b0;
      backlogged[c] = 1'b0;
      pace_tracked[c] = 1'b0;
    end
  endfunction

  // Seven settings from 10 Mb/s to 200 Gb/s, the fastest in the last group of port 0 behind 63
  // groups paced at 10 Mb/s. One packet of 16383 bytes empties each bucket of 16384 bytes, so
  // every later grant waits for tokens, and each rate is taken over the whole packets granted
  // after the first grant of a common window. The last setting's packets fill its bucket, so a
  // late wake costs it tokens. Every group alone on its port is also held to a wake bound: a
  // visit from V2 to V7, the shortest timer and a slot. The 63 groups at 10 Mb/s wake at the same
  // timer toggle and take port 0 for a round, so the fastest setting waits for them.
  localparam int PACE_SETTINGS = 7;
  localparam int PACE_WINDOW = 20000;
  localparam int WAKE_LATE_MAX = 24;

  task automatic test_pacing();
    real    settings [PACE_SETTINGS];
    int     lengths [PACE_SETTINGS];
    int     conns [PACE_SETTINGS];
    int     groups [PACE_SETTINGS];
    int     slow [63];
    int     c;
    bit     waiting;
    longint start;
    real    measured;
    real    error;
    real    worst;
    power_up(1'b0);
    forget_conns();
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 8;
    head_delay_min = 1;
    head_delay_max = 4;

    // A connection is granted at most about once per 16 cycles, because each grant waits for its
    // head-length update, so 200 Gb/s takes packets above 333 bytes.
    settings = '{200.0e9, 100.0e9, 10.0e9, 1.0e9, 100.0e6, 10.0e6, 100.0e9};
    lengths = '{1500, 256, 64, 64, 8, 1, 16383};
    conns[0] = conn_number(0, 7, 60);
    conns[1] = conn_number(1, 2, 31);
    conns[2] = conn_number(1, 1, 30);
    conns[3] = conn_number(2, 1, 30);
    conns[4] = conn_number(2, 2, 31);
    conns[5] = conn_number(3, 1, 30);
    conns[6] = conn_number(3, 2, 31);
    groups[0] = group_number(0, 63);
    groups[1] = group_number(1, 31);
    groups[2] = group_number(1, 30);
    groups[3] = group_number(2, 30);
    groups[4] = group_number(2, 31);
    groups[5] = group_number(3, 30);
    groups[6] = group_number(3, 31);
    for (int index = 0; index < 63; index++) begin
      slow[index] = conn_number(0, index % 8, 8 + index / 8);
      add_conn(slow[index], group_number(0, index), rate_field(10.0e6), 3, 64, 64);
    end
    for (int i = 0; i < PACE_SETTINGS; i++) begin
      add_conn(conns[i], groups[i], rate_field(settings[i]), 3, lengths[i], lengths[i]);
      pace_tracked[conns[i]] = 1'b1;
    end
    fork
      settle_rates();
      begin
        for (int index = 0; index < 63; index++) begin
          expect_write(REG_GROUP_QUANTUM + 24'(group_number(0, index)), 24, "GROUP_QUANTUM");
        end
        for (int i = 0; i < PACE_SETTINGS; i++) begin
          expect_write(REG_GROUP_QUANTUM + 24'(groups[i]), 255, "GROUP_QUANTUM");
        end
      end
    join
    $display("pacing: %0d connections set up at cycle %0d", 63 + PACE_SETTINGS, cycle);

    // empty every bucket
    for (int index = 0; index < 63; index++) begin
      new_packet(slow[index], 16383, cycle);
      backlog(slow[index], 2);
    end
    for (int i = 0; i < PACE_SETTINGS; i++) begin
      new_packet(conns[i], 16383, cycle);
      backlog(conns[i], 4);
    end
    start = cycle;
    waiting = 1'b1;
    while (waiting && cycle < start + 6000) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int index = 0; index < 63; index++) waiting |= conn_grants[slow[index]] == 0;
      for (int i = 0; i < PACE_SETTINGS; i++) waiting |= conn_grants[conns[i]] == 0;
    end
    if (waiting) fail("pacing: a bucket was not emptied by its first packet");
    $display("pacing: buckets emptied by cycle %0d", cycle);
    wait_cycles(2000);

    // measure over one window
    for (int i = 0; i < PACE_SETTINGS; i++) begin
      pace_first[conns[i]] = -1;
      pace_last[conns[i]] = -1;
      pace_bytes[conns[i]] = 0;
      pace_packets[conns[i]] = 0;
      pace_late[conns[i]] = 0;
    end
    pace_armed = 1'b1;
    wait_cycles(PACE_WINDOW);
    pace_armed = 1'b0;
    worst = 0.0;
    for (int i = 0; i < PACE_SETTINGS; i++) begin
      c = conns[i];
      if (pace_packets[c] < 2) begin
        fail($sformatf("pacing: connection %0d at %s granted %0d packets in the window", c, rate_text(settings[i]),
                       pace_packets[c] + (pace_first[c] >= 0)));
        continue;
      end
      measured = bits_per_second_of(pace_bytes[c], pace_last[c] - pace_first[c]);
      error = (measured - settings[i]) / settings[i];
      if (error > worst) worst = error;
      if (-error > worst) worst = -error;
      $display("pacing: %s on connection %0d (rate field %0d), %0d packets of %0d bytes in %0d cycles, %s, error %0.4f%%, latest grant %0d cycles after its tokens",
               rate_text(settings[i]), c, conn_rate[c], pace_packets[c], lengths[i], pace_last[c] - pace_first[c],
               rate_text(measured), 100.0 * error, pace_late[c]);
      if (error > PACING_LIMIT || error < -PACING_LIMIT) begin
        fail($sformatf("pacing: %s measured as %s, more than 1%% off", rate_text(settings[i]), rate_text(measured)));
      end
      if (i > 0 && pace_late[c] > WAKE_LATE_MAX) begin
        fail($sformatf("pacing: connection %0d at %s granted %0d cycles after its tokens sufficed", c,
                       rate_text(settings[i]), pace_late[c]));
      end
    end
    $display("FIGURE pacing_worst_error_percent %0.4f", 100.0 * worst);

    // let the slow connections finish
    speed_up_all();
    drain(drain_limit(20000));
    check_counters();
  endtask

  // a group left at quantum 0

  // Of three backlogged groups on port 1 with quanta 8, 24 and 0, the first two share the bytes
  // by their quanta, and the third gets a single visit, so a single grant, each time DRR comes
  // round to it.
  task automatic check_quantum_zero();
    int     groups [3];
    longint bytes_low;
    longint bytes_high;
    longint zero_grants;
    real    share;
    groups[0] = group_number(1, 20);
    groups[1] = group_number(1, 21);
    groups[2] = group_number(1, 22);
    for (int g = 0; g < 3; g++) begin
      for (int bank = 0; bank < 8; bank++) begin
        add_conn(conn_number(1, bank, 20 + g), groups[g], RATE_MAX, 15, 64, 64);
      end
    end
    fork
      settle_rates();
      begin
        expect_write(REG_GROUP_QUANTUM + 24'(groups[0]), 8, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(groups[1]), 24, "GROUP_QUANTUM");
      end
    join
    for (int g = 0; g < 3; g++) begin
      for (int bank = 0; bank < 8; bank++) backlog(conn_number(1, bank, 20 + g), 3);
    end
    wait_cycles(1000);

    // measure over a window
    for (int g = 0; g < 3; g++) begin
      group_grants[groups[g]] = 0;
      group_bytes[groups[g]] = 0;
      group_runs[groups[g]] = 0;
      group_run_longest[groups[g]] = 0;
    end
    wait_cycles(4000);
    bytes_low = group_bytes[groups[0]];
    bytes_high = group_bytes[groups[1]];
    zero_grants = group_grants[groups[2]];
    share = real'(bytes_low) / real'(bytes_low + bytes_high);
    $display("quantum 0: quantum 8 group %0d bytes in %0d runs, quantum 24 group %0d bytes in %0d runs, share %0.4f",
             bytes_low, group_runs[groups[0]], bytes_high, group_runs[groups[1]], share);
    $display("quantum 0: quantum 0 group %0d grants in %0d runs, longest run %0d", zero_grants,
             group_runs[groups[2]], group_run_longest[groups[2]]);
    if (share < 0.235 || share > 0.265) fail("quantum 0: the other groups do not share by their quanta");
    if (group_run_longest[groups[2]] != 1) begin
      fail($sformatf("quantum 0: group %0d took %0d grants in one turn", groups[2], group_run_longest[groups[2]]));
    end
    for (int g = 0; g < 2; g++) begin
      if (zero_grants > group_runs[groups[g]] + 2 || zero_grants + 2 < group_runs[groups[g]]) begin
        fail($sformatf("quantum 0: %0d grants of the quantum 0 group against %0d turns of group %0d", zero_grants,
                       group_runs[groups[g]], groups[g]));
      end
    end
    for (int g = 0; g < 3; g++) begin
      for (int bank = 0; bank < 8; bank++) backlogged[conn_number(1, bank, 20 + g)] = 1'b0;
    end
  endtask

  // group deficit at its floor

  int model_floor_runs [$];
  int model_climb_runs [$];

  function automatic int leading_singles(input int runs [$]);
    for (int i = 0; i < runs.size(); i++) begin
      if (runs[i] != 1) return i;
    end
    return runs.size();
  endfunction

  function automatic int first_long_run(input int runs [$]);
    for (int i = 0; i < runs.size(); i++) begin
      if (runs[i] != 1) return runs[i];
    end
    return 0;
  endfunction

  // Run the traffic of the floor check through the reference model, which keeps the group deficit
  // as a plain integer. With floor set, the deficit is held at -32768 after every step, as the
  // specification's 16-bit field saturates there.
  function automatic void model_deficit_runs(input bit floor);
    txsched_model_pkg::txsched_model model;
    txsched_model_pkg::grant_t grant;
    int     competitor;
    int     saturating;
    int     conns [4];
    int     phase;
    int     long_granted;
    int     run_group;
    int     run_length;
    int     c;
    longint phase_end;
    longint answer_due [$];
    int     answer_conn [$];
    competitor = group_number(3, 20);
    saturating = group_number(3, 21);
    model = new(banks);
    model.write_group_quantum(competitor, 16);
    model.add_credit(3, 1024);
    for (int bank = 0; bank < 8; bank++) begin
      c = conn_number(3, bank, 20);
      model.rate_update_word(rate_word(c, competitor, RATE_MAX, 15, 1'b1));
      model.doorbell(doorbell_word(c, competitor, 64));
    end
    for (int i = 0; i < 4; i++) begin
      conns[i] = conn_number(3, i, 21);
      model.rate_update_word(rate_word(conns[i], saturating, RATE_MAX, 15, 1'b1));
    end
    model_floor_runs.delete();
    model_climb_runs.delete();
    phase = 0;
    long_granted = 0;
    run_group = -1;
    run_length = 0;
    phase_end = 500;
    while (phase < 4 && model.now < 40000) begin
      // engine answers two cycles after each grant
      while (answer_due.size() > 0 && answer_due[0] <= model.now) begin
        void'(answer_due.pop_front());
        c = answer_conn.pop_front();
        if (c == conns[0] && phase == 1) begin
          model.head_update(head_word(c, saturating, 16383, long_granted == 4));
        end else begin
          model.head_update(head_word(c, ((c >> 3) & 63) == 20 ? competitor : saturating, 64, 1'b0));
        end
        model.add_credit(3, 1);
      end

      // step through the phases of the check
      if (phase == 0 && model.now >= phase_end) begin
        for (int i = 0; i < 4; i++) model.doorbell(doorbell_word(conns[0], saturating, 16383));
        phase = 1;
      end else if (phase == 1 && long_granted == 4 && !model.listed[conns[0]]) begin
        phase_end = model.now + 200;
        phase = 2;
      end else if (phase == 2 && model.now >= phase_end) begin
        model.write_group_quantum(saturating, 64);
        for (int i = 0; i < 4; i++) model.doorbell(doorbell_word(conns[i], saturating, 64));
        phase = 3;
      end

      grant = model.step();
      if (floor && model.group_deficit[saturating] < DEFICIT_FLOOR) model.group_deficit[saturating] = DEFICIT_FLOOR;
      if (grant.valid && int'(grant.port) == 3) begin
        if (int'(grant.group) == run_group) begin
          run_length++;
        end else begin
          if (run_group == saturating) begin
            if (phase <= 2) model_floor_runs.push_back(run_length);
            else model_climb_runs.push_back(run_length);
          end
          run_group = int'(grant.group);
          run_length = 1;
        end
        if (int'(grant.conn) == conns[0] && phase == 1) long_granted++;
        answer_due.push_back(model.now + 1);
        answer_conn.push_back(int'(grant.conn));
      end
      if (phase == 3 && first_long_run(model_climb_runs) != 0) phase = 4;
    end
  endfunction

  // A group at quantum 0 takes four packets of 16383 bytes, which sink its deficit to the floor of
  // -32768. It then gets a quantum of 4096 bytes and short packets, and takes one grant a turn
  // until its deficit after the quantum is positive, then a run of grants. Both counts follow the
  // deficit it started from, and must equal the model's.
  task automatic check_deficit_floor();
    int     competitor;
    int     saturating;
    int     conns [4];
    int     floor_runs [$];
    int     climb_runs [$];
    int     singles;
    int     climb;
    int     model_singles;
    int     model_climb;
    longint start;
    competitor = group_number(3, 20);
    saturating = group_number(3, 21);
    for (int bank = 0; bank < 8; bank++) add_conn(conn_number(3, bank, 20), competitor, RATE_MAX, 15, 64, 64);
    for (int i = 0; i < 4; i++) begin
      conns[i] = conn_number(3, i, 21);
      add_conn(conns[i], saturating, RATE_MAX, 15, 64, 64);
    end
    fork
      settle_rates();
      expect_write(REG_GROUP_QUANTUM + 24'(competitor), 16, "GROUP_QUANTUM");
    join
    for (int bank = 0; bank < 8; bank++) backlog(conn_number(3, bank, 20), 3);
    wait_cycles(500);

    // sink the deficit at quantum 0
    watch_group = saturating;
    watch_runs.delete();
    for (int i = 0; i < 4; i++) new_packet(conns[0], 16383, cycle);
    wait_quiet(conns[0], 4000);
    wait_cycles(200);
    floor_runs = watch_runs;
    watch_runs.delete();

    // climb back with a quantum of 4096 bytes
    expect_write(REG_GROUP_QUANTUM + 24'(saturating), 64, "GROUP_QUANTUM");
    for (int depth = 0; depth < 4; depth++) begin
      for (int i = 0; i < 4; i++) new_packet(conns[i], 64, cycle);
    end
    for (int i = 0; i < 4; i++) begin
      backlogged[conns[i]] = 1'b1;
      backlog_depth[conns[i]] = 4;
    end
    start = cycle;
    while (first_long_run(watch_runs) == 0 && cycle < start + 8000) @(posedge clk);
    climb_runs = watch_runs;
    watch_group = -1;
    for (int i = 0; i < 4; i++) backlogged[conns[i]] = 1'b0;
    for (int bank = 0; bank < 8; bank++) backlogged[conn_number(3, bank, 20)] = 1'b0;
    singles = leading_singles(climb_runs);
    climb = first_long_run(climb_runs);

    // the same traffic through the model
    model_deficit_runs(1'b0);
    $display("deficit floor: the model without a floor gives %0d single grants, then a run of %0d",
             leading_singles(model_climb_runs), first_long_run(model_climb_runs));
    model_deficit_runs(1'b1);
    model_singles = leading_singles(model_climb_runs);
    model_climb = first_long_run(model_climb_runs);
    $display("deficit floor: %0d turns at quantum 0, %0d of one grant, then %0d single grants and a run of %0d",
             floor_runs.size(), leading_singles(floor_runs), singles, climb);
    $display("deficit floor: the model gives %0d turns at quantum 0, then %0d single grants and a run of %0d",
             model_floor_runs.size(), model_singles, model_climb);

    // The RTL selects the next visit before the last one has debited, so its run can be two grants
    // longer than the model's.
    if (floor_runs.size() != 4 || leading_singles(floor_runs) != 4 || model_floor_runs.size() != 4) begin
      fail($sformatf("deficit floor: %0d turns at quantum 0 (model %0d), each must grant one packet",
                     floor_runs.size(), model_floor_runs.size()));
    end
    if (climb == 0) fail("deficit floor: the group never got a run of grants after its quantum was set");
    if (singles != model_singles) begin
      fail($sformatf("deficit floor: %0d single grants before the first run, the model gives %0d", singles,
                     model_singles));
    end
    if (climb < model_climb || climb > model_climb + 2) begin
      fail($sformatf("deficit floor: first run of %0d grants, the model gives %0d", climb, model_climb));
    end
  endtask

  task automatic test_quantum(input bit fresh);
    if (fresh) begin
      power_up(1'b0);
      for (int p = 0; p < PORTS; p++) set_credits(p, 32);
      credit_return_delay = 8;
    end
    check_quantum_zero();
    check_deficit_floor();
    drain(drain_limit(4000));
    check_counters();
  endtask

  // Power up for a step, or reset into its mode when a test ran before it in the same run.
  task automatic step_power_up(input bit bist);
    if (!checks_armed) begin
      power_up(bist);
    end else begin
      enter_mode(bist);
      if (!bist) wait_clear_end();
      wait_ring_cycles(4);
    end
    forget_conns();
  endtask

  // doorbells owed for several packets

  localparam int OWED_CONN = 336;
  localparam int OWED_BATCHES = 8;
  localparam int OWED_PACKETS_MAX = 6;

  // Run one batch through the reference model in zero time, with the engine answering each grant
  // after the RTL run's delays and each late doorbell following its own packet's grant as in the
  // RTL run. Return the model's grants of the connection.
  function automatic int model_owed_grants(input int c, input int group, input int lengths [$],
                                           input int doorbell_delays [$], input int head_delays [$]);
    txsched_model_pkg::txsched_model model;
    txsched_model_pkg::grant_t grant;
    int     granted;
    int     rung;
    longint head_due;
    longint doorbell_due [OWED_PACKETS_MAX];
    model = new(banks);
    model.write_group_quantum(group, 255);
    model.add_credit(conn_port(c), 1024);
    model.rate_update_word(rate_word(c, group, RATE_MAX, 15, 1'b1));
    model.doorbell(doorbell_word(c, group, lengths[0]));
    for (int k = 0; k < OWED_PACKETS_MAX; k++) doorbell_due[k] = -1;
    granted = 0;
    rung = 1;
    head_due = -1;
    while (model.now < 4000 && (model.listed[c] || head_due >= 0 || rung < lengths.size())) begin
      // engine answers, naming the next packet while one is left
      if (head_due >= 0 && model.now >= head_due) begin
        if (granted < lengths.size()) model.head_update(head_word(c, group, lengths[granted], 1'b0));
        else model.head_update(head_word(c, group, 0, 1'b1));
        model.add_credit(conn_port(c), 1);
        head_due = -1;
      end

      // late doorbells
      for (int k = 1; k < lengths.size(); k++) begin
        if (doorbell_due[k] >= 0 && model.now >= doorbell_due[k]) begin
          model.doorbell(doorbell_word(c, group, lengths[k]));
          doorbell_due[k] = -1;
          rung++;
        end
      end

      grant = model.step();
      if (grant.valid && int'(grant.conn) == c) begin
        if (granted > 0 && granted < lengths.size()) doorbell_due[granted] = model.now + doorbell_delays[granted];
        granted++;
        head_due = model.now + head_delays[granted - 1];
      end
    end
    if (model.listed[c]) granted = -1;
    return granted;
  endfunction

  // The host rings only for the first packet of a batch, and each later doorbell comes 2 to 12
  // cycles after its own packet's grant, so the connection owes several at once. Every packet must
  // be granted exactly once, on the RTL and on the reference model.
  task automatic owed_batches(input int c, input int group, input int companion);
    int     count;
    int     released;
    int     serial;
    int     lengths [$];
    int     doorbell_delays [$];
    int     head_delays [$];
    int     model_grants;
    longint grants;
    longint seen;
    longint start;
    longint total;
    add_conn(c, group, RATE_MAX, 15, 64, 1500);
    if (companion >= 0) add_conn(companion, group, RATE_MAX, 15, 64, 256);
    fork
      settle_rates();
      expect_write(REG_GROUP_QUANTUM + 24'(group), 255, "GROUP_QUANTUM");
    join
    if (companion >= 0) backlog(companion, 2);
    total = 0;

    for (int batch = 0; batch < ((companion >= 0) ? OWED_BATCHES / 2 : OWED_BATCHES); batch++) begin
      count = (batch < 5) ? batch + 2 : $urandom_range(OWED_PACKETS_MAX, 2);
      lengths.delete();
      doorbell_delays.delete();
      head_delays.delete();
      for (int k = 0; k < count; k++) begin
        lengths.push_back($urandom_range(1500, 64));
        doorbell_delays.push_back($urandom_range(12, 2));
        head_delays.push_back($urandom_range((companion >= 0) ? 7 : 4, 1));
      end

      // first packet rung at once, the others visible to the engine only
      grants = conn_grants[c];
      head_delay_fixed[c] = head_delays[0];
      new_packet(c, lengths[0], cycle);
      while (queue_count(c) == 0) @(posedge clk);
      for (int k = 1; k < count; k++) early_packet(c, lengths[k], cycle + 1000000);

      // release each doorbell a few cycles after the grant of its own packet
      released = 0;
      seen = conn_grants[c];
      start = cycle;
      while (released < count - 1 && cycle < start + 400 * count) begin
        @(posedge clk);
        if (conn_grants[c] != seen) begin
          seen = conn_grants[c];
          serial = serial_head[c] - 1;
          if (seen - grants < count) head_delay_fixed[c] = head_delays[seen - grants];
          for (int i = 0; i < doorbell_fifo.size(); i++) begin
            if (doorbell_fifo[i].conn == c && doorbell_fifo[i].early && doorbell_fifo[i].serial == serial) begin
              doorbell_fifo[i].not_before = cycle + doorbell_delays[seen - grants - 1];
              released++;
            end
          end
        end
      end
      if (released < count - 1) begin
        fail($sformatf("owed doorbells: batch %0d released %0d of %0d late doorbells", batch, released, count - 1));
        for (int i = 0; i < doorbell_fifo.size(); i++) begin
          if (doorbell_fifo[i].conn == c) doorbell_fifo[i].not_before = cycle;
        end
      end

      // let an extra grant show
      wait_quiet(c, 600);
      wait_cycles(300);
      head_delay_fixed[c] = -1;
      total += count;
      $display("owed doorbells: batch %0d of %0d packets, %0d grants", batch, count, conn_grants[c] - grants);
      if (conn_grants[c] - grants != count) begin
        fail($sformatf("owed doorbells: connection %0d granted %0d times for a batch of %0d packets", c,
                       conn_grants[c] - grants, count));
      end

      // the same batch on the reference model
      model_grants = model_owed_grants(c, group, lengths, doorbell_delays, head_delays);
      if (model_grants != count) begin
        fail($sformatf("owed doorbells: the model grants %0d times for a batch of %0d packets", model_grants, count));
      end
    end
    $display("owed doorbells: connection %0d, %0d packets, %0d grants", c, total, conn_grants[c]);
    if (companion >= 0) begin
      backlogged[companion] = 1'b0;
      wait_quiet(companion, 2000);
    end
  endtask

  // Run the batches on connection 336 alone, then on a connection in every row of every bank, each with a
  // backlogged companion in its group and bank, so that the head-length updates also meet visits
  // of the connection and merge into them.
  task automatic test_owed_doorbells();
    step_power_up(1'b0);
    phantom_allowed = 1'b0;
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 6;
    owed_batches(OWED_CONN, group_number(0, 49), -1);
    for (int b = 0; b < 4; b++) begin
      for (int port = 0; port < PORTS; port++) begin
        owed_batches(conn_number(port, b, 20), group_number(port, 50 + b), conn_number(port, b, 21));
      end
    end
    check_counters();
  endtask

  // bist_start held through a core reset

  localparam int BIST_QUIET_CYCLES = BIST_ACCESS_CYCLES + 600;

  // With bist_start high through a core reset into BIST mode, no session may start until the pin
  // has been low for a cycle and rises. The rise must then run a full clean session.
  task automatic bist_held_case(input string name);
    longint start;
    longint rise;
    logic [1:0] kind;
    logic [31:0] data;
    while (!rst_n) @(posedge clk);
    start = cycle;
    while (bist_done !== 1'b1 && cycle < start + BIST_QUIET_CYCLES) @(posedge clk);
    if (bist_done === 1'b1) begin
      fail($sformatf("bist start %s: a session ran from the held level, bist_done %0d cycles after the release",
                     name, cycle - reset_release_cycle));
    end else begin
      $display("bist start %s: no session in %0d cycles after the release", name, cycle - reset_release_cycle);
    end
    ring_read(REG_BIST_DONE, kind, data);
    if (kind != KIND_OK || data !== 32'h0) begin
      fail($sformatf("bist start %s: BIST_DONE reads %h (kind %0d) before any rise", name, data, kind));
    end

    // A real rise starts a session, which first clears bist_done.
    bist_start_level = 1'b0;
    wait_cycles(2);
    bist_start_level = 1'b1;
    @(negedge clk);
    rise = cycle;
    while (bist_done !== 1'b0 && cycle < rise + 8) @(posedge clk);
    if (bist_done !== 1'b0) fail($sformatf("bist start %s: bist_done still high after a rise of bist_start", name));
    while (bist_done !== 1'b1 && cycle < rise + 20000) @(posedge clk);
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist start %s: no session finished after a rise of bist_start", name));
      return;
    end
    $display("bist start %s: session after the rise took %0d cycles", name, cycle - rise);
    if (cycle - rise < BIST_ACCESS_CYCLES) fail($sformatf("bist start %s: session shorter than its access cycles", name));
    if (bist_fail !== 1'b0) fail($sformatf("bist start %s: bist_fail set in a clean session", name));
    expect_read(REG_BIST_DONE, 32'h1, "BIST_DONE");
    expect_read(REG_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO");
    expect_read(REG_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI");
  endtask

  task automatic test_bist_held();
    step_power_up(1'b1);
    wait_cycles(50);

    // raised while rst_n is low
    request_reset(RESET_CYCLES);
    wait_cycles(10);
    bist_start_level = 1'b1;
    bist_held_case("raised in reset");

    // high since the last session, through a longer reset
    request_reset(RESET_CYCLES + 16);
    bist_held_case("held from a finished session");

    // high since functional mode, entering BIST through the reset
    enter_mode(1'b0);
    wait_clear_end();
    wait_cycles(200);
    request_reset(RESET_CYCLES + 52);
    @(posedge clk);
    bist_mode = 1'b1;
    bist_held_case("held from functional mode");
    bist_start_level = 1'b0;
    wait_cycles(10);
  endtask

  // head-length updates for connections that are not listed

  localparam int STALE_UPDATES = 40;

  function automatic int stale_conn(input int index);
    return conn_number(index % PORTS, index % 8, 10 + index / 8);
  endfunction

  // Send one head-length update to each of the stale connections, half with a length and half
  // empty, and check that HEAD_STALE counts every one.
  task automatic send_stale_updates(input string name);
    head_entry_t entry;
    longint start;
    logic [1:0] kind;
    logic [31:0] data;
    head_stale_expected = 0;
    for (int i = 0; i < STALE_UPDATES; i++) begin
      entry.conn = stale_conn(i);
      entry.due = cycle + i / 4;
      entry.stale = 1'b1;
      entry.group = group_number(conn_port(entry.conn), 10 + i % 8);
      entry.serial = 0;
      entry.named = 1'b0;
      entry.length = (i % 2 == 0) ? 64 + 37 * i : 0;
      head_fifo.push_back(entry);
    end
    start = cycle;
    while ((head_fifo.size() > 0 || head_busy) && cycle < start + 2000) @(posedge clk);
    if (head_fifo.size() > 0 || head_busy) fail($sformatf("head stale %s: updates not taken", name));
    wait_cycles(40);
    ring_read(REG_HEAD_STALE, kind, data);
    $display("head stale %s: HEAD_STALE reads %0d after %0d updates for unlisted connections", name, data,
             head_stale_expected);
    if (kind != KIND_OK || data !== 32'(head_stale_expected) || head_stale_expected != STALE_UPDATES) begin
      fail($sformatf("head stale %s: HEAD_STALE reads %0d (kind %0d), %0d updates for unlisted connections sent",
                     name, data, kind, head_stale_expected));
    end
  endtask

  task automatic test_head_stale();
    int c;
    step_power_up(1'b0);
    send_stale_updates("after the first reset");

    // A BIST session leaves test patterns in every connection word, as an unknown power-up would.
    enter_mode(1'b1);
    bist_session("patterns for stale updates", 32'h0, 32'h0);
    enter_mode(1'b0);
    wait_clear_end();
    wait_ring_cycles(4);
    send_stale_updates("after BIST");

    // list the connections in traffic, then reset without init updates
    for (int p = 0; p < PORTS; p++) set_credits(p, 4);
    credit_return_delay = 30;
    for (int i = 0; i < STALE_UPDATES; i++) begin
      c = stale_conn(i);
      add_conn(c, group_number(conn_port(c), 10 + i % 8), (i % 3 == 0) ? (1 << 16) : RATE_MAX, 3, 64, 512);
    end
    fork
      settle_rates();
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < PORTS; p++) expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 10 + i)), 16, "GROUP_QUANTUM");
      end
    join
    for (int i = 0; i < STALE_UPDATES; i++) backlog(stale_conn(i), 4);
    wait_cycles(1500);
    $display("head stale: %0d grants before the reset", total_grants);
    request_reset(RESET_CYCLES);
    for (int i = 0; i < STALE_UPDATES; i++) begin
      c = stale_conn(i);
      backlogged[c] = 1'b0;
      serial_tail[c] = serial_head[c];
      conn_used[c] = 1'b0;
    end
    while (!rst_n) @(posedge clk);
    wait_clear_end();
    wait_ring_cycles(4);
    send_stale_updates("after a reset in traffic");
    check_counters();
  endtask

  // one grant per cycle with the backlog in one bank

  localparam int ROWS_CONNS = 12;
  localparam int ROWS_WARM_UP = 1500;
  localparam int ROWS_WINDOW = 4000;
  localparam real ROWS_GRANTS_MIN = 0.95;

  // Keep 12 connections of each port backlogged in bank 0, in three groups at quantum 40, with
  // packets of 64 to 256 bytes and head-length updates 1 to 4 cycles after each grant. Every row
  // of the bank then takes the updates of its own port, and the block must still grant in nearly
  // every cycle.
  task automatic test_skew_rows();
    int     c;
    longint start;
    longint grants;
    longint cycles;
    step_power_up(1'b0);
    for (int p = 0; p < PORTS; p++) set_credits(p, 64);
    credit_return_delay = 12;
    head_delay_min = 1;
    head_delay_max = 4;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < ROWS_CONNS; index++) begin
        c = conn_number(p, 0, 20 + index);
        add_conn(c, group_number(p, 20 + index % 3), RATE_MAX, 15, 64, 256);
      end
    end
    fork
      settle_rates();
      for (int p = 0; p < PORTS; p++) begin
        for (int g = 0; g < 3; g++) expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 20 + g)), 40, "GROUP_QUANTUM");
      end
    join
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < ROWS_CONNS; index++) backlog(conn_number(p, 0, 20 + index), 4);
    end
    wait_cycles(ROWS_WARM_UP);

    // measure
    db_ready_low = 0;
    head_ready_low = 0;
    start = cycle;
    grants = total_grants;
    wait_cycles(ROWS_WINDOW);
    grants = total_grants - grants;
    cycles = cycle - start;
    $display("bank rows: %0d grants in %0d cycles with all traffic in bank 0, db_ready low %0d cycles, head_ready low %0d cycles",
             grants, cycles, db_ready_low, head_ready_low);
    $display("FIGURE skew_rows_grants_per_cycle %s", ratio_text(grants, cycles));
    if (real'(grants) < ROWS_GRANTS_MIN * real'(cycles)) begin
      fail($sformatf("bank rows: %s grants per cycle with every backlogged connection in bank 0, below %0.2f",
                     ratio_text(grants, cycles), ROWS_GRANTS_MIN));
    end

    // stop the backlog and drain
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < ROWS_CONNS; index++) backlogged[conn_number(p, 0, 20 + index)] = 1'b0;
    end
    drain(20000);
    check_counters();
  endtask

  // rate updates of idle connections while their bank row is busy

  localparam int REFRESH_PACKET = 16000;
  localparam int REFRESH_LEFT = 16384 - REFRESH_PACKET;
  localparam int REFRESH_RAISED = 24;
  localparam int REFRESH_LOWERED = 12;
  localparam int REFRESH_HOLDERS = 16;
  localparam int REFRESH_JOINERS = 8;
  localparam int REFRESH_HOLD = 300;
  localparam int REFRESH_LOW_RATE = 1 << 10;
  localparam int REFRESH_IDLE = 400;
  localparam int REFRESH_GRANT_MAX = 800;
  localparam int REFRESH_LEAD = 2;

  // The raised, lowered and holding connections all lie in row 1 (port 1) of bank 2.
  function automatic int raised_conn(input int index);
    return conn_number(1, 2, 8 + index);
  endfunction

  function automatic int lowered_conn(input int index);
    return conn_number(1, 6, 8 + index);
  endfunction

  function automatic int holder_conn(input int index);
    return conn_number(1, 2, 48 + index);
  endfunction

  function automatic int joiner_conn(input int index);
    return conn_number(1, 6, 48 + index);
  endfunction

  // Ring once for every holder and wait until all of them wait for their late updates.
  task automatic wait_holders(output bit ready);
    longint start;
    int c;
    for (int i = 0; i < REFRESH_HOLDERS; i++) wait_quiet(holder_conn(i), 2 * REFRESH_HOLD);
    for (int i = 0; i < REFRESH_JOINERS; i++) wait_quiet(joiner_conn(i), 2 * REFRESH_HOLD);
    for (int i = 0; i < REFRESH_HOLDERS; i++) new_packet(holder_conn(i), 64, cycle);
    start = cycle;
    ready = 1'b0;
    while (!ready && cycle < start + REFRESH_HOLD) begin
      @(posedge clk);
      ready = 1'b1;
      for (int i = 0; i < REFRESH_HOLDERS; i++) begin
        c = holder_conn(i);
        ready &= outstanding[c] && queue_count(c) == 0 && doorbells_queued[c] == 0;
      end
      for (int i = 0; i < head_fifo.size(); i++) begin
        if (head_fifo[i].due < cycle + 40) ready = 1'b0;
      end
    end
  endtask

  // Accept a rate update of c with a ring read of another connection of the bank close behind, and
  // fill the row's write slots with the holders' updates and the joiners' appends, so that the side
  // write of c waits while the rate unit goes on to the read and to a third connection's update.
  task automatic refresh_update(input int c, input int rate, input int other, input int third,
                                output longint accepted, output bit armed);
    logic [1:0] kind;
    logic [31:0] data;
    longint start;
    wait_holders(armed);
    fork
      ring_read(REG_CONN_WORD + 24'(4 * other + 2), kind, data);
      begin
        // The read takes about 25 cycles to reach the rate unit, and must arrive during the refresh of c.
        wait_cycles($urandom_range(16, 9));
        send_rate(c, rate, 3, 1'b0, cycle);
        for (int i = 0; i < REFRESH_HOLDERS; i++) begin
          new_packet(holder_conn(i), 64, cycle + 6);
          if (i < REFRESH_JOINERS) new_packet(joiner_conn(i), 64, cycle + 6);
        end
      end
    join
    send_rate(third, $urandom_range(RATE_MAX, 1 << 20), 3, 1'b0, cycle);
    start = cycle;
    while ((rate_fifo.size() > 0 || rate_busy) && cycle < start + 2000) @(posedge clk);
    accepted = conn_rate_accept[c];
  endtask

  // An idle connection at rate 0 with 384 bytes left takes the largest rate and a 16000-byte
  // packet, which may not be evaluated before the new rate has refilled it from 2 cycles before the
  // update was accepted. An idle connection whose bucket filled at the largest rate takes 1/256
  // byte per cycle and must still send the same packet at once.
  task automatic test_rate_refresh();
    int     other;
    int     third;
    int     c;
    int     early;
    int     late;
    longint grants;
    longint accepted;
    longint when;
    longint earliest;
    longint start;
    bit     armed;
    int     armed_trials;
    step_power_up(1'b0);
    for (int p = 0; p < PORTS; p++) set_credits(p, 32);
    credit_return_delay = 8;
    other = conn_number(3, 2, 7);
    third = conn_number(2, 2, 7);
    add_conn(other, group_number(3, 62), RATE_MAX, 3, 64, 64);
    add_conn(third, group_number(2, 62), RATE_MAX, 3, 64, 64);
    for (int i = 0; i < REFRESH_RAISED; i++) add_conn(raised_conn(i), group_number(1, 40 + i % 4), 0, 3, 64, 64);
    for (int i = 0; i < REFRESH_LOWERED; i++) add_conn(lowered_conn(i), group_number(1, 44 + i % 4), RATE_MAX, 3, 64, 64);
    for (int i = 0; i < REFRESH_HOLDERS; i++) begin
      add_conn(holder_conn(i), group_number(1, 48 + i % 4), RATE_MAX, 15, 64, 64);
      head_delay_fixed[holder_conn(i)] = REFRESH_HOLD;
    end
    for (int i = 0; i < REFRESH_JOINERS; i++) add_conn(joiner_conn(i), group_number(1, 48 + i % 4), RATE_MAX, 15, 64, 64);
    fork
      settle_rates();
      for (int g = 40; g < 52; g++) expect_write(REG_GROUP_QUANTUM + 24'(group_number(1, g)), 255, "GROUP_QUANTUM");
    join

    // leave 384 bytes in every bucket
    for (int i = 0; i < REFRESH_RAISED; i++) new_packet(raised_conn(i), REFRESH_PACKET, cycle);
    for (int i = 0; i < REFRESH_LOWERED; i++) new_packet(lowered_conn(i), REFRESH_PACKET, cycle);
    for (int i = 0; i < REFRESH_RAISED; i++) wait_quiet(raised_conn(i), 2000);
    for (int i = 0; i < REFRESH_LOWERED; i++) wait_quiet(lowered_conn(i), 2000);
    $display("rate refresh: %0d buckets left at %0d bytes by cycle %0d", REFRESH_RAISED + REFRESH_LOWERED,
             REFRESH_LEFT, cycle);

    wait_cycles(REFRESH_IDLE);

    // raise the rate of each idle connection at 0
    armed_trials = 0;
    early = 0;
    for (int i = 0; i < REFRESH_RAISED; i++) begin
      c = raised_conn(i);
      refresh_update(c, RATE_MAX, other, third, accepted, armed);
      armed_trials += armed;
      new_packet(c, REFRESH_PACKET, accepted + 30);
      wait_grant(c, REFRESH_GRANT_MAX, when);
      earliest = accepted - REFRESH_LEAD
               + longint'(((longint'(REFRESH_PACKET - REFRESH_LEFT) << FRACTION) + RATE_MAX - 1) / RATE_MAX);
      if (when >= 0 && when - EVALUATION_LEAD < earliest) begin
        early++;
        fail($sformatf("rate refresh: connection %0d granted %0d bytes %0d cycles after its rate update, its tokens cover them from %0d cycles",
                       c, REFRESH_PACKET, when - accepted, earliest + EVALUATION_LEAD - accepted));
      end
    end
    $display("rate refresh: %0d of %0d raised connections granted before their tokens allowed", early,
             REFRESH_RAISED);

    // lower the rate of each idle connection whose bucket has filled
    late = 0;
    for (int i = 0; i < REFRESH_LOWERED; i++) begin
      c = lowered_conn(i);
      grants = conn_grants[c];
      refresh_update(c, REFRESH_LOW_RATE, other, third, accepted, armed);
      armed_trials += armed;
      new_packet(c, REFRESH_PACKET, accepted + 30);
      start = cycle;
      while (conn_grants[c] == grants && cycle < start + REFRESH_GRANT_MAX) @(posedge clk);
      if (conn_grants[c] == grants) begin
        late++;
        fail($sformatf("rate refresh: connection %0d not granted %0d bytes within %0d cycles of a rate update that kept a full bucket",
                       c, REFRESH_PACKET, REFRESH_GRANT_MAX));
        send_rate(c, RATE_MAX, 3, 1'b0, cycle);
      end
    end
    $display("rate refresh: %0d of %0d lowered connections lost their bucket", late, REFRESH_LOWERED);

    // the busy row must have stood in most trials
    $display("rate refresh: every holder waited for its update in %0d of %0d trials", armed_trials,
             REFRESH_RAISED + REFRESH_LOWERED);
    if (4 * armed_trials < 3 * (REFRESH_RAISED + REFRESH_LOWERED)) begin
      fail($sformatf("rate refresh: the holders kept the row busy in only %0d of %0d trials", armed_trials,
                     REFRESH_RAISED + REFRESH_LOWERED));
    end

    for (int i = 0; i < REFRESH_HOLDERS; i++) head_delay_fixed[holder_conn(i)] = -1;
    drain(20000);
    check_counters();
  endtask

  // connection words after an init update

  localparam int INIT_WORDS = 48;

  function automatic int init_word_conn(input int index);
    return conn_number(index % PORTS, index % 8, 20 + index / 8);
  endfunction

  // Check every field that an init update defines in all four words, starting from BIST patterns so
  // that no field passes by keeping a power-up zero. At 4 banks column B has no spare bit and the
  // init writes every bit checked here, so the step fails there only if an init drops a field.
  task automatic test_init_word();
    int c;
    int rate;
    int code;
    int checked;
    longint unsigned tokens;
    logic [1:0] kind;
    logic [31:0] words [4];
    step_power_up(1'b1);
    bist_session("patterns for init updates", 32'h0, 32'h0);
    enter_mode(1'b0);
    wait_clear_end();
    wait_ring_cycles(4);
    for (int i = 0; i < INIT_WORDS; i++) begin
      c = init_word_conn(i);
      add_conn(c, group_number(conn_port(c), 20), (i * 349525 + 4097) & RATE_MAX, 3 + i % 13, 64, 64);
    end
    settle_rates();

    checked = 0;
    for (int i = 0; i < INIT_WORDS; i++) begin
      c = init_word_conn(i);
      rate = conn_rate[c];
      code = conn_burst[c];
      for (int k = 0; k < 4; k++) begin
        ring_read(REG_CONN_WORD + 24'(4 * c + k), kind, words[k]);
        if (kind != KIND_OK) fail($sformatf("init word: CONN_WORD %0d of connection %0d answered with kind %0d", k, c, kind));
      end
      tokens = {words[1][1:0], words[0]};
      if (tokens != burst_tokens(code)) begin
        fail($sformatf("init word: connection %0d holds tokens %h after its init, burst code %0d gives %h", c, tokens,
                       code, burst_tokens(code)));
      end
      if (words[1][29:26] != code[3:0]) fail($sformatf("init word: connection %0d burst code %0d, sent %0d", c, words[1][29:26], code));
      if (words[1][31:30] != 2'b00) fail($sformatf("init word: connection %0d column A bits 63:62 read %b", c, words[1][31:30]));
      if (words[2][23:0] != rate[23:0]) fail($sformatf("init word: connection %0d rate %h, sent %h", c, words[2][23:0], rate));
      if (words[3][8:6] != 3'(STATE_IDLE)) fail($sformatf("init word: connection %0d state %0d", c, words[3][8:6]));
      if (words[3][22:9] != 0) fail($sformatf("init word: connection %0d deficit %0d", c, words[3][22:9]));
      if (words[3][31:30] != 2'b01) fail($sformatf("init word: connection %0d balance %b, EVEN expected", c, words[3][31:30]));
      if (banks == 8 && words[3][29] != 1'b0) fail($sformatf("init word: connection %0d column B spare bit 61 set", c));
      checked++;
    end
    $display("init word: %0d connection words checked after their init updates, %0d banks", checked, banks);
    check_counters();
  endtask

  // Empty the bench queue of a connection that an earlier test may have left behind.
  function automatic void clear_queue(input int c);
    serial_tail[c] = serial_head[c];
    head_delay_fixed[c] = -1;
    phantom_count[c] = 0;
  endfunction

  // Power up for a step with no credit in the block. After a test in the same run the engine would
  // return its whole pool as soon as the reset ends.
  task automatic power_up_without_credit();
    for (int p = 0; p < PORTS; p++) credit_enable[p] = 1'b0;
    step_power_up(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_credits(p, 0);
      credit_enable[p] = 1'b1;
    end
  endtask

  // Ring for every backlogged connection before the first credit, and wait until the doorbells are
  // taken. Grants refill at the doorbell port's own rate, so a fill that overlaps them never drains.
  task automatic fill_before_credit(input string name);
    longint start;
    start = cycle;
    while ((doorbell_fifo.size() > 0 || doorbell_busy) && cycle < start + 5000) @(posedge clk);
    if (doorbell_fifo.size() > 0 || doorbell_busy) fail($sformatf("%s: fill not taken", name));
  endtask

  // sustained traffic with head-length updates and random credit returns

  localparam int SUSTAINED_GROUPS = 3;
  localparam int SUSTAINED_CONNS = 8;
  localparam int SUSTAINED_CREDITS = 400;
  localparam int SUSTAINED_LAG = 2;
  localparam int SUSTAINED_WARM_UP = 4000;
  localparam int SUSTAINED_WINDOW = 12000;
  localparam real SUSTAINED_GRANTS_MIN = 0.995;

  // Eight connections per group take bank bits 0 to 7, two in each bank at 4 banks.
  function automatic int sustained_conn(input int port, input int group, input int index);
    return conn_number(port, index, 40 + group);
  endfunction

  // Keep three packets of 64 bytes queued for each of 96 connections, 24 per port in three groups,
  // ringing 2 cycles after the grant that makes room. The engine answers 1 to 4 cycles after each
  // grant and returns each of its 400 buffers per port 1 to 100 cycles after the grant.
  task automatic test_sustained_updates();
    int     c;
    longint start;
    longint grants;
    longint cycles;
    power_up_without_credit();
    phantom_allowed = 1'b1;
    head_delay_min = 1;
    head_delay_max = 4;
    refill_delay = SUSTAINED_LAG;
    credit_return_delay = 1;
    credit_return_max = 100;
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
        for (int index = 0; index < SUSTAINED_CONNS; index++) begin
          c = sustained_conn(p, g, index);
          clear_queue(c);
          add_conn(c, group_number(p, 40 + g), RATE_MAX, 15, 64, 64);
        end
      end
    end
    fork
      settle_rates();
      for (int p = 0; p < PORTS; p++) begin
        for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
          expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 40 + g)), 100, "GROUP_QUANTUM");
        end
      end
    join

    // three packets per connection, then the buffers
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
        for (int index = 0; index < SUSTAINED_CONNS; index++) backlog(sustained_conn(p, g, index), 3);
      end
    end
    fill_before_credit("sustained updates");
    $display("sustained updates: every queue filled at cycle %0d", cycle);
    for (int p = 0; p < PORTS; p++) set_credits(p, SUSTAINED_CREDITS);
    wait_cycles(SUSTAINED_WARM_UP);

    // measure
    db_ready_low = 0;
    head_ready_low = 0;
    start = cycle;
    grants = total_grants;
    wait_cycles(SUSTAINED_WINDOW);
    grants = total_grants - grants;
    cycles = cycle - start;
    $display("sustained updates: %0d grants in %0d cycles, head_ready low %0d cycles, db_ready low %0d cycles, %0d banks",
             grants, cycles, head_ready_low, db_ready_low, banks);
    $display("FIGURE sustained_updates_grants_per_cycle %s", ratio_text(grants, cycles));
    if (real'(grants) < SUSTAINED_GRANTS_MIN * real'(cycles)) begin
      fail($sformatf("sustained updates: %s grants per cycle, below %0.3f", ratio_text(grants, cycles),
                     SUSTAINED_GRANTS_MIN));
    end

    // stop and drain
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
        for (int index = 0; index < SUSTAINED_CONNS; index++) backlogged[sustained_conn(p, g, index)] = 1'b0;
      end
    end
    drain(20000);
    credit_return_max = -1;
    refill_delay = 1;
    check_counters();
  endtask

  // one connection alone on its port

  localparam int SINGLE_LAG_MAX = 3;
  localparam int SINGLE_DELAY_MAX = 5;
  localparam int SINGLE_WARM_UP = 8;
  localparam int SINGLE_GRANTS = 96;
  localparam real SINGLE_PERIOD_MAX = 16.1;
  localparam real SINGLE_PERIOD_SLOW_MAX = 20.1;

  // Keep three packets of 1 to 512 bytes queued for one connection of port 2. The host rings 1 to 3
  // cycles after the grant that makes room, and the engine answers every grant after a fixed 1 to 5
  // cycles. With the update 1 to 3 cycles after each grant the connection must be granted every 16
  // cycles, and with 4 or 5 every 20, whatever the doorbell's lag. Each window of 96 grants holds one
  // or two visits to a deficit-short head, so the limits carry 0.1 cycle.
  task automatic test_single_connection();
    int     c;
    longint when;
    longint first;
    longint worst;
    real    limit;
    step_power_up(1'b0);
    phantom_allowed = 1'b1;
    for (int p = 0; p < PORTS; p++) set_credits(p, 64);
    credit_return_delay = 12;
    c = conn_number(2, 1, 33);
    clear_queue(c);
    add_conn(c, group_number(2, 33), RATE_MAX, 15, 1, 512);
    fork
      settle_rates();
      expect_write(REG_GROUP_QUANTUM + 24'(group_number(2, 33)), 16, "GROUP_QUANTUM");
    join
    refill_delay = 1;
    head_delay_fixed[c] = 1;
    backlog(c, 3);

    worst = 0;
    for (int delay = 1; delay <= SINGLE_DELAY_MAX; delay++) begin
      for (int lag = 1; lag <= SINGLE_LAG_MAX; lag++) begin
        refill_delay = lag;
        head_delay_fixed[c] = delay;
        when = -1;
        repeat (SINGLE_WARM_UP) wait_grant(c, 200, when);
        first = when;
        repeat (SINGLE_GRANTS) if (when >= 0) wait_grant(c, 200, when);
        if (first < 0 || when < 0) continue;
        limit = (delay <= 3) ? SINGLE_PERIOD_MAX : SINGLE_PERIOD_SLOW_MAX;
        $display("single connection: doorbell %0d and update %0d cycles after each grant, %0d grants in %0d cycles, one every %s",
                 lag, delay, SINGLE_GRANTS, when - first, ratio_text(when - first, SINGLE_GRANTS));
        if (delay <= 3 && when - first > worst) worst = when - first;
        if (real'(when - first) > limit * real'(SINGLE_GRANTS)) begin
          fail($sformatf("single connection: with the doorbell %0d and the update %0d cycles after each grant, granted every %s cycles, more than %0.1f",
                         lag, delay, ratio_text(when - first, SINGLE_GRANTS), limit));
        end
      end
    end
    $display("FIGURE single_connection_period_cycles %s", ratio_text(worst, SINGLE_GRANTS));

    backlogged[c] = 1'b0;
    head_delay_fixed[c] = -1;
    refill_delay = 1;
    drain(4000);
    check_counters();
  endtask

  // one grant per cycle with the backlog in one bank and each doorbell close to its update

  localparam int ONE_BANK_CONNS = 12;
  localparam int ONE_BANK_LAG = 2;
  localparam int ONE_BANK_WARM_UP = 1500;
  localparam int ONE_BANK_WINDOW = 4000;
  localparam real ONE_BANK_GRANTS_MIN = 0.99;
  localparam real ONE_BANK_HEAD_LOW_MAX = 0.01;

  function automatic int one_bank_conn(input int port, input int index);
    return conn_number(port, 0, 36 + index);
  endfunction

  // The traffic of skew_rows, but the host rings 2 cycles after the grant that made room instead of
  // 1, so an update 3 cycles after its grant reaches the block in the cycle after its connection's
  // doorbell. An update held behind that doorbell in the intake comes too late for the next visits
  // of its group. In skew_rows the updates settle 4 cycles after their grants, well behind the
  // doorbells. A visit to a deficit-short head cannot grant, about once in a hundred grants here,
  // so at 4 banks the grants are compared with the cycles left by those visits. At 8 banks only
  // doorbells, appends and rate updates may wait, so head_ready must stay high.
  task automatic test_one_bank();
    int     c;
    longint start;
    longint grants;
    longint cycles;
    longint topups;
    power_up_without_credit();
    phantom_allowed = 1'b1;
    head_delay_min = 1;
    head_delay_max = 4;
    refill_delay = ONE_BANK_LAG;
    credit_return_delay = 12;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < ONE_BANK_CONNS; index++) begin
        c = one_bank_conn(p, index);
        clear_queue(c);
        list_deficit[c] = 0;
        add_conn(c, group_number(p, 36 + index % 3), RATE_MAX, 15, 64, 256);
      end
    end
    fork
      settle_rates();
      for (int p = 0; p < PORTS; p++) begin
        for (int g = 0; g < 3; g++) expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 36 + g)), 40, "GROUP_QUANTUM");
      end
    join

    // three or four packets per connection, then the credits
    deficit_watch = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < ONE_BANK_CONNS; index++) backlog(one_bank_conn(p, index), 3 + index % 2);
    end
    fill_before_credit("one bank");
    $display("one bank: every queue filled at cycle %0d", cycle);
    for (int p = 0; p < PORTS; p++) set_credits(p, 64);
    wait_cycles(ONE_BANK_WARM_UP);

    // measure
    db_ready_low = 0;
    head_ready_low = 0;
    start = cycle;
    grants = total_grants;
    topups = deficit_topups;
    wait_cycles(ONE_BANK_WINDOW);
    grants = total_grants - grants;
    cycles = cycle - start;
    topups = deficit_topups - topups;
    $display("one bank: %0d grants in %0d cycles with all traffic in bank 0, %0d deficit-short visits, head_ready low %0d cycles, db_ready low %0d cycles, %0d banks",
             grants, cycles, topups, head_ready_low, db_ready_low, banks);
    $display("FIGURE one_bank_grants_per_cycle %s", ratio_text(grants, cycles));
    if (banks == 8) begin
      if (real'(head_ready_low) > ONE_BANK_HEAD_LOW_MAX * real'(cycles)) begin
        fail($sformatf("one bank: head_ready low in %0d of %0d cycles at 8 banks, more than %0.0f%%", head_ready_low,
                       cycles, 100.0 * ONE_BANK_HEAD_LOW_MAX));
      end
    end else if (real'(grants) < ONE_BANK_GRANTS_MIN * real'(cycles - topups)) begin
      fail($sformatf("one bank: %0d grants in the %0d cycles left by deficit-short visits (%s), below %0.2f", grants,
                     cycles - topups, ratio_text(grants, cycles - topups), ONE_BANK_GRANTS_MIN));
    end

    // stop and drain
    deficit_watch = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < ONE_BANK_CONNS; index++) backlogged[one_bank_conn(p, index)] = 1'b0;
    end
    drain(20000);
    refill_delay = 1;
    check_counters();
  endtask

  // doorbells owed beyond the limit of the balance

  localparam int OWED_MANY_CONN = 1599;
  localparam int OWED_MANY_GROUP = 197;
  localparam int OWED_MANY_PACKETS = 24;
  localparam int OWED_MANY_IDLE = 150;

  // Make 24 packets visible at once and ring only for the first, so that the updates name more
  // packets than the balance counts. The other doorbells are released once the connection has
  // gone 150 cycles without a grant or after the last packet's grant, whichever comes first,
  // because the block may hold the grants of a connection that owes 14 doorbells. Every late
  // doorbell must then be discarded.
  task automatic owed_many_case(input int c, input int group);
    longint grants;
    longint start;
    longint idle_from;
    longint granted;
    int     released;
    clear_queue(c);
    add_conn(c, group, RATE_MAX, 15, 64, 1500);
    fork
      settle_rates();
      expect_write(REG_GROUP_QUANTUM + 24'(group), 255, "GROUP_QUANTUM");
    join
    grants = conn_grants[c];
    early_packet(c, $urandom_range(1500, 64), cycle);
    for (int k = 1; k < OWED_MANY_PACKETS; k++) early_packet(c, $urandom_range(1500, 64), cycle + 1000000);

    // hold the late doorbells
    start = cycle;
    idle_from = cycle;
    while (conn_grants[c] - grants < OWED_MANY_PACKETS && cycle < idle_from + OWED_MANY_IDLE) begin
      @(posedge clk);
      if (conn_last_grant[c] > idle_from) idle_from = conn_last_grant[c];
    end
    granted = conn_grants[c] - grants;
    released = 0;
    for (int i = 0; i < doorbell_fifo.size(); i++) begin
      if (doorbell_fifo[i].conn == c) begin
        doorbell_fifo[i].not_before = cycle;
        released++;
      end
    end
    $display("owed many: connection %0d, %0d of %0d packets granted in %0d cycles, %0d doorbells released",
             c, granted, OWED_MANY_PACKETS, cycle - start, released);

    // let an extra grant show
    wait_quiet(c, 4000);
    wait_cycles(300);
    if (doorbell_fifo.size() > 0) fail($sformatf("owed many: %0d doorbells not taken", doorbell_fifo.size()));
    $display("owed many: connection %0d granted %0d times for %0d packets", c, conn_grants[c] - grants,
             OWED_MANY_PACKETS);
    if (conn_grants[c] - grants != OWED_MANY_PACKETS) begin
      fail($sformatf("owed many: connection %0d granted %0d times for %0d packets", c, conn_grants[c] - grants,
                     OWED_MANY_PACKETS));
    end
  endtask

  // Run connection 1599 first, then a connection of every bank, each on its own port and group.
  task automatic test_owed_many();
    int c;
    step_power_up(1'b0);
    phantom_allowed = 1'b0;
    head_delay_min = 1;
    head_delay_max = 4;
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 6;
    owed_many_case(OWED_MANY_CONN, OWED_MANY_GROUP);
    for (int bank = 0; bank < banks; bank++) begin
      c = conn_number(bank % PORTS, bank, 24);
      owed_many_case(c, group_number(bank % PORTS, 56 + bank));
    end
    phantom_allowed = 1'b1;
    check_counters();
  endtask

  // head-length updates merged into visits of a pending connection

  localparam int OWED_MERGE_PACKETS = 8;
  localparam int OWED_MERGE_BATCHES = 3;
  localparam int OWED_MERGE_BACKLOG = 16;

  // Keep the group of c under visit with backlogged companions in three other banks, so that c
  // stays alone at the head of its bank list and every visit reads it while it waits PENDING. Its
  // updates then merge into a visit in flight. Only the first doorbell of a batch is rung at once,
  // and each later one comes 1 to 12 cycles after its own packet's grant and must be taken as owed.
  task automatic owed_merge_case(input int c, input int group, input int companions [3]);
    longint grants;
    longint seen;
    longint start;
    int     serial;
    int     released;
    clear_queue(c);
    add_conn(c, group, RATE_MAX, 15, 64, 1500);
    foreach (companions[k]) begin
      clear_queue(companions[k]);
      add_conn(companions[k], group, RATE_MAX, 15, 64, 128);
    end
    fork
      settle_rates();
      expect_write(REG_GROUP_QUANTUM + 24'(group), 255, "GROUP_QUANTUM");
    join

    for (int batch = 0; batch < OWED_MERGE_BATCHES; batch++) begin
      // Ring the companion backlog ahead of the batch, because the held doorbells of c block the
      // host queue behind them.
      foreach (companions[k]) backlog(companions[k], OWED_MERGE_BACKLOG);
      start = cycle;
      while ((doorbell_fifo.size() > 0 || doorbell_busy) && cycle < start + 1000) @(posedge clk);
      if (doorbell_fifo.size() > 0 || doorbell_busy) fail("owed merge: companion doorbells not taken");

      // show the batch, ring for the first packet
      grants = conn_grants[c];
      early_packet(c, $urandom_range(1500, 64), cycle);
      for (int k = 1; k < OWED_MERGE_PACKETS; k++) early_packet(c, $urandom_range(1500, 64), cycle + 1000000);

      // release each doorbell after its own packet's grant
      released = 0;
      seen = grants;
      start = cycle;
      while (released < OWED_MERGE_PACKETS - 1 && cycle < start + 100 * OWED_MERGE_PACKETS) begin
        @(posedge clk);
        if (conn_grants[c] != seen) begin
          seen = conn_grants[c];
          serial = serial_head[c] - 1;
          foreach (doorbell_fifo[i]) begin
            if (doorbell_fifo[i].conn == c && doorbell_fifo[i].early && doorbell_fifo[i].serial == serial) begin
              doorbell_fifo[i].not_before = cycle + $urandom_range(12, 1);
              released++;
            end
          end
        end
      end
      if (released < OWED_MERGE_PACKETS - 1) begin
        fail($sformatf("owed merge: connection %0d batch %0d released %0d of %0d late doorbells", c, batch, released,
                       OWED_MERGE_PACKETS - 1));
        foreach (doorbell_fifo[i]) begin
          if (doorbell_fifo[i].conn == c) doorbell_fifo[i].not_before = cycle;
        end
      end

      // let an extra grant show
      wait_quiet(c, 1000);
      wait_cycles(100);
      $display("owed merge: connection %0d batch %0d, %0d grants for %0d packets in %0d cycles", c, batch,
               conn_grants[c] - grants, OWED_MERGE_PACKETS, conn_last_grant[c] - start);
      if (conn_grants[c] - grants != OWED_MERGE_PACKETS) begin
        fail($sformatf("owed merge: connection %0d granted %0d times for a batch of %0d packets", c,
                       conn_grants[c] - grants, OWED_MERGE_PACKETS));
      end
    end

    // drain the companions
    foreach (companions[k]) backlogged[companions[k]] = 1'b0;
    foreach (companions[k]) wait_quiet(companions[k], 2000);
  endtask

  // Run a connection of every bank, each on its own group and the port of its bank number.
  task automatic test_owed_merge();
    int c;
    int companions [3];
    step_power_up(1'b0);
    phantom_allowed = 1'b0;
    head_delay_min = 1;
    head_delay_max = 4;
    for (int p = 0; p < PORTS; p++) set_credits(p, 16);
    credit_return_delay = 6;
    for (int bank = 0; bank < banks; bank++) begin
      c = conn_number(bank % PORTS, bank, 26);
      foreach (companions[k]) companions[k] = conn_number(bank % PORTS, (bank + k + 1) % banks, 27);
      owed_merge_case(c, group_number(bank % PORTS, 36 + bank), companions);
    end
    phantom_allowed = 1'b1;
    check_counters();
  endtask

  // Each of these steps starts from its own power-up, so it can also follow a test in one run.
  string also_list;
  string also_name;
  int    also_start;

  // rate update of an idle connection whose bucket is low

  localparam int IDLE_RATE = 1 << 18;
  localparam int IDLE_CODE = 3;
  localparam int IDLE_DRAIN = 16383;
  localparam int IDLE_GAP = 200;
  localparam int IDLE_SETTLE = 40;
  localparam int IDLE_PACKET = 1000;

  // Empty the bucket of an idle connection in each bank with one packet of 16,383 bytes, at 1 byte
  // per cycle and a burst of 16,384 bytes. 200 cycles after its grant, when it has left its list,
  // send a rate update with the same rate and burst, and once that is written ring for a packet of
  // 1,000 bytes. The rate unit refreshes the tokens from the stored refresh time, to about 240
  // bytes at the ring, so the packet waits about 760 cycles. The bench's token bound fails a grant
  // that comes earlier.
  task automatic test_rate_idle();
    int     c;
    longint when;
    longint sent;
    longint rung;
    longint granted;
    step_power_up(1'b0);
    for (int p = 0; p < PORTS; p++) set_credits(p, 8);
    credit_return_delay = 12;
    for (int b = 0; b < 4; b++) begin
      c = conn_number(b, b, 60);
      clear_queue(c);
      add_conn(c, group_number(b, 60), IDLE_RATE, IDLE_CODE, 1, IDLE_DRAIN);
    end
    settle_rates();
    for (int b = 0; b < 4; b++) begin
      c = conn_number(b, b, 60);
      new_packet(c, IDLE_DRAIN, cycle);
      wait_grant(c, 400, when);
      wait_quiet(c, 400);
      while (cycle < when + IDLE_GAP) @(posedge clk);
      sent = cycle;
      send_rate(c, IDLE_RATE, IDLE_CODE, 1'b0, cycle);
      while (conn_rate_accept[c] < sent && cycle < sent + 2000) @(posedge clk);
      if (conn_rate_accept[c] < sent) fail($sformatf("rate idle: update of connection %0d not taken", c));
      wait_cycles(IDLE_SETTLE);
      rung = cycle;
      new_packet(c, IDLE_PACKET, cycle);
      wait_grant(c, 3000, granted);
      $display("rate idle: connection %0d granted %0d bytes %0d cycles after its doorbell, %0d after the grant that emptied its bucket",
               c, IDLE_PACKET, granted - rung, granted - when);
      wait_quiet(c, 400);
    end
    check_counters();
  endtask

  // a doorbell that reaches the pins in the cycles before its connection's grant

  localparam int BEFORE_CONN = 94;
  localparam int BEFORE_GROUP = 47;
  localparam int BEFORE_LEADS = 6;
  localparam int BEFORE_QUIET = 150;
  localparam int BEFORE_LENGTHS [3] = '{473, 817, 485};

  // Run the case through the reference model, with the third doorbell on the pins before the third
  // grant, and return the model's grants of the connection.
  function automatic int model_before_grant_grants(input int c, input int group);
    txsched_model_pkg::txsched_model model;
    txsched_model_pkg::grant_t grant;
    int     granted;
    longint head_due;
    model = new(banks);
    model.write_group_quantum(group, 255);
    model.rate_update_word(rate_word(c, group, RATE_MAX, 15, 1'b1));
    model.doorbell(doorbell_word(c, group, BEFORE_LENGTHS[0]));
    model.doorbell(doorbell_word(c, group, BEFORE_LENGTHS[1]));
    model.add_credit(conn_port(c), 2);
    granted = 0;
    head_due = -1;
    while (model.now < 4000 && (model.listed[c] || head_due >= 0)) begin
      if (head_due >= 0 && model.now >= head_due) begin
        if (granted < 3) model.head_update(head_word(c, group, BEFORE_LENGTHS[granted], 1'b0));
        else model.head_update(head_word(c, group, 0, 1'b1));
        head_due = -1;
        // the third doorbell comes with the credit of the third grant, before that grant
        if (granted == 2) begin
          model.add_credit(conn_port(c), 1);
          model.doorbell(doorbell_word(c, group, BEFORE_LENGTHS[2]));
        end
        if (granted == 3) model.add_credit(conn_port(c), 2);
      end
      grant = model.step();
      if (grant.valid && int'(grant.conn) == c) begin
        granted++;
        head_due = model.now + 3;
      end
    end
    if (model.listed[c]) granted = -1;
    return granted;
  endfunction

  // Ring for the first two packets of c while the port has no credit, so that the doorbells run
  // ahead of the grants and the balance is unknown, make the third packet visible with its doorbell
  // held, and let two credits grant the first two packets. The engine names the third packet.
  task automatic before_grant_setup(input int c);
    longint when;
    new_packet(c, BEFORE_LENGTHS[0], cycle);
    new_packet(c, BEFORE_LENGTHS[1], cycle + 40);
    while (doorbells_queued[c] > 0) @(posedge clk);
    wait_cycles(20);
    early_packet(c, BEFORE_LENGTHS[2], cycle + 100000);
    credit_free[conn_port(c)] += 2;
    wait_grant(c, 200, when);
    wait_grant(c, 200, when);
    while (outstanding[c]) @(posedge clk);
    wait_cycles(20);
  endtask

  // Give one credit in the given phase of the port's slots and return the cycles of the credit and
  // of the grant that follows. A doorbell of c still held rings lead cycles before the predicted
  // grant, or 40 cycles after the grant when lead is 0.
  task automatic before_grant_credit(input int c, input int phase, input int lead, input int latency,
                                     output longint credit_cycle, output longint when);
    while (slot_port(cycle + slot_phase) != conn_port(c)) @(posedge clk);
    wait_cycles(phase);
    credit_cycle = cycle + 1;
    for (int i = 0; i < doorbell_fifo.size(); i++) begin
      if (doorbell_fifo[i].conn == c && doorbell_fifo[i].early && lead > 0) begin
        doorbell_fifo[i].not_before = credit_cycle + latency - lead;
      end
    end
    credit_free[conn_port(c)] += 1;
    wait_grant(c, 200, when);
    for (int i = 0; i < doorbell_fifo.size(); i++) begin
      if (doorbell_fifo[i].conn == c && doorbell_fifo[i].early) doorbell_fifo[i].not_before = cycle + 40;
    end
    while (doorbell_fifo.size() > 0 || doorbell_busy) @(posedge clk);
  endtask

  // Use up the credits that the block still holds for port 0 with a second connection.
  task automatic before_grant_spend(input int helper);
    int left;
    left = credit_block[conn_port(helper)];
    for (int i = 0; i < left; i++) new_packet(helper, 64, cycle);
    wait_quiet(helper, 400);
    wait_cycles(20);
    if (credit_block[conn_port(helper)] != 0) fail("doorbell before grant: credits left in the block");
  endtask

  // Connection 94 alone on port 0, whose doorbells run ahead of its grants, so that its balance is
  // unknown. The engine names the third packet before its doorbell, and the doorbell is taken 1 to
  // 6 cycles before the cycle in which the third grant leaves, which a single credit sets off. The
  // doorbell was on the pins before that grant, so it must be discarded, and two more credits must
  // give no grant. A first round in each of the four slot phases of the credit measures the grant's
  // latency after the credit, with the doorbell after the grant. The engine keeps the buffers in
  // this step, so that each credit gives one grant, and a second connection of port 0 takes up the
  // credits left over before the next case.
  task automatic test_doorbell_before_grant();
    int     c;
    int     helper;
    int     group;
    int     model_grants;
    int     latency [4];
    longint when;
    longint credit_cycle;
    longint grants;
    int     cases;
    power_up_without_credit();
    c = BEFORE_CONN;
    helper = conn_number(conn_port(c), 1, 50);
    group = group_number(conn_port(c), BEFORE_GROUP);
    clear_queue(c);
    clear_queue(helper);
    add_conn(c, group, RATE_MAX, 15, 1, 1024);
    add_conn(helper, group_number(conn_port(c), BEFORE_GROUP - 1), RATE_MAX, 15, 64, 64);
    fork
      settle_rates();
      begin
        expect_write(REG_GROUP_QUANTUM + 24'(group), 255, "GROUP_QUANTUM");
        expect_write(REG_GROUP_QUANTUM + 24'(group_number(conn_port(c), BEFORE_GROUP - 1)), 255, "GROUP_QUANTUM");
      end
    join
    model_grants = model_before_grant_grants(c, group);
    $display("doorbell before grant: %0d grants of connection %0d on the reference model", model_grants, c);
    if (model_grants != 3) fail($sformatf("doorbell before grant: the reference model gives %0d grants, not 3",
                                          model_grants));
    head_delay_fixed[c] = 3;
    phantom_allowed = 1'b1;
    credit_return_delay = -1;
    for (int phase = 0; phase < 4; phase++) begin
      before_grant_setup(c);
      before_grant_credit(c, phase, 0, 0, credit_cycle, when);
      latency[phase] = int'(when - credit_cycle);
      credit_free[conn_port(c)] += 2;
      wait_quiet(c, 400);
      wait_cycles(BEFORE_QUIET);
      before_grant_spend(helper);
    end
    $display("doorbell before grant: grant latencies after a credit %0d %0d %0d %0d", latency[0], latency[1],
             latency[2], latency[3]);
    cases = 0;
    for (int lead = 1; lead <= BEFORE_LEADS; lead++) begin
      for (int phase = 0; phase < 4; phase++) begin
        phantom_allowed = 1'b1;
        before_grant_setup(c);
        phantom_allowed = 1'b0;
        before_grant_credit(c, phase, lead, latency[phase], credit_cycle, when);
        cases++;
        if (last_early_cycle >= when) begin
          fail($sformatf("doorbell before grant: doorbell at %0d, not before the grant at %0d", last_early_cycle, when));
        end
        grants = conn_grants[c];
        credit_free[conn_port(c)] += 2;
        wait_quiet(c, 400);
        wait_cycles(BEFORE_QUIET);
        $display("doorbell before grant: doorbell %0d cycles before the grant, %0d grants after it",
                 when - last_early_cycle, conn_grants[c] - grants);
        if (conn_grants[c] != grants) begin
          fail($sformatf("doorbell before grant: %0d grants of connection %0d after its doorbell came %0d cycles before its grant",
                         conn_grants[c] - grants, c, when - last_early_cycle));
        end
        phantom_allowed = 1'b1;
        before_grant_spend(helper);
      end
    end
    $display("doorbell before grant: %0d cases", cases);
    head_delay_fixed[c] = -1;
    credit_return_delay = 12;
    check_counters();
  endtask

  // sustained workload with short DRR turns and updates sent in the order they fall due

  localparam int TURNS_QUANTUM = 1;
  localparam int TURNS_WARM_UP = 2000;
  localparam int TURNS_WINDOW = 8000;

  // The traffic of sustained_updates, with every group quantum 64 bytes, so that the port's DRR
  // moves to the next group after each grant, and with each update sent when its own delay of 1 to 4
  // cycles has passed, so that an update may pass the update of an earlier grant. Consecutive grants
  // of a port then often fall in one bank, and two updates of one bank row can come in back to back.
  task automatic test_sustained_turns();
    int     c;
    longint start;
    longint grants;
    longint cycles;
    power_up_without_credit();
    phantom_allowed = 1'b1;
    head_by_due = 1'b1;
    head_delay_min = 1;
    head_delay_max = 4;
    refill_delay = SUSTAINED_LAG;
    credit_return_delay = 1;
    credit_return_max = 100;
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
        for (int index = 0; index < SUSTAINED_CONNS; index++) begin
          c = sustained_conn(p, g, index);
          clear_queue(c);
          add_conn(c, group_number(p, 40 + g), RATE_MAX, 15, 64, 64);
        end
      end
    end
    fork
      settle_rates();
      for (int p = 0; p < PORTS; p++) begin
        for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
          expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 40 + g)), TURNS_QUANTUM, "GROUP_QUANTUM");
        end
      end
    join
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
        for (int index = 0; index < SUSTAINED_CONNS; index++) backlog(sustained_conn(p, g, index), 3);
      end
    end
    fill_before_credit("sustained turns");
    $display("sustained turns: every queue filled at cycle %0d", cycle);
    for (int p = 0; p < PORTS; p++) set_credits(p, SUSTAINED_CREDITS);
    wait_cycles(TURNS_WARM_UP);

    // measure
    db_ready_low = 0;
    head_ready_low = 0;
    start = cycle;
    grants = total_grants;
    wait_cycles(TURNS_WINDOW);
    grants = total_grants - grants;
    cycles = cycle - start;
    $display("sustained turns: %0d grants in %0d cycles, head_ready low %0d cycles, db_ready low %0d cycles, %0d banks",
             grants, cycles, head_ready_low, db_ready_low, banks);
    $display("FIGURE sustained_turns_grants_per_cycle %s", ratio_text(grants, cycles));
    if (real'(grants) < SUSTAINED_GRANTS_MIN * real'(cycles)) begin
      fail($sformatf("sustained turns: %s grants per cycle, below %0.3f", ratio_text(grants, cycles),
                     SUSTAINED_GRANTS_MIN));
    end

    // stop and drain
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
        for (int index = 0; index < SUSTAINED_CONNS; index++) backlogged[sustained_conn(p, g, index)] = 1'b0;
      end
    end
    drain(20000);
    head_by_due = 1'b0;
    credit_return_max = -1;
    refill_delay = 1;
    check_counters();
  endtask

  // one bank busy with 24 connections per port, updates in due order and register traffic

  localparam int BUSY_BANK = 2;
  localparam int BUSY_CONNS = 24;
  localparam int BUSY_JOINERS = 12;
  localparam int BUSY_CREDITS = 300;
  localparam int BUSY_WARM_UP = 2000;
  localparam int BUSY_WINDOW = 12000;
  localparam int BUSY_RATE_PER_MILLE = 30;
  localparam real BUSY_GRANTS_MIN = 0.99;

  function automatic int busy_conn(input int port, input int index);
    return conn_number(port, BUSY_BANK, 8 + index);
  endfunction

  // Keep three packets of 64 to 256 bytes queued for 24 connections of each port, eight in each of
  // three groups, all in bank 2, with each doorbell rung one cycle after the grant that makes room.
  // The engine sends each update when its own delay of 1 to 4 cycles has passed and returns each of
  // 300 buffers per port 1 to 40 cycles after its grant. Rate updates of these connections come in
  // 3% of the cycles, a CONN_WORD read goes out in half of the ring cycles in which the ring is
  // idle, and every 900 cycles a further connection of bank 2 gets its init update and one packet.
  // Visits to deficit-short heads cannot grant, so the grants are also compared with the cycles
  // those visits leave. At 8 banks the head-length updates must keep pace.
  task automatic test_one_bank_busy();
    int     c;
    int     joined;
    longint start;
    longint grants;
    longint cycles;
    longint topups;
    bit     running;
    power_up_without_credit();
    phantom_allowed = 1'b1;
    head_by_due = 1'b1;
    head_delay_min = 1;
    head_delay_max = 4;
    refill_delay = 1;
    credit_return_delay = 1;
    credit_return_max = 40;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < BUSY_CONNS + BUSY_JOINERS / PORTS; index++) clear_queue(busy_conn(p, index));
      for (int index = 0; index < BUSY_CONNS; index++) begin
        c = busy_conn(p, index);
        list_deficit[c] = 0;
        add_conn(c, group_number(p, 50 + index % 3), RATE_MAX, 15, 64, 256);
      end
    end
    fork
      settle_rates();
      for (int p = 0; p < PORTS; p++) begin
        for (int g = 0; g < 3; g++) expect_write(REG_GROUP_QUANTUM + 24'(group_number(p, 50 + g)), 40, "GROUP_QUANTUM");
      end
    join
    deficit_watch = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < BUSY_CONNS; index++) backlog(busy_conn(p, index), 3);
    end
    fill_before_credit("one bank busy");
    $display("one bank busy: every queue filled at cycle %0d", cycle);
    for (int p = 0; p < PORTS; p++) set_credits(p, BUSY_CREDITS);

    running = 1'b1;
    joined = 0;
    fork
      begin
        wait_cycles(BUSY_WARM_UP);
        db_ready_low = 0;
        head_ready_low = 0;
        start = cycle;
        grants = total_grants;
        topups = deficit_topups;
        wait_cycles(BUSY_WINDOW);
        grants = total_grants - grants;
        cycles = cycle - start;
        topups = deficit_topups - topups;
        running = 1'b0;
      end

      // rate updates, and further connections rung once their init update is taken
      begin
        int     joiner;
        longint asked;
        joiner = -1;
        asked = 0;
        while (running) begin
          @(posedge clk);
          if ($urandom_range(999, 0) < BUSY_RATE_PER_MILLE) begin
            c = busy_conn($urandom_range(PORTS - 1, 0), $urandom_range(BUSY_CONNS - 1, 0));
            send_rate(c, RATE_MAX, 15, 1'b0, cycle);
          end
          if (joiner >= 0 && conn_rate_accept[joiner] >= asked) begin
            new_packet(joiner, 128, cycle);
            joiner = -1;
          end
          if (cycle % 900 == 0 && joined < BUSY_JOINERS && joiner < 0) begin
            joiner = busy_conn(joined % PORTS, BUSY_CONNS + joined / PORTS);
            list_deficit[joiner] = 0;
            add_conn(joiner, group_number(joined % PORTS, 50 + joined % 3), RATE_MAX, 15, 64, 256);
            asked = cycle;
            joined++;
          end
        end
      end

      // register reads
      while (running) begin
        logic [1:0] kind;
        logic [31:0] data;
        if ($urandom_range(1, 0) == 1) begin
          c = busy_conn($urandom_range(PORTS - 1, 0), $urandom_range(BUSY_CONNS - 1, 0));
          ring_read(REG_CONN_WORD + 24'(4 * c + $urandom_range(3, 0)), kind, data);
          if (kind != KIND_OK) fail($sformatf("one bank busy: CONN_WORD read of connection %0d answered kind %0d", c, kind));
        end else begin
          wait_ring_cycles(1);
        end
      end
    join
    $display("one bank busy: %0d grants in %0d cycles with all traffic in bank %0d, %0d deficit-short visits, head_ready low %0d cycles, db_ready low %0d cycles, %0d banks",
             grants, cycles, BUSY_BANK, topups, head_ready_low, db_ready_low, banks);
    $display("FIGURE one_bank_busy_grants_per_cycle %s", ratio_text(grants, cycles));
    if (banks == 8) begin
      if (real'(head_ready_low) > ONE_BANK_HEAD_LOW_MAX * real'(cycles)) begin
        fail($sformatf("one bank busy: head_ready low in %0d of %0d cycles at 8 banks, more than %0.0f%%",
                       head_ready_low, cycles, 100.0 * ONE_BANK_HEAD_LOW_MAX));
      end
    end else begin
      if (real'(grants) < BUSY_GRANTS_MIN * real'(cycles)) begin
        fail($sformatf("one bank busy: %s grants per cycle, below %0.2f", ratio_text(grants, cycles), BUSY_GRANTS_MIN));
      end
      if (real'(grants) < BUSY_GRANTS_MIN * real'(cycles - topups)) begin
        fail($sformatf("one bank busy: %0d grants in the %0d cycles left by deficit-short visits, below %0.2f", grants,
                       cycles - topups, BUSY_GRANTS_MIN));
      end
    end

    // stop and drain
    deficit_watch = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < BUSY_CONNS; index++) backlogged[busy_conn(p, index)] = 1'b0;
    end
    settle_rates();
    drain(20000);
    head_by_due = 1'b0;
    credit_return_max = -1;
    check_counters();
  endtask

  task automatic run_step(input string name);
    case (name)
      "owed_doorbells": test_owed_doorbells();
      "bist_held": test_bist_held();
      "head_stale": test_head_stale();
      "skew_rows": test_skew_rows();
      "rate_refresh": test_rate_refresh();
      "init_word": test_init_word();
      "sustained_updates": test_sustained_updates();
      "single_connection": test_single_connection();
      "one_bank": test_one_bank();
      "owed_many": test_owed_many();
      "owed_merge": test_owed_merge();
      "doorbell_before_grant": test_doorbell_before_grant();
      "rate_idle": test_rate_idle();
      "sustained_turns": test_sustained_turns();
      "one_bank_busy": test_one_bank_busy();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    seed = 1;
    banks = 4;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("banks=%d", banks));
    void'($urandom(seed));
    $display("test %s, seed %0d, %0d banks, clk period %0.4f ns", test_name, seed, banks, period_ns);
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "reset": test_reset();
      "reset_order": test_reset_order();
      "random": test_random();
      "rate": begin
        test_rate();
        test_pacing();
      end
      "pacing": test_pacing();
      "order": test_order();
      "lists": test_lists();
      "latency": test_latency();
      "drr": begin
        test_drr();
        test_quantum(1'b0);
      end
      "quantum": test_quantum(1'b1);
      "skew": test_skew();
      "ring": test_ring();
      "late_doorbell": test_late_doorbell();
      default: run_step(test_name);
    endcase

    // further steps in the same run, separated by commas
    if ($value$plusargs("also=%s", also_list)) begin
      also_start = 0;
      for (int i = 0; i <= also_list.len(); i++) begin
        if (i == also_list.len() || also_list[i] == ",") begin
          also_name = also_list.substr(also_start, i - 1);
          also_start = i + 1;
          if (also_name.len() > 0) begin
            $display("step %s from cycle %0d", also_name, cycle);
            run_step(also_name);
          end
        end
      end
    end
    finish();
  end

endmodule
