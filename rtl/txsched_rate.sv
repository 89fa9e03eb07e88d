// Rate updates, scrubber and connection reads

module txsched_rate
  import txsched_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         clearing,
  input  logic                         bist_mode,
  input  logic [TIME_W-1:0]            now,

  input  logic                         cc_valid,
  output logic                         cc_ready,
  input  logic [47:0]                  cc_data,

  output logic [BANKS-1:0]             side_rd_valid,
  input  logic [BANKS-1:0]             side_rd_ready,
  output logic [CONN_W-1:0]            side_rd_conn,
  input  logic [BANKS-1:0]             side_rd_done,
  input  logic [BANKS-1:0]             side_rd_now,
  input  logic [BANKS-1:0][WORD_W-1:0] side_rd_a,
  input  logic [BANKS-1:0][WORD_W-1:0] side_rd_b,

  output logic [BANKS-1:0]             side_wr_valid,
  input  logic [BANKS-1:0]             side_wr_ready,
  output logic [1:0]                   side_wr_kind,
  output logic [CONN_W-1:0]            side_wr_conn,
  output logic [WORD_W-1:0]            side_wr_a,
  output logic [WORD_W-1:0]            side_wr_b,

  output logic                         wake_cc_valid,
  output logic [GROUP_W-1:0]           wake_cc_group,

  output logic                         init_hold,

  input  logic                         reg_sel,
  input  logic                         reg_valid,
  input  logic                         reg_write,
  input  logic [23:0]                  reg_addr,
  output logic                         reg_done,
  output logic [31:0]                  reg_rdata,
  output logic                         reg_error
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int SCRUB_STEP_W = 8;
  localparam int DIGIT_W = 3;
  localparam int DIGITS = RATE_W / DIGIT_W;
  localparam int PART_W = DIGIT_W + TIME_W;
  localparam int QUAD_W = PART_W + DIGIT_W;
  localparam int HALF_W = QUAD_W + 2 * DIGIT_W;
  localparam int PRODUCT_W = RATE_W + TIME_W;
  localparam int TOTAL_W = PRODUCT_W + 1;
  localparam int REFRESH_LAST = 6;
  localparam logic [1:0] OP_RING = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    REFRESH,
    WRITE
  } step_t;

  logic running;
  logic running_next;
  step_t step;

  logic               pin_valid;
  logic [47:0]        pin_data;
  logic               cc_pending_next;

  logic               cc_fire;
  logic               cc_refused;
  logic               cc_pending;
  logic [CONN_W-1:0]  cc_conn;
  logic [GROUP_W-1:0] cc_group;
  logic [RATE_W-1:0]  cc_rate;
  logic [BURST_W-1:0] cc_code;
  logic               cc_init;
  logic [31:0]        refused_count;

  logic [SCRUB_STEP_W-1:0] scrub_timer;
  logic               scrub_tick;
  logic               scrub_pending;
  logic               scrub_urgent;
  logic [CONN_W-1:0]  scrub_conn;

  logic               reg_request;
  logic               reg_conn_word;
  logic               reg_legal;
  logic               ring_accept;
  logic               ring_pending;
  logic               ring_busy;
  logic [CONN_W-1:0]  ring_conn;
  logic [1:0]         ring_word;
  logic               ring_answer;

  logic               start_scrub;
  logic               start_ring;
  logic               start_cc;
  logic [1:0]         op_kind;
  logic [CONN_W-1:0]  op_conn;
  logic [GROUP_W-1:0] op_group;
  logic [RATE_W-1:0]  op_rate;
  logic [BURST_W-1:0] op_code;
  logic [BANK_W-1:0]  op_bank;
  logic               read_done;
  logic               write_fire;

  logic [WORD_W-1:0]  word_a;
  logic [WORD_W-1:0]  word_b;
  logic [TIME_W-1:0]  read_time;
  logic [2:0]         refresh_stage;
  logic [TIME_W-1:0]  elapsed;
  logic [DIGITS-1:0][PART_W-1:0] parts;
  logic [3:0][QUAD_W-1:0] quads;
  logic [HALF_W-1:0]  low_half;
  logic [HALF_W-1:0]  high_half;
  logic [PRODUCT_W-1:0] product;
  logic [TOTAL_W-1:0] total;
  logic [TOKEN_W-1:0] burst_old;
  logic [TOKEN_W-1:0] burst_new;
  logic [TOKEN_W-1:0] refreshed;
  logic [TOKEN_W-1:0] clipped;
  logic [WORD_W-1:0]  write_a;
  logic [WORD_W-1:0]  write_b;
  logic [BANKS-1:0]   init_landing;
  logic               init_busy;

  // Open the port one cycle after the flag clear, as the east ports do, so
  // that no ready rises while credit_init is still high
  assign running_next = core_rst_n & ~clearing & ~bist_mode;

  always_ff @(posedge clk) begin
    running <= running_next;
  end

  // Register the rate update pins
  assign cc_fire = cc_valid & cc_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cc_fire;
    end
    pin_data <= cc_data;
  end

  // Take the update from the pin register, or refuse it
  assign cc_refused = (pin_data[CC_BURST_LO +: BURST_W] < BURST_CODE_MIN)
                    | (pin_data[CC_GROUP_LO + GROUP_W - 1 -: 2] != pin_data[CC_CONN_LO + CONN_W - 1 -: 2]);
  assign cc_pending_next = (cc_pending & ~start_cc) | (pin_valid & ~cc_refused);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cc_pending <= 1'b0;
      refused_count <= '0;
    end else begin
      cc_pending <= cc_pending_next;
      if (pin_valid && cc_refused) begin
        refused_count <= refused_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      cc_conn <= pin_data[CC_CONN_LO +: CONN_W];
      cc_group <= pin_data[CC_GROUP_LO +: GROUP_W];
      cc_rate <= pin_data[CC_RATE_LO +: RATE_W];
      cc_code <= pin_data[CC_BURST_LO +: BURST_W];
      cc_init <= pin_data[CC_INIT_BIT];
    end
  end

  // Raise cc_ready from its own register, a cycle ahead
  // One update is held at a time, so the ready stays low while one is in
  // the pin register or held, and in the cycle after a transfer.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cc_ready <= 1'b0;
    end else begin
      cc_ready <= running_next & ~cc_pending_next & ~cc_fire;
    end
  end

  // Pace the scrubber
  // One connection is scrubbed every 256 cycles, a pass every 2^19. A
  // scrub that waited a whole step goes ahead of ring reads and rate
  // updates, so a pass never takes more than 2^20 cycles.
  assign scrub_tick = running & (&scrub_timer);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scrub_timer <= '0;
      scrub_pending <= 1'b0;
      scrub_urgent <= 1'b0;
      scrub_conn <= '0;
    end else begin
      if (running) begin
        scrub_timer <= scrub_timer + 1'b1;
      end
      scrub_pending <= (scrub_pending & ~start_scrub) | scrub_tick;
      scrub_urgent <= (scrub_urgent | (scrub_tick & scrub_pending)) & ~start_scrub;
      if (start_scrub) begin
        scrub_conn <= scrub_conn + 1'b1;
      end
    end
  end

  // Decode register requests
  assign reg_request = reg_valid & reg_sel & ~reg_done & ~ring_busy;
  assign reg_conn_word = reg_addr[23:13] == REG_CONN_WORD[23:13];
  assign ring_accept = reg_request & running & ~reg_write & reg_conn_word;
  assign reg_legal = running & ~reg_write & (reg_addr == REG_CC_REFUSED);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ring_pending <= 1'b0;
      ring_busy <= 1'b0;
    end else begin
      ring_pending <= (ring_pending & ~start_ring) | ring_accept;
      ring_busy <= (ring_busy & ~ring_answer) | ring_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_accept) begin
      ring_conn <= reg_addr[2 +: CONN_W];
      ring_word <= reg_addr[1:0];
    end
  end

  // Choose the next operation
  assign start_scrub = (step == IDLE) & running & scrub_pending & (scrub_urgent | ~(ring_pending | cc_pending));
  assign start_ring = (step == IDLE) & running & ring_pending & ~scrub_urgent;
  assign start_cc = (step == IDLE) & running & cc_pending & ~ring_pending & ~scrub_urgent;

  always_ff @(posedge clk) begin
    if (start_scrub) begin
      op_kind <= SIDE_SCRUB;
      op_conn <= scrub_conn;
    end else if (start_ring) begin
      op_kind <= OP_RING;
      op_conn <= ring_conn;
    end else if (start_cc) begin
      op_kind <= cc_init ? SIDE_INIT : SIDE_RATE;
      op_conn <= cc_conn;
      op_group <= cc_group;
      op_rate <= cc_rate;
      op_code <= cc_code;
    end
  end

  assign op_bank = op_conn[BANK_W-1:0];
  assign read_done = side_rd_done[op_bank];
  assign write_fire = (step == WRITE) & side_wr_ready[op_bank];
  assign ring_answer = (step == REFRESH) & (refresh_stage == 3'd0) & (op_kind == OP_RING);

  // Step through read, refresh and write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step <= IDLE;
      refresh_stage <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (start_cc && cc_init) begin
            step <= WRITE;
          end else if (start_scrub || start_ring || start_cc) begin
            step <= READ;
          end
        end
        READ: begin
          if (side_rd_ready[op_bank]) begin
            step <= WAIT;
          end
        end
        WAIT: begin
          if (read_done) begin
            step <= REFRESH;
            refresh_stage <= '0;
          end
        end
        REFRESH: begin
          refresh_stage <= refresh_stage + 1'b1;
          if (ring_answer) begin
            step <= IDLE;
          end else if (refresh_stage == 3'(REFRESH_LAST)) begin
            step <= WRITE;
          end
        end
        WRITE: begin
          if (side_wr_ready[op_bank]) begin
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Request the read and the write
  always_comb begin
    side_rd_valid = '0;
    side_rd_valid[op_bank] = step == READ;
    side_wr_valid = '0;
    side_wr_valid[op_bank] = step == WRITE;
  end

  assign side_rd_conn = op_conn;
  assign side_wr_conn = op_conn;
  assign side_wr_kind = op_kind;
  assign side_wr_a = write_a;
  assign side_wr_b = write_b;

  // Capture the connection words
  always_ff @(posedge clk) begin
    if (step == WAIT && side_rd_now[op_bank]) begin
      word_a <= side_rd_a[op_bank];
      word_b <= side_rd_b[op_bank];
    end
    if (step == WAIT && read_done) begin
      read_time <= now;
    end
  end

  // Refresh tokens at the stored rate
  // The 24 x 24 product is split into eight 3-bit digits of the rate and
  // summed over four registered steps, and the tokens are added in a fifth,
  // to meet the clock at the slow corner.
  assign burst_old = burst_tokens(word_a[A_BURST_LO +: BURST_W]);
  assign burst_new = burst_tokens(op_code);

  always_ff @(posedge clk) begin
    if (step == REFRESH) begin
      if (refresh_stage == 3'd0) begin
        elapsed <= read_time - word_a[A_LAST_LO +: TIME_W];
      end
      if (refresh_stage == 3'd1) begin
        for (int digit = 0; digit < DIGITS; digit++) begin
          parts[digit] <= PART_W'(word_b[B_RATE_LO + DIGIT_W * digit +: DIGIT_W]) * PART_W'(elapsed);
        end
      end
      if (refresh_stage == 3'd2) begin
        for (int quad = 0; quad < 4; quad++) begin
          quads[quad] <= QUAD_W'(parts[2*quad]) + (QUAD_W'(parts[2*quad+1]) << DIGIT_W);
        end
      end
      if (refresh_stage == 3'd3) begin
        low_half <= HALF_W'(quads[0]) + (HALF_W'(quads[1]) << (2 * DIGIT_W));
        high_half <= HALF_W'(quads[2]) + (HALF_W'(quads[3]) << (2 * DIGIT_W));
      end
      if (refresh_stage == 3'd4) begin
        product <= PRODUCT_W'(low_half) + (PRODUCT_W'(high_half) << (4 * DIGIT_W));
      end
      if (refresh_stage == 3'd5) begin
        total <= TOTAL_W'(word_a[A_TOKENS_LO +: TOKEN_W]) + TOTAL_W'(product);
      end
    end
  end

  // Clip to the old burst, then to the new one
  assign refreshed = (total > TOTAL_W'(burst_old)) ? burst_old : total[TOKEN_W-1:0];
  assign clipped = (refreshed > burst_new) ? burst_new : refreshed;

  // Form the words to write
  always_ff @(posedge clk) begin
    if (start_cc && cc_init) begin
      write_a <= '0;
      write_a[A_TOKENS_LO +: TOKEN_W] <= burst_tokens(cc_code);
      write_a[A_LAST_LO +: TIME_W] <= now;
      write_a[A_BURST_LO +: BURST_W] <= cc_code;
      write_b <= '0;
      write_b[B_RATE_LO +: RATE_W] <= cc_rate;
      write_b[B_STATE_LO +: STATE_W] <= ST_IDLE;
    end else if (step == REFRESH && refresh_stage == 3'(REFRESH_LAST)) begin
      write_a <= word_a;
      write_a[A_LAST_LO +: TIME_W] <= read_time;
      write_b <= word_b;
      if (op_kind == SIDE_RATE) begin
        write_a[A_TOKENS_LO +: TOKEN_W] <= clipped;
        write_a[A_BURST_LO +: BURST_W] <= op_code;
        write_b[B_RATE_LO +: RATE_W] <= op_rate;
      end else begin
        write_a[A_TOKENS_LO +: TOKEN_W] <= refreshed;
      end
    end
  end

  // Wake the group of an updated connection
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wake_cc_valid <= 1'b0;
    end else begin
      wake_cc_valid <= write_fire & (op_kind != SIDE_SCRUB);
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      wake_cc_group <= op_group;
    end
  end

  // Hold doorbells from an init update until its side write has landed
  // An init skips the read, so its write of state IDLE would otherwise
  // erase the append of a doorbell taken while it waited. The bank holds a
  // side write until side_wr_ready rises again.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_landing <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        init_landing[bank] <= (init_landing[bank] & ~side_wr_ready[bank])
                            | (write_fire & (op_kind == SIDE_INIT) & (op_bank == BANK_W'(bank)));
      end
    end
  end

  assign init_busy = (pin_valid & pin_data[CC_INIT_BIT]) | (cc_pending & cc_init)
                   | ((step == WRITE) & (op_kind == SIDE_INIT)) | (|init_landing);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_hold <= 1'b0;
    end else begin
      init_hold <= init_busy;
    end
  end

  // Answer register reads
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (reg_request & ~ring_accept) | ring_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_answer) begin
      reg_error <= 1'b0;
      case (ring_word)
        2'd0: reg_rdata <= word_a[31:0];
        2'd1: reg_rdata <= word_a[63:32];
        2'd2: reg_rdata <= word_b[31:0];
        default: reg_rdata <= word_b[63:32];
      endcase
    end else if (reg_request) begin
      reg_error <= ~reg_legal;
      reg_rdata <= reg_legal ? refused_count : '0;
    end
  end

endmodule
