// ============================================================
// fakeram7_128x64.sv
// Behavioural model of the 128x64 single-port RAM macro
// ============================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];
  logic        fault;

  // Fault injection: word 5, bit 3 stuck at 1
  initial begin
    string target;
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", target))
      fault = (target == "fakeram7_128x64");
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
      if (fault && addr_in == 7'd5)
        rd_out <= mem[addr_in] | 64'h8;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
