// Appends of one port

module txsched_arb_append
  import txsched_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int Q_NONEMPTY = 0,
  parameter int Q_COUNT = 35,
  localparam int BANK_W = $clog2(BANKS),
  localparam int PTR_W = 9 - BANK_W,
  localparam int JOBS = 2,
  localparam int SLOTS = 2,
  localparam int QUEUE = 6
) (
  input  logic                        clk,
  input  logic                        core_rst_n,

  // appends for this port
  input  logic                        push,
  input  logic [CONN_W-1:0]           push_conn,
  input  logic [GROUP_W-1:0]          push_group,
  input  logic [LEN_W-1:0]            push_length,
  output logic                        full,

  // visits of this port, phase 0 holding V0 and V4, phase 1 V1 and V5, phase 2 V2 and V6
  input  logic                        phase0,
  input  logic                        phase1,
  input  logic                        phase2,
  input  logic                        v1_valid,
  input  logic [GROUP_W-1:0]          v1_group,
  input  logic                        v2_valid,
  input  logic [GROUP_W-1:0]          v2_group,
  input  logic                        v4_valid,
  input  logic [GROUP_W-1:0]          v4_group,
  input  logic                        v5_valid,
  input  logic [GROUP_W-1:0]          v5_group,
  input  logic                        v6_valid,
  input  logic [GROUP_W-1:0]          v6_group,

  // merge into the visit at V4
  output logic                        merge,
  output logic [CONN_W-1:0]           merge_conn,
  output logic [LEN_W-1:0]            merge_length,

  // group word read and write
  output logic                        read,
  output logic [5:0]                  read_addr,
  input  logic [WORD_W-1:0]           read_h,
  input  logic [WORD_W-1:0]           read_t,
  input  logic [WORD_W-1:0]           read_q,
  output logic                        write_request,
  output logic                        read_soon,
  output logic                        write_soon,
  input  logic                        write_grant,
  output logic [5:0]                  write_addr,
  output logic [WORD_W-1:0]           write_h,
  output logic [WORD_W-1:0]           write_t,
  output logic [WORD_W-1:0]           write_q,
  output logic [WORD_W-1:0]           write_mask_h,
  output logic [WORD_W-1:0]           write_mask_t,
  output logic [WORD_W-1:0]           write_mask_q,

  // connection writes, a link and then the appended word per job
  output logic [SLOTS*JOBS-1:0]             job_request,
  output logic [SLOTS*JOBS-1:0][BANK_W-1:0] job_bank,
  output logic [SLOTS*JOBS-1:0]             job_word,
  output logic [SLOTS*JOBS-1:0][PTR_W-1:0]  job_ptr,
  output logic [SLOTS*JOBS-1:0][PTR_W-1:0]  job_next,
  output logic [SLOTS*JOBS-1:0][LEN_W-1:0]  job_length,
  input  logic [SLOTS*JOBS-1:0]             job_grant,

  // groups taken out of the selection while their appends are in progress
  output logic [SLOTS-1:0]            blocked,
  output logic [SLOTS-1:0][GROUP_W-1:0] blocked_group,
  output logic [SLOTS-1:0]            finish
);

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_READ = 2'd1;
  localparam logic [1:0] S_WRITE = 2'd2;

  // queue
  logic [QUEUE-1:0]   queue_valid;
  logic [CONN_W-1:0]  queue_conn [QUEUE];
  logic [GROUP_W-1:0] queue_group [QUEUE];
  logic [LEN_W-1:0]   queue_length [QUEUE];
  logic [JOBS-1:0]    batch;
  logic [2:0]         batch_size;
  logic               clear_of_visits;
  logic               clear_of_slots;
  logic               start;
  logic               start_slot;
  logic [3:0]         pop;
  logic [3:0]         used;
  logic [3:0]         fill;
  logic [CONN_W-1:0]  next_conn [QUEUE];
  logic [GROUP_W-1:0] next_group [QUEUE];
  logic [LEN_W-1:0]   next_length [QUEUE];
  logic               write_slot;
  logic               word_request;
  logic [BANKS*PTR_W-1:0] word_h;
  logic [BANKS*PTR_W-1:0] word_t;
  logic [BANKS-1:0]   word_head_written;
  logic [BANKS-1:0]   word_written;
  logic               held_request;
  logic               held_slot;

  // registered group word: the bits that a batch can set, the rest being 0 in the word and its mask
  logic [BANKS*PTR_W-1:0] held_h;
  logic [BANKS*PTR_W-1:0] held_t;
  logic [BANKS-1:0]       held_head_written;
  logic [BANKS-1:0]       held_written;
  logic [9:0]             held_count;

  // batches in progress, one group each
  logic [1:0]         state [SLOTS];
  logic [GROUP_W-1:0] group [SLOTS];
  logic [JOBS-1:0]    job_valid [SLOTS];
  logic [CONN_W-1:0]  job_conn [SLOTS][JOBS];
  logic [LEN_W-1:0]   job_len [SLOTS][JOBS];
  logic [JOBS-1:0]    job_link_todo [SLOTS];
  logic [JOBS-1:0]    job_word_todo [SLOTS];
  logic [JOBS-1:0]    job_listed [SLOTS];
  logic [PTR_W-1:0]   job_head [SLOTS][JOBS];
  logic [PTR_W-1:0]   job_tail [SLOTS][JOBS];
  logic [SLOTS-1:0]   group_todo;
  logic [9:0]         count [SLOTS];

  function automatic logic [BANK_W-1:0] bank_of(input logic [CONN_W-1:0] conn);
    return BANK_W'(conn & CONN_W'(BANKS - 1));
  endfunction

  function automatic logic [PTR_W-1:0] ptr_of(input logic [CONN_W-1:0] conn);
    return PTR_W'(conn >> BANK_W);
  endfunction

  // Merge the oldest append when its group is the one at V4
  assign merge = phase0 & queue_valid[0] & v4_valid & (queue_group[0] == v4_group);
  assign merge_conn = queue_conn[0];
  assign merge_length = queue_length[0];

  // Gather the oldest appends of one group, one per bank
  always_comb begin
    batch = '0;
    batch[0] = queue_valid[0];
    for (int i = 1; i < JOBS; i++) begin
      logic distinct;
      distinct = 1'b1;
      for (int k = 0; k < i; k++) begin
        if (bank_of(queue_conn[k]) == bank_of(queue_conn[i])) begin
          distinct = 1'b0;
        end
      end
      batch[i] = batch[i-1] & queue_valid[i] & (queue_group[i] == queue_group[0]) & distinct;
    end
    batch_size = '0;
    for (int i = 0; i < JOBS; i++) begin
      batch_size = batch_size + 3'(batch[i]);
    end
  end

  // Start when no visit of this port holds the group and a slot is free
  // Phase 1 sees the visits at V1 and V5, phase 2 those at V2 and V6. A start
  // in phase 3 is not allowed, because the selection for phase 0 is taken then.
  always_comb begin
    clear_of_visits = 1'b0;
    if (phase1) begin
      clear_of_visits = ~(v1_valid & (v1_group == queue_group[0])) & ~(v5_valid & (v5_group == queue_group[0]));
    end else if (phase2) begin
      clear_of_visits = ~(v2_valid & (v2_group == queue_group[0])) & ~(v6_valid & (v6_group == queue_group[0]));
    end
    clear_of_slots = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] != S_IDLE && group[s] == queue_group[0]) begin
        clear_of_slots = 1'b0;
      end
    end
  end

  assign start_slot = state[0] != S_IDLE;
  assign start = queue_valid[0] & clear_of_visits & clear_of_slots & ((state[0] == S_IDLE) | (state[1] == S_IDLE));
  assign read = start;

  // From registers only, for the group macros' clock gates: a read can start only in phase 1 or 2
  // with a queued entry, and a write request only while one is held
  assign read_soon = queue_valid[0] & (phase1 | phase2);
  assign write_soon = held_request;
  assign read_addr = queue_group[0][5:0];

  assign pop = merge ? 4'd1 : (start ? 4'(batch_size) : 4'd0);
  assign full = queue_valid[QUEUE-1];

  always_comb begin
    used = '0;
    for (int i = 0; i < QUEUE; i++) begin
      used = used + 4'(queue_valid[i]);
    end
  end

  // Shift out the taken appends and write a new one behind the rest
  assign fill = used - pop;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      logic [3:0] source;
      source = 4'(i) + pop;
      next_conn[i] = queue_conn[i];
      next_group[i] = queue_group[i];
      next_length[i] = queue_length[i];
      if (push && 4'(i) == fill) begin
        next_conn[i] = push_conn;
        next_group[i] = push_group;
        next_length[i] = push_length;
      end else if (source < 4'(QUEUE)) begin
        next_conn[i] = queue_conn[source[2:0]];
        next_group[i] = queue_group[source[2:0]];
        next_length[i] = queue_length[source[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (!core_rst_n) begin
        queue_valid[i] <= 1'b0;
      end else begin
        queue_valid[i] <= (4'(i) < fill) || (push && 4'(i) == fill);
      end
    end
    queue_conn <= next_conn;
    queue_group <= next_group;
    queue_length <= next_length;
  end

  // Read the group word, then write it with every job of the batch
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!core_rst_n) begin
        state[s] <= S_IDLE;
        job_valid[s] <= '0;
      end else begin
        case (state[s])
          S_IDLE: begin
            if (start && start_slot == 1'(s)) begin
              state[s] <= S_READ;
              job_valid[s] <= batch;
            end
          end
          S_READ: begin
            state[s] <= S_WRITE;
          end
          default: begin
            if (finish[s]) begin
              state[s] <= S_IDLE;
              job_valid[s] <= '0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [10:0] total;
      logic [2:0] size;
      if (start && start_slot == 1'(s)) begin
        group[s] <= queue_group[0];
        for (int j = 0; j < JOBS; j++) begin
          job_conn[s][j] <= queue_conn[j];
          job_len[s][j] <= queue_length[j];
        end
      end
      size = '0;
      for (int j = 0; j < JOBS; j++) begin
        size = size + 3'(job_valid[s][j]);
      end
      total = {1'b0, read_q[Q_COUNT +: 10]} + 11'(size);
      if (state[s] == S_READ) begin
        count[s] <= total > 11'd1023 ? 10'd1023 : total[9:0];
        group_todo[s] <= 1'b1;
        for (int j = 0; j < JOBS; j++) begin
          job_listed[s][j] <= read_q[Q_NONEMPTY + int'(bank_of(job_conn[s][j]))];
          job_head[s][j] <= read_h[int'(bank_of(job_conn[s][j])) * PTR_W +: PTR_W];
          job_tail[s][j] <= read_t[int'(bank_of(job_conn[s][j])) * PTR_W +: PTR_W];
          job_link_todo[s][j] <= job_valid[s][j] & read_q[Q_NONEMPTY + int'(bank_of(job_conn[s][j]))];
          job_word_todo[s][j] <= job_valid[s][j];
        end
      end else begin
        if (write_grant && held_slot == 1'(s)) begin
          group_todo[s] <= 1'b0;
        end
        for (int j = 0; j < JOBS; j++) begin
          if (job_grant[s*JOBS + j]) begin
            if (job_link_todo[s][j]) begin
              job_link_todo[s][j] <= 1'b0;
            end else begin
              job_word_todo[s][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Group word of one slot with new tails, heads of empty lists, flags and count
  assign write_slot = ~((state[0] == S_WRITE) & group_todo[0]);
  assign word_request = ((state[0] == S_WRITE) & group_todo[0]) | ((state[1] == S_WRITE) & group_todo[1]);

  // Register the word a cycle before it is requested
  // The fields of a slot stay fixed while it writes, so the registered word
  // is current for as long as its slot still has the group write to do.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_request <= 1'b0;
    end else begin
      held_request <= word_request;
    end
    held_slot <= write_slot;
    write_addr <= group[write_slot][5:0];
    held_h <= word_h;
    held_t <= word_t;
    held_head_written <= word_head_written;
    held_written <= word_written;
    held_count <= count[write_slot];
  end

  // A bank's pointer, its mask and its nonempty flag are written together, and the count always
  always_comb begin
    write_h = '0;
    write_t = '0;
    write_q = '0;
    write_mask_h = '0;
    write_mask_t = '0;
    write_mask_q = '0;
    write_h[BANKS*PTR_W-1:0] = held_h;
    write_t[BANKS*PTR_W-1:0] = held_t;
    for (int b = 0; b < BANKS; b++) begin
      write_mask_h[b*PTR_W +: PTR_W] = {PTR_W{held_head_written[b]}};
      write_mask_t[b*PTR_W +: PTR_W] = {PTR_W{held_written[b]}};
    end
    write_q[Q_NONEMPTY +: BANKS] = held_written;
    write_mask_q[Q_NONEMPTY +: BANKS] = held_written;
    write_q[Q_COUNT +: 10] = held_count;
    write_mask_q[Q_COUNT +: 10] = '1;
  end

  assign write_request = held_request & (state[held_slot] == S_WRITE) & group_todo[held_slot];

  always_comb begin
    word_h = '0;
    word_t = '0;
    word_head_written = '0;
    word_written = '0;
    // Decode the bank to fields at constant offsets
    // Yosys reads a field written at a bank-dependent offset as a part-select
    // of the narrow value at a negative base, which the simulator returns as zero.
    for (int j = 0; j < JOBS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (job_valid[write_slot][j] && bank_of(job_conn[write_slot][j]) == BANK_W'(b)) begin
          word_t[b*PTR_W +: PTR_W] = ptr_of(job_conn[write_slot][j]);
          word_written[b] = 1'b1;
          if (!job_listed[write_slot][j]) begin
            word_h[b*PTR_W +: PTR_W] = ptr_of(job_conn[write_slot][j]);
            word_head_written[b] = 1'b1;
          end
        end
      end
    end
  end

  // Link each connection behind its tail, then write its word closing the circle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < JOBS; j++) begin
        job_request[s*JOBS + j] = (state[s] == S_WRITE) & (job_link_todo[s][j] | job_word_todo[s][j]);
        job_bank[s*JOBS + j] = bank_of(job_conn[s][j]);
        job_word[s*JOBS + j] = ~job_link_todo[s][j];
        job_ptr[s*JOBS + j] = job_link_todo[s][j] ? job_tail[s][j] : ptr_of(job_conn[s][j]);
        job_next[s*JOBS + j] = (job_link_todo[s][j] || !job_listed[s][j]) ? ptr_of(job_conn[s][j]) : job_head[s][j];
        job_length[s*JOBS + j] = job_len[s][j];
      end
      blocked[s] = state[s] != S_IDLE;
      blocked_group[s] = group[s];
      finish[s] = (state[s] == S_WRITE) & ~group_todo[s] & ~(|job_link_todo[s]) & ~(|job_word_todo[s]);
    end
  end

endmodule
