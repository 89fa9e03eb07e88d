// Memory BIST controller

module txsched_bist
  import txsched_pkg::*;
  import txsched_bist_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  bist_mode,
  input  logic                  bist_start,
  output logic [BIST_CTL_W-1:0] bist_ctl,
  input  logic [MACROS-1:0]     bist_error,
  output logic                  bist_done,
  output logic                  bist_fail,
  input  logic                  reg_sel,
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [23:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_done,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error
);

  localparam int ELEMENTS = 6;
  localparam int WORDS = 128;
  localparam int ADDR_W = $clog2(WORDS);

  // The last compare reaches the sticky errors three cycles after its step.
  // Two more cycles leave room for one register stage on bist_ctl and one on
  // bist_error between the controller and a distant wrapper.
  localparam int DRAIN = 5;

  localparam logic [ADDR_W-1:0] TOP_ADDRESS = ADDR_W'(WORDS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'(ELEMENTS - 1);
  localparam logic [2:0] DRAIN_LAST = 3'(DRAIN - 1);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_FLUSH,
    BIST_FINISHED
  } state_t;

  state_t state;
  logic start_seen;
  logic start;
  logic checkerboard;
  logic [2:0] element;
  logic phase;
  logic [ADDR_W-1:0] address;
  logic [2:0] drain_count;
  logic [MACROS-1:0] fail;
  logic two_ops;
  logic op_write;
  logic op_data;
  logic descending;
  logic last_op;
  logic last_address;
  logic next_descending;
  logic access;

  // Start on a rising bist_start in BIST mode
  assign start = bist_mode & bist_start & ~start_seen;

  // Decode the March C- step
  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), down r0.
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign op_write = (element == 3'd0) || (two_ops && phase);
  assign op_data = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign descending = element >= 3'd3;
  assign next_descending = element >= 3'd2;
  assign last_op = !two_ops || phase;
  assign last_address = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign access = state == BIST_RUN;

  // Step through both backgrounds
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= BIST_IDLE;
      start_seen <= 1'b1;
      checkerboard <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      drain_count <= '0;
      fail <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      start_seen <= bist_start;
      case (state)
        BIST_IDLE, BIST_FINISHED: begin
          if (start) begin
            state <= BIST_RUN;
            checkerboard <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            fail <= '0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
        BIST_RUN: begin
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 1'b1;
              address <= next_descending ? TOP_ADDRESS : '0;
            end else if (!checkerboard) begin
              checkerboard <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= BIST_FLUSH;
              drain_count <= '0;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == DRAIN_LAST) begin
            state <= BIST_FINISHED;
            fail <= bist_error;
            bist_done <= 1'b1;
            bist_fail <= |bist_error;
          end
        end
      endcase
    end
  end

  // Drive the collars
  // The select bit follows bist_mode even in reset, so the functional side
  // never reaches the macros in BIST mode.
  always_ff @(posedge clk) begin
    bist_ctl[BIST_SELECT] <= bist_mode;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_ctl[BIST_CTL_W-1:1] <= '0;
      bist_ctl[BIST_CLEAR] <= 1'b1;
    end else begin
      bist_ctl[BIST_CTL_W-1:1] <= '0;
      bist_ctl[BIST_READ] <= access & ~op_write;
      bist_ctl[BIST_WRITE] <= access & op_write;
      bist_ctl[BIST_ADDR_LO+:BIST_ADDR_W] <= BIST_ADDR_W'(address);
      bist_ctl[BIST_DATA] <= op_data;
      bist_ctl[BIST_CHECKER] <= checkerboard;
      bist_ctl[BIST_CLEAR] <= (state == BIST_IDLE) || (state == BIST_FINISHED);
    end
  end

  // Answer register reads
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_done <= reg_valid & reg_sel & ~reg_done;
      if (reg_valid && reg_sel && !reg_done) begin
        reg_rdata <= '0;
        reg_error <= reg_write;
        if (!reg_write) begin
          case (reg_addr)
            REG_BIST_FAIL_LO: reg_rdata <= fail[31:0];
            REG_BIST_FAIL_HI: reg_rdata <= 32'(fail[MACROS-1:32]);
            REG_BIST_DONE: reg_rdata <= 32'(bist_done);
            default: reg_error <= 1'b1;
          endcase
        end
      end
    end
  end

endmodule
