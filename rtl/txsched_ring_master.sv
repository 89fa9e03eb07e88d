// Register bus master

module txsched_ring_master (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        request_synced,
  input  logic        cross_write,
  input  logic [23:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_busy,
  output logic        cross_answer,
  output logic [31:0] cross_rdata,
  output logic        cross_error,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [23:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic take;
  logic finish;

  assign take = ~cross_busy & request_synced;
  assign finish = cross_busy & ~cross_answer & reg_done;

  // Run the four-phase handshake
  // busy and answer come straight from flops because they cross to ring_clk.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cross_busy <= 1'b0;
      cross_answer <= 1'b0;
      reg_valid <= 1'b0;
    end else if (take) begin
      cross_busy <= 1'b1;
      reg_valid <= 1'b1;
    end else if (finish) begin
      cross_answer <= 1'b1;
      reg_valid <= 1'b0;
    end else if (cross_answer && !request_synced) begin
      cross_busy <= 1'b0;
      cross_answer <= 1'b0;
    end
  end

  // Copy the request into the core domain
  always_ff @(posedge clk) begin
    if (take) begin
      reg_write <= cross_write;
      reg_addr <= cross_addr;
      reg_wdata <= cross_wdata;
    end
  end

  // Hold the answer for the ring side
  // No reset here: a core reset while the ring side samples the answer must
  // not change the data under it.
  always_ff @(posedge clk) begin
    if (finish) begin
      cross_rdata <= reg_rdata;
      cross_error <= reg_error;
    end
  end

endmodule
