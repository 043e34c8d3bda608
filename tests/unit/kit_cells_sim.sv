// ============================================================
// kit_cells_sim.sv
// Behavioural models of the kit clock cells
// ============================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module BUFx4_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
