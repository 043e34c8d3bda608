// ============================================================
// response_route.sv
// Channel response port stage steered to engines by tag
// ============================================================

module response_route #(
  parameter int WIDTH   = 268,
  parameter int ENGINES = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,

  output logic [ENGINES-1:0] out_valid,
  input  logic [ENGINES-1:0] out_ready,
  output logic [WIDTH-1:0]   out_data
);

  logic       pin_valid;
  logic       pin_ready;
  logic [2:0] pin_engine;

  // channel port stage
  pipe_skid #(
    .WIDTH (WIDTH)
  ) u_pin (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (pin_valid),
    .out_ready (pin_ready),
    .out_data  (out_data)
  );

  assign pin_engine = out_data[WIDTH-1 -: 3];

  // a tag that names no engine is dropped rather than left to block the channel
  assign pin_ready = (int'(pin_engine) < ENGINES) ? out_ready[pin_engine] : 1'b1;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_tap
    assign out_valid[engine] = pin_valid && pin_engine == 3'(engine);
  end

endmodule
