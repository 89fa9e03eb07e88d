// Doorbell intake and listed bits

module txsched_enq
  import txsched_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int ROWS = 16 / BANKS
) (
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         clearing,
  input  logic                         bist_mode,
  input  logic                         scan_en,

  input  logic                         db_valid,
  output logic                         db_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                  db_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                         app_valid,
  input  logic                         app_ready,
  output logic [CONN_W-1:0]            app_conn,
  output logic [GROUP_W-1:0]           app_group,
  output logic [LEN_W-1:0]             app_length,

  output logic [BANKS-1:0]             dbu_valid,
  input  logic [BANKS*ROWS-1:0]        dbu_ready,
  output logic [CONN_W-1:0]            dbu_conn,
  output logic [LEN_W-1:0]             dbu_length,
  output logic                         dbu_overtaken,

  input  logic                         pick_valid,
  input  logic [CONN_W-1:0]            pick_conn,

  input  logic [BANKS-1:0]             rm_valid,
  input  logic [BANKS-1:0][CONN_W-1:0] rm_conn,

  output logic                         wake_db_valid,
  output logic [GROUP_W-1:0]           wake_db_group,

  input  logic                         init_hold,

  input  logic [CONN_W-1:0]            head_conn,
  output logic                         head_listed,

  input  logic                         reg_sel,
  input  logic                         reg_valid,
  input  logic                         reg_write,
  input  logic [23:0]                  reg_addr,
  output logic                         reg_done,
  output logic [31:0]                  reg_rdata,
  output logic                         reg_error
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int ROW_W = CONN_W - BANK_W;
  localparam int CONNS = 1 << CONN_W;
  localparam int SLICE_W = 6;
  localparam int SLICE_BITS = 1 << SLICE_W;
  localparam int SLICES = CONNS / SLICE_BITS;

  localparam int SKID = 3;

  logic running;
  logic running_next;

  logic               pin_valid;
  logic [CONN_W-1:0]  pin_conn;
  logic [GROUP_W-1:0] pin_group;
  logic [LEN_W-1:0]   pin_length;
  logic               pin_overtaken;
  logic               pick_last_valid;
  logic [CONN_W-1:0]  pick_last_conn;
  logic [SKID-1:0]    skid_marked;
  logic               intake_marked;
  logic               sorted_marked;

  logic [SKID-1:0]    skid_valid;
  logic [CONN_W-1:0]  skid_conn [SKID];
  logic [GROUP_W-1:0] skid_group [SKID];
  logic [LEN_W-1:0]   skid_length [SKID];
  logic [SKID-1:0]    skid_overtaken;
  logic               skid_pop;
  logic               skid_push;
  logic [SKID-1:0]    skid_valid_next;
  logic               intake_valid_next;
  logic [2:0]         held_next;
  logic [CONN_W-1:0]  load_conn;

  logic               intake_valid;
  logic [CONN_W-1:0]  intake_conn;
  logic [GROUP_W-1:0] intake_group;
  logic [LEN_W-1:0]   intake_length;
  logic               intake_overtaken;
  logic               intake_refused;
  logic               intake_take;
  logic               intake_advance;
  logic               db_fire;

  logic               sorted_valid;
  logic               sorted_listed;
  logic [CONN_W-1:0]  sorted_conn;
  logic [GROUP_W-1:0] sorted_group;
  logic [LEN_W-1:0]   sorted_length;
  logic               sorted_overtaken;
  logic [BANK_W-1:0]  sorted_bank;
  logic [ROW_BITS-1:0] sorted_row;
  logic               sorted_fire;
  logic               sorted_load;
  logic               app_fire;
  logic               dbu_fire;
  logic               sorted_drop;
  logic               sorted_removed;

  logic [CONNS-1:0]   listed;
  logic               set_valid;
  logic [CONN_W-1:0]  set_conn;
  logic [BANKS-1:0]             clear_valid;
  logic [BANKS-1:0][CONN_W-1:0] clear_conn;
  logic [CONNS-1:0]   set_bits;
  logic [CONNS-1:0]   clear_bits;
  logic [SLICES-1:0]  slice_enable;

  logic [BANK_W-1:0]  intake_bank;
  logic               intake_lookup;
  logic               intake_set_late;
  logic               intake_clear_late;
  logic               intake_set_now;
  logic               intake_clear_now;
  logic               intake_listed;
  logic [SLICE_BITS-1:0] intake_slice;
  logic [SLICE_BITS-1:0] slice_held;
  logic [SLICE_BITS-1:0] slice_loaded;
  logic               intake_took;
  logic               set_valid_before;
  logic [CONN_W-1:0]  set_conn_before;
  logic [BANKS-1:0]             clear_valid_before;
  logic [BANKS-1:0][CONN_W-1:0] clear_conn_before;
  logic               intake_set_before;
  logic               intake_clear_before;
  logic               intake_bit;

  logic [31:0]        refused_count;
  logic               reg_request;
  logic               reg_legal;

  // Open the port one cycle after the flag clear, as the east ports do, so
  // that no ready rises while credit_init is still high
  assign running_next = core_rst_n & ~clearing & ~bist_mode;

  always_ff @(posedge clk) begin
    running <= running_next;
  end

  // Register the doorbell pins
  assign db_fire = db_valid & db_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= db_fire;
    end
    pin_conn <= db_data[DB_CONN_LO +: CONN_W];
    pin_group <= db_data[DB_GROUP_LO +: GROUP_W];
    pin_length <= db_data[DB_LENGTH_LO +: LEN_W];
  end

  // Mark the doorbells of a granted connection as overtaken
  // The pick is a cycle ahead of the grant pins, and the bank marks those
  // that leave for it in the cycle before. A doorbell that reached the pins
  // before the grant belongs to a packet that the engine knew at the grant.
  // The doorbell on the pins in the pick's cycle is in the pin register in
  // the grant's cycle, so the pin register also compares with the pick of
  // the cycle before.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pick_last_valid <= 1'b0;
    end else begin
      pick_last_valid <= pick_valid;
    end
    pick_last_conn <= pick_conn;
  end

  assign pin_overtaken = pin_valid & ((pick_valid & (pin_conn == pick_conn))
                                    | (pick_last_valid & (pin_conn == pick_last_conn)));

  always_comb begin
    for (int i = 0; i < SKID; i++) begin
      skid_marked[i] = skid_overtaken[i] | (pick_valid & (skid_conn[i] == pick_conn));
    end
  end

  assign intake_marked = intake_overtaken | (pick_valid & (intake_conn == pick_conn));
  assign sorted_marked = sorted_overtaken | (pick_valid & (sorted_conn == pick_conn));

  // Hold doorbells in two skid entries while the intake register stalls
  assign intake_take = ~intake_valid | intake_advance;
  assign skid_pop = intake_take & skid_valid[0];
  assign skid_push = pin_valid & ~(intake_take & ~skid_valid[0]);

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_pop) begin
      skid_valid_next = skid_valid >> 1;
    end
    if (skid_push) begin
      skid_valid_next = {skid_valid_next[SKID-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // Write a pushed doorbell into the first entry left free after the pop
  always_ff @(posedge clk) begin
    logic [SKID-1:0] kept;
    kept = skid_pop ? (skid_valid >> 1) : skid_valid;
    for (int i = 0; i < SKID; i++) begin
      skid_overtaken[i] <= skid_marked[i];
      if (skid_pop && i < SKID - 1) begin
        skid_conn[i] <= skid_conn[i+1];
        skid_group[i] <= skid_group[i+1];
        skid_length[i] <= skid_length[i+1];
        skid_overtaken[i] <= skid_marked[i+1];
      end
      if (skid_push && !kept[i] && (i == 0 || kept[(i == 0) ? 0 : i - 1])) begin
        skid_conn[i] <= pin_conn;
        skid_group[i] <= pin_group;
        skid_length[i] <= pin_length;
        skid_overtaken[i] <= pin_overtaken;
      end
    end
  end

  // Raise db_ready from its own register, a cycle ahead
  // The ready on the pins must leave room for the doorbell in the pin
  // register and the one that may transfer with it. The third skid entry
  // lets the ready stay high through a single cycle of stall.
  assign intake_valid_next = intake_take ? (skid_valid[0] | pin_valid) : intake_valid;
  assign held_next = 3'(intake_valid_next) + 3'(skid_valid_next[0]) + 3'(skid_valid_next[1]) + 3'(skid_valid_next[2]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= running_next & ((held_next + 3'(db_fire)) <= 3'd3);
    end
  end

  // Load the intake register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= intake_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_take) begin
      if (skid_valid[0]) begin
        intake_conn <= skid_conn[0];
        intake_group <= skid_group[0];
        intake_length <= skid_length[0];
        intake_overtaken <= skid_marked[0];
      end else begin
        intake_conn <= pin_conn;
        intake_group <= pin_group;
        intake_length <= pin_length;
        intake_overtaken <= pin_overtaken;
      end
    end else begin
      intake_overtaken <= intake_marked;
    end
  end

  // Read the slices of listed bits of the connection held and of the one that may load
  // The choice between them is made a cycle later, so that the stall of
  // the intake does not reach the slice select.
  assign load_conn = skid_valid[0] ? skid_conn[0] : pin_conn;

  always_ff @(posedge clk) begin
    slice_held <= listed[intake_conn[CONN_W-1:SLICE_W] * SLICE_BITS +: SLICE_BITS];
    slice_loaded <= listed[load_conn[CONN_W-1:SLICE_W] * SLICE_BITS +: SLICE_BITS];
    intake_took <= intake_take;
  end

  assign intake_slice = intake_took ? slice_loaded : slice_held;

  // Refuse bad doorbells
  assign intake_refused = (intake_group[GROUP_W-1 -: 2] != intake_conn[CONN_W-1 -: 2]) | (intake_length == '0);
  // Keep a doorbell in the intake while an init update is on its way to the
  // bank, so that the init cannot overwrite the doorbell's append. Refused
  // doorbells still leave at once, because the refusal count runs per cycle.
  assign intake_advance = intake_valid & (intake_refused | (sorted_load & ~init_hold));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      refused_count <= '0;
    end else if (intake_valid && intake_refused) begin
      refused_count <= refused_count + 1'b1;
    end
  end

  // Look up the listed bit
  // The slice was read a cycle ago, and appends and removals reach the
  // listed bits one cycle late. The lookup applies those that reached the
  // bits when the slice was taken, then the registered ones, then those of
  // this cycle, in that order. One connection never has both kinds in one cycle.
  assign intake_bank = intake_conn[BANK_W-1:0];
  assign intake_lookup = intake_slice[intake_conn[SLICE_W-1:0]];
  assign intake_set_before = set_valid_before & (set_conn_before == intake_conn);
  assign intake_clear_before = clear_valid_before[intake_bank] & (clear_conn_before[intake_bank] == intake_conn);
  assign intake_set_late = set_valid & (set_conn == intake_conn);
  assign intake_clear_late = clear_valid[intake_bank] & (clear_conn[intake_bank] == intake_conn);
  assign intake_set_now = app_fire & (sorted_conn == intake_conn);
  assign intake_clear_now = rm_valid[intake_bank] & (rm_conn[intake_bank] == intake_conn);
  assign intake_bit = intake_set_before | (intake_lookup & ~intake_clear_before);
  assign intake_listed = intake_set_now | (~intake_clear_now & (intake_set_late | (intake_bit & ~intake_clear_late)));

  // Present an append or a doorbell op
  assign sorted_bank = sorted_conn[BANK_W-1:0];
  assign sorted_row = sorted_conn[CONN_W-1 -: ROW_BITS];
  // Drop an overtaken doorbell of a connection that has left its list, since its packet was granted
  assign app_valid = sorted_valid & ~sorted_listed & ~sorted_marked;
  assign app_fire = app_valid & app_ready;
  assign dbu_fire = sorted_valid & sorted_listed & dbu_ready[sorted_bank * ROWS + int'(sorted_row)];
  assign sorted_drop = sorted_valid & ~sorted_listed & sorted_marked;
  assign sorted_fire = app_fire | dbu_fire | sorted_drop;
  assign sorted_load = ~sorted_valid | sorted_fire;

  always_comb begin
    dbu_valid = '0;
    dbu_valid[sorted_bank] = sorted_valid & sorted_listed;
  end

  assign app_conn = sorted_conn;
  assign app_group = sorted_group;
  assign app_length = sorted_length;
  assign dbu_conn = sorted_conn;
  assign dbu_length = sorted_length;
  assign dbu_overtaken = sorted_marked;

  // A waiting doorbell op whose connection is removed in this cycle
  // becomes an append in the next one. The bank only removes when the op
  // did not enter its queue.
  assign sorted_removed = rm_valid[sorted_bank] & (rm_conn[sorted_bank] == sorted_conn);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sorted_valid <= 1'b0;
    end else if (sorted_load) begin
      sorted_valid <= intake_valid & ~intake_refused & ~init_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (sorted_load) begin
      sorted_listed <= intake_listed;
      sorted_conn <= intake_conn;
      sorted_group <= intake_group;
      sorted_length <= intake_length;
      sorted_overtaken <= intake_marked;
    end else begin
      sorted_overtaken <= sorted_marked;
      if (sorted_removed) begin
        sorted_listed <= 1'b0;
      end
    end
  end

  // Wake the group of a listed connection
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wake_db_valid <= 1'b0;
    end else begin
      wake_db_valid <= dbu_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (dbu_fire) begin
      wake_db_group <= sorted_group;
    end
  end

  // Register appends and removal notices
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      set_valid <= 1'b0;
      clear_valid <= '0;
    end else begin
      set_valid <= app_fire;
      clear_valid <= rm_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_conn <= sorted_conn;
    clear_conn <= rm_conn;
  end

  // Keep the events applied at the last edge for the slice read before it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      set_valid_before <= 1'b0;
      clear_valid_before <= '0;
    end else begin
      set_valid_before <= set_valid;
      clear_valid_before <= clear_valid;
    end
    set_conn_before <= set_conn;
    clear_conn_before <= clear_conn;
  end

  // Decode set and clear masks
  always_comb begin
    set_bits = '0;
    set_bits[set_conn] = set_valid;
  end

  always_comb begin
    clear_bits = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < (1 << ROW_W); row++) begin
        clear_bits[row * BANKS + bank] = clear_valid[bank] & (clear_conn[bank][CONN_W-1:BANK_W] == ROW_W'(row));
      end
    end
  end

  // Enable a slice only when one of its bits changes
  always_comb begin
    slice_enable = '0;
    slice_enable[set_conn[CONN_W-1:SLICE_W]] = set_valid;
    for (int bank = 0; bank < BANKS; bank++) begin
      slice_enable[clear_conn[bank][CONN_W-1:SLICE_W]] = slice_enable[clear_conn[bank][CONN_W-1:SLICE_W]] | clear_valid[bank];
    end
    if (!core_rst_n) begin
      slice_enable = '1;
    end
  end

  // Hold listed bits in gated slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_listed
    logic                  gated_clk;
    logic [SLICE_BITS-1:0] bits;

    txsched_clock_gate u_gate (
      .clk(clk),
      .enable(slice_enable[slice]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        bits <= '0;
      end else begin
        bits <= (bits & ~clear_bits[slice * SLICE_BITS +: SLICE_BITS]) | set_bits[slice * SLICE_BITS +: SLICE_BITS];
      end
    end

    assign listed[slice * SLICE_BITS +: SLICE_BITS] = bits;
  end

  // Look up the listed bit of an arriving head-length update
  assign head_listed = listed[head_conn];

  // Answer register reads
  assign reg_request = reg_valid & reg_sel & ~reg_done;
  assign reg_legal = running & ~reg_write & (reg_addr == REG_DB_REFUSED);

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
      reg_rdata <= reg_legal ? refused_count : '0;
    end
  end

endmodule
