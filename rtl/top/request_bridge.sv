// ============================================================
// request_bridge.sv
// Register-block request toggles to core pulses
// ============================================================

module request_bridge #(
  parameter int REQUESTS = 14
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_rst_n,
  input  logic [REQUESTS-1:0] toggle,
  output logic [REQUESTS-1:0] pulse
);

  logic                seen_reset;
  logic                armed;
  logic [REQUESTS-1:0] toggle_seen;

  // The register block state is random at power-up and after rst_n alone, so
  // requests are masked until the core has seen axi_aresetn low and then high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_reset <= 1'b0;
      armed      <= 1'b0;
    end else begin
      if (!reg_rst_n) begin
        seen_reset <= 1'b1;
      end
      armed <= seen_reset && reg_rst_n;
    end
  end

  // edge detect, tracking every toggle while masked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= '0;
      pulse       <= '0;
    end else begin
      toggle_seen <= toggle;
      pulse       <= (armed && reg_rst_n) ? (toggle ^ toggle_seen) : '0;
    end
  end

endmodule
