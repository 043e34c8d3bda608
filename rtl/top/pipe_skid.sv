// ============================================================
// pipe_skid.sv
// Two-entry skid stage with registered ready
// ============================================================

module pipe_skid #(
  parameter int WIDTH  = 8,
  parameter int COPIES = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;

  logic [COPIES-1:0] out_valid_copy;
  logic [COPIES-1:0] skid_valid_copy;
  logic [WIDTH-1:0]  skid_data;
  logic              skid_valid_next;
  logic              accept;
  logic              in_fire;

  assign out_valid = out_valid_copy[0];
  assign in_fire   = in_valid && accept;

  // The port copy of in_ready drives nothing inside, so it can sit at the
  // far end of the input wires.
  assign skid_valid_next = (out_valid && !out_ready) && (skid_valid_copy[0] || in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept   <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      accept   <= !skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Each slice keeps its own control flops and next state, so out_ready
  // reaches every slice through one gate. An empty skid register follows
  // the input, so only the output register waits for out_ready.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_slice
    localparam int LOW  = copy * SLICE;
    localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH : LOW + SLICE;

    logic slice_free;

    assign slice_free = !out_valid_copy[copy] || out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_copy[copy]  <= 1'b0;
        skid_valid_copy[copy] <= 1'b0;
      end else if (slice_free) begin
        out_valid_copy[copy]  <= skid_valid_copy[copy] || in_fire;
        skid_valid_copy[copy] <= 1'b0;
      end else if (in_fire) begin
        skid_valid_copy[copy] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (slice_free) begin
        out_data[HIGH-1:LOW] <= skid_valid_copy[copy] ? skid_data[HIGH-1:LOW] : in_data[HIGH-1:LOW];
      end
      if (!skid_valid_copy[copy]) begin
        skid_data[HIGH-1:LOW] <= in_data[HIGH-1:LOW];
      end
    end
  end

endmodule
