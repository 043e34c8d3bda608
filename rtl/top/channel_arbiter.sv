// ============================================================
// channel_arbiter.sv
// Round-robin choice of engine requests for one channel
// ============================================================

module channel_arbiter #(
  parameter int WIDTH   = 42,
  parameter int ENGINES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [ENGINES-1:0]       in_valid,
  output logic [ENGINES-1:0]       in_ready,
  input  logic [ENGINES-1:0]       in_last,
  input  logic [ENGINES*WIDTH-1:0] in_data,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic                     out_last,
  output logic [2:0]               out_engine,
  output logic [WIDTH-1:0]         out_data
);

  localparam int INDEX_BITS = $clog2(ENGINES);

  logic                  locked;
  logic [INDEX_BITS-1:0] locked_engine;
  logic [ENGINES-1:0]    request;
  logic [ENGINES-1:0]    grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic                  pin_ready;
  logic                  fire;
  logic                  unit_end;
  logic [WIDTH-1:0]      chosen_data;

  // hold the channel for the second beat of a write unit
  always_comb begin
    request = in_valid;
    if (locked) begin
      request = in_valid & (ENGINES'(1) << locked_engine);
    end
  end

  rr_arbiter #(
    .COUNT (ENGINES)
  ) u_rr (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .advance     (unit_end),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign fire     = (|grant) && pin_ready;
  assign unit_end = fire && in_last[grant_index];
  assign in_ready = pin_ready ? grant : '0;

  always_comb begin
    chosen_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant[engine]) begin
        chosen_data = chosen_data | in_data[engine*WIDTH +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked        <= 1'b0;
      locked_engine <= '0;
    end else if (fire) begin
      locked        <= !in_last[grant_index];
      locked_engine <= grant_index;
    end
  end

  // channel port stage
  pipe_skid #(
    .WIDTH (WIDTH + 4)
  ) u_pin (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|grant),
    .in_ready  (pin_ready),
    .in_data   ({3'(grant_index), in_last[grant_index], chosen_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_engine, out_last, out_data})
  );

endmodule
