// ============================================================
// clock_divider.sv
// Register clock divided by two through a clock gate
// ============================================================

module clock_divider (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_reg
);

  logic enable;

  // The enable is cleared on the first edge that samples the reset pin low,
  // so clk_reg stops at once, and counts again only after the registered
  // reset is high, so it first rises on the second edge after release.
  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= !enable;
    end
  end

  // the test enable passes every core edge in shift
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (clk_reg)
  );

endmodule
