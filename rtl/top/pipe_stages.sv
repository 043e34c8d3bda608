// ============================================================
// pipe_stages.sv
// Chain of skid stages along a long route
// ============================================================

module pipe_stages #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1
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

  logic [STAGES:0]            valid;
  logic [STAGES:0]            ready;
  logic [STAGES:0][WIDTH-1:0] data;

  assign valid[0]      = in_valid;
  assign in_ready      = ready[0];
  assign data[0]       = in_data;
  assign out_valid     = valid[STAGES];
  assign ready[STAGES] = out_ready;
  assign out_data      = data[STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    pipe_skid #(
      .WIDTH (WIDTH)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (valid[stage]),
      .in_ready  (ready[stage]),
      .in_data   (data[stage]),
      .out_valid (valid[stage+1]),
      .out_ready (ready[stage+1]),
      .out_data  (data[stage+1])
    );
  end

endmodule
