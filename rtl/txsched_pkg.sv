// txsched shared definitions

package txsched_pkg;

  // sizes
  localparam int CONN_W = 11;
  localparam int GROUP_W = 8;
  localparam int LEN_W = 14;
  localparam int TIME_W = 24;
  localparam int TOKEN_W = 34;
  localparam int TOKEN_FRAC = 18;
  localparam int RATE_W = 24;
  localparam int BURST_W = 4;
  localparam int DEFICIT_W = 14;
  localparam int STATE_W = 3;
  localparam int WORD_W = 64;
  localparam int CREDIT_W = 16;
  localparam int PORTS = 4;
  localparam int GROUPS_PER_PORT = 64;
  localparam int MACROS = 44;
  localparam int BIST_CTL_W = 16;
  localparam int HEAD_DEPTH = 6;

  // length states of a connection
  localparam logic [STATE_W-1:0] ST_IDLE = 3'd0;
  localparam logic [STATE_W-1:0] ST_VALID = 3'd1;
  localparam logic [STATE_W-1:0] ST_PENDING = 3'd2;
  localparam logic [STATE_W-1:0] ST_EMPTY = 3'd3;
  localparam logic [STATE_W-1:0] ST_HELD = 3'd4;

  // column A fields
  localparam int A_TOKENS_LO = 0;
  localparam int A_LAST_LO = 34;
  localparam int A_BURST_LO = 58;

  // column B fields
  localparam int B_RATE_LO = 0;
  localparam int B_LENGTH_LO = 24;
  localparam int B_STATE_LO = 38;
  localparam int B_DEFICIT_LO = 41;
  localparam int B_NEXT_LO = 55;

  // side write kinds
  localparam logic [1:0] SIDE_RATE = 2'd0;
  localparam logic [1:0] SIDE_SCRUB = 2'd1;
  localparam logic [1:0] SIDE_INIT = 2'd2;

  // doorbell word
  localparam int DB_CONN_LO = 0;
  localparam int DB_GROUP_LO = 11;
  localparam int DB_LENGTH_LO = 19;

  // rate update word
  localparam int CC_CONN_LO = 0;
  localparam int CC_GROUP_LO = 11;
  localparam int CC_RATE_LO = 19;
  localparam int CC_BURST_LO = 43;
  localparam int CC_INIT_BIT = 47;

  // grant word
  localparam int GR_CONN_LO = 0;
  localparam int GR_GROUP_LO = 11;
  localparam int GR_LENGTH_LO = 19;
  localparam int GR_PORT_LO = 33;

  // head-length word
  localparam int HD_CONN_LO = 0;
  localparam int HD_GROUP_LO = 11;
  localparam int HD_LENGTH_LO = 19;
  localparam int HD_EMPTY_BIT = 33;

  // smallest legal burst code
  localparam logic [BURST_W-1:0] BURST_CODE_MIN = 4'd3;

  // register addresses
  localparam logic [23:0] REG_ID = 24'h000000;
  localparam logic [23:0] REG_STATUS = 24'h000001;
  localparam logic [23:0] REG_DB_REFUSED = 24'h000002;
  localparam logic [23:0] REG_CC_REFUSED = 24'h000003;
  localparam logic [23:0] REG_HEAD_STALE = 24'h000004;
  localparam logic [23:0] REG_LIST_QUANTUM = 24'h000005;
  localparam logic [23:0] REG_BIST_FAIL_LO = 24'h000010;
  localparam logic [23:0] REG_BIST_FAIL_HI = 24'h000011;
  localparam logic [23:0] REG_BIST_DONE = 24'h000012;
  localparam logic [23:0] REG_GROUP_QUANTUM = 24'h000100;
  localparam logic [23:0] REG_CONN_WORD = 24'h010000;
  localparam logic [31:0] ID_VALUE = 32'h7C5D_0001;

  // slot order of the ports
  function automatic logic [1:0] slot_port(input logic [1:0] slot);
    case (slot)
      2'd0: slot_port = 2'd0;
      2'd1: slot_port = 2'd2;
      2'd2: slot_port = 2'd1;
      default: slot_port = 2'd3;
    endcase
  endfunction

  // burst in 16.18 bytes for a burst code
  function automatic logic [TOKEN_W-1:0] burst_tokens(input logic [BURST_W-1:0] code);
    logic [TOKEN_W:0] wide;
    wide = ({{(TOKEN_W - 4){1'b0}}, code} + 1'b1) << (12 + TOKEN_FRAC);
    if (wide[TOKEN_W]) begin
      burst_tokens = {TOKEN_W{1'b1}};
    end else begin
      burst_tokens = wide[TOKEN_W-1:0];
    end
  endfunction

endpackage
