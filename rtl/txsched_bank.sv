// Shaper bank

module txsched_bank
  import txsched_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int BANK_INDEX = 0,
  localparam int BANK_W = $clog2(BANKS),
  localparam int PTR_W = 9 - BANK_W,
  localparam int ROWS = 16 / BANKS
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [TIME_W-1:0]     now_next,
  input  logic [LEN_W-1:0]      list_quantum,

  // visit slots from the arbiter
  input  logic                  v1_valid,
  input  logic                  v1_same,
  input  logic [PTR_W-1:0]      v1_head,
  input  logic                  v1_nonempty,
  input  logic [PTR_W-1:0]      v2_tail,
  input  logic                  v5_pick,
  input  logic                  mg4_valid,
  input  logic [PTR_W-1:0]      mg4_ptr,
  input  logic [LEN_W-1:0]      mg4_length,

  // head results to the arbiter
  output logic [LEN_W-1:0]      ev_length,
  output logic [PTR_W-1:0]      ev_next,
  output logic                  ev_single,
  output logic                  ev_elig,
  output logic                  ev_dshort,
  output logic [4:0]            ev_wait,
  output logic                  ev_touched,
  output logic                  ev_gone,

  // removal notice
  output logic                  rm_valid,
  output logic [CONN_W-1:0]     rm_conn,

  // append writes from the arbiter
  input  logic                  aw_valid,
  input  logic                  aw_word,
  input  logic [1:0]            aw_port,
  input  logic [PTR_W-1:0]      aw_ptr,
  input  logic [PTR_W-1:0]      aw_next,
  input  logic [LEN_W-1:0]      aw_length,

  // doorbell and head-length updates
  input  logic                  dbu_valid,
  output logic [ROWS-1:0]       dbu_ready,
  input  logic [CONN_W-1:0]     dbu_conn,
  input  logic [LEN_W-1:0]      dbu_length,
  input  logic                  dbu_overtaken,
  input  logic                  hdu_valid,
  output logic [ROWS-1:0]       hdu_ready,
  input  logic [CONN_W-1:0]     hdu_conn,
  input  logic [LEN_W-1:0]      hdu_length,
  input  logic                  hdu_empty,
  output logic [ROWS-1:0]       hdu_stale,

  // side port of the rate unit
  input  logic                  side_rd_valid,
  output logic                  side_rd_ready,
  input  logic [CONN_W-1:0]     side_rd_conn,
  output logic                  side_rd_done,
  output logic                  side_rd_now,
  output logic [WORD_W-1:0]     side_rd_a,
  output logic [WORD_W-1:0]     side_rd_b,
  input  logic                  side_wr_valid,
  output logic                  side_wr_ready,
  input  logic [1:0]            side_wr_kind,
  input  logic [CONN_W-1:0]     side_wr_conn,
  input  logic [WORD_W-1:0]     side_wr_a,
  input  logic [WORD_W-1:0]     side_wr_b,

  input  logic [BIST_CTL_W-1:0] bist_ctl,
  output logic [2*ROWS-1:0]     bist_error
);

  localparam int LOC_W = CONN_W - BANK_W;
  localparam int ADDR_W = 7;
  localparam int ROW_W = LOC_W - ADDR_W;
  localparam int AB_W = 2 * WORD_W;
  localparam int SUM_W = 50;
  localparam int HDU_DEPTH = (ROWS == 2) ? 4 : 1;
  localparam int HDU_COUNT_W = $clog2(HDU_DEPTH + 1);
  localparam int DBU_DEPTH = (ROWS == 2) ? 4 : 3;
  localparam int DBU_COUNT_W = $clog2(DBU_DEPTH + 1);
  localparam int B_SPARE_LO = B_NEXT_LO + PTR_W;
  localparam int B_BALANCE_LO = WORD_W - 2;
  localparam int A_BALANCE_LO = A_BURST_LO + BURST_W;

  // doorbell balance of a listed connection, OWED n coded as n + 1
  localparam logic [3:0] BALANCE_UNKNOWN = 4'd0;
  localparam logic [3:0] BALANCE_EVEN = 4'd1;
  localparam logic [3:0] BALANCE_OWED_MAX = 4'd15;

  // fields of the {B, A} word pair
  localparam int F_TOKENS = 0;
  localparam int F_LAST = 1;
  localparam int F_BURST = 2;
  localparam int F_RATE = 4;
  localparam int F_LENGTH = 5;
  localparam int F_STATE = 6;
  localparam int F_DEFICIT = 7;
  localparam int F_NEXT = 8;
  localparam int F_SPARE_B = 9;
  localparam int F_BALANCE = 10;
  localparam int FIELDS = 11;

  localparam logic [FIELDS-1:0] WORD_FIELDS = FIELDS'((1 << F_LENGTH) | (1 << F_STATE) | (1 << F_DEFICIT)
                                                      | (1 << F_NEXT) | (1 << F_SPARE_B));
  localparam logic [FIELDS-1:0] INIT_FIELDS = FIELDS'((1 << F_TOKENS) | (1 << F_LAST) | (1 << F_BURST)
                                                      | (1 << F_RATE) | (1 << F_STATE) | (1 << F_DEFICIT)
                                                      | (1 << F_SPARE_B) | (1 << F_BALANCE));

  typedef struct packed {
    logic [ROW_W-1:0]  row;
    logic [ADDR_W-1:0] word;
  } loc_t;

  typedef struct packed {
    logic              valid;
    logic [ADDR_W-1:0] word;
    logic [FIELDS-1:0] fields;
    logic [AB_W-1:0]   data;
  } write_t;

  typedef struct packed {
    logic                 valid;
    loc_t             loc;
    logic [STATE_W-1:0]   state;
    logic [LEN_W-1:0]     length;
    logic [DEFICIT_W-1:0] deficit;
    logic [PTR_W-1:0]     next;
    logic [BURST_W-1:0]   burst;
    logic [PTR_W-1:0]     tail;
    logic                 deficit_ok;
    logic [STATE_W-1:0]   live_state;
    logic [LEN_W-1:0]     live_length;
    logic [3:0]           live_balance;
    logic                 state_set;
    logic                 length_set;
    logic                 balance_set;
  } head_t;

  // A queued update, in the queue of its row, which gives the row of its location. The flag is
  // the empty bit of a head-length update and the overtaken bit of a doorbell.
  typedef struct packed {
    logic [ADDR_W-1:0] word;
    logic [LEN_W-1:0]  length;
    logic              flag;
  } entry_t;

  // the update in the stage of its row
  typedef struct packed {
    logic              hdu;
    logic [ADDR_W-1:0] word;
    logic [LEN_W-1:0]  length;
    logic              flag;
  } update_t;

  // location of a word in a row
  function automatic loc_t row_loc(input int row, input logic [ADDR_W-1:0] word);
    row_loc.row = ROW_W'(row);
    row_loc.word = word;
  endfunction

  typedef struct packed {
    logic [STATE_W-1:0] state;
    logic [LEN_W-1:0]   length;
    logic [3:0]         balance;
    logic               state_set;
    logic               length_set;
    logic               balance_set;
    logic               stale;
  } rule_t;

  // Build the 128-bit mask of a field set
  function automatic logic [AB_W-1:0] field_mask(input logic [FIELDS-1:0] fields);
    logic [AB_W-1:0] mask;
    mask = '0;
    if (fields[F_TOKENS]) mask[A_TOKENS_LO +: TOKEN_W] = '1;
    if (fields[F_LAST]) mask[A_LAST_LO +: TIME_W] = '1;
    if (fields[F_BURST]) mask[A_BURST_LO +: BURST_W] = '1;
    if (fields[F_RATE]) mask[WORD_W + B_RATE_LO +: RATE_W] = '1;
    if (fields[F_LENGTH]) mask[WORD_W + B_LENGTH_LO +: LEN_W] = '1;
    if (fields[F_STATE]) mask[WORD_W + B_STATE_LO +: STATE_W] = '1;
    if (fields[F_DEFICIT]) mask[WORD_W + B_DEFICIT_LO +: DEFICIT_W] = '1;
    if (fields[F_NEXT]) mask[WORD_W + B_NEXT_LO +: PTR_W] = '1;
    for (int i = B_SPARE_LO; i < B_BALANCE_LO; i++) begin
      mask[WORD_W + i] = fields[F_SPARE_B];
    end
    if (fields[F_BALANCE]) begin
      mask[A_BALANCE_LO +: 2] = '1;
      mask[WORD_W + B_BALANCE_LO +: 2] = '1;
    end
    return mask;
  endfunction

  // Read and place the balance, low half in column B and high half in column A
  function automatic logic [3:0] balance_of(input logic [AB_W-1:0] data);
    return {data[A_BALANCE_LO +: 2], data[WORD_W + B_BALANCE_LO +: 2]};
  endfunction

  function automatic logic [AB_W-1:0] with_balance(input logic [AB_W-1:0] data, input logic [3:0] balance);
    logic [AB_W-1:0] placed;
    placed = data;
    placed[A_BALANCE_LO +: 2] = balance[3:2];
    placed[WORD_W + B_BALANCE_LO +: 2] = balance[1:0];
    return placed;
  endfunction

  // Lay a write over older data when it names the same word
  function automatic logic [AB_W-1:0] overlay(input logic [AB_W-1:0] data, input write_t write,
                                              input logic [ADDR_W-1:0] word);
    logic [AB_W-1:0] mask;
    mask = (write.valid && write.word == word) ? field_mask(write.fields) : '0;
    return (data & ~mask) | (write.data & mask);
  endfunction

  // Apply a doorbell or head-length update to a state, length and balance
  // The balance counts the doorbells of packets that updates have already
  // named. A doorbell that a connection owes is taken as the oldest of them
  // and changes nothing else. An overtaken doorbell was still on its way
  // when its connection was granted, so the engine knew its packet at that
  // grant, and it never becomes a new head.
  function automatic rule_t apply_update(input logic hdu, input logic flag, input logic [LEN_W-1:0] update_length,
                                         input logic [STATE_W-1:0] state, input logic [LEN_W-1:0] length,
                                         input logic [3:0] balance);
    rule_t result;
    logic overtaken;
    logic empty;
    overtaken = ~hdu & flag;
    empty = hdu & flag;
    result.state = state;
    result.length = length;
    result.balance = balance;
    result.state_set = 1'b0;
    result.length_set = 1'b0;
    result.balance_set = 1'b0;
    result.stale = 1'b0;
    if (!hdu) begin
      if (balance > BALANCE_EVEN && (state == ST_VALID || state == ST_PENDING || state == ST_EMPTY)) begin
        result.balance = balance - 4'd1;
        result.balance_set = 1'b1;
      end else if (state == ST_PENDING && !overtaken) begin
        result.state = ST_HELD;
        result.length = update_length;
        result.state_set = 1'b1;
        result.length_set = 1'b1;
      end else if (state == ST_VALID || state == ST_HELD || state == ST_PENDING || (state == ST_EMPTY && overtaken)) begin
        if (balance == BALANCE_EVEN) begin
          result.balance = BALANCE_UNKNOWN;
          result.balance_set = 1'b1;
        end
      end else if (state == ST_IDLE) begin
        result.state = ST_VALID;
        result.length = update_length;
        result.balance = BALANCE_UNKNOWN;
        result.state_set = 1'b1;
        result.length_set = 1'b1;
        result.balance_set = 1'b1;
      end else begin
        result.state = ST_VALID;
        result.length = update_length;
        result.balance = BALANCE_EVEN;
        result.state_set = 1'b1;
        result.length_set = 1'b1;
        result.balance_set = 1'b1;
      end
    end else if (state == ST_IDLE || state > ST_HELD) begin
      result.stale = 1'b1;
    end else if (!empty) begin
      result.state = ST_VALID;
      result.length = update_length;
      result.state_set = 1'b1;
      result.length_set = 1'b1;
      if (state == ST_PENDING && balance != BALANCE_UNKNOWN) begin
        result.balance = balance + 4'd1;
        result.balance_set = 1'b1;
      end
    end else if (state == ST_HELD) begin
      result.state = ST_VALID;
      result.state_set = 1'b1;
    end else if (state != ST_EMPTY) begin
      result.state = ST_EMPTY;
      result.state_set = 1'b1;
    end
    return result;
  endfunction

  // Carry a merged update into the next visit stage
  function automatic head_t merge_head(input head_t head, input rule_t rule);
    head_t merged;
    merged = head;
    if (rule.state_set) begin
      merged.live_state = rule.state;
      merged.state_set = 1'b1;
    end
    if (rule.length_set) begin
      merged.live_length = rule.length;
      merged.length_set = 1'b1;
    end
    if (rule.balance_set) begin
      merged.live_balance = rule.balance;
      merged.balance_set = 1'b1;
    end
    return merged;
  endfunction

  // macro ports
  logic                  rd_en [ROWS];
  logic                  rd_clock_en [ROWS];
  logic [ADDR_W-1:0]     rd_addr [ROWS];
  logic [WORD_W-1:0]     rd_a [ROWS];
  logic [WORD_W-1:0]     rd_b [ROWS];
  logic                  wr_en_a [ROWS];
  logic                  wr_en_b [ROWS];
  logic [ADDR_W-1:0]     wr_addr [ROWS];
  logic [WORD_W-1:0]     wr_data_a [ROWS];
  logic [WORD_W-1:0]     wr_data_b [ROWS];
  logic [WORD_W-1:0]     wr_mask_a [ROWS];
  logic [WORD_W-1:0]     wr_mask_b [ROWS];

  // local slot count, cycle count and merged append
  logic [1:0]            slot;
  logic [1:0]            visit_port;
  logic [TIME_W-1:0]     now;
  logic                  mg_valid;
  logic [PTR_W-1:0]      mg_ptr;
  logic [LEN_W-1:0]      mg_length;

  // row schedule
  logic [ADDR_W-1:0]     visit_word_early;
  logic [ADDR_W-1:0]     next_word5;
  logic [ADDR_W-1:0]     merge_word;
  logic [ADDR_W-1:0]     tail_word5;
  logic [ROW_W-1:0]      visit_row;

  // visit stages
  logic                  s2_valid;
  loc_t                  s2_loc;
  head_t                 s3;
  head_t                 s4;
  head_t                 s5;
  logic [AB_W-1:0]       v2_data;
  head_t                 v2_head;
  head_t                 v3_head;
  head_t                 v4_head;
  head_t                 v5_head;
  logic [TOKEN_W-1:0]    s5_burst_less;
  logic [TOKEN_W-TOKEN_FRAC-1:0] s5_burst_less_high;
  logic                  s5_owed_full;
  logic                  s5_burst_full;
  logic [TOKEN_W-1:0]    burst4;
  logic [SUM_W-1:0]      fill;
  logic [SUM_W-1:0]      margin;
  logic [4:0]            rate_ceiling;
  logic                  rate_zero;

  // V5
  logic                  head_valid5;
  logic                  eligible5;
  logic                  deficit_short5;
  logic                  token_short5;
  logic                  gone5;
  logic                  single5;
  logic                  cancel_queued;
  logic                  cancel_now;
  logic                  touched5;
  logic                  removing;
  logic [TOKEN_W-1:0]    burst5;
  logic                  full5;
  logic [TOKEN_W-1:0]    tokens_kept;
  logic [TOKEN_W-1:0]    tokens_granted;
  write_t                writeback;
  write_t                s6;
  logic                  s6_valid;
  logic                  s6_merge;
  logic [ADDR_W-1:0]     s6_word;
  logic [LEN_W-1:0]      s6_length;
  logic [PTR_W-1:0]      s6_next;
  logic [ROW_W-1:0]      s6_row;
  logic [PTR_W-1:0]      early_ptr;
  logic                  early_valid;
  logic [PTR_W-1:0]      visit_ptr_early;
  logic [PTR_W-1:0]      visit_ptr;
  logic                  visit_read;
  logic                  pick_redirect;
  logic [SUM_W-1:0]      short_by;
  logic [5:0]            short_top;
  logic [6:0]            wait_raw;

  // write registers on the macro pins, and the write of the cycle before
  write_t                wr_reg [ROWS];
  logic                  wr_reg_en_a [ROWS];
  logic                  wr_reg_en_b [ROWS];
  write_t                last_write [ROWS];

  // update queues and update stage of each row
  entry_t                hdu_queue [ROWS][HDU_DEPTH];
  logic [HDU_COUNT_W-1:0] hdu_count [ROWS];
  entry_t                dbu_queue [ROWS][DBU_DEPTH];
  logic [DBU_COUNT_W-1:0] dbu_count [ROWS];
  entry_t                hdu_queue_next [ROWS][HDU_DEPTH];
  logic [HDU_COUNT_W-1:0] hdu_count_next [ROWS];
  entry_t                dbu_queue_next [ROWS][DBU_DEPTH];
  logic [DBU_COUNT_W-1:0] dbu_count_next [ROWS];
  logic                  hdu_push;
  logic                  dbu_push;
  loc_t                  hdu_loc;
  loc_t                  dbu_loc;
  logic                  hdu_pop [ROWS];
  logic                  dbu_pop [ROWS];
  logic                  op_issue [ROWS];
  logic                  op_issue_hdu [ROWS];
  loc_t                  op_read_loc [ROWS];
  logic                  op_reading [ROWS];
  logic                  op_reading_hdu [ROWS];
  logic                  op_capture [ROWS];
  logic                  op_free [ROWS];
  logic                  op_from_wait [ROWS];
  logic                  wait_capture [ROWS];
  logic                  wait_valid [ROWS];
  logic                  wait_hdu [ROWS];
  logic                  wait_valid_next [ROWS];
  logic                  wait_hdu_next [ROWS];
  logic [STATE_W-1:0]    wait_state [ROWS];
  logic [3:0]            wait_balance [ROWS];
  logic [STATE_W-1:0]    wait_held_state [ROWS];
  logic [3:0]            wait_held_balance [ROWS];
  entry_t                arrive_entry [ROWS];
  entry_t                wait_entry [ROWS];
  update_t               op_next [ROWS];
  update_t               op [ROWS];
  logic                  op_valid [ROWS];
  logic [STATE_W-1:0]    op_state [ROWS];
  logic [3:0]            op_balance [ROWS];
  logic [STATE_W-1:0]    held_state [ROWS];
  logic [3:0]            held_balance [ROWS];
  logic                  op_hit2 [ROWS];
  logic                  op_hit3 [ROWS];
  logic                  op_hit4 [ROWS];
  logic                  op_hit5 [ROWS];
  rule_t                 op_own [ROWS];
  rule_t                 op_result [ROWS];
  logic                  op_merge [ROWS];
  logic                  op_write [ROWS];
  logic                  op_slot [ROWS];
  logic                  op_done [ROWS];
  logic [STATE_W-1:0]    capture_state [ROWS];
  logic [3:0]            capture_balance [ROWS];

  // side port
  logic                  side_pending;
  loc_t      side_loc;
  logic                  side_issue;
  logic                  side_reading;
  logic [AB_W-1:0]       side_data;
  logic                  track_valid;
  loc_t      track_loc;
  logic                  track_dirty;
  logic                  track_event;
  logic                  sw_valid;
  logic [1:0]            sw_kind;
  loc_t      sw_loc;
  logic [AB_W-1:0]       sw_data;
  logic                  sw_hit5;
  logic                  sw_held;
  logic                  sw_reduced;
  logic [FIELDS-1:0]     sw_fields;
  logic                  sw_drop;
  logic                  sw_slot;
  logic                  sw_done;

  // write port claims per row
  logic                  claim_v6 [ROWS];
  logic                  claim_append [ROWS];
  logic                  claim_op [ROWS];
  logic                  claim_side [ROWS];
  write_t                row_write [ROWS];
  write_t                append_write;
  loc_t                  append_loc;
  logic                  aw_q_valid;
  logic                  aw_q_word;
  logic [1:0]            aw_q_port;
  logic [PTR_W-1:0]      aw_q_ptr;
  logic [PTR_W-1:0]      aw_q_next;
  logic [LEN_W-1:0]      aw_q_length;
  logic [ROWS-1:0]       s2_row_hot [8];
  write_t                op_write_word [ROWS];
  write_t                side_write_word;

  // Keep copies of the slot count and the cycle count beside the macros
  // Both equal those of the arbiter and the top in every cycle, so the
  // bank needs no wire from the center for them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    now <= now_next;
  end

  assign visit_port = slot_port(slot - 2'd1);

  // Register the merged append next to the macros
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mg_valid <= 1'b0;
    end else begin
      mg_valid <= mg4_valid;
    end
    mg_ptr <= mg4_ptr;
    mg_length <= mg4_length;
  end

  assign visit_word_early = ADDR_W'({visit_port, visit_ptr_early});
  assign next_word5 = ADDR_W'({visit_port, s5.next});
  assign merge_word = ADDR_W'({visit_port, mg_ptr});
  assign tail_word5 = ADDR_W'({visit_port, s5.tail});

  // Row of the port whose V1 read and V5 write happen in this cycle
  assign visit_row = ROW_W'(visit_port >> (2 - ROW_W));

  // ------------------------------------------------------------------
  // connection macros

  txsched_sram_conn u_conn_a0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_clock_en (rd_clock_en[0]),
    .wr_clock_en (wr_en_a[0]),
    .rd_en      (rd_en[0]),
    .rd_addr    (rd_addr[0]),
    .rd_data    (rd_a[0]),
    .wr_en      (wr_en_a[0]),
    .wr_addr    (wr_addr[0]),
    .wr_data    (wr_data_a[0]),
    .wr_mask    (wr_mask_a[0]),
    .bist_ctl   (bist_ctl),
    .bist_error (bist_error[0])
  );

  txsched_sram_conn u_conn_b0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_clock_en (rd_clock_en[0]),
    .wr_clock_en (wr_en_b[0]),
    .rd_en      (rd_en[0]),
    .rd_addr    (rd_addr[0]),
    .rd_data    (rd_b[0]),
    .wr_en      (wr_en_b[0]),
    .wr_addr    (wr_addr[0]),
    .wr_data    (wr_data_b[0]),
    .wr_mask    (wr_mask_b[0]),
    .bist_ctl   (bist_ctl),
    .bist_error (bist_error[1])
  );

  txsched_sram_conn u_conn_a1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_clock_en (rd_clock_en[1]),
    .wr_clock_en (wr_en_a[1]),
    .rd_en      (rd_en[1]),
    .rd_addr    (rd_addr[1]),
    .rd_data    (rd_a[1]),
    .wr_en      (wr_en_a[1]),
    .wr_addr    (wr_addr[1]),
    .wr_data    (wr_data_a[1]),
    .wr_mask    (wr_mask_a[1]),
    .bist_ctl   (bist_ctl),
    .bist_error (bist_error[2])
  );

  txsched_sram_conn u_conn_b1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_clock_en (rd_clock_en[1]),
    .wr_clock_en (wr_en_b[1]),
    .rd_en      (rd_en[1]),
    .rd_addr    (rd_addr[1]),
    .rd_data    (rd_b[1]),
    .wr_en      (wr_en_b[1]),
    .wr_addr    (wr_addr[1]),
    .wr_data    (wr_data_b[1]),
    .wr_mask    (wr_mask_b[1]),
    .bist_ctl   (bist_ctl),
    .bist_error (bist_error[3])
  );

  // Rows 2 and 3 exist only at 4 banks
  if (ROWS == 4) begin : g_rows23
    txsched_sram_conn u_conn_a2 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rd_clock_en (rd_clock_en[2]),
      .wr_clock_en (wr_en_a[2]),
      .rd_en      (rd_en[2]),
      .rd_addr    (rd_addr[2]),
      .rd_data    (rd_a[2]),
      .wr_en      (wr_en_a[2]),
      .wr_addr    (wr_addr[2]),
      .wr_data    (wr_data_a[2]),
      .wr_mask    (wr_mask_a[2]),
      .bist_ctl   (bist_ctl),
      .bist_error (bist_error[4])
    );

    txsched_sram_conn u_conn_b2 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rd_clock_en (rd_clock_en[2]),
      .wr_clock_en (wr_en_b[2]),
      .rd_en      (rd_en[2]),
      .rd_addr    (rd_addr[2]),
      .rd_data    (rd_b[2]),
      .wr_en      (wr_en_b[2]),
      .wr_addr    (wr_addr[2]),
      .wr_data    (wr_data_b[2]),
      .wr_mask    (wr_mask_b[2]),
      .bist_ctl   (bist_ctl),
      .bist_error (bist_error[5])
    );

    txsched_sram_conn u_conn_a3 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rd_clock_en (rd_clock_en[3]),
      .wr_clock_en (wr_en_a[3]),
      .rd_en      (rd_en[3]),
      .rd_addr    (rd_addr[3]),
      .rd_data    (rd_a[3]),
      .wr_en      (wr_en_a[3]),
      .wr_addr    (wr_addr[3]),
      .wr_data    (wr_data_a[3]),
      .wr_mask    (wr_mask_a[3]),
      .bist_ctl   (bist_ctl),
      .bist_error (bist_error[6])
    );

    txsched_sram_conn u_conn_b3 (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rd_clock_en (rd_clock_en[3]),
      .wr_clock_en (wr_en_b[3]),
      .rd_en      (rd_en[3]),
      .rd_addr    (rd_addr[3]),
      .rd_data    (rd_b[3]),
      .wr_en      (wr_en_b[3]),
      .wr_addr    (wr_addr[3]),
      .wr_data    (wr_data_b[3]),
      .wr_mask    (wr_mask_b[3]),
      .bist_ctl   (bist_ctl),
      .bist_error (bist_error[7])
    );
  end

  // ------------------------------------------------------------------
  // V1, read address of the visit

  // Prepare the head that the next visit of this port reads if it keeps the group
  assign early_ptr = head_valid5 ? (eligible5 ? s5.loc.word[PTR_W-1:0] : s5.next) : mg_ptr;
  assign early_valid = head_valid5 ? ~(removing & single5) : mg_valid;
  assign visit_ptr_early = v1_same ? early_ptr : v1_head;
  assign visit_read = v1_valid & (v1_same | v1_nonempty);

  // The picked bit selects only the last multiplexer before the address pins
  assign pick_redirect = v1_same & v5_pick;
  assign visit_ptr = pick_redirect ? s5.next : visit_ptr_early;

  // Share each row's read port between the visit, updates and side reads
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [ADDR_W-1:0] other_addr;
      if (ROW_W'(r) == visit_row) begin
        rd_en[r] = visit_read;
        other_addr = visit_word_early;
      end else begin
        rd_en[r] = op_issue[r] || (side_issue && side_loc.row == ROW_W'(r));
        other_addr = op_issue[r] ? op_read_loc[r].word : side_loc.word;
      end
      rd_addr[r] = (pick_redirect && ROW_W'(r) == visit_row) ? next_word5 : other_addr;
    end
  end

  // Read clock of each row, from registers only: the visit row every cycle, and a row that holds
  // the next queued update or a pending side read. The macro clock gate samples its enable one
  // gate delay before the macro pin, which the late side-read enable above would miss.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      rd_clock_en[r] = (ROW_W'(r) == visit_row)
                     || (hdu_count[r] != '0) || (dbu_count[r] != '0)
                     || (side_pending && side_loc.row == ROW_W'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= v1_valid & (v1_same ? early_valid : v1_nonempty);
    end
  end

  // Register the read row one-hot, in one copy per 16 bits of the word,
  // because a single select would drive all 128 bits of every row.
  always_ff @(posedge clk) begin
    s2_loc <= {visit_port, visit_ptr};
    for (int copy = 0; copy < 8; copy++) begin
      for (int r = 0; r < ROWS; r++) begin
        s2_row_hot[copy][r] <= visit_row == ROW_W'(r);
      end
    end
  end

  // ------------------------------------------------------------------
  // V2, read data with the writes it missed, then evaluation

  // Forward the writes of the read cycle and of this cycle, and the V6 write
  // The visit writeback of V5 reaches the pins at V6, and the removal link or
  // appended word of V6 at V7, so the next visit's V2 meets both in flight.
  always_comb begin
    logic [ROW_W-1:0] row;
    row = s2_loc.row;
    v2_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int copy = 0; copy < 8; copy++) begin
        v2_data[16*copy +: 16] = v2_data[16*copy +: 16]
                               | (16'({rd_b[r], rd_a[r]} >> (16 * copy)) & {16{s2_row_hot[copy][r]}});
      end
    end
    v2_data = overlay(v2_data, last_write[row], s2_loc.word);
    v2_data = overlay(v2_data, wr_reg[row], s2_loc.word);
    if (s6_row == row) begin
      v2_data = overlay(v2_data, s6, s2_loc.word);
    end
  end

  always_comb begin
    v2_head.valid = s2_valid;
    v2_head.loc = s2_loc;
    v2_head.state = v2_data[WORD_W + B_STATE_LO +: STATE_W];
    v2_head.length = v2_data[WORD_W + B_LENGTH_LO +: LEN_W];
    v2_head.deficit = v2_data[WORD_W + B_DEFICIT_LO +: DEFICIT_W];
    v2_head.next = v2_data[WORD_W + B_NEXT_LO +: PTR_W];
    v2_head.burst = v2_data[A_BURST_LO +: BURST_W];
    v2_head.tail = v2_tail;
    v2_head.deficit_ok = 1'b0;
    v2_head.live_state = v2_head.state;
    v2_head.live_length = v2_head.length;
    v2_head.live_balance = balance_of(v2_data);
    v2_head.state_set = 1'b0;
    v2_head.length_set = 1'b0;
    v2_head.balance_set = 1'b0;
  end

  txsched_bank_eval u_eval (
    .clk          (clk),
    .now          (now),
    .last         (v2_data[A_LAST_LO +: TIME_W]),
    .rate         (v2_data[WORD_W + B_RATE_LO +: RATE_W]),
    .tokens       (v2_data[A_TOKENS_LO +: TOKEN_W]),
    .v3_length    (s3.length),
    .fill         (fill),
    .margin       (margin),
    .short_by     (short_by),
    .rate_ceiling (rate_ceiling),
    .rate_zero    (rate_zero)
  );

  // ------------------------------------------------------------------
  // V2 to V4, carry the head and merge updates of held connections

  // An update merged at V2 counts as read, so that the visit can already grant the new head.
  // The deficit is compared at V3 for that reason.
  always_comb begin
    v3_head = v2_head;
    v4_head = s3;
    v5_head = s4;
    for (int r = 0; r < ROWS; r++) begin
      if (op_hit2[r] && op_done[r]) begin
        v3_head = merge_head(v2_head, op_result[r]);
        v3_head.state = op_result[r].state;
        v3_head.length = op_result[r].length;
      end
      if (op_hit3[r] && op_done[r]) begin
        v4_head = merge_head(s3, op_result[r]);
      end
      if (op_hit4[r] && op_done[r]) begin
        v5_head = merge_head(s4, op_result[r]);
      end
    end
    v4_head.deficit_ok = s3.deficit >= s3.length;
  end

  assign burst4 = burst_tokens(s4.burst);
  assign s5_burst_less = {s5_burst_less_high, {TOKEN_FRAC{s5_burst_full}}};

  always_ff @(posedge clk) begin
    s3 <= v3_head;
    s4 <= v4_head;
    s5 <= v5_head;
    // The length has no fraction bits, so those of the difference are the burst's, which are all
    // set when it saturates and else clear.
    s5_burst_less_high <= burst4[TOKEN_W-1:TOKEN_FRAC] - {{(TOKEN_W-LEN_W-TOKEN_FRAC){1'b0}}, s4.length};
    s5_burst_full <= burst4[0];
    s5_owed_full <= v5_head.live_balance == BALANCE_OWED_MAX;
    if (!core_rst_n) begin
      s3.valid <= 1'b0;
      s4.valid <= 1'b0;
      s5.valid <= 1'b0;
    end
  end

  // Report length and next pointer at V4 for the pick and the group word
  assign ev_length = s4.length;
  assign ev_next = s4.next;
  assign ev_single = s4.next == s4.loc.word[PTR_W-1:0];

  // ------------------------------------------------------------------
  // V5, classification, removal and writeback

  assign head_valid5 = s5.valid;
  // Hold a connection that owes 14 doorbells until one comes in, so that the count never overflows
  assign eligible5 = s5.valid & (s5.state == ST_VALID) & s5.deficit_ok & ~margin[SUM_W-1] & ~s5_owed_full;
  assign deficit_short5 = s5.valid & (s5.state == ST_VALID) & ~s5.deficit_ok;
  assign token_short5 = s5.valid & (s5.state == ST_VALID) & s5.deficit_ok & margin[SUM_W-1];
  // Keep an EMPTY head listed while it owes a doorbell, so that the doorbell cannot append it again
  assign gone5 = (s5.live_state != ST_VALID) && (s5.live_state != ST_PENDING) && (s5.live_state != ST_HELD)
               && !(s5.live_state == ST_EMPTY && s5.live_balance > BALANCE_EVEN);
  assign single5 = s5.next == s5.loc.word[PTR_W-1:0];

  // Tell the arbiter from a register that a removal link may follow at V7
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_gone <= 1'b0;
    end else begin
      ev_gone <= v5_head.valid & (v5_head.live_state != ST_VALID) & (v5_head.live_state != ST_PENDING)
               & (v5_head.live_state != ST_HELD);
    end
  end

  assign ev_elig = eligible5;
  assign ev_dshort = deficit_short5;

  // Find doorbells for the head that are queued or arrive now
  always_comb begin
    cancel_queued = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (op_valid[r] && !op[r].hdu && s5.loc == row_loc(r, op[r].word)) begin
        cancel_queued = 1'b1;
      end
      for (int i = 0; i < DBU_DEPTH; i++) begin
        if (DBU_COUNT_W'(i) < dbu_count[r] && s5.loc == row_loc(r, dbu_queue[r][i].word)) begin
          cancel_queued = 1'b1;
        end
      end
    end
  end

  assign cancel_now = dbu_push & (dbu_conn[CONN_W-1:BANK_W] == s5.loc);

  // Find any update of the head, merged, queued or arriving now
  always_comb begin
    touched5 = s5.state_set | s5.length_set | cancel_queued;
    for (int r = 0; r < ROWS; r++) begin
      if (op_valid[r] && s5.loc == row_loc(r, op[r].word)) begin
        touched5 = 1'b1;
      end
      for (int i = 0; i < HDU_DEPTH; i++) begin
        if (HDU_COUNT_W'(i) < hdu_count[r] && s5.loc == row_loc(r, hdu_queue[r][i].word)) begin
          touched5 = 1'b1;
        end
      end
    end
    if (cancel_now || (hdu_push && hdu_conn[CONN_W-1:BANK_W] == s5.loc)) begin
      touched5 = 1'b1;
    end
  end

  // A merged append in this bank turns a removal into a rotation
  assign removing = s5.valid & ~eligible5 & gone5 & ~mg_valid & ~cancel_queued & ~cancel_now;
  assign rm_valid = removing;
  assign rm_conn = {s5.loc, BANK_W'(BANK_INDEX)};

  // Prepare both token results before the pick arrives
  assign burst5 = burst_tokens(s5.burst);
  assign full5 = fill >= {{(SUM_W-TOKEN_W){1'b0}}, burst5};
  assign tokens_kept = full5 ? burst5 : fill[TOKEN_W-1:0];
  assign tokens_granted = full5 ? s5_burst_less : margin[TOKEN_W-1:0];

  always_comb begin
    logic [DEFICIT_W:0] topped;
    writeback = '0;
    writeback.valid = s5.valid;
    writeback.word = s5.loc.word;
    writeback.fields[F_TOKENS] = 1'b1;
    writeback.fields[F_LAST] = 1'b1;
    writeback.data[A_TOKENS_LO +: TOKEN_W] = v5_pick ? tokens_granted : tokens_kept;
    writeback.data[A_LAST_LO +: TIME_W] = now - TIME_W'(3);

    // state and length
    writeback.fields[F_STATE] = v5_pick | removing | s5.state_set;
    writeback.fields[F_LENGTH] = s5.length_set;
    writeback.fields[F_BALANCE] = removing | s5.balance_set;
    writeback.data = with_balance(writeback.data, removing ? BALANCE_EVEN : s5.live_balance);
    writeback.data[WORD_W + B_LENGTH_LO +: LEN_W] = s5.live_length;
    if (v5_pick) begin
      writeback.data[WORD_W + B_STATE_LO +: STATE_W] = ST_PENDING;
    end else if (removing) begin
      writeback.data[WORD_W + B_STATE_LO +: STATE_W] = ST_IDLE;
    end else begin
      writeback.data[WORD_W + B_STATE_LO +: STATE_W] = s5.live_state;
    end

    // deficit
    topped = {1'b0, s5.deficit} + {1'b0, list_quantum};
    writeback.fields[F_DEFICIT] = v5_pick | deficit_short5;
    if (v5_pick) begin
      writeback.data[WORD_W + B_DEFICIT_LO +: DEFICIT_W] = s5.deficit - s5.length;
    end else if (topped[DEFICIT_W]) begin
      writeback.data[WORD_W + B_DEFICIT_LO +: DEFICIT_W] = '1;
    end else begin
      writeback.data[WORD_W + B_DEFICIT_LO +: DEFICIT_W] = topped[DEFICIT_W-1:0];
    end

    // link of an append merged behind this head
    writeback.fields[F_NEXT] = mg_valid;
    writeback.data[WORD_W + B_NEXT_LO +: PTR_W] = mg_ptr;

    // Merge a side write of this head, reduced except for INIT
    if (sw_hit5 && sw_kind == SIDE_RATE) begin
      writeback.fields[F_RATE] = 1'b1;
      writeback.fields[F_BURST] = 1'b1;
      writeback.data[WORD_W + B_RATE_LO +: RATE_W] = sw_data[WORD_W + B_RATE_LO +: RATE_W];
      writeback.data[A_BURST_LO +: BURST_W] = sw_data[A_BURST_LO +: BURST_W];
    end else if (sw_hit5 && sw_kind == SIDE_INIT) begin
      writeback.fields = writeback.fields | INIT_FIELDS;
      writeback.data[WORD_W-1:0] = sw_data[WORD_W-1:0];
      writeback.data[WORD_W + B_RATE_LO +: RATE_W] = sw_data[WORD_W + B_RATE_LO +: RATE_W];
      writeback.data[WORD_W + B_STATE_LO +: STATE_W] = ST_IDLE;
      writeback.data[WORD_W + B_DEFICIT_LO +: DEFICIT_W] = '0;
      for (int i = B_SPARE_LO; i < B_BALANCE_LO; i++) begin
        writeback.data[WORD_W + i] = 1'b0;
      end
      writeback.data = with_balance(writeback.data, BALANCE_EVEN);
    end
  end

  // Claim the removal link or the appended word in the cycle after V5, for the pins at V7
  // Only the appended word's length and the link vary; the word is built from them at V6.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= (removing & ~single5) | mg_valid;
    end
    s6_row <= visit_row;
    s6_merge <= mg_valid;
    s6_length <= mg_length;
    if (mg_valid) begin
      s6_word <= merge_word;
      s6_next <= s5.valid ? s5.next : mg_ptr;
    end else begin
      s6_word <= tail_word5;
      s6_next <= s5.next;
    end
  end

  always_comb begin
    s6 = '0;
    s6.valid = s6_valid;
    s6.word = s6_word;
    s6.data[WORD_W + B_NEXT_LO +: PTR_W] = s6_next;
    if (s6_merge) begin
      s6.fields = WORD_FIELDS;
      s6.data[WORD_W + B_LENGTH_LO +: LEN_W] = s6_length;
      s6.data[WORD_W + B_STATE_LO +: STATE_W] = ST_VALID;
    end else begin
      s6.fields = FIELDS'(1 << F_NEXT);
    end
  end

  // Find the wait exponent of a head short of tokens

  always_comb begin
    short_top = '0;
    for (int i = 0; i < SUM_W; i++) begin
      if (short_by[i]) begin
        short_top = 6'(i);
      end
    end
  end

  assign wait_raw = {1'b0, short_top} - {2'b00, rate_ceiling};

  // Keep the group awake when an update of its head is still on its way
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_touched <= 1'b0;
    end else begin
      ev_touched <= s5.valid & touched5;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_wait <= 5'd31;
    end else if (!token_short5 || rate_zero) begin
      ev_wait <= 5'd31;
    end else if (wait_raw[6]) begin
      ev_wait <= 5'd0;
    end else if (wait_raw > 7'd23) begin
      ev_wait <= 5'd23;
    end else begin
      ev_wait <= wait_raw[4:0];
    end
  end

  // ------------------------------------------------------------------
  // update queues

  // Take an update into a row whose queue of its kind has room
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      hdu_ready[r] = hdu_count[r] < HDU_COUNT_W'(HDU_DEPTH);
      dbu_ready[r] = dbu_count[r] < DBU_COUNT_W'(DBU_DEPTH);
    end
  end

  assign hdu_loc = hdu_conn[CONN_W-1:BANK_W];
  assign dbu_loc = dbu_conn[CONN_W-1:BANK_W];
  assign hdu_push = hdu_valid & hdu_ready[hdu_loc.row];
  assign dbu_push = dbu_valid & dbu_ready[dbu_loc.row];

  // Queue each update in the row of its connection
  // A grant marks the doorbells of its connection that are queued or come in
  // with it as overtaken.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic hdu_here;
      logic dbu_here;
      logic [HDU_COUNT_W-1:0] hdu_base;
      logic [DBU_COUNT_W-1:0] dbu_base;
      hdu_here = hdu_push & (hdu_loc.row == ROW_W'(r));
      dbu_here = dbu_push & (dbu_loc.row == ROW_W'(r));
      hdu_base = hdu_count[r] - HDU_COUNT_W'(hdu_pop[r]);
      dbu_base = dbu_count[r] - DBU_COUNT_W'(dbu_pop[r]);
      hdu_count_next[r] = hdu_base + HDU_COUNT_W'(hdu_here);
      dbu_count_next[r] = dbu_base + DBU_COUNT_W'(dbu_here);

      for (int i = 0; i < HDU_DEPTH; i++) begin
        hdu_queue_next[r][i] = (hdu_pop[r] && i < HDU_DEPTH - 1) ? hdu_queue[r][(i + 1) % HDU_DEPTH] : hdu_queue[r][i];
        if (hdu_here && HDU_COUNT_W'(i) == hdu_base) begin
          hdu_queue_next[r][i] = '{word: hdu_loc.word, length: hdu_length, flag: hdu_empty};
        end
      end

      for (int i = 0; i < DBU_DEPTH; i++) begin
        dbu_queue_next[r][i] = (dbu_pop[r] && i < DBU_DEPTH - 1) ? dbu_queue[r][(i + 1) % DBU_DEPTH] : dbu_queue[r][i];
        if (dbu_here && DBU_COUNT_W'(i) == dbu_base) begin
          dbu_queue_next[r][i] = '{word: dbu_loc.word, length: dbu_length, flag: dbu_overtaken};
        end
        if (v5_pick && s5.loc == row_loc(r, dbu_queue_next[r][i].word)) begin
          dbu_queue_next[r][i].flag = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!core_rst_n) begin
        hdu_count[r] <= '0;
        dbu_count[r] <= '0;
      end else begin
        hdu_count[r] <= hdu_count_next[r];
        dbu_count[r] <= dbu_count_next[r];
      end
      hdu_queue[r] <= hdu_queue_next[r];
      dbu_queue[r] <= dbu_queue_next[r];
    end
  end

  // ------------------------------------------------------------------
  // update stages

  // Read the next queued update on each free read slot of the row and apply
  // one update at a time, in the order read. A read that arrives while the
  // update ahead still waits for a write slot keeps its state and balance in
  // a waiting register and its entry at the head of its queue, so that the
  // row applies updates in all of its free slots. Head-length updates are
  // read first, so doorbells wait while the row is busy. A doorbell applied
  // after a later head-length update gives the same result, because a grant
  // in between marks it as overtaken.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      int hdu_skip;
      int dbu_skip;
      logic [HDU_COUNT_W-1:0] hdu_left;
      logic [DBU_COUNT_W-1:0] dbu_left;
      logic op_stays;
      entry_t next_hdu;
      entry_t next_dbu;

      // Place the arriving read behind the waiting one, which goes first
      op_free[r] = ~op_valid[r] | op_done[r];
      op_from_wait[r] = op_free[r] & wait_valid[r];
      op_capture[r] = op_reading[r] & op_free[r] & ~wait_valid[r];
      wait_capture[r] = op_reading[r] & ~op_capture[r];
      wait_valid_next[r] = wait_capture[r] | (wait_valid[r] & ~op_from_wait[r]);
      wait_hdu_next[r] = wait_capture[r] ? op_reading_hdu[r] : wait_hdu[r];
      wait_entry[r] = wait_hdu[r] ? hdu_queue[r][0] : dbu_queue[r][0];
      if (op_reading_hdu[r]) begin
        arrive_entry[r] = hdu_queue[r][(HDU_DEPTH > 1 && wait_valid[r] && wait_hdu[r]) ? 1 : 0];
      end else begin
        arrive_entry[r] = dbu_queue[r][(wait_valid[r] && !wait_hdu[r]) ? 1 : 0];
      end

      // An entry leaves its queue when it enters the update register
      hdu_pop[r] = (op_capture[r] & op_reading_hdu[r]) | (op_from_wait[r] & wait_hdu[r]);
      dbu_pop[r] = (op_capture[r] & ~op_reading_hdu[r]) | (op_from_wait[r] & ~wait_hdu[r]);

      // Read the first entry that is neither leaving nor waiting
      hdu_skip = int'(hdu_pop[r]) + int'(wait_valid_next[r] & wait_hdu_next[r]);
      dbu_skip = int'(dbu_pop[r]) + int'(wait_valid_next[r] & ~wait_hdu_next[r]);
      hdu_left = hdu_count[r] - HDU_COUNT_W'(hdu_skip);
      dbu_left = dbu_count[r] - DBU_COUNT_W'(dbu_skip);
      next_hdu = hdu_queue[r][(hdu_skip < HDU_DEPTH) ? hdu_skip : 0];
      next_dbu = dbu_queue[r][(dbu_skip < DBU_DEPTH) ? dbu_skip : 0];
      op_issue_hdu[r] = hdu_left != '0;
      op_read_loc[r] = row_loc(r, op_issue_hdu[r] ? next_hdu.word : next_dbu.word);

      // Read only while the stage will hold at most one update
      op_stays = (op_valid[r] & ~op_done[r]) | op_capture[r] | op_from_wait[r];
      op_issue[r] = ~(op_stays & wait_valid_next[r]) & (op_issue_hdu[r] | (dbu_left != '0))
                  & (ROW_W'(r) != visit_row);
    end
  end

  // Take the word of the update read last cycle with the writes it missed
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [AB_W-1:0] data;
      op_next[r] = '{hdu: op_reading_hdu[r], word: arrive_entry[r].word, length: arrive_entry[r].length,
                     flag: arrive_entry[r].flag};
      data = overlay({rd_b[r], rd_a[r]}, last_write[r], arrive_entry[r].word);
      data = overlay(data, wr_reg[r], arrive_entry[r].word);
      capture_state[r] = STATE_W'(data >> (WORD_W + B_STATE_LO));
      capture_balance[r] = balance_of(data);
    end
  end

  // A grant marks a doorbell of its connection as overtaken as it enters the update register
  function automatic update_t mark_update(input update_t update, input int r);
    update_t marked;
    marked = update;
    if (!update.hdu && v5_pick && s5.loc == row_loc(r, update.word)) begin
      marked.flag = 1'b1;
    end
    return marked;
  endfunction

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!core_rst_n) begin
        op_reading[r] <= 1'b0;
        op_valid[r] <= 1'b0;
        wait_valid[r] <= 1'b0;
      end else begin
        op_reading[r] <= op_issue[r];
        op_valid[r] <= op_capture[r] | op_from_wait[r] | (op_valid[r] & ~op_done[r]);
        wait_valid[r] <= wait_valid_next[r];
      end
      if (op_issue[r]) begin
        op_reading_hdu[r] <= op_issue_hdu[r];
      end
      wait_hdu[r] <= wait_hdu_next[r];
      if (op_capture[r]) begin
        op[r] <= mark_update(op_next[r], r);
        op_state[r] <= capture_state[r];
        op_balance[r] <= capture_balance[r];
      end else if (op_from_wait[r]) begin
        op[r] <= mark_update('{hdu: wait_hdu[r], word: wait_entry[r].word, length: wait_entry[r].length,
                               flag: wait_entry[r].flag}, r);
        op_state[r] <= wait_held_state[r];
        op_balance[r] <= wait_held_balance[r];
      end else begin
        op[r] <= mark_update(op[r], r);
        op_state[r] <= held_state[r];
        op_balance[r] <= held_balance[r];
      end
      if (wait_capture[r]) begin
        wait_state[r] <= capture_state[r];
        wait_balance[r] <= capture_balance[r];
      end else begin
        wait_state[r] <= wait_held_state[r];
        wait_balance[r] <= wait_held_balance[r];
      end
    end
  end

  // Keep the state and balance of both registers current with every write to their words
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [AB_W-1:0] base;
      logic [AB_W-1:0] waiting;
      base = '0;
      base[WORD_W + B_STATE_LO +: STATE_W] = op_state[r];
      base = with_balance(base, op_balance[r]);
      base = overlay(base, last_write[r], op[r].word);
      base = overlay(base, wr_reg[r], op[r].word);
      held_state[r] = base[WORD_W + B_STATE_LO +: STATE_W];
      held_balance[r] = balance_of(base);
      waiting = '0;
      waiting[WORD_W + B_STATE_LO +: STATE_W] = wait_state[r];
      waiting = with_balance(waiting, wait_balance[r]);
      waiting = overlay(waiting, last_write[r], wait_entry[r].word);
      waiting = overlay(waiting, wr_reg[r], wait_entry[r].word);
      wait_held_state[r] = waiting[WORD_W + B_STATE_LO +: STATE_W];
      wait_held_balance[r] = balance_of(waiting);
    end
  end

  // A held connection takes the update into its visit instead of a write
  // The update's own write depends on the held data only, never on a visit's.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      op_hit2[r] = op_valid[r] & s2_valid & (s2_loc == row_loc(r, op[r].word));
      op_hit3[r] = op_valid[r] & s3.valid & (s3.loc == row_loc(r, op[r].word));
      op_hit4[r] = op_valid[r] & s4.valid & (s4.loc == row_loc(r, op[r].word));
      op_hit5[r] = op_valid[r] & s5.valid & (s5.loc == row_loc(r, op[r].word));
      op_own[r] = apply_update(op[r].hdu, op[r].flag, op[r].length, held_state[r], op[r].length,
                               held_balance[r]);
      if (op_hit2[r]) begin
        op_result[r] = apply_update(op[r].hdu, op[r].flag, op[r].length, v2_head.live_state,
                                    v2_head.live_length, v2_head.live_balance);
      end else if (op_hit3[r]) begin
        op_result[r] = apply_update(op[r].hdu, op[r].flag, op[r].length, s3.live_state, s3.live_length,
                                    s3.live_balance);
      end else if (op_hit4[r]) begin
        op_result[r] = apply_update(op[r].hdu, op[r].flag, op[r].length, s4.live_state, s4.live_length,
                                    s4.live_balance);
      end else begin
        op_result[r] = op_own[r];
      end
      op_merge[r] = op_hit2[r] | op_hit3[r] | op_hit4[r];
      op_write[r] = op_valid[r] & ~op_merge[r] & ~op_hit5[r]
                  & (op_own[r].state_set | op_own[r].length_set | op_own[r].balance_set);
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      op_done[r] = op_valid[r] & ~op_hit5[r] & (op_merge[r] | ~op_write[r] | op_slot[r]);
      hdu_stale[r] = op_done[r] & op_result[r].stale;
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      op_write_word[r] = '0;
      op_write_word[r].valid = op_write[r];
      op_write_word[r].word = op[r].word;
      op_write_word[r].fields[F_STATE] = op_own[r].state_set;
      op_write_word[r].fields[F_LENGTH] = op_own[r].length_set;
      op_write_word[r].fields[F_BALANCE] = op_own[r].balance_set;
      op_write_word[r].data[WORD_W + B_STATE_LO +: STATE_W] = op_own[r].state;
      op_write_word[r].data[WORD_W + B_LENGTH_LO +: LEN_W] = op_own[r].length;
      op_write_word[r].data = with_balance(op_write_word[r].data, op_own[r].balance);
    end
  end

  // ------------------------------------------------------------------
  // side reads

  // Take no side read while a side write waits, so that the last side read names its connection
  assign side_rd_ready = ~side_pending & ~side_reading & ~sw_valid;
  assign side_issue = side_pending & (side_loc.row != visit_row) & ~op_issue[side_loc.row];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      side_pending <= 1'b0;
      side_reading <= 1'b0;
      side_rd_done <= 1'b0;
    end else begin
      side_pending <= (side_pending & ~side_issue) | (side_rd_valid & side_rd_ready);
      side_reading <= side_issue;
      side_rd_done <= side_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (side_rd_valid && side_rd_ready) begin
      side_loc <= side_rd_conn[CONN_W-1:BANK_W];
    end
  end

  always_comb begin
    logic [ROW_W-1:0] row;
    row = side_loc.row;
    side_data = overlay({rd_b[row], rd_a[row]}, last_write[row], side_loc.word);
    side_data = overlay(side_data, wr_reg[row], side_loc.word);
  end

  // The rate unit registers the word in the cycle of the read data
  assign side_rd_now = side_reading;
  assign side_rd_a = side_data[WORD_W-1:0];
  assign side_rd_b = side_data[AB_W-1:WORD_W];

  // Watch the connection last read for visits and token writes after the read
  // Links, appended words and state updates leave the tokens alone, so they
  // do not make a side write dirty.
  always_comb begin
    track_event = s2_valid & (s2_loc == track_loc);
    for (int r = 0; r < ROWS; r++) begin
      if (row_write[r].valid && (row_write[r].fields[F_TOKENS] || row_write[r].fields[F_LAST])
          && ROW_W'(r) == track_loc.row && row_write[r].word == track_loc.word) begin
        track_event = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      track_valid <= 1'b0;
      track_dirty <= 1'b0;
    end else if (side_issue) begin
      track_valid <= 1'b1;
      track_dirty <= 1'b0;
    end else if (track_event) begin
      track_dirty <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (side_issue) begin
      track_loc <= side_loc;
    end
  end

  // ------------------------------------------------------------------
  // side writes

  assign side_wr_ready = ~sw_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sw_valid <= 1'b0;
    end else begin
      sw_valid <= (sw_valid & ~sw_done) | (side_wr_valid & side_wr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (side_wr_valid && side_wr_ready) begin
      sw_kind <= side_wr_kind;
      sw_loc <= side_wr_conn[CONN_W-1:BANK_W];
      sw_data <= {side_wr_b, side_wr_a};
    end
  end

  assign sw_hit5 = sw_valid & s5.valid & (s5.loc == sw_loc);
  assign sw_held = (s2_valid & (s2_loc == sw_loc)) | (s3.valid & (s3.loc == sw_loc)) | (s4.valid & (s4.loc == sw_loc));
  assign sw_reduced = ~track_valid | (track_loc != sw_loc) | track_dirty;

  // Reduce a dirty write to the fields the rate unit alone knows
  always_comb begin
    sw_fields = '0;
    sw_drop = 1'b0;
    case (sw_kind)
      SIDE_RATE: begin
        sw_fields[F_RATE] = 1'b1;
        sw_fields[F_BURST] = 1'b1;
        sw_fields[F_TOKENS] = ~sw_reduced;
        sw_fields[F_LAST] = ~sw_reduced;
      end
      SIDE_SCRUB: begin
        sw_fields[F_TOKENS] = 1'b1;
        sw_fields[F_LAST] = 1'b1;
        sw_drop = sw_reduced;
      end
      SIDE_INIT: begin
        sw_fields = INIT_FIELDS;
      end
      default: begin
        sw_drop = 1'b1;
      end
    endcase
  end

  always_comb begin
    side_write_word = '0;
    side_write_word.valid = sw_valid & ~sw_hit5 & ~sw_held & ~sw_drop;
    side_write_word.word = sw_loc.word;
    side_write_word.fields = sw_fields;
    side_write_word.data = sw_data;
    side_write_word.data[WORD_W + B_STATE_LO +: STATE_W] = ST_IDLE;
    side_write_word.data[WORD_W + B_DEFICIT_LO +: DEFICIT_W] = '0;
    for (int i = B_SPARE_LO; i < B_BALANCE_LO; i++) begin
      side_write_word.data[WORD_W + i] = 1'b0;
    end
    side_write_word.data = with_balance(side_write_word.data, BALANCE_EVEN);
  end

  assign sw_done = sw_valid & (sw_hit5 | (~sw_held & (sw_drop | sw_slot)));

  // ------------------------------------------------------------------
  // write ports

  // Register the append write beside the macros
  // The arbiter grants it one cycle ahead, into a row that neither the
  // visit writeback nor a V6 write claims in the next cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      aw_q_valid <= 1'b0;
    end else begin
      aw_q_valid <= aw_valid;
    end
    aw_q_word <= aw_word;
    aw_q_port <= aw_port;
    aw_q_ptr <= aw_ptr;
    aw_q_next <= aw_next;
    aw_q_length <= aw_length;
  end

  assign append_loc = {aw_q_port, aw_q_ptr};

  always_comb begin
    append_write = '0;
    append_write.valid = aw_q_valid;
    append_write.word = append_loc.word;
    append_write.fields = aw_q_word ? WORD_FIELDS : FIELDS'(1 << F_NEXT);
    append_write.data[WORD_W + B_LENGTH_LO +: LEN_W] = aw_q_length;
    append_write.data[WORD_W + B_STATE_LO +: STATE_W] = ST_VALID;
    append_write.data[WORD_W + B_NEXT_LO +: PTR_W] = aw_q_next;
  end

  // Grant each row in order: visit writeback, V6 write, append, update, side write
  always_comb begin
    sw_slot = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      claim_v6[r] = s6.valid & (s6_row == ROW_W'(r));
      claim_append[r] = aw_q_valid & (append_loc.row == ROW_W'(r));
      claim_op[r] = op_write[r];
      op_slot[r] = 1'b0;
      claim_side[r] = side_write_word.valid & (sw_loc.row == ROW_W'(r));
      row_write[r] = '0;
      if (ROW_W'(r) == visit_row) begin
        row_write[r] = writeback;
      end else if (claim_v6[r]) begin
        row_write[r] = s6;
      end else if (claim_append[r]) begin
        row_write[r] = append_write;
      end else if (claim_op[r]) begin
        row_write[r] = op_write_word[r];
        op_slot[r] = 1'b1;
      end else if (claim_side[r]) begin
        row_write[r] = side_write_word;
        sw_slot = 1'b1;
      end
    end
  end

  // Register the granted write of each row, which drives the macro pins in the next cycle
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      logic [AB_W-1:0] mask;
      mask = field_mask(row_write[r].fields);
      if (!core_rst_n) begin
        wr_reg[r].valid <= 1'b0;
        wr_reg_en_a[r] <= 1'b0;
        wr_reg_en_b[r] <= 1'b0;
        last_write[r].valid <= 1'b0;
      end else begin
        wr_reg[r].valid <= row_write[r].valid;
        wr_reg_en_a[r] <= row_write[r].valid & (|mask[WORD_W-1:0]);
        wr_reg_en_b[r] <= row_write[r].valid & (|mask[AB_W-1:WORD_W]);
        last_write[r].valid <= wr_reg[r].valid;
      end
      wr_reg[r].word <= row_write[r].word;
      wr_reg[r].fields <= row_write[r].fields;
      wr_reg[r].data <= row_write[r].data;
      last_write[r].word <= wr_reg[r].word;
      last_write[r].fields <= wr_reg[r].fields;
      last_write[r].data <= wr_reg[r].data;
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [AB_W-1:0] mask;
      mask = field_mask(wr_reg[r].fields);
      wr_addr[r] = wr_reg[r].word;
      wr_data_a[r] = wr_reg[r].data[WORD_W-1:0];
      wr_data_b[r] = wr_reg[r].data[AB_W-1:WORD_W];
      wr_mask_a[r] = mask[WORD_W-1:0];
      wr_mask_b[r] = mask[AB_W-1:WORD_W];
      wr_en_a[r] = wr_reg_en_a[r];
      wr_en_b[r] = wr_reg_en_b[r];
    end
  end

  // ------------------------------------------------------------------
  // checks

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!v5_pick || eligible5)
        else $error("bank %0d: pick of a head that is not eligible", BANK_INDEX);
      assert (!aw_q_valid || (append_loc.row != visit_row && !claim_v6[append_loc.row]))
        else $error("bank %0d: append write into a busy row", BANK_INDEX);
      assert (!dbu_push || dbu_conn[BANK_W-1:0] == BANK_W'(BANK_INDEX))
        else $error("bank %0d: doorbell update for another bank", BANK_INDEX);
      assert (!hdu_push || hdu_conn[BANK_W-1:0] == BANK_W'(BANK_INDEX))
        else $error("bank %0d: head-length update for another bank", BANK_INDEX);
      assert (!side_rd_valid || !side_rd_ready || side_rd_conn[BANK_W-1:0] == BANK_W'(BANK_INDEX))
        else $error("bank %0d: side read for another bank", BANK_INDEX);
      assert (!side_wr_valid || !side_wr_ready || side_wr_conn[BANK_W-1:0] == BANK_W'(BANK_INDEX))
        else $error("bank %0d: side write for another bank", BANK_INDEX);
      assert (!(v5_pick && s5_owed_full))
        else $error("bank %0d: grant of a connection that owes 14 doorbells", BANK_INDEX);
      assert (!(mg_valid && removing))
        else $error("bank %0d: removal beside a merged append", BANK_INDEX);
      for (int r = 0; r < ROWS; r++) begin
        assert (!(op_reading[r] && wait_valid[r] && !op_free[r]))
          else $error("bank %0d: update read into a full stage in row %0d", BANK_INDEX, r);
      end
    end
  end

endmodule
