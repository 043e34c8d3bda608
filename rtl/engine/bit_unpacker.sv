// ============================================================
// bit_unpacker.sv
// Field word queue and window extraction
// ============================================================

module bit_unpacker #(
  parameter int DEPTH      = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [63:0]           push_word,
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count,

  input  logic [5:0]            offset,
  input  logic [6:0]            width,
  output logic [63:0]           field
);

  logic [63:0]           word      [DEPTH];
  logic [63:0]           word_next [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic [DEPTH-1:0]      load;
  logic [127:0]          window;
  logic [63:0]           mask;

  // ------------------------------------------------------------
  // Extraction
  // ------------------------------------------------------------
  // The upper word may be stale when the field ends in the lower one,
  // and the mask removes those bits.
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      mask[b] = 7'(b) < width;
    end
  end

  assign window = {word[1], word[0]};
  assign field  = window[{1'b0, offset} +: 64] & mask;

  // ------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q - COUNT_BITS'(pop) + COUNT_BITS'(push);
    end
  end

  assign count = count_q;

  // ------------------------------------------------------------
  // Shifting storage
  // ------------------------------------------------------------
  // The load position is decoded from the count alone and pop only picks
  // between two decodes, to keep pop late in the cycle. Entries at or
  // above the fill level take whatever wraps round, since only entries
  // below it are read as valid.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load[k]      = push & (pop ? (count_q == COUNT_BITS'(k + 1)) : (count_q == COUNT_BITS'(k)));
      word_next[k] = pop ? word[(k + 1) % DEPTH] : word[k];
      if (load[k]) begin
        word_next[k] = push_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    word <= word_next;
  end

endmodule
