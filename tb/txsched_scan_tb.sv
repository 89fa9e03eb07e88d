// Scan shift bench for the stitched netlist

module txsched_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 24;
  localparam real PERIOD_NS = 5.0;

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
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  // Functional inputs stay low, so only the scan path moves.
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // chain list: index, length in flops, 1 where the chain inverts
  int length [CHAINS];
  bit inverts [CHAINS];
  bit listed [CHAINS];
  int longest;

  // pattern bits per chain, and the results
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown_early [CHAINS];
  int errors;

  // Both clocks run at the shift period from one source, as the tester drives them.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // read the chain list
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int inverted;
    int count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d", index, flops, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1) $fatal(1, "bad chain line %0d %0d %0d", index, flops, inverted);
      length[index] = flops;
      inverts[index] = inverted[0];
      listed[index] = 1'b1;
      if (flops > longest) longest = flops;
      count++;
    end
    $fclose(file);
    if (count == 0) $fatal(1, "%s lists no chain", path);
    $display("scan shift: %0d chains from %s, longest %0d flops", count, path, longest);
  endtask

  // Each chain gets a marker (1111 0000 1) and then a pseudo-random stream of its own seed,
  // so a chain that is too short, too long or crossed with another one shows a mismatch.
  task automatic make_patterns(int bits);
    bit [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int i = 0; i < 9; i++) pattern[chain].push_back(i < 4 || i == 8);
      while (pattern[chain].size() < bits) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain].push_back(state[0]);
      end
    end
  endtask

  initial begin
    int bits;
    int edges;
    logic expected;
    read_chains();

    // shift the whole chain out once after it is full, plus a margin
    bits = 2 * longest + 32;
    make_patterns(bits);
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;

    // Drive while the clocks are low and look at scan_out before the next rising edge. After e
    // rising edges, the last flop of a chain of L holds the bit driven in cycle e - L.
    edges = 0;
    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle < bits; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!listed[chain]) continue;
        if (edges >= length[chain]) begin
          expected = pattern[chain][edges - length[chain]] ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) $display("chain %0d: edge %0d: scan_out %b, expected %b", chain, edges,
                scan_out[chain], expected);
            mismatches[chain]++;
          end
        end else if (edges == length[chain] - 1 && scan_out[chain] !== 1'bx) begin
          // From an unknown start the output is still unknown one edge before the chain is full.
          unknown_early[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      edges++;
    end

    // report per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      if (mismatches[chain] != 0 || unknown_early[chain] != 0 || compared[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, output known before the chain was full: %0d, FAIL",
          chain, length[chain], mismatches[chain], compared[chain], unknown_early[chain]);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits after exactly %0d edges, %s, pass", chain, length[chain],
          compared[chain], length[chain], inverts[chain] ? "inverted" : "not inverted");
      end
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
