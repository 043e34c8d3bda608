// ============================================================
// pipe_skid.sv
// Two-entry skid stage with registered ready
// ============================================================

module pipe_skid #(
  parameter int WIDTH = 8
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             out_valid_next;
  logic             skid_valid_next;

  assign in_fire  = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;

  // next state
  always_comb begin
    out_valid_next  = out_valid;
    skid_valid_next = skid_valid;
    if (out_free) begin
      out_valid_next  = skid_valid || in_fire;
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_free && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
