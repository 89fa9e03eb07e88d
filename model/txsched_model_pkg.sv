// Scheduler transaction model

package txsched_model_pkg;

  import txsched_token_pkg::*;

  localparam int CONNS = 2048;
  localparam int GROUPS = 256;
  localparam int PORT_COUNT = 4;
  localparam int PORT_GROUPS = 64;
  localparam int MAX_BANKS = 8;
  localparam int DEFICIT_MAX = 16383;
  localparam int COUNT_MAX = 1023;
  localparam int CREDIT_MAX = 65535;
  localparam int SMALLEST_CODE = 3;

  // length states
  localparam int STATE_IDLE = 0;
  localparam int STATE_VALID = 1;
  localparam int STATE_PENDING = 2;
  localparam int STATE_EMPTY = 3;
  localparam int STATE_HELD = 4;

  // doorbell balance, OWED n coded as n + 1
  localparam int BALANCE_UNKNOWN = 0;
  localparam int BALANCE_EVEN = 1;
  localparam int BALANCE_OWED_MAX = 15;

  typedef struct packed {
    logic valid;
    logic [1:0] port;
    logic [10:0] conn;
    logic [7:0] group;
    logic [13:0] length;
  } grant_t;

  // head classes at a visit
  typedef enum int {
    HEAD_NONE,
    HEAD_ELIGIBLE,
    HEAD_DEFICIT_SHORT,
    HEAD_TOKEN_SHORT,
    HEAD_WAITING,
    HEAD_EMPTY
  } head_class_t;

  // port of a slot, order 0, 2, 1, 3
  function automatic int port_of_slot(input longint cycle);
    case (cycle % 4)
      0: return 0;
      1: return 2;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  // timed wake bit for a wake exponent
  // Exponents below 2 also use bit 2, because a port is visited only every 4 cycles.
  function automatic int wake_bit_of(input int exponent);
    if (exponent < 2) begin
      return 2;
    end
    if (exponent >= 20) begin
      return 20;
    end
    return 2 + 3 * ((exponent - 2) / 3);
  endfunction

  // grant word as on grant_data
  function automatic logic [47:0] grant_word(input grant_t grant);
    logic [47:0] word;
    word = '0;
    word[10:0] = grant.conn;
    word[18:11] = grant.group;
    word[32:19] = grant.length;
    word[34:33] = grant.port;
    return word;
  endfunction

  class txsched_model;

    int banks;
    int list_quantum;
    longint now;

    // registers
    int unsigned db_refused;
    int unsigned cc_refused;
    int unsigned head_stale;
    int unsigned protocol_errors;

    // connection state
    bucket_t bucket[CONNS];
    int length[CONNS];
    int state[CONNS];
    int deficit[CONNS];
    int next[CONNS];
    int balance[CONNS];
    bit listed[CONNS];

    // group state
    int head[GROUPS][MAX_BANKS];
    int tail[GROUPS][MAX_BANKS];
    bit nonempty[GROUPS][MAX_BANKS];
    int pick[GROUPS];
    int quantum[GROUPS];
    int group_deficit[GROUPS];
    int count[GROUPS];
    int fruitless[GROUPS];
    int wake_exponent[GROUPS];
    bit found_eligible[GROUPS];

    // group flops
    bit ready[GROUPS];
    bit timed[GROUPS];
    int wake_bit[GROUPS];
    longint wake_mark[GROUPS];

    // port state
    int current[PORT_COUNT];
    int credit[PORT_COUNT];

    // statistics
    longint granted_bytes[CONNS];
    longint granted_packets[CONNS];
    longint visits[PORT_COUNT];
    longint idle_slots[PORT_COUNT];

    function new(int banks = 8);
      this.banks = banks;
      reset();
    endfunction

    // reset and flag clear
    function void reset();
      now = 0;
      list_quantum = DEFICIT_MAX;
      db_refused = 0;
      cc_refused = 0;
      head_stale = 0;
      protocol_errors = 0;
      for (int c = 0; c < CONNS; c++) begin
        bucket[c] = '0;
        length[c] = 0;
        state[c] = STATE_IDLE;
        deficit[c] = 0;
        next[c] = c;
        balance[c] = BALANCE_EVEN;
        listed[c] = 0;
        granted_bytes[c] = 0;
        granted_packets[c] = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < MAX_BANKS; b++) begin
          head[g][b] = 0;
          tail[g][b] = 0;
          nonempty[g][b] = 0;
        end
        pick[g] = 0;
        quantum[g] = 0;
        group_deficit[g] = 0;
        count[g] = 0;
        fruitless[g] = 0;
        wake_exponent[g] = WAIT_NONE;
        found_eligible[g] = 0;
        ready[g] = 1;
        timed[g] = 0;
        wake_bit[g] = 0;
        wake_mark[g] = 0;
      end
      for (int p = 0; p < PORT_COUNT; p++) begin
        current[p] = p * PORT_GROUPS + PORT_GROUPS - 1;
        credit[p] = 0;
        visits[p] = 0;
        idle_slots[p] = 0;
      end
    endfunction

    function int bank_of(int conn);
      return conn % banks;
    endfunction

    function bit active(int group);
      bit any;
      any = 0;
      for (int b = 0; b < banks; b++) begin
        any = any | nonempty[group][b];
      end
      return any;
    endfunction

    // Restart the fruitless count on a wake, or a group woken by a fast
    // connection sleeps again at once on a slow head of the same list.
    function void wake(int group);
      ready[group] = 1;
      timed[group] = 0;
      fruitless[group] = 0;
    endfunction

    // register writes
    function void write_list_quantum(int value);
      list_quantum = value & DEFICIT_MAX;
    endfunction

    function void write_group_quantum(int group, int value);
      quantum[group] = value & 255;
    endfunction

    // credits from the engine
    function void add_credit(int port, int amount);
      credit[port] += amount;
      if (credit[port] > CREDIT_MAX) begin
        protocol_errors++;
        credit[port] = CREDIT_MAX;
      end
    endfunction

    // append to the tail of the bank list
    function void append(int conn, int group, int packet_length);
      int b;
      b = bank_of(conn);
      if (!nonempty[group][b]) begin
        head[group][b] = conn;
        next[conn] = conn;
        nonempty[group][b] = 1;
      end else begin
        next[conn] = next[tail[group][b]];
        next[tail[group][b]] = conn;
      end
      tail[group][b] = conn;
      state[conn] = STATE_VALID;
      length[conn] = packet_length;
      deficit[conn] = 0;
      listed[conn] = 1;
      if (count[group] < COUNT_MAX) begin
        count[group]++;
      end
    endfunction

    // doorbell word
    function void doorbell(logic [63:0] data);
      int conn;
      int group;
      int packet_length;
      conn = int'(data[10:0]);
      group = int'(data[18:11]);
      packet_length = int'(data[32:19]);

      // check group and length
      if (data[18:17] != data[10:9] || packet_length == 0) begin
        db_refused++;
        return;
      end

      // append, take an owed doorbell, or apply to the listed connection
      if (!listed[conn]) begin
        append(conn, group, packet_length);
      end else if (balance[conn] > BALANCE_EVEN
                   && (state[conn] == STATE_VALID || state[conn] == STATE_PENDING || state[conn] == STATE_EMPTY)) begin
        balance[conn]--;
      end else begin
        case (state[conn])
          STATE_PENDING: begin
            state[conn] = STATE_HELD;
            length[conn] = packet_length;
          end
          STATE_EMPTY: begin
            state[conn] = STATE_VALID;
            length[conn] = packet_length;
            balance[conn] = BALANCE_EVEN;
          end
          STATE_VALID, STATE_HELD: begin
            if (balance[conn] == BALANCE_EVEN) balance[conn] = BALANCE_UNKNOWN;
          end
          default: protocol_errors++;
        endcase
      end
      wake(group);
    endfunction

    // rate update word
    function void rate_update_word(logic [47:0] data);
      int conn;
      int group;
      rate_t rate;
      code_t code;
      conn = int'(data[10:0]);
      group = int'(data[18:11]);
      rate = data[42:19];
      code = data[46:43];

      // check code and group
      if (int'(code) < SMALLEST_CODE || data[18:17] != data[10:9]) begin
        cc_refused++;
        return;
      end

      // init or refresh at the old rate
      if (data[47]) begin
        if (listed[conn]) begin
          protocol_errors++;
        end
        bucket[conn] = init_bucket(rate, code, cycle_t'(now));
        deficit[conn] = 0;
        state[conn] = STATE_IDLE;
        balance[conn] = BALANCE_EVEN;
      end else begin
        bucket[conn] = rate_update(bucket[conn], rate, code, cycle_t'(now));
      end
      wake(group);
    endfunction

    // head-length update word
    function void head_update(logic [47:0] data);
      int conn;
      int group;
      int packet_length;
      bit empty;
      conn = int'(data[10:0]);
      group = int'(data[18:11]);
      packet_length = int'(data[32:19]);
      empty = data[33];
      wake(group);

      // drop for an unlisted connection
      if (!listed[conn]) begin
        head_stale++;
        return;
      end

      // apply by state
      // An update that names a packet after a grant adds the doorbell of that packet to those owed.
      if (!empty) begin
        if (state[conn] == STATE_PENDING && balance[conn] != BALANCE_UNKNOWN) begin
          balance[conn] = (balance[conn] == BALANCE_OWED_MAX) ? BALANCE_UNKNOWN : balance[conn] + 1;
        end
        state[conn] = STATE_VALID;
        length[conn] = packet_length;
      end else begin
        case (state[conn])
          STATE_PENDING, STATE_VALID: state[conn] = STATE_EMPTY;
          STATE_HELD: state[conn] = STATE_VALID;
          default: ;
        endcase
      end
    endfunction

    // round robin over active and ready groups of a port
    function int select_group(int port);
      int base;
      int group;
      base = port * PORT_GROUPS;

      // wake timed sleepers whose bit toggled
      for (int g = base; g < base + PORT_GROUPS; g++) begin
        if (!ready[g] && timed[g] && (now >> wake_bit[g]) != wake_mark[g]) begin
          wake(g);
        end
      end

      // keep the current group
      group = current[port];
      if (active(group) && ready[group] && group_deficit[group] > 0 && found_eligible[group]) begin
        return group;
      end

      // take the next one and top up its deficit
      group = -1;
      for (int i = 1; i <= PORT_GROUPS; i++) begin
        int candidate;
        candidate = base + (current[port] - base + i) % PORT_GROUPS;
        if (group < 0 && active(candidate) && ready[candidate]) begin
          group = candidate;
        end
      end
      if (group >= 0) begin
        current[port] = group;
        if (group_deficit[group] <= 0) begin
          group_deficit[group] += quantum[group] * 64;
        end
      end
      return group;
    endfunction

    // rotate the bank list by one
    function void rotate(int group, int b);
      tail[group][b] = head[group][b];
      head[group][b] = next[head[group][b]];
    endfunction

    // remove an EMPTY head
    function void remove(int group, int b);
      int conn;
      conn = head[group][b];
      if (tail[group][b] == conn) begin
        nonempty[group][b] = 0;
      end else begin
        next[tail[group][b]] = next[conn];
        head[group][b] = next[conn];
      end
      state[conn] = STATE_IDLE;
      balance[conn] = BALANCE_EVEN;
      listed[conn] = 0;
      if (count[group] > 0) begin
        count[group]--;
      end
    endfunction

    // visit of one group
    function grant_t visit(int port, int group);
      grant_t grant;
      head_class_t head_class[MAX_BANKS];
      tokens_t fresh[MAX_BANKS];
      int picked;
      int smallest_wait;
      int head_wait;
      bit any_eligible;
      bit any_deficit_short;
      cycle_t stamp;
      grant = '0;
      stamp = cycle_t'(now);
      picked = -1;
      smallest_wait = WAIT_NONE;
      any_eligible = 0;
      any_deficit_short = 0;

      // evaluate every bank head
      for (int b = 0; b < MAX_BANKS; b++) begin
        int conn;
        head_class[b] = HEAD_NONE;
        fresh[b] = '0;
        if (b < banks && nonempty[group][b]) begin
          conn = head[group][b];
          fresh[b] = refill(bucket[conn].tokens, bucket[conn].rate, bucket[conn].code, bucket[conn].last, stamp);
          case (state[conn])
            STATE_VALID: begin
              if (deficit[conn] < length[conn]) begin
                head_class[b] = HEAD_DEFICIT_SHORT;
                any_deficit_short = 1;
              end else if (!enough(fresh[b], length_t'(length[conn]))) begin
                head_class[b] = HEAD_TOKEN_SHORT;
                head_wait = wait_exponent(fresh[b], length_t'(length[conn]), bucket[conn].rate);
                if (head_wait < smallest_wait) begin
                  smallest_wait = head_wait;
                end
              end else begin
                head_class[b] = HEAD_ELIGIBLE;
                any_eligible = 1;
              end
            end
            STATE_EMPTY: head_class[b] = (balance[conn] > BALANCE_EVEN) ? HEAD_WAITING : HEAD_EMPTY;
            default: head_class[b] = HEAD_WAITING;
          endcase
        end
      end

      // pick round robin among eligible heads
      for (int i = 0; i < banks; i++) begin
        int b;
        b = (pick[group] + i) % banks;
        if (picked < 0 && head_class[b] == HEAD_ELIGIBLE) begin
          picked = b;
        end
      end

      // grant the picked head if the port has credit
      // The grant is formed outside the loop below, because Verilator 5.046 returned a
      // struct local set inside that loop as zero.
      if (picked >= 0 && credit[port] > 0) begin
        int conn;
        conn = head[group][picked];
        grant = {1'b1, 2'(port), 11'(conn), 8'(group), 14'(length[conn])};
        credit[port]--;
        pick[group] = (picked + 1) % banks;
        group_deficit[group] -= length[conn];
        granted_bytes[conn] += longint'(length[conn]);
        granted_packets[conn]++;
      end

      // handle every head
      for (int b = 0; b < banks; b++) begin
        int conn;
        conn = head[group][b];
        case (head_class[b])
          HEAD_ELIGIBLE: begin
            if (b == picked && grant.valid) begin
              bucket[conn].tokens = debit(fresh[b], length_t'(length[conn]));
              bucket[conn].last = stamp;
              deficit[conn] -= length[conn];
              state[conn] = STATE_PENDING;
              rotate(group, b);
            end else begin
              bucket[conn].tokens = fresh[b];
              bucket[conn].last = stamp;
            end
          end
          HEAD_DEFICIT_SHORT: begin
            deficit[conn] += list_quantum;
            if (deficit[conn] > DEFICIT_MAX) begin
              deficit[conn] = DEFICIT_MAX;
            end
            bucket[conn].tokens = fresh[b];
            bucket[conn].last = stamp;
            rotate(group, b);
          end
          HEAD_TOKEN_SHORT, HEAD_WAITING: begin
            bucket[conn].tokens = fresh[b];
            bucket[conn].last = stamp;
            rotate(group, b);
          end
          HEAD_EMPTY: remove(group, b);
          default: ;
        endcase
      end

      // fruitless count, wake exponent and sleep
      found_eligible[group] = any_eligible;
      if (any_eligible || any_deficit_short) begin
        fruitless[group] = 0;
        wake_exponent[group] = WAIT_NONE;
      end else begin
        if (fruitless[group] < COUNT_MAX) begin
          fruitless[group]++;
        end
        if (smallest_wait < wake_exponent[group]) begin
          wake_exponent[group] = smallest_wait;
        end
        if (fruitless[group] >= count[group]) begin
          ready[group] = 0;
          timed[group] = wake_exponent[group] != WAIT_NONE;
          wake_bit[group] = wake_bit_of(wake_exponent[group]);
          wake_mark[group] = now >> wake_bit[group];
        end
      end
      return grant;
    endfunction

    // one slot: visit of the slot's port, then the next cycle
    function grant_t step();
      grant_t grant;
      int port;
      int group;
      grant = '0;
      port = port_of_slot(now);
      group = select_group(port);
      if (group >= 0) begin
        visits[port]++;
        grant = visit(port, group);
      end else begin
        idle_slots[port]++;
      end
      now++;
      return grant;
    endfunction

    // connection words in the macro layout
    function logic [63:0] column_a(int conn);
      logic [63:0] word;
      word = '0;
      word[33:0] = bucket[conn].tokens;
      word[57:34] = bucket[conn].last;
      word[61:58] = bucket[conn].code;
      word[63:62] = 2'(balance[conn] >> 2);
      return word;
    endfunction

    function logic [63:0] column_b(int conn);
      logic [63:0] word;
      int bank_bits;
      int pointer;
      bank_bits = banks == 8 ? 3 : 2;
      pointer = (next[conn] >> bank_bits) & ((1 << (9 - bank_bits)) - 1);
      word = '0;
      word[23:0] = bucket[conn].rate;
      word[37:24] = 14'(length[conn]);
      word[40:38] = 3'(state[conn]);
      word[54:41] = 14'(deficit[conn]);
      word[61:55] = 7'(pointer);
      word[63:62] = 2'(balance[conn]);
      return word;
    endfunction

  endclass

endpackage
