// ============================================================
// response_route.sv
// Channel response port stage steered to engines by tag
// ============================================================

module response_route #(
  parameter int WIDTH   = 265,
  parameter int ENGINES = 6,
  parameter int COPIES  = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [2:0]         in_engine,
  input  logic [WIDTH-1:0]   in_data,

  output logic [ENGINES-1:0] out_valid,
  input  logic [ENGINES-1:0] out_ready,
  output logic [WIDTH-1:0]   out_data,
  output logic [WIDTH-1:0]   late_data
);

  logic               pin_valid;
  logic               pin_ready;
  logic [ENGINES-1:0] in_hit;
  logic [ENGINES-1:0] pin_hit;

  // engine decoded ahead of the pin register
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_hit
    assign in_hit[engine] = (in_engine == 3'(engine));
  end

  // channel port stage, a queue whose data enables do not wait for the engines
  spine_queue #(
    .WIDTH  (ENGINES + WIDTH),
    .DEPTH  (2),
    .FAR    (0),
    .COPIES (COPIES)
  ) u_pin (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     ({in_hit, in_data}),
    .pop         (pin_ready),
    .head_valid  (pin_valid),
    .next_valid  (),
    .head_data   ({pin_hit, out_data}),
    .next_data   (),
    .entry_data  (),
    .head_select ()
  );

  // a tag that names no engine is dropped rather than left to block the channel
  assign out_valid = pin_valid ? pin_hit : '0;
  assign pin_ready = !(|pin_hit) || |(pin_hit & out_ready);

  // copy of the pin one cycle later, for engine stages that pick a channel a cycle ahead
  always_ff @(posedge clk) begin
    late_data <= out_data;
  end

endmodule
