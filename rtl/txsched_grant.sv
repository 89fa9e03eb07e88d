// Credits, grants and head-length intake

module txsched_grant
  import txsched_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int ROWS = 16 / BANKS
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    clearing,
  input  logic                    bist_mode,

  input  logic [PORTS-1:0]        credit_valid,
  output logic                    credit_ready,
  input  logic [31:0]             credit_count,
  output logic                    credit_init,

  output logic                    grant_valid,
  output logic [47:0]             grant_data,

  input  logic                    head_valid,
  output logic                    head_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]             head_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [PORTS-1:0]        credit_avail,
  input  logic                    pick_valid,
  input  logic [1:0]              pick_port,
  input  logic [CONN_W-1:0]       pick_conn,
  input  logic [GROUP_W-1:0]      pick_group,
  input  logic [LEN_W-1:0]        pick_length,

  output logic [BANKS-1:0]        hdu_valid,
  input  logic [BANKS*ROWS-1:0]   hdu_ready,
  output logic [CONN_W-1:0]       hdu_conn,
  output logic [LEN_W-1:0]        hdu_length,
  output logic                    hdu_empty,
  input  logic [BANKS*ROWS-1:0]   hdu_stale,
  output logic [CONN_W-1:0]       head_conn,
  input  logic                    head_listed,

  output logic                    wake_hd_valid,
  output logic [GROUP_W-1:0]      wake_hd_group,

  input  logic                    reg_sel,
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [23:0]             reg_addr,
  output logic                    reg_done,
  output logic [31:0]             reg_rdata,
  output logic                    reg_error
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int HEAD_W = HD_EMPTY_BIT + 1;
  localparam int DEPTH = HEAD_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic running;

  logic [PORTS-1:0]           credit_in_valid;
  logic [31:0]                credit_in_count;
  logic                       credit_in_taken;
  logic [PORTS-1:0][CREDIT_W-1:0] credits;
  logic [PORTS-1:0][CREDIT_W-1:0] credits_next;

  logic                       head_in_valid;
  logic [HEAD_W-1:0]          head_in_data;
  logic                       head_in_taken;
  logic                       push;
  logic                       pop;
  logic [COUNT_W-1:0]         count;
  logic [COUNT_W-1:0]         count_next;
  logic [DEPTH-1:0][HEAD_W-1:0] entries;
  logic [DEPTH-1:0]             entry_unlisted;
  logic                         dropped;
  logic [DEPTH-1:0]             entry_ready;
  logic [$clog2(DEPTH)-1:0]     chosen;
  logic [HEAD_W-1:0]            chosen_data;
  logic                         chosen_unlisted;
  logic [BANK_W-1:0]            chosen_bank;

  logic [BANKS*ROWS-1:0]      stale;
  logic [4:0]                 stale_sum;
  logic [31:0]                stale_count;
  logic                       reg_request;
  logic                       reg_legal;

  assign running = core_rst_n & ~clearing & ~bist_mode;

  // Capture east inputs
  // These flops take the pins with nothing in between, so they have no
  // reset. The taken flag, a copy of the ready that was on the pins,
  // tells whether the captured word was a transfer.
  always_ff @(posedge clk) begin
    credit_in_valid <= credit_valid;
    credit_in_count <= credit_count;
    head_in_valid <= head_valid;
    head_in_data <= head_data[HEAD_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_ready <= 1'b0;
      credit_init <= 1'b1;
      credit_in_taken <= 1'b0;
      head_in_taken <= 1'b0;
    end else begin
      credit_ready <= running;
      credit_init <= ~running;
      credit_in_taken <= credit_ready;
      head_in_taken <= head_ready;
    end
  end

  // Count credits per port
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      credits_next[port] = credits[port];
      if (credit_in_valid[port] && credit_in_taken) begin
        credits_next[port] = credits_next[port] + CREDIT_W'(credit_in_count[8 * port +: 8]);
      end
      if (pick_valid && pick_port == 2'(port)) begin
        credits_next[port] = credits_next[port] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credits <= '0;
      credit_avail <= '0;
    end else begin
      credits <= credits_next;
      for (int port = 0; port < PORTS; port++) begin
        credit_avail[port] <= credits_next[port] != '0;
      end
    end
  end

  // Drive the grant register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_valid <= 1'b0;
      grant_data <= '0;
    end else begin
      grant_valid <= pick_valid;
      if (pick_valid) begin
        grant_data <= '0;
        grant_data[GR_CONN_LO +: CONN_W] <= pick_conn;
        grant_data[GR_GROUP_LO +: GROUP_W] <= pick_group;
        grant_data[GR_LENGTH_LO +: LEN_W] <= pick_length;
        grant_data[GR_PORT_LO +: 2] <= pick_port;
      end
    end
  end

  // Queue head-length updates
  // The ready on the pins is registered, so it falls while the queue can
  // still take the word now on the pins and the one after it.
  assign push = head_in_valid & head_in_taken;

  // Send the oldest update whose bank row has room, or drop it when its
  // connection is not listed. Updates of different connections may pass
  // each other, and a connection has one update at most in the queue,
  // because it is not granted again before its update arrives.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      logic [BANK_W-1:0] bank;
      logic [ROW_BITS-1:0] row;
      bank = entries[slot][HD_CONN_LO +: BANK_W];
      row = entries[slot][HD_CONN_LO + CONN_W - ROW_BITS +: ROW_BITS];
      entry_ready[slot] = (COUNT_W'(slot) < count) & (entry_unlisted[slot] | hdu_ready[bank * ROWS + int'(row)]);
    end
    chosen = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (entry_ready[slot]) chosen = $clog2(DEPTH)'(slot);
    end
  end

  assign chosen_data = entries[chosen];
  assign chosen_unlisted = entry_unlisted[chosen];
  assign chosen_bank = chosen_data[HD_CONN_LO +: BANK_W];
  assign pop = |entry_ready;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
      head_ready <= 1'b0;
    end else begin
      count <= count_next;
      head_ready <= running & ((count_next + COUNT_W'(head_ready)) < COUNT_W'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && COUNT_W'(slot) == count - COUNT_W'(pop)) begin
        entries[slot] <= head_in_data;
        entry_unlisted[slot] <= ~head_listed;
      end else if (pop && COUNT_W'(slot) >= COUNT_W'(chosen) && slot < DEPTH - 1) begin
        entries[slot] <= entries[slot + 1];
        entry_unlisted[slot] <= entry_unlisted[slot + 1];
      end
    end
  end

  // Judge an update by the listed bit of its connection as it enters the queue
  assign head_conn = head_in_data[HD_CONN_LO +: CONN_W];

  always_comb begin
    hdu_valid = '0;
    hdu_valid[chosen_bank] = pop & ~chosen_unlisted;
  end

  assign hdu_conn = chosen_data[HD_CONN_LO +: CONN_W];
  assign hdu_length = chosen_data[HD_LENGTH_LO +: LEN_W];
  assign hdu_empty = chosen_data[HD_EMPTY_BIT];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wake_hd_valid <= 1'b0;
    end else begin
      wake_hd_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wake_hd_group <= chosen_data[HD_GROUP_LO +: GROUP_W];
    end
  end

  // Count stale updates
  always_comb begin
    stale_sum = 5'(dropped);
    for (int row = 0; row < BANKS * ROWS; row++) begin
      stale_sum = stale_sum + 5'(stale[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stale <= '0;
      dropped <= 1'b0;
      stale_count <= '0;
    end else begin
      stale <= hdu_stale;
      dropped <= pop & chosen_unlisted;
      stale_count <= stale_count + 32'(stale_sum);
    end
  end

  // Answer register reads
  assign reg_request = reg_valid & reg_sel & ~reg_done;
  assign reg_legal = running & ~reg_write & (reg_addr == REG_HEAD_STALE);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      reg_error <= ~reg_legal;
      reg_rdata <= reg_legal ? stale_count : '0;
    end
  end

endmodule
