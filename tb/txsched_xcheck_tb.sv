// Reset check from an unknown start

module txsched_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.8333;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_WATCH_CYCLES = 200;
  localparam int RING_WATCH_CYCLES = 40;
  localparam int READY_CYCLES = 70;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        db_ready;
  logic        cc_ready;
  logic        credit_ready;
  logic        credit_init;
  logic        grant_valid;
  logic [47:0] grant_data;
  logic        head_ready;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [23:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  // The environment is idle and every input is driven, so an unknown output comes from the block.
  txsched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .db_valid       (1'b0),
    .db_ready       (db_ready),
    .db_data        (64'd0),
    .cc_valid       (1'b0),
    .cc_ready       (cc_ready),
    .cc_data        (48'd0),
    .credit_valid   (4'd0),
    .credit_ready   (credit_ready),
    .credit_count   (32'd0),
    .credit_init    (credit_init),
    .grant_valid    (grant_valid),
    .grant_data     (grant_data),
    .head_valid     (1'b0),
    .head_ready     (head_ready),
    .head_data      (48'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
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

  int errors;
  int core_cycles;
  int ring_cycles;
  bit core_released;
  bit ring_released;

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // report an unknown or wrong control output once per output
  string reported [string];

  function automatic void judge(string name, logic value, logic expected, bit known_only, string when);
    if ($isunknown(value) || (!known_only && value !== expected)) begin
      if (!reported.exists(name)) begin
        $display("FAIL  %s is %b %s%s", name, value, when, known_only ? "" : $sformatf(", expected %b", expected));
        reported[name] = when;
      end
      errors++;
    end
  endfunction

  // Core control outputs must be known at every falling edge of clk once rst_n is released.
  always @(negedge clk) begin
    if (core_released && core_cycles < CORE_WATCH_CYCLES) begin
      judge("db_ready", db_ready, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      judge("cc_ready", cc_ready, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      judge("credit_ready", credit_ready, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      judge("credit_init", credit_init, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      judge("head_ready", head_ready, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      judge("grant_valid", grant_valid, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      judge("bist_done", bist_done, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      judge("bist_fail", bist_fail, 1'b0, 1'b1, $sformatf("%0d cycles after rst_n rose", core_cycles));
      core_cycles++;
    end
  end

  // The ring node's valid must be known at every falling edge of ring_clk once ring_rst_n is released.
  always @(negedge ring_clk) begin
    if (ring_released && ring_cycles < RING_WATCH_CYCLES) begin
      judge("ring_out_valid", ring_out_valid, 1'b0, 1'b1, $sformatf("%0d ring cycles after ring_rst_n rose", ring_cycles));
      ring_cycles++;
    end
  end

  initial begin
    #(20000.0);
    $fatal(1, "xcheck: time-out");
  end

  // values while both resets are held, as the interface gives them
  task automatic check_in_reset();
    string when = "at the end of reset";
    judge("db_ready", db_ready, 1'b0, 1'b0, when);
    judge("cc_ready", cc_ready, 1'b0, 1'b0, when);
    judge("credit_ready", credit_ready, 1'b0, 1'b0, when);
    judge("credit_init", credit_init, 1'b1, 1'b0, when);
    judge("head_ready", head_ready, 1'b0, 1'b0, when);
    judge("grant_valid", grant_valid, 1'b0, 1'b0, when);
    judge("ring_out_valid", ring_out_valid, 1'b0, 1'b0, when);
  endtask

  initial begin
    int core_length;
    int ring_length;
    bit ring_last;
    real core_ns;
    real ring_ns;
    int unknown_grant;
    int unknown_ring;

    // Lengths default to the interface's minimum. A shorter reset is taken only to show the
    // check failing, and 0 leaves that reset high.
    core_length = CORE_RESET_CYCLES;
    ring_length = RING_RESET_CYCLES;
    void'($value$plusargs("core_reset_cycles=%d", core_length));
    void'($value$plusargs("ring_reset_cycles=%d", ring_length));
    ring_last = $test$plusargs("ring_last");
    core_ns = core_length * CLK_PERIOD_NS;
    ring_ns = ring_length * RING_PERIOD_NS;
    $display("xcheck: rst_n low %0.1f ns (%0d clk cycles), ring_rst_n low %0.1f ns (%0d ring_clk cycles), %s released last",
      core_ns, core_length, ring_ns, ring_length, ring_last ? "ring_rst_n" : "rst_n");

    // The block powers up in reset with its state unknown. Clocking it with rst_n high from an
    // unknown start would release the reset synchronizer on its own after two edges.
    rst_n = !(core_length > 0);
    ring_rst_n = !(ring_length > 0);
    fork
      begin
        #(core_ns);
        check_in_reset();
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(ring_last ? core_ns + 2 * RING_PERIOD_NS : ring_ns);
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join

    // watch the outputs after release, then check that the core came up
    wait (core_cycles == CORE_WATCH_CYCLES && ring_cycles == RING_WATCH_CYCLES);
    @(negedge clk);
    judge("db_ready", db_ready, 1'b1, 1'b0, $sformatf("%0d cycles after release", CORE_WATCH_CYCLES));
    judge("cc_ready", cc_ready, 1'b1, 1'b0, $sformatf("%0d cycles after release", CORE_WATCH_CYCLES));
    judge("credit_ready", credit_ready, 1'b1, 1'b0, $sformatf("%0d cycles after release", CORE_WATCH_CYCLES));
    judge("credit_init", credit_init, 1'b0, 1'b0, $sformatf("%0d cycles after release", CORE_WATCH_CYCLES));
    judge("head_ready", head_ready, 1'b1, 1'b0, $sformatf("%0d cycles after release", CORE_WATCH_CYCLES));

    // data outputs are qualified by their valid flags and only reported
    unknown_grant = 0;
    unknown_ring = 0;
    for (int i = 0; i < 48; i++) unknown_grant += $isunknown(grant_data[i]);
    for (int i = 0; i < 32; i++) unknown_ring += $isunknown(ring_out_data[i]);
    $display("xcheck: unknown data bits after release: grant_data %0d, ring_out_data %0d", unknown_grant, unknown_ring);
    $display("xcheck: %0d core and %0d ring cycles watched, %0d unknown or wrong samples", core_cycles, ring_cycles, errors);
    if (errors != 0) begin
      $display("XCHECK FAIL");
      $error("%0d control outputs unknown or wrong", reported.size());
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
