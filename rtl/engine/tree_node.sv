// ============================================================
// tree_node.sv
// Two-way merge node, ties to the lower input
// ============================================================

module tree_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lo_valid,
  output logic        lo_ready,
  input  logic        lo_end,
  input  logic [63:0] lo_key,

  input  logic        hi_valid,
  output logic        hi_ready,
  input  logic        hi_end,
  input  logic [63:0] hi_key,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_end,
  output logic [63:0] out_key
);

  logic        space;
  logic        fire;
  logic        take_lo;
  logic        both_end;
  logic [63:0] pick_key;

  // ------------------------------------------------------------
  // Compare, select and pop
  // ------------------------------------------------------------
  // Byte compares joined by a prefix, to give synthesis a shallow
  // comparator on this one-cycle loop
  function automatic logic less_than(input logic [63:0] a, input logic [63:0] b);
    logic [7:0] byte_less;
    logic [7:0] byte_equal;
    logic       less;
    for (int k = 0; k < 8; k++) begin
      byte_less[k]  = (a[8*k +: 8] < b[8*k +: 8]);
      byte_equal[k] = (a[8*k +: 8] == b[8*k +: 8]);
    end
    less = 1'b0;
    for (int k = 0; k < 8; k++)
      less = byte_less[k] | (byte_equal[k] & less);
    return less;
  endfunction

  assign both_end = lo_end & hi_end;
  assign take_lo  = hi_end | (!lo_end & !less_than(hi_key, lo_key));
  assign pick_key = take_lo ? lo_key : hi_key;

  assign fire     = lo_valid & hi_valid & space;
  assign lo_ready = fire & take_lo;
  assign hi_ready = fire & (!take_lo | both_end);

  // ------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------
  stream_stage #(
    .WIDTH (65)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fire),
    .in_ready  (space),
    .in_data   ({both_end, pick_key}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_end, out_key})
  );

endmodule
