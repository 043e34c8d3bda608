// ============================================================
// fakeregfile_32x46.sv
// Behavioural model of the 32x46 register file macro
// ============================================================

module fakeregfile_32x46 (
  input   logic         rclk,
  input   logic         wclk,
  input   logic         ren_in,
  input   logic         wen_in,
  input   logic [4:0]   raddr_in,
  input   logic [4:0]   waddr_in,
  input   logic [45:0]  wdata_in,
  input   logic [45:0]  wmask_in,
  output  logic [45:0]  rdata_out
);

  logic [45:0] mem [0:31];
  logic        fault;

  // Fault injection: word 5, bit 3 stuck at 1
  initial begin
    string target;
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", target))
      fault = (target == "fakeregfile_32x46");
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (fault && raddr_in == 5'd5)
        rdata_out <= mem[raddr_in] | 46'h8;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
