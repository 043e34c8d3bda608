// ============================================================
// clock_buffer.sv
// Clock buffer from the standard-cell kit
// ============================================================

module clock_buffer (
  input  logic in,
  output logic out
);

  BUFx4_ASAP7_75t_R u_buffer (
    .A (in),
    .Y (out)
  );

endmodule
