// Register ring unit

module txsched_ring (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [23:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic node_rst_n;
  logic cross_request;
  logic cross_write;
  logic [23:0] cross_addr;
  logic [31:0] cross_wdata;
  logic cross_busy;
  logic cross_answer;
  logic [31:0] cross_rdata;
  logic cross_error;
  logic request_synced;
  logic busy_synced;
  logic answer_synced;
  logic ready_synced;

  // Release the node reset on ring_clk
  txsched_reset_sync u_node_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (node_rst_n)
  );

  // Synchronize the handshake
  // These synchronizers are never reset, so that each side still sees the
  // other's state in the first cycle after its own reset ends.
  txsched_sync u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_request),
    .q     (request_synced)
  );

  txsched_sync u_sync_busy (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cross_busy),
    .q     (busy_synced)
  );

  txsched_sync u_sync_answer (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cross_answer),
    .q     (answer_synced)
  );

  txsched_sync u_sync_ready (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_synced)
  );

  txsched_ring_node u_node (
    .ring_clk       (ring_clk),
    .node_rst_n     (node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cross_request  (cross_request),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .answer_synced  (answer_synced),
    .busy_synced    (busy_synced),
    .ready_synced   (ready_synced),
    .cross_rdata    (cross_rdata),
    .cross_error    (cross_error)
  );

  txsched_ring_master u_master (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .request_synced (request_synced),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_busy     (cross_busy),
    .cross_answer   (cross_answer),
    .cross_rdata    (cross_rdata),
    .cross_error    (cross_error),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

endmodule
