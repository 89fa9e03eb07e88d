// txsched testbench definitions

// reference model
`include "model/txsched_token_pkg.sv"
`include "model/txsched_model_pkg.sv"

package txsched_tb_pkg;

  localparam int CONNS = 2048;
  localparam int GROUPS = 256;
  localparam int PORTS = 4;
  localparam int QUEUE_DEPTH = 32;
  localparam int FRACTION = 18;
  localparam longint unsigned TOKEN_MAX = (64'd1 << 34) - 1;
  localparam int RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FORWARD_CYCLES = 2;
  localparam int RING_QUIET_CYCLES = 2;
  localparam int CLEAR_CYCLES = 64;
  localparam int BIST_ACCESS_CYCLES = 2560;
  localparam int EVALUATION_LEAD = 5;
  localparam int CREDIT_LATENCY_MAX = 9;
  localparam real CLOCK_HZ = 1.2e9;
  localparam real PACING_LIMIT = 0.01;
  localparam int DEFICIT_FLOOR = -32768;
  localparam logic [31:0] ID_VALUE = 32'h7C5D_0001;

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

  // ring kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_OK = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // connection length states
  localparam int STATE_IDLE = 0;
  localparam int STATE_HELD = 4;

  // slot order of the ports
  function automatic int slot_port(input longint slot);
    case (slot % 4)
      0: return 0;
      1: return 2;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  // build connection and group numbers
  function automatic int conn_number(input int port, input int bank, input int index);
    return (port << 9) | ((index & 63) << 3) | (bank & 7);
  endfunction

  function automatic int group_number(input int port, input int index);
    return (port << 6) | (index & 63);
  endfunction

  function automatic int conn_port(input int conn);
    return (conn >> 9) & 3;
  endfunction

  // pack port words
  function automatic logic [63:0] doorbell_word(input int conn, input int group, input int length);
    logic [63:0] word;
    word = '0;
    word[10:0] = conn[10:0];
    word[18:11] = group[7:0];
    word[32:19] = length[13:0];
    return word;
  endfunction

  function automatic logic [47:0] rate_word(input int conn, input int group, input int rate,
                                            input int burst_code, input bit init);
    logic [47:0] word;
    word = '0;
    word[10:0] = conn[10:0];
    word[18:11] = group[7:0];
    word[42:19] = rate[23:0];
    word[46:43] = burst_code[3:0];
    word[47] = init;
    return word;
  endfunction

  function automatic logic [47:0] head_word(input int conn, input int group, input int length,
                                            input bit empty);
    logic [47:0] word;
    word = '0;
    word[10:0] = conn[10:0];
    word[18:11] = group[7:0];
    word[32:19] = empty ? 14'd0 : length[13:0];
    word[33] = empty;
    return word;
  endfunction

  function automatic logic [31:0] ring_header(input int hops, input logic [1:0] kind,
                                              input logic [23:0] address);
    return {hops[3:0], kind, 2'b00, address};
  endfunction

  // token arithmetic in 16.18 bytes
  function automatic longint unsigned burst_tokens(input int code);
    longint unsigned wide;
    wide = longint'(code + 1) << (12 + FRACTION);
    return (wide > TOKEN_MAX) ? TOKEN_MAX : wide;
  endfunction

  function automatic longint unsigned refill(input longint unsigned tokens, input longint unsigned rate,
                                             input longint unsigned elapsed,
                                             input longint unsigned burst);
    longint unsigned sum;
    sum = tokens + rate * elapsed;
    return (sum > burst) ? burst : sum;
  endfunction

  function automatic longint unsigned bytes_tokens(input int length);
    return longint'(length) << FRACTION;
  endfunction

  // convert bit/s at 1.2 GHz into the 6.18 rate field
  function automatic int rate_field(input real bits_per_second);
    real scaled;
    scaled = bits_per_second / 8.0 / CLOCK_HZ * 262144.0;
    if (scaled > 16777215.0) begin
      return 24'hFF_FFFF;
    end
    return $rtoi(scaled + 0.5);
  endfunction

  // bit/s of a byte count over a number of cycles
  function automatic real bits_per_second_of(input longint bytes, input longint cycles);
    return real'(bytes) * 8.0 * CLOCK_HZ / real'(cycles);
  endfunction

  function automatic string rate_text(input real bits_per_second);
    if (bits_per_second >= 1.0e9) return $sformatf("%0.3f Gb/s", bits_per_second / 1.0e9);
    return $sformatf("%0.3f Mb/s", bits_per_second / 1.0e6);
  endfunction

  // print a ratio truncated to three decimals
  function automatic string ratio_text(input longint numerator, input longint denominator);
    longint thousandths;
    thousandths = (denominator == 0) ? 0 : (numerator * 1000) / denominator;
    return $sformatf("%0d.%03d", thousandths / 1000, thousandths % 1000);
  endfunction

endpackage
