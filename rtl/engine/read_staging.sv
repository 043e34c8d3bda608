// ============================================================
// read_staging.sv
// Read beat staging and lane buffer write drain
// ============================================================

module read_staging #(
  parameter int FAN_IN = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rsp_valid,
  input  logic [255:0]           rsp_data,
  input  logic [7:0]             rsp_tag,
  input  logic                   rsp_beat,

  input  logic [FAN_IN-1:0]      lane_active,

  output logic [FAN_IN-1:0]      buf_wen,
  output logic [FAN_IN-1:0][6:0] buf_waddr,
  output logic [FAN_IN-1:0][63:0] buf_wdata,
  output logic [FAN_IN-1:0]      retire
);

  // Four banks of eight beats give the full 32 beats and four drain paths
  localparam int BANKS      = 4;
  localparam int BANK_DEPTH = 8;

  // ----------------------------------------------------------
  // Bank storage
  // ----------------------------------------------------------
  logic [BANKS-1:0][BANK_DEPTH-1:0][3:0][63:0] beat_data;
  logic [BANKS-1:0][BANK_DEPTH-1:0][3:0]       beat_lane;
  logic [BANKS-1:0][BANK_DEPTH-1:0][3:0]       beat_slot;
  logic [BANKS-1:0][BANK_DEPTH-1:0]            beat_half;

  logic [BANKS-1:0][2:0] write_ptr;
  logic [BANKS-1:0][2:0] read_ptr;
  logic [BANKS-1:0][3:0] count;
  logic [BANKS-1:0][1:0] word;

  // ----------------------------------------------------------
  // Fill: first bank with room, rotating
  // ----------------------------------------------------------
  // A bank with room always exists, because the request limit keeps the
  // staged beats plus the arriving one at 32 or fewer.
  logic [1:0]       fill_start;
  logic [1:0]       fill_bank;
  logic             fill_found;
  logic [BANKS-1:0] push;

  always_comb begin
    fill_bank  = fill_start;
    fill_found = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      if (!fill_found && count[2'(fill_start + 2'(i))] != 4'(BANK_DEPTH)) begin
        fill_bank  = 2'(fill_start + 2'(i));
        fill_found = 1'b1;
      end
    end
    push = '0;
    if (rsp_valid && fill_found)
      push[fill_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < BANK_DEPTH; e++) begin
        if (push[b] && write_ptr[b] == 3'(e)) begin
          beat_data[b][e] <= rsp_data;
          beat_lane[b][e] <= rsp_tag[7:4];
          beat_slot[b][e] <= rsp_tag[3:0];
          beat_half[b][e] <= rsp_beat;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Bank heads
  // ----------------------------------------------------------
  // The head's lane is also held one-hot in flops (head_lane), all zero for
  // an empty bank or a tag that names no lane, to keep the 8:1 entry
  // multiplexer out of the drain arbitration.
  logic [BANKS-1:0]             head_valid;
  logic [BANKS-1:0][FAN_IN-1:0] head_lane;
  logic [BANKS-1:0][FAN_IN-1:0] head_next;
  logic [BANKS-1:0][FAN_IN-1:0] tag_lane;
  logic [BANKS-1:0][3:0]        head_slot;
  logic [BANKS-1:0]             head_half;
  logic [BANKS-1:0][63:0]       head_word;
  logic [BANKS-1:0]             head_known;
  logic [BANKS-1:0]             head_keep;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_valid[b] = (count[b] != 4'd0);
      head_slot[b]  = beat_slot[b][read_ptr[b]];
      head_half[b]  = beat_half[b][read_ptr[b]];
      head_word[b]  = beat_data[b][read_ptr[b]][word[b]];
      head_known[b] = (head_lane[b] != '0);
      head_keep[b]  = ((head_lane[b] & lane_active) != '0);
      for (int l = 0; l < FAN_IN; l++) begin
        head_next[b][l] = (beat_lane[b][3'(read_ptr[b] + 3'd1)] == 4'(l));
        tag_lane[b][l]  = (rsp_tag[7:4] == 4'(l));
      end
    end
  end

  // ----------------------------------------------------------
  // Drain: one bank per lane a cycle, lowest bank first
  // ----------------------------------------------------------
  // Fixed priority cannot starve a bank for long. A lane gets new beats
  // only as its decoder releases slots, and that waits for the oldest
  // slot, so the other banks soon run out of beats for that lane.
  logic [BANKS-1:0]      grant;
  logic [FAN_IN-1:0]     lane_taken;
  logic [FAN_IN-1:0][1:0] lane_bank;

  always_comb begin
    grant      = '0;
    lane_taken = '0;
    lane_bank  = '0;
    for (int l = 0; l < FAN_IN; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!lane_taken[l] && head_lane[b][l]) begin
          grant[b]      = 1'b1;
          lane_taken[l] = 1'b1;
          lane_bank[l]  = 2'(b);
        end
      end
    end
  end

  // A beat leaves its bank after its fourth word, or at once when its lane
  // is no longer active (over-read) or its tag names no lane.
  logic [BANKS-1:0] pop;
  logic [BANKS-1:0] step;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pop[b]  = (grant[b] && (!head_keep[b] || word[b] == 2'd3)) || (head_valid[b] && !head_known[b]);
      step[b] = grant[b] && head_keep[b] && word[b] != 2'd3;
    end
  end

  // ----------------------------------------------------------
  // Bank pointers
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      word        <= '0;
      head_lane   <= '0;
      fill_start  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (push[b])
          write_ptr[b] <= write_ptr[b] + 3'd1;
        if (pop[b]) begin
          read_ptr[b] <= read_ptr[b] + 3'd1;
          word[b]     <= 2'd0;
        end else if (step[b]) begin
          word[b] <= word[b] + 2'd1;
        end
        count[b] <= count[b] + 4'(push[b]) - 4'(pop[b]);

        // Head lane: the next entry after a pop, or the arriving beat when
        // the bank is or becomes empty
        if (pop[b] && count[b] != 4'd1)
          head_lane[b] <= head_next[b];
        else if (push[b] && (count[b] == 4'd0 || pop[b]))
          head_lane[b] <= tag_lane[b];
        else if (pop[b])
          head_lane[b] <= '0;
      end
      if (rsp_valid)
        fill_start <= fill_bank + 2'd1;
    end
  end

  // ----------------------------------------------------------
  // Lane buffer write registers
  // ----------------------------------------------------------
  logic [FAN_IN-1:0] lane_write;
  logic [FAN_IN-1:0] lane_retire;

  always_comb begin
    for (int l = 0; l < FAN_IN; l++) begin
      lane_write[l]  = lane_taken[l] && lane_active[l];
      lane_retire[l] = lane_taken[l] && (!lane_active[l] || word[lane_bank[l]] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wen <= '0;
      retire  <= '0;
    end else begin
      buf_wen <= lane_write;
      retire  <= lane_retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < FAN_IN; l++) begin
      buf_waddr[l] <= {head_slot[lane_bank[l]], head_half[lane_bank[l]], word[lane_bank[l]]};
      buf_wdata[l] <= head_word[lane_bank[l]];
    end
  end

endmodule
