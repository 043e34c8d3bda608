// ============================================================
// reset_pipe.sv
// Core reset registered at the pin
// ============================================================

module reset_pipe #(
  parameter int UNITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             divider_rst_n,
  output logic             core_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  // The divider leaves reset one cycle ahead of the core, so clk_reg first
  // rises on the second edge after rst_n is sampled high, together with the
  // first active edge of the core logic.
  always_ff @(posedge clk) begin
    divider_rst_n <= rst_n;
    core_rst_n    <= divider_rst_n;
  end

  // Equal copies of the core reset, one for each large unit, so that no
  // single flop drives the reset of the whole spine.
  always_ff @(posedge clk) begin
    unit_rst_n <= {UNITS{divider_rst_n}};
  end

endmodule
