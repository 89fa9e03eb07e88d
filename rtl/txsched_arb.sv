// Queue-group arbiter

module txsched_arb
  import txsched_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int BANK_W = $clog2(BANKS),
  localparam int PTR_W = 9 - BANK_W
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  output logic                          clearing,
  input  logic [TIME_W-1:0]             now_next,
  output logic [LEN_W-1:0]              list_quantum,
  input  logic [PORTS-1:0]              credit_avail,

  // appends from the enqueue unit
  input  logic                          app_valid,
  output logic                          app_ready,
  input  logic [CONN_W-1:0]             app_conn,
  input  logic [GROUP_W-1:0]            app_group,
  input  logic [LEN_W-1:0]              app_length,

  // wakes by group
  input  logic                          wake_db_valid,
  input  logic [GROUP_W-1:0]            wake_db_group,
  input  logic                          wake_hd_valid,
  input  logic [GROUP_W-1:0]            wake_hd_group,
  input  logic                          wake_cc_valid,
  input  logic [GROUP_W-1:0]            wake_cc_group,

  // grants to the grant unit
  output logic                          pick_valid,
  output logic [1:0]                    pick_port,
  output logic [CONN_W-1:0]             pick_conn,
  output logic [GROUP_W-1:0]            pick_group,
  output logic [LEN_W-1:0]              pick_length,

  // visit slots to the banks
  output logic                          v1_valid,
  output logic                          v1_same,
  output logic [BANKS-1:0][PTR_W-1:0]   v1_head,
  output logic [BANKS-1:0]              v1_nonempty,
  output logic [BANKS-1:0][PTR_W-1:0]   v2_tail,
  output logic [BANKS-1:0]              v5_pick,
  output logic [BANKS-1:0]              mg4_valid,
  output logic [PTR_W-1:0]              mg4_ptr,
  output logic [LEN_W-1:0]              mg4_length,

  // head results from the banks
  input  logic [BANKS-1:0][LEN_W-1:0]   ev_length,
  input  logic [BANKS-1:0][PTR_W-1:0]   ev_next,
  input  logic [BANKS-1:0]              ev_single,
  input  logic [BANKS-1:0]              ev_elig,
  input  logic [BANKS-1:0]              ev_dshort,
  input  logic [BANKS-1:0][4:0]         ev_wait,
  input  logic [BANKS-1:0]              ev_touched,
  input  logic [BANKS-1:0]              ev_gone,
  input  logic [BANKS-1:0]              rm_valid,

  // append writes to the banks
  output logic [BANKS-1:0]              aw_valid,
  output logic [BANKS-1:0]              aw_word,
  output logic [BANKS-1:0][1:0]         aw_port,
  output logic [BANKS-1:0][PTR_W-1:0]   aw_ptr,
  output logic [BANKS-1:0][PTR_W-1:0]   aw_next,
  output logic [BANKS-1:0][LEN_W-1:0]   aw_length,

  // register bus
  input  logic                          reg_sel,
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [23:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_done,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,

  input  logic [BIST_CTL_W-1:0]         bist_ctl,
  output logic [3*PORTS-1:0]            bist_error
);

  // Q column fields
  localparam int Q_NONEMPTY = 0;
  localparam int Q_POINTER = BANKS;
  localparam int Q_QUANTUM = BANKS + BANK_W;
  localparam int Q_DEFICIT = Q_QUANTUM + 8;
  localparam int Q_COUNT = Q_DEFICIT + 16;
  localparam int Q_FRUITLESS = Q_COUNT + 10;
  localparam int Q_WAKE = Q_FRUITLESS + 10;
  localparam int ROW_W = (BANKS == 8) ? 1 : 2;

  localparam logic [4:0] WAKE_NONE = 5'd31;
  localparam logic [9:0] COUNT_MAX = 10'd1023;
  localparam logic [2:0] CLASS_NONE = 3'd7;

  // register access states
  localparam logic [1:0] R_IDLE = 2'd0;
  localparam logic [1:0] R_READ = 2'd1;
  localparam logic [1:0] R_DATA = 2'd2;
  localparam logic [1:0] R_WRITE = 2'd3;

  typedef struct packed {
    logic               valid;
    logic [GROUP_W-1:0] group;
    logic               woken;
  } stage_t;

  // Row of a port's connections in every bank
  function automatic logic [ROW_W-1:0] bank_row(input logic [1:0] port);
    return (BANKS == 8) ? ROW_W'(port[1]) : ROW_W'(port);
  endfunction

  // Timed wake class of a wake exponent, bit 2 + 3 * class of now
  function automatic logic [2:0] wake_class(input logic [4:0] exponent);
    logic [2:0] class_index;
    class_index = 3'(exponent >= 5'd5) + 3'(exponent >= 5'd8) + 3'(exponent >= 5'd11) + 3'(exponent >= 5'd14)
                + 3'(exponent >= 5'd17) + 3'(exponent >= 5'd20);
    return (exponent == WAKE_NONE) ? CLASS_NONE : class_index;
  endfunction

  function automatic logic timer_bit(input logic [TIME_W-1:0] time_now, input logic [2:0] class_index);
    logic [4:0] position;
    position = 5'd2 + 5'd3 * 5'(class_index);
    return time_now[position];
  endfunction

  // Subtract a length from a deficit, stopping at the most negative value
  function automatic logic signed [15:0] debit(input logic signed [15:0] deficit, input logic [LEN_W-1:0] length);
    logic signed [16:0] wide;
    wide = 17'(deficit) - 17'(length);
    if (wide < -17'sd32768) begin
      return -16'sd32768;
    end
    return wide[15:0];
  endfunction

  // group macros
  logic                rd_en [PORTS];
  logic                rd_clock_en [PORTS];
  logic                wr_clock_en [PORTS];
  logic [PORTS-1:0]    app_read_soon;
  logic [PORTS-1:0]    app_write_soon;
  logic [5:0]          rd_addr [PORTS];
  logic [WORD_W-1:0]   rd_h [PORTS];
  logic [WORD_W-1:0]   rd_t [PORTS];
  logic [WORD_W-1:0]   rd_q [PORTS];
  logic [5:0]          wr_addr [PORTS];
  logic                wr_en_h [PORTS];
  logic                wr_en_t [PORTS];
  logic                wr_en_q [PORTS];
  logic [WORD_W-1:0]   wr_data_h [PORTS];
  logic [WORD_W-1:0]   wr_data_t [PORTS];
  logic [WORD_W-1:0]   wr_data_q [PORTS];
  logic [WORD_W-1:0]   wr_mask_h [PORTS];
  logic [WORD_W-1:0]   wr_mask_t [PORTS];
  logic [WORD_W-1:0]   wr_mask_q [PORTS];

  // slots and flag clear
  logic [1:0]          slot;
  logic [1:0]          port0;
  logic [1:0]          port1;
  logic [1:0]          port2;
  logic [1:0]          port_next;
  logic [5:0]          clear_index;
  logic [1:0]          slot_next;
  logic [PORTS-1:0]    port1_hot;
  logic [PORTS-1:0]    port_next_hot;
  logic [PORTS-1:0]    append_row_free;
  logic [PORTS-1:0]    append_row_second;

  // per group flops
  logic [255:0]        active;
  logic [255:0]        ready;
  logic [2:0]          timer_class [256];
  logic [255:0]        timer_mark;
  logic [255:0]        set_ready;
  logic [255:0]        set_recount;
  logic [255:0]        recount;

  // per port DRR state
  logic [5:0]          current [PORTS];
  logic [PORTS-1:0]    found_eligible;
  logic [PORTS-1:0]    deficit_positive;
  logic [63:0]         candidates;
  logic [63:0]         candidates_next;
  logic                keep_allowed;
  logic                v0_found;
  logic [5:0]          v0_group;
  logic                v0_fresh;
  logic                v0_deficit_positive;

  // visit stages
  stage_t              a1;
  stage_t              a2;
  logic                a1_fresh;
  logic                a1_same;
  logic                a2_fresh;
  stage_t              a3;
  stage_t              a4;
  logic                a5_valid;
  logic [GROUP_W-1:0]  a5_group;
  logic                a5_woken;
  logic                a6_valid;
  logic [GROUP_W-1:0]  a6_group;
  logic                a6_woken;
  logic signed [15:0]  a3_deficit;
  logic signed [15:0]  a4_deficit;
  logic signed [15:0]  a5_deficit;
  logic signed [15:0]  a5_debited [BANKS];
  logic [LEN_W-1:0]    a5_length [BANKS];
  logic [PTR_W-1:0]    a5_next [BANKS];
  logic [BANKS-1:0]    a5_single;
  logic                a5_merge;
  logic [BANK_W-1:0]   a5_merge_bank;
  logic [PTR_W-1:0]    a5_merge_ptr;
  logic [LEN_W-1:0]    a5_merge_length;
  logic                a6_hit;
  logic                a6_append;
  logic [BANK_W:0]     a6_removed;
  logic [9:0]          a6_count;
  logic [9:0]          a6_fruitless;
  logic [4:0]          a6_wake;

  // group word snapshots per port
  logic [WORD_W-1:0]   snap_h [PORTS];
  logic [WORD_W-1:0]   snap_t [PORTS];
  logic [WORD_W-1:0]   snap_q [PORTS];

  // V1
  logic [WORD_W-1:0]   v1_word_h;
  logic [WORD_W-1:0]   v1_word_t;
  logic [WORD_W-1:0]   v1_word_q;

  // V5
  logic [WORD_W-1:0]   v5_h;
  logic [WORD_W-1:0]   v5_t;
  logic [WORD_W-1:0]   v5_q;
  logic [BANKS-1:0]    had_head;
  logic [BANKS-1:0]    eligible;
  logic                pick_found;
  logic [BANKS-1:0]    picked;
  logic [BANK_W-1:0]   picked_bank;
  logic [BANKS-1:0]    granted;
  logic [WORD_W-1:0]   wb_h;
  logic [WORD_W-1:0]   wb_t;
  logic [WORD_W-1:0]   wb_q;
  logic [WORD_W-1:0]   wb_mask_h;
  logic [WORD_W-1:0]   wb_mask_t;
  logic [WORD_W-1:0]   wb_mask_q;
  logic [BANKS-1:0]    new_nonempty;
  logic signed [15:0]  new_deficit;
  logic [BANKS-1:0]    second_busy;
  logic [BANKS-1:0]    mg_valid;
  logic [PTR_W-1:0]    mg_ptr;
  logic [LEN_W-1:0]    mg_length;

  // grant fields, formed at V6 from the registered pick
  logic [BANK_W-1:0]   p6_bank;
  logic [1:0]          p6_port;
  logic [PTR_W-1:0]    p6_head [BANKS];
  logic [LEN_W-1:0]    p6_length [BANKS];

  // V6
  logic [4:0]          least_wait;
  logic [10:0]         count_sum;
  logic [9:0]          v6_count;
  logic [9:0]          v6_fruitless;
  logic [4:0]          v6_wake;
  logic                v6_progress;
  logic                v6_woken;
  logic                v6_sleep;
  logic [WORD_W-1:0]   v6_mask_q;
  logic                a6_recount;

  // V7, group word write and sleep from registers
  logic                a7_valid;
  logic [GROUP_W-1:0]  a7_group;
  logic [WORD_W-1:0]   a7_q;
  logic [9:0]          a7_count;
  logic [9:0]          a7_fruitless;
  logic [4:0]          a7_wake;
  logic                a7_sleep;
  logic [2:0]          a7_class;
  logic                a7_mark;
  logic [7:0]          a7_marks;

  // local cycle count and early DRR state of the next slot's port
  logic [TIME_W-1:0]   now;
  logic [5:0]          current_early;
  logic [63:0]         above_early;
  logic                keep_early;

  // wake events, registered
  logic [2:0]          event_valid;
  logic [GROUP_W-1:0]  event_group [3];

  // append intake and per-port append units
  localparam int JOBS = 4;
  logic                in_valid;
  logic [CONN_W-1:0]   in_conn;
  logic [GROUP_W-1:0]  in_group;
  logic [LEN_W-1:0]    in_length;
  logic                in_take;
  logic [PORTS-1:0]    app_full;
  logic [PORTS-1:0]    app_merge;
  logic [CONN_W-1:0]   app_merge_conn [PORTS];
  logic [LEN_W-1:0]    app_merge_length [PORTS];
  logic [PORTS-1:0]    app_read;
  logic [5:0]          app_read_addr [PORTS];
  logic [PORTS-1:0]    app_write_request;
  logic [PORTS-1:0]    app_write_grant;
  logic [5:0]          app_write_addr [PORTS];
  logic [WORD_W-1:0]   app_write_h [PORTS];
  logic [WORD_W-1:0]   app_write_t [PORTS];
  logic [WORD_W-1:0]   app_write_q [PORTS];
  logic [WORD_W-1:0]   app_mask_h [PORTS];
  logic [WORD_W-1:0]   app_mask_t [PORTS];
  logic [WORD_W-1:0]   app_mask_q [PORTS];
  logic [JOBS-1:0]              job_request [PORTS];
  logic [JOBS-1:0][BANK_W-1:0]  job_bank [PORTS];
  logic [JOBS-1:0]              job_word [PORTS];
  logic [JOBS-1:0][PTR_W-1:0]   job_ptr [PORTS];
  logic [JOBS-1:0][PTR_W-1:0]   job_next [PORTS];
  logic [JOBS-1:0][LEN_W-1:0]   job_length [PORTS];
  logic [JOBS-1:0]              job_grant [PORTS];
  logic [1:0]          app_blocked [PORTS];
  logic [1:0][GROUP_W-1:0] app_blocked_group [PORTS];
  logic [1:0]          app_finish [PORTS];
  logic                merge_hit;

  // register access
  logic [1:0]          reg_state;
  logic [GROUP_W-1:0]  reg_group;
  logic [7:0]          reg_value;
  logic                reg_request;
  logic                reg_read_go;
  logic                reg_write_go;

  // ------------------------------------------------------------------
  // group macros, row = port

  txsched_sram_group u_group_h0 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[0]), .wr_clock_en (wr_clock_en[0]),
    .rd_en (rd_en[0]), .rd_addr (rd_addr[0]), .rd_data (rd_h[0]),
    .wr_en (wr_en_h[0]), .wr_addr (wr_addr[0]), .wr_data (wr_data_h[0]), .wr_mask (wr_mask_h[0]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[0])
  );

  txsched_sram_group u_group_t0 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[0]), .wr_clock_en (wr_clock_en[0]),
    .rd_en (rd_en[0]), .rd_addr (rd_addr[0]), .rd_data (rd_t[0]),
    .wr_en (wr_en_t[0]), .wr_addr (wr_addr[0]), .wr_data (wr_data_t[0]), .wr_mask (wr_mask_t[0]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[1])
  );

  txsched_sram_group u_group_q0 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[0]), .wr_clock_en (wr_clock_en[0]),
    .rd_en (rd_en[0]), .rd_addr (rd_addr[0]), .rd_data (rd_q[0]),
    .wr_en (wr_en_q[0]), .wr_addr (wr_addr[0]), .wr_data (wr_data_q[0]), .wr_mask (wr_mask_q[0]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[2])
  );

  txsched_sram_group u_group_h1 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[1]), .wr_clock_en (wr_clock_en[1]),
    .rd_en (rd_en[1]), .rd_addr (rd_addr[1]), .rd_data (rd_h[1]),
    .wr_en (wr_en_h[1]), .wr_addr (wr_addr[1]), .wr_data (wr_data_h[1]), .wr_mask (wr_mask_h[1]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[3])
  );

  txsched_sram_group u_group_t1 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[1]), .wr_clock_en (wr_clock_en[1]),
    .rd_en (rd_en[1]), .rd_addr (rd_addr[1]), .rd_data (rd_t[1]),
    .wr_en (wr_en_t[1]), .wr_addr (wr_addr[1]), .wr_data (wr_data_t[1]), .wr_mask (wr_mask_t[1]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[4])
  );

  txsched_sram_group u_group_q1 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[1]), .wr_clock_en (wr_clock_en[1]),
    .rd_en (rd_en[1]), .rd_addr (rd_addr[1]), .rd_data (rd_q[1]),
    .wr_en (wr_en_q[1]), .wr_addr (wr_addr[1]), .wr_data (wr_data_q[1]), .wr_mask (wr_mask_q[1]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[5])
  );

  txsched_sram_group u_group_h2 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[2]), .wr_clock_en (wr_clock_en[2]),
    .rd_en (rd_en[2]), .rd_addr (rd_addr[2]), .rd_data (rd_h[2]),
    .wr_en (wr_en_h[2]), .wr_addr (wr_addr[2]), .wr_data (wr_data_h[2]), .wr_mask (wr_mask_h[2]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[6])
  );

  txsched_sram_group u_group_t2 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[2]), .wr_clock_en (wr_clock_en[2]),
    .rd_en (rd_en[2]), .rd_addr (rd_addr[2]), .rd_data (rd_t[2]),
    .wr_en (wr_en_t[2]), .wr_addr (wr_addr[2]), .wr_data (wr_data_t[2]), .wr_mask (wr_mask_t[2]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[7])
  );

  txsched_sram_group u_group_q2 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[2]), .wr_clock_en (wr_clock_en[2]),
    .rd_en (rd_en[2]), .rd_addr (rd_addr[2]), .rd_data (rd_q[2]),
    .wr_en (wr_en_q[2]), .wr_addr (wr_addr[2]), .wr_data (wr_data_q[2]), .wr_mask (wr_mask_q[2]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[8])
  );

  txsched_sram_group u_group_h3 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[3]), .wr_clock_en (wr_clock_en[3]),
    .rd_en (rd_en[3]), .rd_addr (rd_addr[3]), .rd_data (rd_h[3]),
    .wr_en (wr_en_h[3]), .wr_addr (wr_addr[3]), .wr_data (wr_data_h[3]), .wr_mask (wr_mask_h[3]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[9])
  );

  txsched_sram_group u_group_t3 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[3]), .wr_clock_en (wr_clock_en[3]),
    .rd_en (rd_en[3]), .rd_addr (rd_addr[3]), .rd_data (rd_t[3]),
    .wr_en (wr_en_t[3]), .wr_addr (wr_addr[3]), .wr_data (wr_data_t[3]), .wr_mask (wr_mask_t[3]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[10])
  );

  txsched_sram_group u_group_q3 (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .rd_clock_en (rd_clock_en[3]), .wr_clock_en (wr_clock_en[3]),
    .rd_en (rd_en[3]), .rd_addr (rd_addr[3]), .rd_data (rd_q[3]),
    .wr_en (wr_en_q[3]), .wr_addr (wr_addr[3]), .wr_data (wr_data_q[3]), .wr_mask (wr_mask_q[3]),
    .bist_ctl (bist_ctl), .bist_error (bist_error[11])
  );

  // ------------------------------------------------------------------
  // slots and flag clear

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // V0 and V4 belong to port0, V1 and V5 to port1, V2 and V6 to port2
  assign port0 = slot_port(slot);
  assign port1 = slot_port(slot - 2'd1);
  assign port2 = slot_port(slot - 2'd2);
  assign port_next = slot_port(slot + 2'd1);

  // Decode the slot's ports a cycle ahead into one-hot registers
  // They select the group macro rows and the bank rows of appends, and a
  // decode of the slot count alone would drive all of these selects.
  assign slot_next = core_rst_n ? slot + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      port1_hot[q] <= slot_port(slot_next - 2'd1) == 2'(q);
      port_next_hot[q] <= slot_port(slot_next + 2'd1) == 2'(q);
      append_row_free[q] <= bank_row(2'(q)) != bank_row(slot_port(slot_next));
      append_row_second[q] <= bank_row(2'(q)) == bank_row(slot_port(slot_next - 2'd1));
    end
  end

  // Keep a copy of the cycle count beside the group flops
  always_ff @(posedge clk) begin
    now <= now_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 6'd1;
      clearing <= clear_index != 6'd63;
    end
  end

  // ------------------------------------------------------------------
  // V0, group selection

  // Register the next slot's candidates one cycle ahead
  always_comb begin
    candidates_next = active[64*port_next +: 64] & ready[64*port_next +: 64];
    for (int q = 0; q < PORTS; q++) begin
      for (int s = 0; s < 2; s++) begin
        if (2'(q) == port_next && app_blocked[q][s]) begin
          candidates_next[app_blocked_group[q][s][5:0]] = 1'b0;
        end
      end
    end

    // A group put to sleep at V7 is still ready in this cycle
    if (a7_sleep) begin
      candidates_next[a7_group[5:0]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || clearing) begin
      candidates <= '0;
    end else begin
      candidates <= candidates_next;
    end
  end

  // Prepare the next slot's current group, its split mask and the keep rule
  // Only the visits of other ports change these in the cycle before, so
  // they can be registered a cycle ahead. The V4 deficit is used when the
  // current group's first visit is still in flight, and here it is at V3.
  assign v0_deficit_positive = (a3.valid && a3.group == {port_next, current[port_next]})
                             ? (a3_deficit > 16'sd0) : deficit_positive[port_next];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current_early <= 6'd63;
      above_early <= '0;
      keep_early <= 1'b0;
    end else begin
      current_early <= current[port_next];
      for (int i = 0; i < 64; i++) begin
        above_early[i] <= 6'(i) > current[port_next];
      end
      keep_early <= found_eligible[port_next] & v0_deficit_positive;
    end
  end

  assign keep_allowed = keep_early;

  txsched_arb_drr u_drr (
    .candidates   (candidates),
    .current      (current_early),
    .above_mask   (above_early),
    .keep_allowed (keep_allowed),
    .found        (v0_found),
    .group        (v0_group),
    .fresh        (v0_fresh)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int q = 0; q < PORTS; q++) begin
        current[q] <= 6'd63;
      end
      found_eligible <= '0;
      deficit_positive <= '0;
    end else begin
      if (v0_found && v0_fresh) begin
        current[port0] <= v0_group;
        found_eligible[port0] <= 1'b1;
        deficit_positive[port0] <= 1'b1;
      end
      if (a5_valid && a5_group == {port1, current[port1]}) begin
        found_eligible[port1] <= |eligible;
        deficit_positive[port1] <= new_deficit > 16'sd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // visit stages

  // Mark a visit whose group was woken while it ran
  function automatic logic woken_now(input logic woken, input logic [GROUP_W-1:0] group, input logic [2:0] valid,
                                     input logic [GROUP_W-1:0] group0, input logic [GROUP_W-1:0] group1,
                                     input logic [GROUP_W-1:0] group2);
    return woken | (valid[0] && group0 == group) | (valid[1] && group1 == group) | (valid[2] && group2 == group);
  endfunction

  always_ff @(posedge clk) begin
    a1.group <= {port0, v0_group};
    a1_fresh <= v0_fresh;
    a2_fresh <= a1_fresh;
    a1_same <= v0_found & a4.valid & (a4.group == {port0, v0_group});
    a1.woken <= 1'b0;
    a2 <= a1;
    a3 <= a2;
    a4 <= a3;
    a5_group <= a4.group;
    a6_group <= a5_group;
    a2.woken <= woken_now(a1.woken, a1.group, event_valid, event_group[0], event_group[1], event_group[2]);
    a3.woken <= woken_now(a2.woken, a2.group, event_valid, event_group[0], event_group[1], event_group[2]);
    a4.woken <= woken_now(a3.woken, a3.group, event_valid, event_group[0], event_group[1], event_group[2]);
    a5_woken <= woken_now(a4.woken, a4.group, event_valid, event_group[0], event_group[1], event_group[2]);
    a6_woken <= woken_now(a5_woken, a5_group, event_valid, event_group[0], event_group[1], event_group[2]);
    if (!core_rst_n) begin
      a1.valid <= 1'b0;
      a2.valid <= 1'b0;
      a3.valid <= 1'b0;
      a4.valid <= 1'b0;
      a5_valid <= 1'b0;
      a6_valid <= 1'b0;
    end else begin
      a1.valid <= v0_found & ~clearing;
      a5_valid <= a4.valid;
      a6_valid <= a5_valid;
    end
  end

  // ------------------------------------------------------------------
  // V1, group word, with the writeback of the previous visit forwarded

  assign v1_word_h = a1_same ? wb_h : rd_h[port1];
  assign v1_word_t = a1_same ? wb_t : rd_t[port1];
  assign v1_word_q = a1_same ? wb_q : rd_q[port1];

  assign v1_valid = a1.valid;
  assign v1_same = a1_same;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      v1_head[b] = '0;
      v1_nonempty[b] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        v1_head[b] = v1_head[b] | (rd_h[q][b*PTR_W +: PTR_W] & {PTR_W{port1_hot[q]}});
        v1_nonempty[b] = v1_nonempty[b] | (rd_q[q][Q_NONEMPTY + b] & port1_hot[q]);
      end
      v2_tail[b] = snap_t[port2][b*PTR_W +: PTR_W];
    end
  end

  // V2 also takes the fruitless count and wake exponent of the V6 in this cycle
  always_ff @(posedge clk) begin
    if (a1.valid) begin
      snap_h[port1] <= v1_word_h;
      snap_t[port1] <= v1_word_t;
      snap_q[port1] <= v1_word_q;
    end
    if (a2.valid && a6_valid && a6_group == a2.group) begin
      snap_q[port2][Q_COUNT +: 10] <= v6_count;
      snap_q[port2][Q_FRUITLESS +: 10] <= v6_fruitless;
      snap_q[port2][Q_WAKE +: 5] <= v6_wake;
    end
  end

  // ------------------------------------------------------------------
  // V2 to V4, deficit with the quantum, then with each bank's head length

  always_ff @(posedge clk) begin
    logic signed [15:0] deficit;
    logic [7:0] quantum;
    deficit = $signed(snap_q[port2][Q_DEFICIT +: 16]);
    quantum = snap_q[port2][Q_QUANTUM +: 8];
    a3_deficit <= (a2_fresh && deficit <= 16'sd0) ? deficit + $signed({2'b00, quantum, 6'b0}) : deficit;
    a4_deficit <= a3_deficit;
    a5_deficit <= a4_deficit;
    for (int b = 0; b < BANKS; b++) begin
      a5_length[b] <= ev_length[b];
      a5_next[b] <= ev_next[b];
      a5_debited[b] <= debit(a4_deficit, ev_length[b]);
    end
    a5_single <= ev_single;
  end

  // Merge a waiting append into the visit of its group that is at V4
  assign merge_hit = app_merge[port0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      a5_merge <= 1'b0;
    end else begin
      a5_merge <= merge_hit;
    end
  end

  always_ff @(posedge clk) begin
    a5_merge_bank <= app_merge_conn[port0][BANK_W-1:0];
    a5_merge_ptr <= app_merge_conn[port0][8:BANK_W];
    a5_merge_length <= app_merge_length[port0];
  end

  always_comb begin
    mg_valid = '0;
    mg_valid[a5_merge_bank] = a5_merge;
  end

  // Send the merge to the banks at V4, which register it beside their macros
  always_comb begin
    mg4_valid = '0;
    mg4_valid[app_merge_conn[port0][BANK_W-1:0]] = merge_hit;
  end

  assign mg4_ptr = app_merge_conn[port0][8:BANK_W];
  assign mg4_length = app_merge_length[port0];

  assign mg_ptr = a5_merge_ptr;
  assign mg_length = a5_merge_length;

  // ------------------------------------------------------------------
  // V5, pick, credit and group writeback

  assign v5_h = snap_h[port1];
  assign v5_t = snap_t[port1];
  assign v5_q = snap_q[port1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      had_head[b] = a5_valid & v5_q[Q_NONEMPTY + b];
    end
  end

  assign eligible = ev_elig & had_head;

  txsched_arb_pick #(
    .BANKS (BANKS)
  ) u_pick (
    .eligible (eligible),
    .start    (v5_q[Q_POINTER +: BANK_W]),
    .found    (pick_found),
    .picked   (picked),
    .index    (picked_bank)
  );

  assign granted = picked & {BANKS{a5_valid & credit_avail[port1]}};
  assign v5_pick = granted;
  assign new_deficit = (|granted) ? a5_debited[picked_bank] : a5_deficit;

  // Rotate, keep or remove each bank's head, with a merged append behind it
  always_comb begin
    wb_h = v5_h;
    wb_t = v5_t;
    wb_q = v5_q;
    wb_mask_h = '0;
    wb_mask_t = '0;
    wb_mask_q = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [PTR_W-1:0] head;
      logic [PTR_W-1:0] tail;
      logic rotated;
      head = v5_h[b*PTR_W +: PTR_W];
      tail = v5_t[b*PTR_W +: PTR_W];
      rotated = eligible[b] ? granted[b] : 1'b1;
      if (!had_head[b]) begin
        new_nonempty[b] = mg_valid[b];
        if (mg_valid[b]) begin
          wb_h[b*PTR_W +: PTR_W] = mg_ptr;
          wb_t[b*PTR_W +: PTR_W] = mg_ptr;
        end
      end else if (mg_valid[b]) begin
        new_nonempty[b] = 1'b1;
        wb_h[b*PTR_W +: PTR_W] = rotated ? a5_next[b] : head;
        wb_t[b*PTR_W +: PTR_W] = (rotated || a5_single[b]) ? mg_ptr : tail;
      end else begin
        new_nonempty[b] = ~(rm_valid[b] & a5_single[b]);
        wb_h[b*PTR_W +: PTR_W] = rotated ? a5_next[b] : head;
        wb_t[b*PTR_W +: PTR_W] = (rotated && !rm_valid[b]) ? head : tail;
      end
      if (had_head[b] || mg_valid[b]) begin
        wb_mask_h[b*PTR_W +: PTR_W] = '1;
        wb_mask_t[b*PTR_W +: PTR_W] = '1;
      end
    end
    wb_q[Q_NONEMPTY +: BANKS] = new_nonempty;
    wb_q[Q_DEFICIT +: 16] = new_deficit;
    wb_mask_q[Q_NONEMPTY +: BANKS] = '1;
    wb_mask_q[Q_DEFICIT +: 16] = '1;
    if (|granted) begin
      wb_q[Q_POINTER +: BANK_W] = picked_bank + BANK_W'(1);
      wb_mask_q[Q_POINTER +: BANK_W] = '1;
    end
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_found & a5_valid & credit_avail[port1];
    end
  end

  // Register the picked bank with every head, and form the grant at V6
  // The grant register of the east edge loads these fields at V6, so the
  // grant leaves at the same cycle as if they were formed at V5.
  always_ff @(posedge clk) begin
    p6_bank <= picked_bank;
    p6_port <= port1;
    for (int b = 0; b < BANKS; b++) begin
      p6_head[b] <= v5_h[b*PTR_W +: PTR_W];
      p6_length[b] <= a5_length[b];
    end
  end

  assign pick_port = p6_port;
  assign pick_group = a6_group;
  assign pick_conn = {p6_port, p6_head[p6_bank], p6_bank};
  assign pick_length = p6_length[p6_bank];

  // Mark the banks whose V5 may claim their row again at V7, for a removal link or an appended word
  assign second_busy = ev_gone | mg_valid;

  always_ff @(posedge clk) begin
    logic [BANK_W:0] removed;
    removed = '0;
    for (int b = 0; b < BANKS; b++) begin
      removed = removed + (BANK_W+1)'(rm_valid[b] & had_head[b]);
    end
    a6_removed <= removed;
    a6_hit <= |eligible | |(ev_dshort & had_head);
    a6_append <= a5_merge;
    a6_count <= v5_q[Q_COUNT +: 10];
    a6_fruitless <= v5_q[Q_FRUITLESS +: 10];
    a6_wake <= v5_q[Q_WAKE +: 5];
  end

  // ------------------------------------------------------------------
  // V6, fruitless count, wake exponent and sleep

  // Find the least wait exponent of the banks by a tree of pairs
  always_comb begin
    logic [4:0] level [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      level[b] = ev_wait[b];
    end
    for (int width = BANKS / 2; width > 0; width = width / 2) begin
      for (int b = 0; b < width; b++) begin
        level[b] = (level[2*b+1] < level[2*b]) ? level[2*b+1] : level[2*b];
      end
    end
    least_wait = level[0];
  end

  // An update that reached a head, or a removal, counts as progress, as a found head does
  assign v6_progress = a6_hit | (|ev_touched) | (a6_removed != '0);

  assign count_sum = {1'b0, a6_count} + 11'(a6_append) - 11'(a6_removed);
  assign v6_count = count_sum[10] ? 10'd0 : (count_sum > 11'(COUNT_MAX) ? COUNT_MAX : count_sum[9:0]);
  // Count again from this visit after a wake event, so that a head the event made
  // eligible is reached before the group sleeps.
  always_comb begin
    if (v6_progress) begin
      v6_fruitless = 10'd0;
    end else if (a6_recount) begin
      v6_fruitless = 10'd1;
    end else if (a6_fruitless == COUNT_MAX) begin
      v6_fruitless = COUNT_MAX;
    end else begin
      v6_fruitless = a6_fruitless + 10'd1;
    end
  end
  assign v6_wake = v6_progress ? WAKE_NONE : (least_wait < a6_wake ? least_wait : a6_wake);
  assign v6_woken = woken_now(a6_woken, a6_group, event_valid, event_group[0], event_group[1], event_group[2]) | a6_append;
  assign v6_sleep = a6_valid & ~v6_progress & ~v6_woken & (v6_fruitless >= v6_count);

  // Read the recount flag of the V5 group as it will be at V6
  always_ff @(posedge clk) begin
    logic set;
    set = woken_now(1'b0, a5_group, event_valid, event_group[0], event_group[1], event_group[2])
        | (a6_valid & a6_append & (a6_group == a5_group));
    for (int q = 0; q < PORTS; q++) begin
      for (int s = 0; s < 2; s++) begin
        if (app_finish[q][s] && app_blocked_group[q][s] == a5_group) begin
          set = 1'b1;
        end
      end
    end
    a6_recount <= (recount[a5_group] & ~(a6_valid & (a6_group == a5_group))) | set;
  end

  // Register the V6 results, which are written and applied at V7
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      a7_valid <= 1'b0;
      a7_sleep <= 1'b0;
    end else begin
      a7_valid <= a6_valid;
      a7_sleep <= v6_sleep;
    end
    a7_group <= a6_group;
    a7_count <= v6_count;
    a7_fruitless <= v6_fruitless;
    a7_wake <= v6_wake;
    a7_class <= wake_class(v6_wake);
    for (int c = 0; c < 8; c++) begin
      a7_marks[c] <= timer_bit(now, 3'(c));
    end
  end

  // Take the timer bit of the wake class here, so that V6 ends at the class
  assign a7_mark = a7_marks[a7_class];

  // the group word written at V7, from the fields that V6 changes
  always_comb begin
    a7_q = '0;
    a7_q[Q_COUNT +: 10] = a7_count;
    a7_q[Q_FRUITLESS +: 10] = a7_fruitless;
    a7_q[Q_WAKE +: 5] = a7_wake;
  end

  always_comb begin
    v6_mask_q = '0;
    v6_mask_q[Q_COUNT +: 10] = '1;
    v6_mask_q[Q_FRUITLESS +: 10] = '1;
    v6_mask_q[Q_WAKE +: 5] = '1;
  end

  // ------------------------------------------------------------------
  // group flops

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= {wake_cc_valid, wake_hd_valid, wake_db_valid};
    end
  end

  always_ff @(posedge clk) begin
    event_group[0] <= wake_db_group;
    event_group[1] <= wake_hd_group;
    event_group[2] <= wake_cc_group;
  end

  // Wake on events, appends and the timer
  always_comb begin
    for (int g = 0; g < 256; g++) begin
      set_recount[g] = (event_valid[0] && event_group[0] == 8'(g)) || (event_valid[1] && event_group[1] == 8'(g))
                    || (event_valid[2] && event_group[2] == 8'(g));
      set_ready[g] = set_recount[g];
      if (!ready[g] && timer_class[g] != CLASS_NONE && timer_bit(now, timer_class[g]) != timer_mark[g]) begin
        set_ready[g] = 1'b1;
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      for (int s = 0; s < 2; s++) begin
        if (app_finish[q][s]) begin
          set_ready[app_blocked_group[q][s]] = 1'b1;
          set_recount[app_blocked_group[q][s]] = 1'b1;
        end
      end
    end
    if (a6_valid && a6_append) begin
      set_ready[a6_group] = 1'b1;
      set_recount[a6_group] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= '0;
      ready <= '1;
      for (int g = 0; g < 256; g++) begin
        timer_class[g] <= CLASS_NONE;
      end
    end else begin
      if (a5_valid) begin
        active[a5_group] <= |new_nonempty;
      end
      for (int q = 0; q < PORTS; q++) begin
        for (int s = 0; s < 2; s++) begin
          if (app_finish[q][s]) begin
            active[app_blocked_group[q][s]] <= 1'b1;
          end
        end
      end
      if (a7_sleep) begin
        ready[a7_group] <= 1'b0;
        timer_class[a7_group] <= a7_class;
      end
      for (int g = 0; g < 256; g++) begin
        if (set_ready[g]) begin
          ready[g] <= 1'b1;
          timer_class[g] <= CLASS_NONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      recount <= '0;
    end else begin
      recount <= (recount & ~({255'd0, a6_valid} << a6_group)) | set_recount;
    end
  end

  always_ff @(posedge clk) begin
    if (a7_sleep) begin
      timer_mark[a7_group] <= a7_mark;
    end
  end

  // ------------------------------------------------------------------
  // appends

  assign in_take = in_valid & ~app_full[in_group[7:6]];
  assign app_ready = ~clearing & (~in_valid | in_take);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= (in_valid & ~in_take) | (app_valid & app_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (app_valid && app_ready) begin
      in_conn <= app_conn;
      in_group <= app_group;
      in_length <= app_length;
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_append
    txsched_arb_append #(
      .BANKS      (BANKS),
      .Q_NONEMPTY (Q_NONEMPTY),
      .Q_COUNT    (Q_COUNT)
    ) u_append (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .push          (in_take && in_group[7:6] == 2'(q)),
      .push_conn     (in_conn),
      .push_group    (in_group),
      .push_length   (in_length),
      .full          (app_full[q]),
      .phase0        (port0 == 2'(q)),
      .phase1        (port1 == 2'(q)),
      .phase2        (port2 == 2'(q)),
      .v1_valid      (a1.valid),
      .v1_group      (a1.group),
      .v2_valid      (a2.valid),
      .v2_group      (a2.group),
      .v4_valid      (a4.valid),
      .v4_group      (a4.group),
      .v5_valid      (a5_valid),
      .v5_group      (a5_group),
      .v6_valid      (a6_valid),
      .v6_group      (a6_group),
      .merge         (app_merge[q]),
      .merge_conn    (app_merge_conn[q]),
      .merge_length  (app_merge_length[q]),
      .read          (app_read[q]),
      .read_addr     (app_read_addr[q]),
      .read_h        (rd_h[q]),
      .read_t        (rd_t[q]),
      .read_q        (rd_q[q]),
      .write_request (app_write_request[q]),
      .read_soon     (app_read_soon[q]),
      .write_soon    (app_write_soon[q]),
      .write_grant   (app_write_grant[q]),
      .write_addr    (app_write_addr[q]),
      .write_h       (app_write_h[q]),
      .write_t       (app_write_t[q]),
      .write_q       (app_write_q[q]),
      .write_mask_h  (app_mask_h[q]),
      .write_mask_t  (app_mask_t[q]),
      .write_mask_q  (app_mask_q[q]),
      .job_request   (job_request[q]),
      .job_bank      (job_bank[q]),
      .job_word      (job_word[q]),
      .job_ptr       (job_ptr[q]),
      .job_next      (job_next[q]),
      .job_length    (job_length[q]),
      .job_grant     (job_grant[q]),
      .blocked       (app_blocked[q]),
      .blocked_group (app_blocked_group[q]),
      .finish        (app_finish[q])
    );
  end

  // Group writes of appends wait for the visit writebacks of their row
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      app_write_grant[q] = app_write_request[q] && !clearing && !(port1_hot[q] && a5_valid)
                         && !(port_next_hot[q] && a7_valid);
    end
  end

  // Give each bank to the first waiting job whose row is free there in the next cycle
  // The bank registers the job and claims its row a cycle later, when the
  // visit writeback of port0's V5 and a V7 write of port1's V5 may hold rows.
  always_comb begin
    aw_valid = '0;
    aw_word = '0;
    aw_port = '0;
    aw_ptr = '0;
    aw_next = '0;
    aw_length = '0;
    for (int q = 0; q < PORTS; q++) begin
      job_grant[q] = '0;
    end
    for (int q = 0; q < PORTS; q++) begin
      for (int j = 0; j < JOBS; j++) begin
        logic [BANK_W-1:0] bank;
        bank = job_bank[q][j];
        if (job_request[q][j] && !aw_valid[bank] && append_row_free[q]
            && !(second_busy[bank] && append_row_second[q])) begin
          aw_valid[bank] = 1'b1;
          aw_word[bank] = job_word[q][j];
          aw_port[bank] = 2'(q);
          aw_ptr[bank] = job_ptr[q][j];
          aw_next[bank] = job_next[q][j];
          aw_length[bank] = job_length[q][j];
          job_grant[q][j] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // register access

  assign reg_request = reg_valid & reg_sel & ~reg_done & (reg_state == R_IDLE);
  assign reg_read_go = reg_state == R_READ && !clearing && !(port0 == reg_group[7:6] && v0_found)
                     && !app_read[reg_group[7:6]];
  assign reg_write_go = reg_state == R_WRITE && !clearing && !(port1 == reg_group[7:6] && a5_valid)
                      && !(port_next == reg_group[7:6] && a7_valid) && !app_write_grant[reg_group[7:6]];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_state <= R_IDLE;
      reg_done <= 1'b0;
      list_quantum <= 14'd16383;
    end else begin
      reg_done <= 1'b0;
      case (reg_state)
        R_IDLE: begin
          if (reg_request) begin
            if (!clearing && reg_addr[23:8] == REG_GROUP_QUANTUM[23:8]) begin
              reg_state <= reg_write ? R_WRITE : R_READ;
            end else begin
              reg_done <= 1'b1;
              if (!clearing && reg_write && reg_addr == REG_LIST_QUANTUM) begin
                list_quantum <= reg_wdata[LEN_W-1:0];
              end
            end
          end
        end
        R_READ: begin
          if (reg_read_go) begin
            reg_state <= R_DATA;
          end
        end
        R_DATA: begin
          reg_state <= R_IDLE;
          reg_done <= 1'b1;
        end
        default: begin
          if (reg_write_go) begin
            reg_state <= R_IDLE;
            reg_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      reg_group <= reg_addr[7:0];
      reg_value <= reg_wdata[7:0];
      reg_error <= clearing || (reg_addr != REG_LIST_QUANTUM && reg_addr[23:8] != REG_GROUP_QUANTUM[23:8]);
      reg_rdata <= (!clearing && reg_addr == REG_LIST_QUANTUM) ? {18'd0, list_quantum} : '0;
    end else if (reg_state == R_DATA) begin
      reg_rdata <= {24'd0, rd_q[reg_group[7:6]][Q_QUANTUM +: 8]};
    end
  end

  // ------------------------------------------------------------------
  // group macro ports

  // Read for the visit at V0, then a separate append, then the ring
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      if (2'(q) == port0 && v0_found) begin
        rd_en[q] = ~clearing;
        rd_addr[q] = v0_group;
      end else if (app_read[q]) begin
        rd_en[q] = 1'b1;
        rd_addr[q] = app_read_addr[q];
      end else begin
        rd_en[q] = reg_read_go && reg_group[7:6] == 2'(q);
        rd_addr[q] = reg_group[5:0];
      end
    end
  end

  // Clocks of each port's group macros, from registers only: the macro clock gates sample their
  // enables one gate delay before the macro pins. The read clock runs in the port's V0 slot, for
  // a startable append and for a ring read; the write clock for the flag clear, a V5 or V7
  // writeback, a held append write and a ring write.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      rd_clock_en[q] = (port0 == 2'(q)) || app_read_soon[q]
                     || (reg_state == R_READ && reg_group[7:6] == 2'(q));
      wr_clock_en[q] = clearing || (port1_hot[q] && a5_valid) || (port_next_hot[q] && a7_valid)
                     || app_write_soon[q] || (reg_state == R_WRITE && reg_group[7:6] == 2'(q));
    end
  end

  // Write the flag clear, V5, V7, an append, then the ring
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      wr_en_h[q] = 1'b0;
      wr_en_t[q] = 1'b0;
      wr_en_q[q] = 1'b0;
      wr_addr[q] = '0;
      wr_data_h[q] = '0;
      wr_data_t[q] = '0;
      wr_data_q[q] = '0;
      wr_mask_h[q] = '0;
      wr_mask_t[q] = '0;
      wr_mask_q[q] = '0;
      if (clearing) begin
        wr_en_h[q] = 1'b1;
        wr_en_t[q] = 1'b1;
        wr_en_q[q] = 1'b1;
        wr_addr[q] = clear_index;
        wr_data_q[q][Q_WAKE +: 5] = WAKE_NONE;
        wr_mask_h[q] = '1;
        wr_mask_t[q] = '1;
        wr_mask_q[q] = '1;
      end else if (port1_hot[q] && a5_valid) begin
        wr_en_h[q] = 1'b1;
        wr_en_t[q] = 1'b1;
        wr_en_q[q] = 1'b1;
        wr_addr[q] = a5_group[5:0];
        wr_data_h[q] = wb_h;
        wr_data_t[q] = wb_t;
        wr_data_q[q] = wb_q;
        wr_mask_h[q] = wb_mask_h;
        wr_mask_t[q] = wb_mask_t;
        wr_mask_q[q] = wb_mask_q;
      end else if (port_next_hot[q] && a7_valid) begin
        wr_en_q[q] = 1'b1;
        wr_addr[q] = a7_group[5:0];
        wr_data_q[q] = a7_q;
        wr_mask_q[q] = v6_mask_q;
      end else if (app_write_grant[q]) begin
        wr_en_h[q] = |app_mask_h[q];
        wr_en_t[q] = 1'b1;
        wr_en_q[q] = 1'b1;
        wr_addr[q] = app_write_addr[q];
        wr_data_h[q] = app_write_h[q];
        wr_data_t[q] = app_write_t[q];
        wr_data_q[q] = app_write_q[q];
        wr_mask_h[q] = app_mask_h[q];
        wr_mask_t[q] = app_mask_t[q];
        wr_mask_q[q] = app_mask_q[q];
      end else if (reg_write_go && reg_group[7:6] == 2'(q)) begin
        wr_en_q[q] = 1'b1;
        wr_addr[q] = reg_group[5:0];
        wr_data_q[q][Q_QUANTUM +: 8] = reg_value;
        wr_mask_q[q][Q_QUANTUM +: 8] = '1;
      end
    end
  end

  // ------------------------------------------------------------------
  // checks

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(|(rm_valid & ~had_head)))
        else $error("removal notice from a bank without a head");
      assert (!(|(rm_valid & mg_valid)))
        else $error("removal in the bank of a merged append");
      assert (!v6_sleep || !a6_append)
        else $error("group put to sleep by the visit that appended to it");
    end
  end

endmodule
