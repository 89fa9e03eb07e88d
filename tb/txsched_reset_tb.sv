// Reset test from a random start

module txsched_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import txsched_tb_pkg::*;

  // The clock is set in whole picoseconds, so clk runs at 834 ps.
  localparam real CLK_HALF_NS = 0.417;
  localparam real CLK_PERIOD_NS = 2.0 * CLK_HALF_NS;
  localparam real RING_HALF_NS = 2.0;
  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;

  localparam int CLEAR_MIN = 64;
  localparam int CLEAR_MAX = 70;
  localparam int READY_WAIT = 400;
  localparam int RING_WAIT = 400;
  localparam int RING_READY_CYCLES = 4;
  localparam int GRANT_WAIT = 300;
  localparam int CREDIT_GAP = 40;
  localparam int RATE_200G = 5461333;
  localparam int BURST_CODE = 3;
  localparam int GROUP_QUANTUM_VALUE = 255;
  localparam logic [31:0] LIST_QUANTUM_RESET = 32'd16383;
  localparam int FAIL_PRINTS = 30;
  localparam int FAIL_STOP = 200;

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
  logic [23:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  txsched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .cc_valid       (cc_valid),
    .cc_ready       (cc_ready),
    .cc_data        (cc_data),
    .credit_valid   (credit_valid),
    .credit_ready   (credit_ready),
    .credit_count   (credit_count),
    .credit_init    (credit_init),
    .grant_valid    (grant_valid),
    .grant_data     (grant_data),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_data      (head_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // run settings
  int  seed;
  int  core_length;
  int  ring_length;
  real core_length_ns;
  real ring_length_ns;
  int  errors;
  string pass_name;
  logic held_credit_init;

  // Print each kind of failure once, telling kinds apart by their text without digits, up to
  // FAIL_PRINTS of them, and count every occurrence.
  bit printed [string];

  function automatic void fail(input string message);
    string kind;
    errors++;
    kind = "";
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] < "0" || message[i] > "9") kind = {kind, message.substr(i, i)};
    end
    if (!printed.exists(kind) && printed.size() < FAIL_PRINTS) begin
      $display("FAIL  %s: %s", pass_name, message);
      printed[kind] = 1'b1;
    end
    if (errors == FAIL_STOP) begin
      $display("reset: stopped after %0d failures", errors);
      $display("RESET FAIL");
      $fatal(1, "reset: too many failures");
    end
  endfunction

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  // ------------------------------------------------------------------
  // core side

  typedef enum int {CORE_UNKNOWN, CORE_RESET, CORE_CLEAR, CORE_RUNNING} core_phase_t;

  typedef struct {
    int conn;
    int group;
    int length;
  } grant_t;

  core_phase_t core_phase;
  longint      core_cycle;
  int          release_edges;
  int          core_resets;
  longint      clear_end_cycle;
  int          clear_lengths [int];
  bit          clear_late;
  bit          offering;
  int          first_core_checks;
  grant_t      grants_due [$];
  int          grants_seen;
  int          credits_held [PORTS];
  int          init_gap;

  initial begin
    core_phase = CORE_UNKNOWN;
    core_cycle = 0;
    release_edges = 0;
    core_resets = 0;
    clear_end_cycle = 0;
    clear_late = 1'b0;
    offering = 1'b0;
    first_core_checks = 0;
    grants_seen = 0;
    credits_held = '{default: 0};
    db_valid = 1'b0;
    db_data = '0;
    cc_valid = 1'b0;
    cc_data = '0;
    credit_valid = '0;
    credit_count = '0;
    head_valid = 1'b0;
    head_data = '0;
  end

  // A reset acts at the first rising edge of clk after rst_n falls.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (core_phase != CORE_RESET) core_resets++;
      credits_held = '{default: 0};
      core_phase = CORE_RESET;
      release_edges = 0;
      clear_late = 1'b0;
    end else if (core_phase == CORE_RESET || core_phase == CORE_CLEAR) begin
      core_phase = CORE_CLEAR;
      release_edges++;
    end
  end

  // Offer words that the block would refuse or count as stale, so any taken while not ready shows.
  function automatic void offer_words();
    int conn;
    conn = $urandom_range(CONNS - 1, 0);
    db_valid = !db_ready;
    db_data = doorbell_word(conn, group_number(conn_port(conn), $urandom_range(63, 0)), 0);
    cc_valid = !cc_ready;
    cc_data = rate_word(conn, group_number(conn_port(conn), 0), RATE_200G, $urandom_range(2, 0), 1'b1);
    head_valid = !head_ready;
    head_data = head_word(conn, group_number(conn_port(conn), 0), $urandom_range(1500, 64), 1'b0);
    credit_valid = credit_ready ? 4'h0 : 4'hF;
    credit_count = $urandom | 32'h0101_0101;
  endfunction

  function automatic void withdraw_words();
    db_valid = 1'b0;
    cc_valid = 1'b0;
    head_valid = 1'b0;
    credit_valid = '0;
  endfunction

  // values in reset and during the flag clear, as the interface gives them
  function automatic void check_held();
    string when;
    when = (core_phase == CORE_RESET) ? "in core reset" : $sformatf("%0d cycles after rst_n rose", release_edges);
    if (db_ready !== 1'b0) fail($sformatf("db_ready is %b %s", db_ready, when));
    if (cc_ready !== 1'b0) fail($sformatf("cc_ready is %b %s", cc_ready, when));
    if (credit_ready !== 1'b0) fail($sformatf("credit_ready is %b %s", credit_ready, when));
    if (head_ready !== 1'b0) fail($sformatf("head_ready is %b %s", head_ready, when));
    if (credit_init !== held_credit_init) fail($sformatf("credit_init is %b %s", credit_init, when));
    if (grant_valid !== 1'b0) fail($sformatf("grant_valid is %b %s", grant_valid, when));
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail($sformatf("bist_done %b bist_fail %b %s", bist_done, bist_fail, when));
  endfunction

  function automatic void check_grant();
    grant_t expected;
    grants_seen++;
    if (core_phase != CORE_RUNNING) return;
    credits_held[grant_data[34:33]]--;
    if (grants_due.size() == 0) begin
      fail($sformatf("grant of connection %0d that was not due", grant_data[10:0]));
      return;
    end
    expected = grants_due.pop_front();
    if (grant_data[10:0] != 11'(expected.conn) || grant_data[18:11] != 8'(expected.group)
        || grant_data[32:19] != 14'(expected.length) || grant_data[34:33] != 2'(conn_port(expected.conn))
        || grant_data[47:35] != '0) begin
      fail($sformatf("grant word %h, expected connection %0d group %0d length %0d", grant_data, expected.conn,
                     expected.group, expected.length));
    end
  endfunction

  // Outputs are judged at the falling edge, where every output is settled.
  always @(negedge clk) begin
    core_cycle++;
    if (core_phase != CORE_UNKNOWN && scan_out !== '0) fail($sformatf("scan_out is %h", scan_out));
    if (grant_valid === 1'b1 && core_phase != CORE_UNKNOWN) check_grant();
    case (core_phase)
      CORE_RESET, CORE_CLEAR: begin
        if (core_phase == CORE_CLEAR && credit_init === 1'b0) begin
          if (credit_ready !== 1'b1) fail("credit_init fell without credit_ready rising");
          if (db_ready !== 1'b1 || cc_ready !== 1'b1 || head_ready !== 1'b1) begin
            fail($sformatf("after the flag clear db_ready %b cc_ready %b head_ready %b", db_ready, cc_ready, head_ready));
          end
          if (release_edges < CLEAR_MIN || release_edges > CLEAR_MAX) begin
            fail($sformatf("credit_init fell %0d cycles after rst_n rose", release_edges));
          end
          if (clear_lengths.exists(release_edges)) clear_lengths[release_edges]++;
          else clear_lengths[release_edges] = 1;
          core_phase = CORE_RUNNING;
          clear_end_cycle = core_cycle;
          withdraw_words();
        end else begin
          if (rst_n === 1'b1 && release_edges <= 1) first_core_checks++;
          check_held();
          if (core_phase == CORE_CLEAR && release_edges > CLEAR_MAX && !clear_late) begin
            fail("credit_init still high after the flag clear");
            clear_late = 1'b1;
          end
          if (offering) offer_words();
        end
      end
      CORE_RUNNING: begin
        if (credit_init !== 1'b0) fail("credit_init high while the core runs");
      end
      default: begin
      end
    endcase
  end

  task automatic wait_core_running();
    int waited;
    waited = 0;
    while (core_phase != CORE_RUNNING && waited < READY_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (core_phase != CORE_RUNNING) fail("the core never left reset");
  endtask

  // port transfers: valid at a falling edge, taken at the next rising edge with ready high
  task automatic send_doorbell(input logic [63:0] word);
    int waited;
    @(negedge clk);
    db_valid = 1'b1;
    db_data = word;
    for (waited = 0; db_ready !== 1'b1 && waited < READY_WAIT; waited++) @(negedge clk);
    if (db_ready !== 1'b1) fail("db_ready stayed low");
    @(negedge clk);
    db_valid = 1'b0;
  endtask

  task automatic send_rate(input logic [47:0] word);
    int waited;
    @(negedge clk);
    cc_valid = 1'b1;
    cc_data = word;
    for (waited = 0; cc_ready !== 1'b1 && waited < READY_WAIT; waited++) @(negedge clk);
    if (cc_ready !== 1'b1) fail("cc_ready stayed low");
    @(negedge clk);
    cc_valid = 1'b0;
  endtask

  task automatic send_head(input logic [47:0] word);
    int waited;
    @(negedge clk);
    head_valid = 1'b1;
    head_data = word;
    for (waited = 0; head_ready !== 1'b1 && waited < READY_WAIT; waited++) @(negedge clk);
    if (head_ready !== 1'b1) fail("head_ready stayed low");
    @(negedge clk);
    head_valid = 1'b0;
  endtask

  task automatic send_credit(input int port, input int count);
    int waited;
    @(negedge clk);
    credit_valid = 4'(1 << port);
    credit_count = 32'(count) << (8 * port);
    for (waited = 0; credit_ready !== 1'b1 && waited < READY_WAIT; waited++) @(negedge clk);
    if (credit_ready !== 1'b1) fail("credit_ready stayed low");
    @(negedge clk);
    credit_valid = '0;
    credit_count = '0;
    credits_held[port] += count;
  endtask

  task automatic wait_grants(output bit granted);
    int waited;
    for (waited = 0; grants_due.size() > 0 && waited < GRANT_WAIT; waited++) @(negedge clk);
    granted = grants_due.size() == 0;
    if (!granted) begin
      fail($sformatf("no grant of connection %0d within %0d cycles", grants_due[0].conn, GRANT_WAIT));
      grants_due.delete();
    end
  endtask

  // Two packets of a new connection with one credit each, so the second waits for its credit.
  // The engine sends no head-length update for a grant that never came.
  task automatic run_traffic(input int conn, input int group);
    int first;
    int second;
    int port;
    bit granted;
    first = $urandom_range(1500, 64);
    second = $urandom_range(1500, 64);
    port = conn_port(conn);
    send_rate(rate_word(conn, group, RATE_200G, BURST_CODE, 1'b1));

    // The interface asks only that the init update come first, so the doorbell follows it at once
    // unless +init_gap asks for a wait.
    repeat (init_gap) @(negedge clk);
    if (credits_held[port] < 1) send_credit(port, 1 - credits_held[port]);
    grants_due.push_back('{conn: conn, group: group, length: first});
    send_doorbell(doorbell_word(conn, group, first));
    send_doorbell(doorbell_word(conn, group, second));
    wait_grants(granted);
    if (!granted) return;

    // the second packet waits for a credit
    if (credits_held[port] > 0) grants_due.push_back('{conn: conn, group: group, length: second});
    send_head(head_word(conn, group, second, 1'b0));
    if (grants_due.size() == 0) begin
      repeat (CREDIT_GAP) @(negedge clk);
      grants_due.push_back('{conn: conn, group: group, length: second});
      send_credit(port, 1);
    end
    wait_grants(granted);
    if (!granted) return;
    send_head(head_word(conn, group, 0, 1'b1));
    repeat (8) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // ring side

  typedef enum int {RING_UNKNOWN, RING_RESET, RING_QUIET, RING_RUNNING} ring_phase_t;
  typedef enum int {REQUEST_IDLE, REQUEST_WAIT, REQUEST_DONE, REQUEST_DROPPED} request_state_t;

  typedef struct {
    longint due;
    logic [31:0] word;
  } forward_t;

  ring_phase_t    ring_phase;
  longint         ring_cycle;
  int             ring_edges;
  int             ring_resets;
  bit             probing;
  bit             probe_pending;
  int             probes_dropped;
  int             probes_forwarded;
  int             first_ring_checks;
  int             responses_cut;
  logic [31:0]    ring_tx [$];
  longint         tx_start;
  logic [31:0]    through [$];
  forward_t       forwards [$];
  request_state_t request_state;
  logic [23:0]    request_address;
  longint         request_cycle;
  longint         answer_cycle;
  logic [1:0]     answer_kind;
  logic [31:0]    answer_data;
  bit             response_open;
  logic [31:0]    response_header;

  initial begin
    ring_phase = RING_UNKNOWN;
    ring_cycle = 0;
    ring_edges = 0;
    ring_resets = 0;
    probing = 1'b0;
    probe_pending = 1'b0;
    probes_dropped = 0;
    probes_forwarded = 0;
    first_ring_checks = 0;
    responses_cut = 0;
    tx_start = 0;
    request_state = REQUEST_IDLE;
    request_address = '0;
    request_cycle = 0;
    answer_cycle = 0;
    answer_kind = '0;
    answer_data = '0;
    response_open = 1'b0;
    response_header = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // The node is idle from the first rising edge in reset and takes words from the third edge after release.
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      if (ring_phase != RING_RESET) begin
        ring_resets++;
        ring_tx.delete();
        through.delete();
        forwards.delete();
        if (request_state == REQUEST_WAIT) request_state = REQUEST_DROPPED;
        if (response_open) responses_cut++;
        response_open = 1'b0;
        probing = 1'b1;
        probe_pending = 1'b1;
      end
      ring_phase = RING_RESET;
      ring_edges = 0;
    end else if (ring_phase == RING_RESET || ring_phase == RING_QUIET) begin
      ring_edges++;
      ring_phase = (ring_edges >= 2) ? RING_RUNNING : RING_QUIET;
    end
  end

  function automatic void response_word(input logic [31:0] word);
    if (!response_open) begin
      response_open = 1'b1;
      response_header = word;
      if (word[31:28] != 4'd0 || word[27:26] < KIND_OK || word[25:24] != 2'b00) begin
        fail($sformatf("ring word %h is neither a forward nor a response header", word));
      end else if (request_state != REQUEST_WAIT || word[23:0] != request_address) begin
        fail($sformatf("ring response %h answers no open request", word));
      end
    end else begin
      response_open = 1'b0;
      if (response_header[27:26] == KIND_ERROR && word != '0) begin
        fail($sformatf("error response to %h carries data %h", response_header[23:0], word));
      end
      if (request_state == REQUEST_WAIT && response_header[23:0] == request_address) begin
        request_state = REQUEST_DONE;
        answer_kind = response_header[27:26];
        answer_data = word;
        answer_cycle = ring_cycle;
      end
    end
  endfunction

  function automatic logic [31:0] probe_word();
    return ring_header($urandom_range(15, 1), KIND_READ, 24'($urandom));
  endfunction

  function automatic void expect_forward(input logic [31:0] word);
    logic [31:0] forwarded;
    forwarded = word;
    if (word[27:26] < KIND_OK) forwarded[31:28] = word[31:28] - 4'd1;
    forwards.push_back('{due: ring_cycle + RING_FORWARD_CYCLES, word: forwarded});
  endfunction

  always @(negedge ring_clk) begin
    logic [31:0] word;
    ring_cycle++;

    // output side
    if (ring_rst_n === 1'b1 && (ring_phase == RING_RESET || ring_phase == RING_QUIET)) first_ring_checks++;
    if (ring_phase == RING_RESET) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
    end else if (ring_phase != RING_UNKNOWN) begin
      if (forwards.size() > 0 && forwards[0].due == ring_cycle) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== forwards[0].word) begin
          fail($sformatf("ring forward of %h missing, saw valid %b word %h", forwards[0].word, ring_out_valid,
                         ring_out_data));
        end
        void'(forwards.pop_front());
      end else if (ring_out_valid === 1'b1) begin
        response_word(ring_out_data);
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (response_open) begin
        fail("ring response header without its data word");
        response_open = 1'b0;
      end
    end

    // input side
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_rst_n === 1'b1 && ring_phase != RING_UNKNOWN) begin
      if (ring_phase != RING_RUNNING) begin
        // words in the two cycles after release must be dropped
        if (probing) begin
          ring_in_valid = 1'b1;
          ring_in_data = probe_word();
          probes_dropped++;
        end
      end else if (probe_pending) begin
        word = probe_word();
        ring_in_valid = 1'b1;
        ring_in_data = word;
        expect_forward(word);
        probes_forwarded++;
        probe_pending = 1'b0;
        probing = 1'b0;
      end else if (ring_tx.size() > 0 && ring_cycle >= tx_start) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx.pop_front();
      end else if (through.size() > 0) begin
        word = through.pop_front();
        ring_in_valid = 1'b1;
        ring_in_data = word;
        expect_forward(word);
      end
    end
  end

  task automatic wait_ring_running();
    int waited;
    waited = 0;
    while ((ring_phase != RING_RUNNING || probe_pending) && waited < RING_WAIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_phase != RING_RUNNING) fail("the ring node never left reset");
  endtask

  // Queue a request whose header goes out at the falling edge of ring cycle `start`.
  function automatic void queue_request(input bit write, input logic [23:0] address, input logic [31:0] data,
                                        input longint start);
    request_state = REQUEST_WAIT;
    request_address = address;
    request_cycle = start;
    tx_start = start;
    ring_tx.push_back(ring_header(0, write ? KIND_WRITE : KIND_READ, address));
    if (write) ring_tx.push_back(data);
  endfunction

  task automatic wait_answer();
    int waited;
    for (waited = 0; request_state == REQUEST_WAIT && waited < RING_WAIT; waited++) @(posedge ring_clk);
    if (request_state == REQUEST_WAIT) begin
      fail($sformatf("no ring response to address %h", request_address));
      request_state = REQUEST_IDLE;
    end
  endtask

  // one register access, after any earlier one has ended
  task automatic ring_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                             output request_state_t outcome);
    wait_ring_running();
    @(posedge ring_clk);
    queue_request(write, address, data, ring_cycle + 1);
    wait_answer();
    outcome = request_state;
    request_state = REQUEST_IDLE;
  endtask

  task automatic expect_read(input logic [23:0] address, input logic [31:0] value, input string name);
    request_state_t outcome;
    ring_access(1'b0, address, '0, outcome);
    if (outcome == REQUEST_DONE) begin
      if (answer_kind != KIND_OK) fail($sformatf("read of %s answered with an error", name));
      else if (answer_data !== value) fail($sformatf("%s reads %h, expected %h", name, answer_data, value));
    end else if (outcome == REQUEST_DROPPED) begin
      fail($sformatf("read of %s lost", name));
    end
  endtask

  task automatic expect_write(input logic [23:0] address, input logic [31:0] value, input string name);
    request_state_t outcome;
    ring_access(1'b1, address, value, outcome);
    if (outcome == REQUEST_DONE && answer_kind != KIND_OK) fail($sformatf("write of %s answered with an error", name));
    else if (outcome == REQUEST_DROPPED) fail($sformatf("write of %s lost", name));
  endtask

  // A core register access in core reset or flag clear must get an error, or none if a ring reset takes it.
  task automatic expect_refused(input string when);
    request_state_t outcome;
    ring_access(1'b0, REG_ID, '0, outcome);
    if (outcome == REQUEST_DONE && answer_kind != KIND_ERROR) begin
      fail($sformatf("ID read %s answered %h", when, answer_data));
    end
  endtask

  // ------------------------------------------------------------------
  // passes

  int  pass_count;
  int  pass_core_resets;
  int  pass_ring_resets;
  int  next_conn;
  int  last_group;
  logic [31:0] list_quantum;
  logic [31:0] list_quantum_other;
  int  crossing_clk;
  int  crossing_ring;
  int  outcome_ok;
  int  outcome_error;
  int  outcome_dropped;
  int  write_landed;
  int  write_lost;
  int  pulses_active;

  // Move a reset edge that would meet an edge of its own clock 50 ps later, to keep the bench free of races.
  function automatic real clear_of_edges(input real delay_ns, input real first_edge_ns, input real half_ns);
    real at_ns;
    real phase_ns;
    at_ns = $realtime + ((delay_ns > 0.0) ? delay_ns : 0.0);
    phase_ns = at_ns - first_edge_ns - half_ns * $floor((at_ns - first_edge_ns) / half_ns);
    if (phase_ns < 0.02 || phase_ns > half_ns - 0.02) at_ns += 0.05;
    return at_ns - $realtime;
  endfunction

  // Assert a reset after `delay_ns` and hold it for `length_ns`.
  task automatic pulse_core(input real delay_ns, input real length_ns);
    if (length_ns <= 0.0) return;
    pulses_active++;
    fork
      begin
        automatic real wait_ns = clear_of_edges(delay_ns, 0.0, CLK_HALF_NS);
        real low_ns;
        #(wait_ns);
        rst_n = 1'b0;
        low_ns = clear_of_edges(length_ns, 0.0, CLK_HALF_NS);
        #(low_ns);
        rst_n = 1'b1;
        pulses_active--;
      end
    join_none
  endtask

  task automatic pulse_ring(input real delay_ns, input real length_ns);
    if (length_ns <= 0.0) return;
    pulses_active++;
    fork
      begin
        automatic real wait_ns = clear_of_edges(delay_ns, 1.3, RING_HALF_NS);
        real low_ns;
        #(wait_ns);
        ring_rst_n = 1'b0;
        low_ns = clear_of_edges(length_ns, 1.3, RING_HALF_NS);
        #(low_ns);
        ring_rst_n = 1'b1;
        pulses_active--;
      end
    join_none
  endtask

  function automatic real jitter(input real most_ns);
    return most_ns * $urandom_range(999, 1) / 1000.0;
  endfunction

  function automatic void begin_pass(input string name);
    pass_name = name;
    pass_count++;
    pass_core_resets = core_resets;
    pass_ring_resets = ring_resets;
  endfunction

  // Watch the ring and the core through the resets of a pass, with accesses that must be refused.
  task automatic ride_resets();
    int waited;
    for (waited = 0; core_resets == pass_core_resets && ring_resets == pass_ring_resets && waited < RING_WAIT;
         waited++) begin
      @(negedge clk);
    end

    // ring forwards and refuses core registers while only the core is in reset
    if (core_phase == CORE_RESET && ring_phase == RING_RUNNING && rst_n === 1'b0) begin
      through.push_back(probe_word());
      expect_refused("in core reset");
    end
    while (pulses_active > 0) @(negedge clk);
    if (core_phase == CORE_CLEAR && release_edges < 20 && ring_phase == RING_RUNNING) expect_refused("in the flag clear");
  endtask

  // Every port and the ring must work again, with the procedure the interface gives after a core reset.
  task automatic recover();
    int conn;
    int group;
    bit core_was_reset;
    bit ring_was_reset;
    core_was_reset = core_resets != pass_core_resets;
    ring_was_reset = ring_resets != pass_ring_resets;

    // A ring reset leaves the idle core ports as they were.
    @(negedge clk);
    if (!core_was_reset) begin
      if (db_ready !== 1'b1 || cc_ready !== 1'b1 || credit_ready !== 1'b1 || head_ready !== 1'b1 || credit_init !== 1'b0) begin
        fail($sformatf("ports after a ring reset: ready %b%b%b%b credit_init %b", db_ready, cc_ready, credit_ready,
                       head_ready, credit_init));
      end
    end
    wait_core_running();
    wait_ring_running();
    offering = 1'b0;

    // The node learns of the end of the flag clear within 4 ring cycles.
    if (core_was_reset) begin
      repeat (RING_READY_CYCLES) @(posedge ring_clk);
      list_quantum = LIST_QUANTUM_RESET;
      list_quantum_other = LIST_QUANTUM_RESET;
    end

    // registers over the ring
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    if (list_quantum_other != list_quantum) begin
      read_either(REG_LIST_QUANTUM, list_quantum, list_quantum_other);
    end else begin
      expect_read(REG_LIST_QUANTUM, list_quantum, "LIST_QUANTUM");
    end
    expect_read(REG_DB_REFUSED, 32'h0, "DB_REFUSED");
    expect_read(REG_CC_REFUSED, 32'h0, "CC_REFUSED");
    expect_read(REG_HEAD_STALE, 32'h0, "HEAD_STALE");
    if (last_group >= 0) begin
      expect_read(REG_GROUP_QUANTUM + 24'(last_group), core_was_reset ? 32'h0 : 32'(GROUP_QUANTUM_VALUE),
                  "GROUP_QUANTUM of the last group");
    end

    // a doorbell and its grants
    conn = next_conn;
    next_conn = (next_conn + 37) % CONNS;
    group = group_number(conn_port(conn), $urandom_range(63, 0));
    expect_write(REG_GROUP_QUANTUM + 24'(group), 32'(GROUP_QUANTUM_VALUE), "GROUP_QUANTUM");
    last_group = group;
    run_traffic(conn, group);
    $display("  pass %0d %s: core reset %0d, ring reset %0d, %0d failures so far", pass_count, pass_name,
             core_was_reset, ring_was_reset, errors);
  endtask

  task automatic read_either(input logic [23:0] address, input logic [31:0] first, input logic [31:0] second);
    request_state_t outcome;
    ring_access(1'b0, address, '0, outcome);
    if (outcome != REQUEST_DONE || answer_kind != KIND_OK) begin
      fail("LIST_QUANTUM read failed");
    end else if (answer_data === second) begin
      write_landed++;
      list_quantum = second;
    end else if (answer_data === first) begin
      write_lost++;
    end else begin
      fail($sformatf("LIST_QUANTUM reads %h, expected %h or %h", answer_data, first, second));
    end
    list_quantum_other = list_quantum;
  endtask

  // From the random start both resets are low, and the seed chooses which is released first.
  // Neither may start later, because the core then runs from its random state.
  task automatic power_up();
    string names [4] = '{"ring released first", "released together", "ring released in the flag clear",
                         "ring released after the flag clear"};
    real ring_ns [4];
    int pattern;
    pattern = (seed - 1) % 4;
    ring_ns = '{ring_length_ns, core_length_ns, core_length_ns + 8.0 + jitter(20.0), core_length_ns + 90.0 + jitter(20.0)};
    begin_pass($sformatf("power-up, %s", names[pattern]));
    offering = 1'b1;
    $display("reset: power-up from a random start, %s", names[pattern]);
    pulse_core(0.0, core_length_ns);
    pulse_ring(0.0, ring_ns[pattern]);
    while (pulses_active > 0) @(negedge clk);
    recover();
  endtask

  // Resets alone and together, in the ways they can overlap.
  task automatic overlap_passes();
    for (int pattern = 0; pattern < 9; pattern++) begin
      repeat ($urandom_range(7, 1)) @(negedge ring_clk);
      #(jitter(RING_PERIOD_NS));
      offering = 1'b1;
      case (pattern)
        0: begin
          begin_pass("core reset alone");
          pulse_core(0.0, core_length_ns);
        end
        1: begin
          begin_pass("ring reset alone");
          pulse_ring(0.0, ring_length_ns);
        end
        2: begin
          begin_pass("asserted together");
          pulse_core(0.0, core_length_ns);
          pulse_ring(jitter(0.2), ring_length_ns);
        end
        3: begin
          begin_pass("released together");
          pulse_core(0.0, core_length_ns);
          pulse_ring(core_length_ns - ring_length_ns, ring_length_ns);
        end
        4: begin
          begin_pass("ring inside the core reset");
          pulse_core(0.0, core_length_ns);
          pulse_ring(8.0 + jitter(core_length_ns - ring_length_ns - 16.0), ring_length_ns);
        end
        5: begin
          begin_pass("ring across the core release");
          pulse_core(0.0, core_length_ns);
          pulse_ring(core_length_ns - ring_length_ns / 2.0 + jitter(2.0), ring_length_ns);
        end
        6: begin
          begin_pass("core across the ring release");
          pulse_ring(0.0, ring_length_ns);
          pulse_core(ring_length_ns / 2.0 + jitter(2.0), core_length_ns);
        end
        7: begin
          begin_pass("ring during the flag clear");
          pulse_core(0.0, core_length_ns);
          pulse_ring(core_length_ns + 20.0 + jitter(10.0), ring_length_ns);
        end
        default: begin
          begin_pass("core right after the ring release");
          pulse_ring(0.0, ring_length_ns);
          pulse_core(ring_length_ns + jitter(RING_PERIOD_NS), core_length_ns);
        end
      endcase
      if (pattern == 1) begin
        // the core keeps granting through a ring reset
        fork
          run_traffic((next_conn & 511) | ((last_group >> 6) << 9), last_group);
          while (ring_rst_n !== 1'b1 || ring_phase != RING_RUNNING) @(negedge clk);
        join
        next_conn = (next_conn + 37) % CONNS;
      end
      ride_resets();
      recover();
    end
    $display("reset: %0d passes of resets alone and together, %0d failures", pass_count, errors);
  endtask

  // Time a request with no reset, to find how long the two crossings take at the pins.
  task automatic measure_crossing();
    longint start_clk;
    for (int trial = 0; trial < 4; trial++) begin
      @(posedge ring_clk);
      queue_request(trial[0], REG_LIST_QUANTUM, list_quantum, ring_cycle + 1);
      @(negedge ring_clk);
      start_clk = core_cycle;
      wait_answer();
      if (request_state != REQUEST_DONE || answer_kind != KIND_OK) fail("timing request failed");
      if (int'(answer_cycle - request_cycle) > crossing_ring) crossing_ring = int'(answer_cycle - request_cycle);
      if (int'(core_cycle - start_clk) > crossing_clk) crossing_clk = int'(core_cycle - start_clk);
      request_state = REQUEST_IDLE;
    end
    $display("reset: a register access takes %0d ring cycles (%0d clk cycles) from header to answer",
             crossing_ring, crossing_clk);
  endtask

  function automatic string access_name(input bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  // Assert one reset in cycle `step` of a timed request, counted from the cycle its header is on ring_in.
  task automatic sweep_pass(input bit core, input bit write, input int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    real header_ns;
    real offset_ns;
    begin_pass($sformatf("%s reset in cycle %0d of a %s", core ? "core" : "ring", step, access_name(write)));
    old_value = 32'(2048 + pass_count);
    new_value = 32'(4096 + pass_count);
    expect_write(REG_LIST_QUANTUM, old_value, "LIST_QUANTUM");
    list_quantum = old_value;
    list_quantum_other = old_value;

    // header two ring cycles on, reset placed by clk or ring_clk cycles from there
    @(posedge ring_clk);
    queue_request(write, REG_LIST_QUANTUM, new_value, ring_cycle + 2);
    header_ns = RING_HALF_NS + RING_PERIOD_NS;
    offering = 1'b1;
    if (core) begin
      offset_ns = CLK_PERIOD_NS * (0.05 + 0.9 * $urandom_range(1000, 0) / 1000.0);
      pulse_core(header_ns + step * CLK_PERIOD_NS + offset_ns, core_length_ns);
    end else begin
      offset_ns = RING_PERIOD_NS * (0.05 + 0.9 * $urandom_range(1000, 0) / 1000.0);
      pulse_ring(header_ns + step * RING_PERIOD_NS + offset_ns, ring_length_ns);
    end
    wait_answer();

    // the answer the timed request may get
    case (request_state)
      REQUEST_DONE: begin
        if (answer_kind == KIND_OK) begin
          outcome_ok++;
          if (!write && answer_data !== old_value) fail($sformatf("LIST_QUANTUM read answered %h, expected %h", answer_data, old_value));
          if (core && step <= 0) fail("answered OK though the core reset came before the request");
        end else begin
          outcome_error++;
          if (!core) fail("answered with an error across a ring reset");
        end
      end
      REQUEST_DROPPED: begin
        outcome_dropped++;
        if (core) fail("request lost across a core reset");
      end
      default: begin
      end
    endcase
    request_state = REQUEST_IDLE;
    if (!core && write) list_quantum_other = new_value;
    while (pulses_active > 0) @(negedge clk);
    recover();
  endtask

  task automatic sweeps();
    int cut_before;
    for (int write = 0; write < 2; write++) begin
      outcome_ok = 0;
      outcome_error = 0;
      outcome_dropped = 0;
      for (int step = -3; step <= crossing_clk + 2; step++) sweep_pass(1'b1, write[0], step);
      $display("reset: core reset swept over clk cycles -3 to %0d of a %s: %0d answered OK, %0d with an error, %0d failures",
               crossing_clk + 2, access_name(write[0]), outcome_ok, outcome_error, errors);
    end
    for (int write = 0; write < 2; write++) begin
      outcome_ok = 0;
      outcome_error = 0;
      outcome_dropped = 0;
      write_landed = 0;
      write_lost = 0;
      cut_before = responses_cut;
      for (int step = -1; step <= crossing_ring + 1; step++) sweep_pass(1'b0, write[0], step);
      $display("reset: ring reset swept over ring cycles -1 to %0d of a %s: %0d answered, %0d dropped (%0d cut), %s%0d failures",
               crossing_ring + 1, access_name(write[0]), outcome_ok, outcome_dropped, responses_cut - cut_before,
               write ? $sformatf("write landed %0d, lost %0d, ", write_landed, write_lost) : "", errors);
    end
  endtask

  // time-out
  initial begin
    #(400000.0);
    $display("FAIL  time-out in %s", pass_name);
    $display("RESET FAIL");
    $fatal(1, "reset: time-out");
  end

  initial begin
    seed = 1;
    core_length = RESET_CYCLES;
    ring_length = RING_RESET_CYCLES;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_reset_cycles=%d", core_length));
    void'($value$plusargs("ring_reset_cycles=%d", ring_length));
    init_gap = 0;
    void'($value$plusargs("init_gap=%d", init_gap));
    held_credit_init = 1'b1;
    void'($value$plusargs("held_credit_init=%b", held_credit_init));
    void'($urandom(seed));
    core_length_ns = core_length * CLK_PERIOD_NS;
    ring_length_ns = ring_length * RING_PERIOD_NS;
    errors = 0;
    pass_name = "start";
    pass_count = 0;
    next_conn = (seed * 331) % CONNS;
    last_group = -1;
    list_quantum = LIST_QUANTUM_RESET;
    list_quantum_other = LIST_QUANTUM_RESET;
    crossing_clk = 0;
    crossing_ring = 0;
    write_landed = 0;
    write_lost = 0;
    pulses_active = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset: seed %0d, rst_n low %0.3f ns (%0d clk cycles), ring_rst_n low %0.3f ns (%0d ring_clk cycles)",
             seed, core_length_ns, core_length, ring_length_ns, ring_length);
    $display("reset: first doorbell %0d cycles after the init update, credit_init expected at %b while the core is held",
             init_gap, held_credit_init);

    power_up();
    overlap_passes();
    measure_crossing();
    sweeps();

    $display("reset: %0d passes, %0d core and %0d ring resets, %0d grants", pass_count, core_resets, ring_resets,
             grants_seen);
    $display("reset: %0d first clk cycles and %0d first ring cycles after a release checked, %0d words dropped after a ring release, %0d forwarded",
             first_core_checks, first_ring_checks, probes_dropped, probes_forwarded);
    foreach (clear_lengths[length]) $display("reset: credit_init fell %0d cycles after rst_n rose %0d times", length, clear_lengths[length]);
    if (errors != 0) begin
      $display("RESET FAIL");
      $error("reset: %0d failures", errors);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
