// ============================================================
// stream_stage.sv
// Register stage for a key stream
// ============================================================

module stream_stage #(
  parameter int WIDTH        = 65,
  parameter int READY_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [WIDTH-1:0]        in_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [WIDTH-1:0]        out_data,

  output logic [READY_COPIES-1:0] ready_copy
);

  skid_buffer #(
    .WIDTH        (WIDTH),
    .READY_COPIES (READY_COPIES)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .ready_copy (ready_copy)
  );

endmodule
