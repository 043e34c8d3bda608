// ============================================================
// rr_arbiter.sv
// Round-robin arbiter, one grant per cycle
// ============================================================

module rr_arbiter #(
  parameter int COUNT = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [COUNT-1:0]         request,
  input  logic                     advance,
  output logic [COUNT-1:0]         grant,
  output logic [$clog2(COUNT)-1:0] grant_index
);

  localparam int INDEX_BITS = $clog2(COUNT);

  logic [INDEX_BITS-1:0] last_index;

  // search from the one after the last winner
  always_comb begin
    logic                found;
    logic [INDEX_BITS:0] candidate;
    grant       = '0;
    grant_index = last_index;
    found       = 1'b0;
    for (int offset = 1; offset <= COUNT; offset++) begin
      candidate = {1'b0, last_index} + (INDEX_BITS+1)'(offset);
      if (candidate >= (INDEX_BITS+1)'(COUNT)) begin
        candidate = candidate - (INDEX_BITS+1)'(COUNT);
      end
      if (!found && request[candidate[INDEX_BITS-1:0]]) begin
        found                            = 1'b1;
        grant[candidate[INDEX_BITS-1:0]] = 1'b1;
        grant_index                      = candidate[INDEX_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= INDEX_BITS'(COUNT - 1);
    end else if (advance) begin
      last_index <= grant_index;
    end
  end

endmodule
