// Transmit pacing scheduler

module txsched
  import txsched_pkg::*;
#(
  parameter int BANKS = 4,
  localparam int BANK_W = $clog2(BANKS),
  localparam int PTR_W = 9 - BANK_W,
  localparam int ROWS = 16 / BANKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        db_valid,
  output logic        db_ready,
  input  logic [63:0] db_data,

  input  logic        cc_valid,
  output logic        cc_ready,
  input  logic [47:0] cc_data,

  input  logic [3:0]  credit_valid,
  output logic        credit_ready,
  input  logic [31:0] credit_count,
  output logic        credit_init,

  output logic        grant_valid,
  output logic [47:0] grant_data,

  input  logic        head_valid,
  output logic        head_ready,
  input  logic [47:0] head_data,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out,

  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // core reset and cycle counter
  logic              core_rst_n;
  logic              clearing;
  logic [TIME_W-1:0] now;
  logic [TIME_W-1:0] now_next;
  logic              core_ready;

  // arbiter and bank links
  logic                               v1_valid;
  logic                               v1_same;
  logic [BANKS-1:0][PTR_W-1:0]        v1_head;
  logic [BANKS-1:0]                   v1_nonempty;
  logic [BANKS-1:0][PTR_W-1:0]        v2_tail;
  logic [BANKS-1:0]                   v5_pick;
  logic [BANKS-1:0]                   mg4_valid;
  logic [PTR_W-1:0]                   mg4_ptr;
  logic [LEN_W-1:0]                   mg4_length;
  logic [BANKS-1:0][LEN_W-1:0]        ev_length;
  logic [BANKS-1:0][PTR_W-1:0]        ev_next;
  logic [BANKS-1:0]                   ev_single;
  logic [BANKS-1:0]                   ev_elig;
  logic [BANKS-1:0]                   ev_dshort;
  logic [BANKS-1:0][4:0]              ev_wait;
  logic [BANKS-1:0]                   ev_touched;
  logic [BANKS-1:0]                   ev_gone;
  logic [BANKS-1:0]                   aw_valid;
  logic [BANKS-1:0]                   aw_word;
  logic [BANKS-1:0][1:0]              aw_port;
  logic [BANKS-1:0][PTR_W-1:0]        aw_ptr;
  logic [BANKS-1:0][PTR_W-1:0]        aw_next;
  logic [BANKS-1:0][LEN_W-1:0]        aw_length;
  logic [LEN_W-1:0]                   list_quantum;

  // removals, appends and updates
  logic [BANKS-1:0]                   rm_valid;
  logic [BANKS-1:0][CONN_W-1:0]       rm_conn;
  logic                               app_valid;
  logic                               app_ready;
  logic [CONN_W-1:0]                  app_conn;
  logic [GROUP_W-1:0]                 app_group;
  logic [LEN_W-1:0]                   app_length;
  logic [BANKS-1:0]                   dbu_valid;
  logic [BANKS-1:0][ROWS-1:0]         dbu_ready;
  logic [CONN_W-1:0]                  dbu_conn;
  logic [LEN_W-1:0]                   dbu_length;
  logic                               dbu_overtaken;
  logic [BANKS-1:0]                   hdu_valid;
  logic [BANKS-1:0][ROWS-1:0]         hdu_ready;
  logic [CONN_W-1:0]                  hdu_conn;
  logic [LEN_W-1:0]                   hdu_length;
  logic                               hdu_empty;
  logic [BANKS-1:0][ROWS-1:0]         hdu_stale;
  logic [CONN_W-1:0]                  head_conn;
  logic                               head_listed;
  logic                               wake_db_valid;
  logic [GROUP_W-1:0]                 wake_db_group;
  logic                               wake_hd_valid;
  logic [GROUP_W-1:0]                 wake_hd_group;
  logic                               wake_cc_valid;
  logic [GROUP_W-1:0]                 wake_cc_group;
  logic                               init_hold;

  // grants and credits
  logic                               pick_valid;
  logic [1:0]                         pick_port;
  logic [CONN_W-1:0]                  pick_conn;
  logic [GROUP_W-1:0]                 pick_group;
  logic [LEN_W-1:0]                   pick_length;
  logic [PORTS-1:0]                   credit_avail;

  // side port of the rate unit
  logic [BANKS-1:0]                   side_rd_valid;
  logic [BANKS-1:0]                   side_rd_ready;
  logic [CONN_W-1:0]                  side_rd_conn;
  logic [BANKS-1:0]                   side_rd_done;
  logic [BANKS-1:0]                   side_rd_now;
  logic [BANKS-1:0][WORD_W-1:0]       side_rd_a;
  logic [BANKS-1:0][WORD_W-1:0]       side_rd_b;
  logic [BANKS-1:0]                   side_wr_valid;
  logic [BANKS-1:0]                   side_wr_ready;
  logic [1:0]                         side_wr_kind;
  logic [CONN_W-1:0]                  side_wr_conn;
  logic [WORD_W-1:0]                  side_wr_a;
  logic [WORD_W-1:0]                  side_wr_b;

  // memory BIST
  logic [BIST_CTL_W-1:0]              bist_ctl;
  logic [MACROS-1:0]                  bist_error;
  logic [BANKS-1:0][2*ROWS-1:0]       bank_bist_error;
  logic [3*PORTS-1:0]                 group_bist_error;

  // register bus
  logic        reg_valid;
  logic        reg_write;
  logic [23:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        sel_enq;
  logic        sel_rate;
  logic        sel_grant;
  logic        sel_arb;
  logic        sel_bist;
  logic        sel_top;
  logic        bist_address;
  logic        enq_done;
  logic [31:0] enq_rdata;
  logic        enq_error;
  logic        rate_done;
  logic [31:0] rate_rdata;
  logic        rate_error;
  logic        grant_done;
  logic [31:0] grant_rdata;
  logic        grant_error;
  logic        arb_done;
  logic [31:0] arb_rdata;
  logic        arb_error;
  logic        bist_reg_done;
  logic [31:0] bist_reg_rdata;
  logic        bist_reg_error;
  logic        top_done;
  logic [31:0] top_rdata;
  logic        top_error;
  logic        top_request;
  logic        bist_start_pin;

  // release the core reset on the clock
  txsched_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  // count core cycles
  // The banks and the arbiter keep their own registers of now_next, equal
  // to now in every cycle, so the count does not cross the block.
  assign now_next = core_rst_n ? now + 1'b1 : '0;

  always_ff @(posedge clk) begin
    now <= now_next;
  end

  // flag the core ready for register access
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !clearing;
    end
  end

  txsched_enq #(
    .BANKS (BANKS)
  ) u_enq (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .clearing      (clearing),
    .bist_mode     (bist_mode),
    .scan_en       (scan_en),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_data       (db_data),
    .app_valid     (app_valid),
    .app_ready     (app_ready),
    .app_conn      (app_conn),
    .app_group     (app_group),
    .app_length    (app_length),
    .dbu_valid     (dbu_valid),
    .dbu_ready     (dbu_ready),
    .dbu_conn      (dbu_conn),
    .dbu_length    (dbu_length),
    .dbu_overtaken (dbu_overtaken),
    .pick_valid    (pick_valid),
    .pick_conn     (pick_conn),
    .rm_valid      (rm_valid),
    .rm_conn       (rm_conn),
    .wake_db_valid (wake_db_valid),
    .wake_db_group (wake_db_group),
    .init_hold     (init_hold),
    .head_conn     (head_conn),
    .head_listed   (head_listed),
    .reg_sel       (sel_enq),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_done      (enq_done),
    .reg_rdata     (enq_rdata),
    .reg_error     (enq_error)
  );

  txsched_rate #(
    .BANKS (BANKS)
  ) u_rate (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .clearing      (clearing),
    .bist_mode     (bist_mode),
    .now           (now),
    .cc_valid      (cc_valid),
    .cc_ready      (cc_ready),
    .cc_data       (cc_data),
    .side_rd_valid (side_rd_valid),
    .side_rd_ready (side_rd_ready),
    .side_rd_conn  (side_rd_conn),
    .side_rd_done  (side_rd_done),
    .side_rd_now   (side_rd_now),
    .side_rd_a     (side_rd_a),
    .side_rd_b     (side_rd_b),
    .side_wr_valid (side_wr_valid),
    .side_wr_ready (side_wr_ready),
    .side_wr_kind  (side_wr_kind),
    .side_wr_conn  (side_wr_conn),
    .side_wr_a     (side_wr_a),
    .side_wr_b     (side_wr_b),
    .wake_cc_valid (wake_cc_valid),
    .wake_cc_group (wake_cc_group),
    .init_hold     (init_hold),
    .reg_sel       (sel_rate),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_done      (rate_done),
    .reg_rdata     (rate_rdata),
    .reg_error     (rate_error)
  );

  txsched_grant #(
    .BANKS (BANKS)
  ) u_grant (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .clearing      (clearing),
    .bist_mode     (bist_mode),
    .credit_valid  (credit_valid),
    .credit_ready  (credit_ready),
    .credit_count  (credit_count),
    .credit_init   (credit_init),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_data     (head_data),
    .credit_avail  (credit_avail),
    .pick_valid    (pick_valid),
    .pick_port     (pick_port),
    .pick_conn     (pick_conn),
    .pick_group    (pick_group),
    .pick_length   (pick_length),
    .hdu_valid     (hdu_valid),
    .hdu_ready     (hdu_ready),
    .hdu_conn      (hdu_conn),
    .hdu_length    (hdu_length),
    .hdu_empty     (hdu_empty),
    .hdu_stale     (hdu_stale),
    .head_conn     (head_conn),
    .head_listed   (head_listed),
    .wake_hd_valid (wake_hd_valid),
    .wake_hd_group (wake_hd_group),
    .reg_sel       (sel_grant),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_done      (grant_done),
    .reg_rdata     (grant_rdata),
    .reg_error     (grant_error)
  );

  txsched_arb #(
    .BANKS (BANKS)
  ) u_arb (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .clearing      (clearing),
    .now_next      (now_next),
    .list_quantum  (list_quantum),
    .credit_avail  (credit_avail),
    .app_valid     (app_valid),
    .app_ready     (app_ready),
    .app_conn      (app_conn),
    .app_group     (app_group),
    .app_length    (app_length),
    .wake_db_valid (wake_db_valid),
    .wake_db_group (wake_db_group),
    .wake_hd_valid (wake_hd_valid),
    .wake_hd_group (wake_hd_group),
    .wake_cc_valid (wake_cc_valid),
    .wake_cc_group (wake_cc_group),
    .pick_valid    (pick_valid),
    .pick_port     (pick_port),
    .pick_conn     (pick_conn),
    .pick_group    (pick_group),
    .pick_length   (pick_length),
    .v1_valid      (v1_valid),
    .v1_same       (v1_same),
    .v1_head       (v1_head),
    .v1_nonempty   (v1_nonempty),
    .v2_tail       (v2_tail),
    .v5_pick       (v5_pick),
    .mg4_valid     (mg4_valid),
    .mg4_ptr       (mg4_ptr),
    .mg4_length    (mg4_length),
    .ev_length     (ev_length),
    .ev_next       (ev_next),
    .ev_single     (ev_single),
    .ev_elig       (ev_elig),
    .ev_dshort     (ev_dshort),
    .ev_wait       (ev_wait),
    .ev_touched    (ev_touched),
    .ev_gone       (ev_gone),
    .rm_valid      (rm_valid),
    .aw_valid      (aw_valid),
    .aw_word       (aw_word),
    .aw_port       (aw_port),
    .aw_ptr        (aw_ptr),
    .aw_next       (aw_next),
    .aw_length     (aw_length),
    .reg_sel       (sel_arb),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (arb_done),
    .reg_rdata     (arb_rdata),
    .reg_error     (arb_error),
    .bist_ctl      (bist_ctl),
    .bist_error    (group_bist_error)
  );

  // shaper banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    txsched_bank #(
      .BANKS      (BANKS),
      .BANK_INDEX (bank)
    ) u_bank (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .now_next      (now_next),
      .list_quantum  (list_quantum),
      .v1_valid      (v1_valid),
      .v1_same       (v1_same),
      .v1_head       (v1_head[bank]),
      .v1_nonempty   (v1_nonempty[bank]),
      .v2_tail       (v2_tail[bank]),
      .v5_pick       (v5_pick[bank]),
      .mg4_valid     (mg4_valid[bank]),
      .mg4_ptr       (mg4_ptr),
      .mg4_length    (mg4_length),
      .ev_length     (ev_length[bank]),
      .ev_next       (ev_next[bank]),
      .ev_single     (ev_single[bank]),
      .ev_elig       (ev_elig[bank]),
      .ev_dshort     (ev_dshort[bank]),
      .ev_wait       (ev_wait[bank]),
      .ev_touched    (ev_touched[bank]),
      .ev_gone       (ev_gone[bank]),
      .rm_valid      (rm_valid[bank]),
      .rm_conn       (rm_conn[bank]),
      .aw_valid      (aw_valid[bank]),
      .aw_word       (aw_word[bank]),
      .aw_port       (aw_port[bank]),
      .aw_ptr        (aw_ptr[bank]),
      .aw_next       (aw_next[bank]),
      .aw_length     (aw_length[bank]),
      .dbu_valid     (dbu_valid[bank]),
      .dbu_ready     (dbu_ready[bank]),
      .dbu_conn      (dbu_conn),
      .dbu_length    (dbu_length),
      .dbu_overtaken (dbu_overtaken),
      .hdu_valid     (hdu_valid[bank]),
      .hdu_ready     (hdu_ready[bank]),
      .hdu_conn      (hdu_conn),
      .hdu_length    (hdu_length),
      .hdu_empty     (hdu_empty),
      .hdu_stale     (hdu_stale[bank]),
      .side_rd_valid (side_rd_valid[bank]),
      .side_rd_ready (side_rd_ready[bank]),
      .side_rd_conn  (side_rd_conn),
      .side_rd_done  (side_rd_done[bank]),
      .side_rd_now   (side_rd_now[bank]),
      .side_rd_a     (side_rd_a[bank]),
      .side_rd_b     (side_rd_b[bank]),
      .side_wr_valid (side_wr_valid[bank]),
      .side_wr_ready (side_wr_ready[bank]),
      .side_wr_kind  (side_wr_kind),
      .side_wr_conn  (side_wr_conn),
      .side_wr_a     (side_wr_a),
      .side_wr_b     (side_wr_b),
      .bist_ctl      (bist_ctl),
      .bist_error    (bank_bist_error[bank])
    );
  end

  // number the macros for the BIST results
  assign bist_error = {group_bist_error, bank_bist_error};

  // Register the BIST start pin
  // The register resets high, so a level held through a core reset reads as
  // no rise when the reset ends.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start_pin <= 1'b1;
    end else begin
      bist_start_pin <= bist_start;
    end
  end

  txsched_bist u_bist (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .bist_mode  (bist_mode),
    .bist_start (bist_start_pin),
    .bist_ctl   (bist_ctl),
    .bist_error (bist_error),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .reg_sel    (sel_bist),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (bist_reg_done),
    .reg_rdata  (bist_reg_rdata),
    .reg_error  (bist_reg_error)
  );

  txsched_ring u_ring (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // decode register addresses
  assign bist_address = (reg_addr == REG_BIST_FAIL_LO) || (reg_addr == REG_BIST_FAIL_HI) || (reg_addr == REG_BIST_DONE);
  assign sel_bist = bist_address;
  assign sel_enq = !bist_mode && (reg_addr == REG_DB_REFUSED);
  assign sel_rate = !bist_mode && ((reg_addr == REG_CC_REFUSED) || (reg_addr[23:13] == REG_CONN_WORD[23:13]));
  assign sel_grant = !bist_mode && (reg_addr == REG_HEAD_STALE);
  assign sel_arb = !bist_mode && ((reg_addr == REG_LIST_QUANTUM) || (reg_addr[23:8] == REG_GROUP_QUANTUM[23:8]));
  assign sel_top = !(sel_bist || sel_enq || sel_rate || sel_grant || sel_arb);

  // answer identity, status and unmapped addresses
  assign top_request = reg_valid && sel_top && !top_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      top_done <= 1'b0;
    end else begin
      top_done <= top_request;
    end
  end

  always_ff @(posedge clk) begin
    if (top_request) begin
      if (!reg_write && (reg_addr == REG_ID)) begin
        top_rdata <= ID_VALUE;
        top_error <= 1'b0;
      end else if (!reg_write && (reg_addr == REG_STATUS)) begin
        top_rdata <= {28'd0, bist_fail, bist_done, bist_mode, core_ready};
        top_error <= 1'b0;
      end else begin
        top_rdata <= '0;
        top_error <= 1'b1;
      end
    end
  end

  // gather the answers
  assign reg_done = enq_done || rate_done || grant_done || arb_done || bist_reg_done || top_done;
  assign reg_rdata = enq_rdata & {32{enq_done}}
                   | rate_rdata & {32{rate_done}}
                   | grant_rdata & {32{grant_done}}
                   | arb_rdata & {32{arb_done}}
                   | bist_reg_rdata & {32{bist_reg_done}}
                   | top_rdata & {32{top_done}};
  assign reg_error = enq_error && enq_done
                   || rate_error && rate_done
                   || grant_error && grant_done
                   || arb_error && arb_done
                   || bist_reg_error && bist_reg_done
                   || top_error && top_done;

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
