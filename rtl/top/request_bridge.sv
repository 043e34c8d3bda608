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
  logic                reset_core;
  logic [REQUESTS-1:0] toggle_core;
  logic [REQUESTS-1:0] toggle_seen;

  // The register block is far from the core, so its reset and toggles are
  // first taken into core flops with no logic on the way.
  always_ff @(posedge clk) begin
    reset_core  <= reg_rst_n;
    toggle_core <= toggle;
  end

  // The register block state is random at power-up and after rst_n alone, so
  // requests are masked until the core has seen axi_aresetn low and then high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_reset <= 1'b0;
      armed      <= 1'b0;
    end else begin
      if (!reset_core) begin
        seen_reset <= 1'b1;
      end
      armed <= seen_reset && reset_core;
    end
  end

  // edge detect, tracking every toggle while masked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_core;
    end
  end

  assign pulse = (armed && reset_core) ? (toggle_core ^ toggle_seen) : '0;

endmodule
