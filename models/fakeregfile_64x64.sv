// Two-port register file model, 64 x 64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [64];
  logic [63:0] read_word;
  int fault_serial_seen;
  bit fault_here;

  // Pick up a fault armed by the testbench
  always_ff @(posedge rclk) begin
    if (fault_serial_seen != txsched_sram_fault_pkg::fault_serial) begin
      fault_serial_seen <= txsched_sram_fault_pkg::fault_serial;
      fault_here <= txsched_sram_fault_pkg::names_instance($sformatf("%m"));
    end
  end

  // Force the stuck cell on its way out
  always_comb begin
    read_word = words[raddr_in];
    if (fault_here && (txsched_sram_fault_pkg::fault_address < 0
        || txsched_sram_fault_pkg::fault_address == int'(raddr_in))) begin
      for (int i = 0; i < 64; i++) begin
        if (i == txsched_sram_fault_pkg::fault_bit) begin
          read_word[i] = txsched_sram_fault_pkg::fault_value;
        end
      end
    end
  end

  // A read and a write of one address on the same edge return the old word,
  // because both ports update through nonblocking assignments.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

  // Write only the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
