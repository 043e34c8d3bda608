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

  logic                settle;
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

  // Until the first register clock edge after rst_n reaches these flops, the
  // register block shows its state from before the reset, which is random
  // at power-up. Nothing there can change in those cycles, so the requests
  // are masked in them. From then on the register block's own registered
  // reset masks them, and at power-up axi_aresetn is still low at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b0;
      armed  <= 1'b0;
    end else begin
      settle <= 1'b1;
      armed  <= settle;
    end
  end

  // The edge detector follows the toggles through every reset, so a toggle
  // that a core reset leaves at 1 does not look new after it.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_core;
  end

  assign pulse = (armed && reset_core) ? (toggle_core ^ toggle_seen) : '0;

endmodule
