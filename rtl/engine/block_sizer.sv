// ============================================================
// block_sizer.sv
// Packed field words of a block from its header
// ============================================================

module block_sizer (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           start,
  input  logic [3:0][6:0] width,
  input  logic [6:0]     count,

  output logic           done,
  output logic [6:0]     words
);

  logic [2:0]       valid;
  logic [3:0][6:0]  width_q;
  logic [3:0][5:0]  keys_q;
  logic [3:0][11:0] bits_q;
  logic [6:0]       words_q;

  logic [7:0]       total_keys;
  logic [3:0][5:0]  keys;
  logic [12:0]      total_bits;

  // ------------------------------------------------------------
  // Keys in each miniblock
  // ------------------------------------------------------------
  // Miniblock 0 holds keys 1 to 31, miniblock j keys 32j to 32j+31.
  assign total_keys = {1'b0, count} + 8'd1;

  always_comb begin
    keys[0] = (count > 7'd31) ? 6'd31 : count[5:0];
    for (int j = 1; j < 4; j++) begin
      if (total_keys <= 8'(32 * j)) begin
        keys[j] = 6'd0;
      end else if (total_keys >= 8'(32 * j + 32)) begin
        keys[j] = 6'd32;
      end else begin
        keys[j] = 6'(total_keys - 8'(32 * j));
      end
    end
  end

  // ------------------------------------------------------------
  // Bits of the block, rounded up to words
  // ------------------------------------------------------------
  assign total_bits = 13'(bits_q[0]) + 13'(bits_q[1]) + 13'(bits_q[2]) + 13'(bits_q[3]) + 13'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    width_q <= width;
    keys_q  <= keys;
    for (int j = 0; j < 4; j++) begin
      bits_q[j] <= 12'(width_q[j]) * 12'(keys_q[j]);
    end
    words_q <= total_bits[12:6];
  end

  assign done  = valid[2];
  assign words = words_q;

endmodule
