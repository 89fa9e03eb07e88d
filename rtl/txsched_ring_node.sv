// Register ring node

module txsched_ring_node (
  input  logic        ring_clk,
  input  logic        node_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        cross_request,
  output logic        cross_write,
  output logic [23:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        answer_synced,
  input  logic        busy_synced,
  input  logic        ready_synced,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_DATA,
    NODE_CROSS,
    NODE_REPLY
  } state_t;

  state_t state;
  logic in_valid;
  logic [31:0] in_data;
  logic data_phase;
  logic data_consumed;
  logic in_header;
  logic [3:0] in_hops;
  logic [1:0] in_kind;
  logic in_request;
  logic consume_header;
  logic consume_data;
  logic forward;
  logic [31:0] forward_word;
  logic reply_error;
  logic [31:0] reply_rdata;
  logic spare_valid;
  logic [23:0] spare_addr;
  logic sending;
  logic [31:0] second_word;
  logic gap;
  logic insert_reply;
  logic insert_spare;

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Classify the registered word
  assign in_header = in_valid & ~data_phase;
  assign in_hops = in_data[31:28];
  assign in_kind = in_data[27:26];
  assign in_request = in_header & ~in_kind[1];
  assign consume_header = in_request & (in_hops == 4'd0);
  assign consume_data = in_valid & data_phase & data_consumed;
  assign forward = in_valid & ~consume_header & ~consume_data;
  assign forward_word = in_request ? {in_hops - 4'd1, in_data[27:0]} : in_data;

  // Track the second word of writes and responses
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      data_phase <= 1'b0;
      data_consumed <= 1'b0;
    end else begin
      data_phase <= in_header & (in_kind != KIND_READ);
      data_consumed <= consume_header & (in_kind == KIND_WRITE);
    end
  end

  // Insert a response only into two free output slots
  // The slot after the registered word is known free only when the live
  // input is idle, so ring_in_valid is looked at before its register.
  assign gap = ~forward & ~ring_in_valid & ~sending;
  assign insert_reply = gap & (state == NODE_REPLY);
  assign insert_spare = gap & (state != NODE_REPLY) & spare_valid;

  // Serve one request at a time
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      state <= NODE_IDLE;
      cross_request <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (consume_header) begin
            if (!ready_synced) begin
              state <= NODE_REPLY;
            end else if (in_kind == KIND_WRITE) begin
              state <= NODE_DATA;
            end else begin
              state <= NODE_CROSS;
            end
          end
        end
        NODE_DATA: begin
          if (consume_data) begin
            state <= NODE_CROSS;
          end else begin
            state <= NODE_REPLY;
          end
        end
        NODE_CROSS: begin
          if (!cross_request) begin
            if (!ready_synced) begin
              state <= NODE_REPLY;
            end else if (!busy_synced && !answer_synced) begin
              cross_request <= 1'b1;
            end
          end else if (answer_synced || !ready_synced) begin
            cross_request <= 1'b0;
            state <= NODE_REPLY;
          end
        end
        default: begin
          if (insert_reply) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request for the core side
  // These registers have no reset, so a ring reset can't change a request
  // that the core side has not yet copied. They load only when the node
  // takes a new request, which is long after the core side copied the last.
  always_ff @(posedge ring_clk) begin
    if (state == NODE_IDLE && consume_header) begin
      cross_write <= in_kind[0];
      cross_addr <= in_data[23:0];
    end
    if (state == NODE_DATA && consume_data) begin
      cross_wdata <= in_data;
    end
  end

  // Build the response
  always_ff @(posedge ring_clk) begin
    case (state)
      NODE_IDLE: begin
        reply_error <= ~ready_synced;
        reply_rdata <= '0;
      end
      NODE_DATA: begin
        reply_error <= ~consume_data;
      end
      NODE_CROSS: begin
        if (!cross_request) begin
          reply_error <= ~ready_synced;
        end else if (answer_synced) begin
          reply_error <= cross_error;
          reply_rdata <= cross_write ? '0 : cross_rdata;
        end else begin
          reply_error <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Refuse a request that arrives while busy
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      spare_valid <= 1'b0;
    end else if (consume_header && state != NODE_IDLE && (!spare_valid || insert_spare)) begin
      spare_valid <= 1'b1;
    end else if (insert_spare) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (consume_header && state != NODE_IDLE && (!spare_valid || insert_spare)) begin
      spare_addr <= in_data[23:0];
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      sending <= 1'b0;
    end else begin
      ring_out_valid <= forward | sending | insert_reply | insert_spare;
      sending <= insert_reply | insert_spare;
      if (forward) begin
        ring_out_data <= forward_word;
      end else if (sending) begin
        ring_out_data <= second_word;
      end else if (insert_reply) begin
        ring_out_data <= {4'd0, 1'b1, reply_error, 2'b00, cross_addr};
      end else if (insert_spare) begin
        ring_out_data <= {4'd0, 2'b11, 2'b00, spare_addr};
      end else begin
        ring_out_data <= '0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (insert_reply) begin
      second_word <= reply_error ? '0 : reply_rdata;
    end else if (insert_spare) begin
      second_word <= '0;
    end
  end

endmodule
