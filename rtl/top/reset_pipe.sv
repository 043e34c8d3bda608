// ============================================================
// reset_pipe.sv
// Core reset registered at the pin
// ============================================================

module reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic divider_rst_n,
  output logic core_rst_n
);

  // The divider leaves reset one cycle ahead of the core, so clk_reg first
  // rises on the second edge after rst_n is sampled high, together with the
  // first active edge of the core logic.
  always_ff @(posedge clk) begin
    divider_rst_n <= rst_n;
    core_rst_n    <= divider_rst_n;
  end

endmodule
