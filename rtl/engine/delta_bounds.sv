// ============================================================
// delta_bounds.sv
// Block minimum delta and miniblock widths
// ============================================================

module delta_bounds (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            in_valid,
  input  logic [63:0]     in_delta,
  input  logic [6:0]      in_index,
  input  logic            in_close,
  input  logic [6:0]      in_last_index,

  output logic            stats_valid,
  output logic [63:0]     stats_min,
  output logic [3:0][7:0] stats_width
);

  // ------------------------------------------------------------
  // Bit length of a 64-bit value
  // ------------------------------------------------------------
  function automatic logic [6:0] bit_length(input logic [63:0] value);
    logic [7:0]      byte_nonzero;
    logic [7:0][3:0] byte_length;
    logic [6:0]      length;
    for (int b = 0; b < 8; b++) begin
      byte_nonzero[b] = |value[8*b +: 8];
      byte_length[b]  = 4'd0;
      for (int k = 0; k < 8; k++) begin
        if (value[8*b + k]) byte_length[b] = 4'(k + 1);
      end
    end
    length = 7'd0;
    for (int b = 0; b < 8; b++) begin
      if (byte_nonzero[b]) length = 7'(8 * b) + 7'(byte_length[b]);
    end
    return length;
  endfunction

  // ------------------------------------------------------------
  // Unsigned less-than of two 64-bit values
  // ------------------------------------------------------------
  // Written as byte compares joined by a prefix, to give synthesis a
  // shallow comparator instead of a subtractor.
  function automatic logic less_than(input logic [63:0] a, input logic [63:0] b);
    logic [7:0] byte_less;
    logic [7:0] byte_equal;
    logic       less;
    for (int k = 0; k < 8; k++) begin
      byte_less[k]  = (a[8*k +: 8] < b[8*k +: 8]);
      byte_equal[k] = (a[8*k +: 8] == b[8*k +: 8]);
    end
    less = 1'b0;
    for (int k = 0; k < 8; k++)
      less = byte_less[k] | (byte_equal[k] & less);
    return less;
  endfunction

  // ------------------------------------------------------------
  // Slot and event decode
  // ------------------------------------------------------------
  // Each extreme is kept in two slots that take alternate deltas, and each
  // slot's compare and select are split by a register. A slot therefore sees
  // at most one delta every second cycle, so the two-cycle loop needs no
  // one-cycle 64-bit recurrence.
  logic       slot;
  logic       group_start;
  logic       min_capture;
  logic       max_capture;
  logic [1:0] max_capture_group;

  assign group_start = in_valid & (in_index[4:0] == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot        <= 1'b0;
      min_capture <= 1'b0;
      max_capture <= 1'b0;
    end else begin
      if (in_valid) slot <= ~slot;
      min_capture <= in_close;
      max_capture <= in_close | group_start;
    end
  end

  always_ff @(posedge clk) begin
    if (in_close) begin
      max_capture_group <= in_last_index[6:5];
    end else begin
      max_capture_group <= in_index[6:5] - 2'd1;
    end
  end

  // ------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------
  logic [1:0][63:0] min_value;
  logic [1:0][63:0] max_value;
  logic [1:0]       min_have;
  logic [1:0]       max_have;

  logic [1:0]       min_select;
  logic [1:0]       max_select;
  logic [1:0]       step_min_take;
  logic [1:0]       step_max_take;
  logic [1:0]       step_valid;
  logic [63:0]      step_delta;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      min_select[s] = min_capture | !min_have[s] | less_than(in_delta, min_value[s]);
      max_select[s] = max_capture | group_start | !max_have[s] | less_than(max_value[s], in_delta);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid    <= 2'b00;
      step_min_take <= 2'b00;
      step_max_take <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        step_valid[s]    <= in_valid & (slot == 1'(s));
        step_min_take[s] <= in_valid & (slot == 1'(s)) & min_select[s];
        step_max_take[s] <= in_valid & (slot == 1'(s)) & max_select[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    step_delta <= in_delta;
  end

  // ------------------------------------------------------------
  // Select stage
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_have <= 2'b00;
      max_have <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        min_have[s] <= step_valid[s] | (min_have[s] & !min_capture);
        max_have[s] <= step_valid[s] | (max_have[s] & !max_capture);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (step_min_take[s]) min_value[s] <= step_delta;
      if (step_max_take[s]) max_value[s] <= step_delta;
    end
  end

  // ------------------------------------------------------------
  // Slot pairs
  // ------------------------------------------------------------
  logic             min_pair_valid;
  logic             max_pair_valid;
  logic             min_pair_some;
  logic [1:0][63:0] min_pair;
  logic [1:0][63:0] max_pair;
  logic [1:0]       max_pair_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_pair_valid <= 1'b0;
      max_pair_valid <= 1'b0;
    end else begin
      min_pair_valid <= min_capture;
      max_pair_valid <= max_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (min_capture) begin
      min_pair_some <= |min_have;
      for (int s = 0; s < 2; s++) begin
        min_pair[s] <= min_have[s] ? min_value[s] : '1;
      end
    end
    if (max_capture) begin
      max_pair_group <= max_capture_group;
      for (int s = 0; s < 2; s++) begin
        max_pair[s] <= max_have[s] ? max_value[s] : '0;
      end
    end
  end

  // ------------------------------------------------------------
  // Block minimum and group maxima
  // ------------------------------------------------------------
  logic             min_ready;
  logic [63:0]      block_min;
  logic [3:0][63:0] group_max;
  logic [6:0]       close_last_index;
  logic [6:0]       ready_last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_ready <= 1'b0;
    end else begin
      min_ready <= min_pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_close) close_last_index <= in_last_index;
    if (min_pair_valid) begin
      ready_last_index <= close_last_index;
      if (!min_pair_some) begin
        block_min <= 64'd0;
      end else if (min_pair[0] < min_pair[1]) begin
        block_min <= min_pair[0];
      end else begin
        block_min <= min_pair[1];
      end
    end
    if (max_pair_valid) begin
      group_max[max_pair_group] <= (max_pair[0] > max_pair[1]) ? max_pair[0] : max_pair[1];
    end
  end

  // ------------------------------------------------------------
  // Field ranges
  // ------------------------------------------------------------
  logic             range_valid;
  logic [3:0][63:0] group_range;
  logic [3:0]       group_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= min_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (min_ready) begin
      for (int g = 0; g < 4; g++) begin
        group_range[g] <= group_max[g] - block_min;
      end
      group_used[0] <= (ready_last_index != 7'd0);
      for (int g = 1; g < 4; g++) begin
        group_used[g] <= (ready_last_index >= 7'(32 * g));
      end
    end
  end

  // ------------------------------------------------------------
  // Widths
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_valid <= 1'b0;
    end else begin
      stats_valid <= range_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (range_valid) begin
      for (int g = 0; g < 4; g++) begin
        stats_width[g] <= group_used[g] ? {1'b0, bit_length(group_range[g])} : 8'd0;
      end
    end
  end

  assign stats_min = block_min;

endmodule
