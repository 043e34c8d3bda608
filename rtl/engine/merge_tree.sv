// ============================================================
// merge_tree.sv
// Tree of merge nodes over the lanes
// ============================================================

module merge_tree #(
  parameter int FAN_IN = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [FAN_IN-1:0]       in_valid,
  output logic [FAN_IN-1:0]       in_ready,
  input  logic [FAN_IN-1:0]       in_end,
  input  logic [FAN_IN-1:0][63:0] in_key,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_end,
  output logic [63:0]             out_key
);

  // Positions are numbered as in a heap: the root is 1 and the children
  // of n are 2n (lower lanes) and 2n+1 (upper lanes). A node of n lanes
  // gives n/2 lanes to its lower child, so the tree is not balanced when
  // FAN_IN is not a power of two and some positions stay unused.
  localparam int LEVELS    = $clog2(FAN_IN);
  localparam int POSITIONS = 2 ** (LEVELS + 1);

  // First lane of a position, or -1 when the position is not used
  function automatic int first_lane(input int position);
    int low;
    int size;
    int depth;
    low   = 0;
    size  = FAN_IN;
    depth = $clog2(position + 1) - 1;
    for (int b = depth - 1; b >= 0; b--) begin
      if (size < 2) begin
        return -1;
      end
      if (((position >> b) & 1) == 0) begin
        size = size / 2;
      end else begin
        low  = low + size / 2;
        size = size - size / 2;
      end
    end
    return low;
  endfunction

  // Lanes under a position, 0 when the position is not used
  function automatic int lane_count(input int position);
    int size;
    int depth;
    size  = FAN_IN;
    depth = $clog2(position + 1) - 1;
    for (int b = depth - 1; b >= 0; b--) begin
      if (size < 2) begin
        return 0;
      end
      if (((position >> b) & 1) == 0) begin
        size = size / 2;
      end else begin
        size = size - size / 2;
      end
    end
    return size;
  endfunction

  logic [POSITIONS-1:0]       node_valid;
  logic [POSITIONS-1:0]       node_ready;
  logic [POSITIONS-1:0]       node_end;
  logic [POSITIONS-1:0][63:0] node_key;

  // ------------------------------------------------------------
  // Lanes and nodes
  // ------------------------------------------------------------
  generate
    for (genvar p = 1; p < POSITIONS; p++) begin : g_position
      localparam int LANES = lane_count(p);
      localparam int LANE  = first_lane(p);

      if (LANES == 1) begin : g_lane
        assign node_valid[p] = in_valid[LANE];
        assign node_end[p]   = in_end[LANE];
        assign node_key[p]   = in_key[LANE];
        assign in_ready[LANE] = node_ready[p];
      end else if (LANES > 1) begin : g_node
        tree_node u_node (
          .clk       (clk),
          .rst_n     (rst_n),
          .lo_valid  (node_valid[2*p]),
          .lo_ready  (node_ready[2*p]),
          .lo_end    (node_end[2*p]),
          .lo_key    (node_key[2*p]),
          .hi_valid  (node_valid[2*p+1]),
          .hi_ready  (node_ready[2*p+1]),
          .hi_end    (node_end[2*p+1]),
          .hi_key    (node_key[2*p+1]),
          .out_valid (node_valid[p]),
          .out_ready (node_ready[p]),
          .out_end   (node_end[p]),
          .out_key   (node_key[p])
        );
      end else begin : g_unused
        assign node_valid[p] = 1'b0;
        assign node_end[p]   = 1'b0;
        assign node_key[p]   = '0;
        assign node_ready[p] = 1'b0;
      end
    end
  endgenerate

  // ------------------------------------------------------------
  // Root
  // ------------------------------------------------------------
  assign node_valid[0] = 1'b0;
  assign node_end[0]   = 1'b0;
  assign node_key[0]   = '0;
  assign node_ready[0] = 1'b0;

  assign out_valid     = node_valid[1];
  assign out_end       = node_end[1];
  assign out_key       = node_key[1];
  assign node_ready[1] = out_ready;

endmodule
