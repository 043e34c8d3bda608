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

  logic [BANKS-1:0][2:0] read_ptr;
  logic [BANKS-1:0][3:0] count;
  logic [BANKS-1:0][1:0] word;

  // ----------------------------------------------------------
  // Fill: first bank with room, rotating
  // ----------------------------------------------------------
  // The bank for the next beat is chosen a cycle ahead from the counts
  // before that cycle's pops. It still has room, and such a bank always
  // exists: the request limit keeps every beat not yet retired, the popped
  // ones included, plus the arriving one at 32 or fewer.
  logic [1:0]                       fill_start;
  logic [1:0]                       fill_bank;
  logic [1:0]                       fill_start_next;
  logic [BANKS-1:0]                 fill_hot;
  logic [BANKS-1:0]                 fill_hot_next;
  logic [BANKS-1:0][3:0]            count_pushed;
  logic                             fill_found;
  logic [BANKS-1:0]                 push;
  logic [BANKS-1:0][BANK_DEPTH-1:0] write_hot;

  // Entry write enables, one per 32 data bits and one for the tag, each from
  // its own copy of the fill and write selects to keep their fan-out small.
  localparam int PARTS = 9;

  logic [PARTS-1:0][BANKS-1:0]                 fill_part;
  logic [PARTS-1:0][BANKS-1:0][BANK_DEPTH-1:0] write_part;
  logic [PARTS-1:0][BANKS-1:0][BANK_DEPTH-1:0] entry_write;

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      for (int b = 0; b < BANKS; b++)
        for (int e = 0; e < BANK_DEPTH; e++)
          entry_write[p][b][e] = rsp_valid && fill_part[p][b] && write_part[p][b][e];
  end

  // Both choices are formed from the registers, and the arriving valid only
  // selects between them.
  logic [BANKS-1:0] fill_idle;
  logic [BANKS-1:0] fill_busy;
  logic [1:0]       fill_start_busy;
  logic             busy_found;

  always_comb begin
    fill_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (fill_hot[b])
        fill_bank = 2'(b);
      push[b]         = rsp_valid && fill_hot[b];
      count_pushed[b] = count[b] + 4'(fill_hot[b]);
    end
    fill_start_busy = fill_bank + 2'd1;
    fill_start_next = rsp_valid ? fill_start_busy : fill_start;

    fill_idle  = '0;
    fill_found = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      if (!fill_found && count[2'(fill_start + 2'(i))] != 4'(BANK_DEPTH)) begin
        fill_idle[2'(fill_start + 2'(i))] = 1'b1;
        fill_found = 1'b1;
      end
    end

    fill_busy  = '0;
    busy_found = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      if (!busy_found && count_pushed[2'(fill_start_busy + 2'(i))] != 4'(BANK_DEPTH)) begin
        fill_busy[2'(fill_start_busy + 2'(i))] = 1'b1;
        busy_found = 1'b1;
      end
    end

    fill_hot_next = rsp_valid ? fill_busy : fill_idle;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < BANK_DEPTH; e++) begin
        for (int h = 0; h < 8; h++) begin
          if (entry_write[h][b][e])
            beat_data[b][e][h / 2][32*(h % 2) +: 32] <= rsp_data[32*h +: 32];
        end
        if (entry_write[8][b][e]) begin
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
  logic [1:0][BANKS-1:0][4*BANK_DEPTH-1:0] head_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_valid[b] = !bank_empty[b];
      head_slot[b]  = beat_slot[b][read_ptr[b]];
      head_half[b]  = beat_half[b][read_ptr[b]];
      head_word[b]  = '0;
      for (int i = 0; i < 4 * BANK_DEPTH; i++)
        for (int h = 0; h < 2; h++)
          head_word[b][32*h +: 32] = head_word[b][32*h +: 32] |
                                     (head_select[h][b][i] ? beat_data[b][i / 4][i % 4][32*h +: 32] : 32'd0);
      head_known[b] = (head_lane[b] != '0);
      head_keep[b]  = ((head_lane[b] & lane_active) != '0);
      for (int l = 0; l < FAN_IN; l++) begin
        head_next[b][l] = (beat_lane[b][3'(read_ptr[b] + 3'd1)] == 4'(l));
        tag_lane[b][l]  = (rsp_tag[7:4] == 4'(l));
      end
    end
  end

  // ----------------------------------------------------------
  // Drain: one bank per lane a cycle, in fill order
  // ----------------------------------------------------------
  // A lane stays on a bank until its beat leaves, then moves on to the
  // banks after it (lane_after), which the fill rotation reaches next, so
  // its beats leave about in arrival order. A fixed order would hold an old
  // beat behind newer ones, and with it the slot that the decoder reads next.
  logic [BANKS-1:0]             grant;
  logic [FAN_IN-1:0]            lane_taken;
  logic [FAN_IN-1:0][1:0]       lane_bank;
  logic [FAN_IN-1:0][BANKS-1:0] lane_after;
  logic [FAN_IN-1:0][BANKS-1:0] lane_heads;
  logic [FAN_IN-1:0][BANKS-1:0] lane_late;
  logic [FAN_IN-1:0][BANKS-1:0] pick_late;
  logic [FAN_IN-1:0][BANKS-1:0] pick_any;
  logic [FAN_IN-1:0][BANKS-1:0] lane_pick;

  // Both priority encoders run side by side, and the select comes last
  always_comb begin
    grant      = '0;
    lane_taken = '0;
    lane_bank  = '0;
    for (int l = 0; l < FAN_IN; l++) begin
      for (int b = 0; b < BANKS; b++)
        lane_heads[l][b] = head_lane[b][l];
      lane_late[l] = lane_heads[l] & lane_after[l];
      for (int b = 0; b < BANKS; b++) begin
        pick_late[l][b] = lane_late[l][b] && ((lane_late[l] & BANKS'((1 << b) - 1)) == '0);
        pick_any[l][b]  = lane_heads[l][b] && ((lane_heads[l] & BANKS'((1 << b) - 1)) == '0);
      end
      lane_pick[l]  = (lane_late[l] != '0) ? pick_late[l] : pick_any[l];
      lane_taken[l] = (lane_heads[l] != '0);
      for (int b = 0; b < BANKS; b++) begin
        if (lane_pick[l][b])
          lane_bank[l] = 2'(b);
      end
      grant = grant | lane_pick[l];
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

  // Next drain start of each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_after <= '0;
    end else begin
      for (int l = 0; l < FAN_IN; l++) begin
        if (lane_taken[l]) begin
          if ((lane_pick[l] & pop) != '0)
            lane_after[l] <= ~((BANKS'(2) << lane_bank[l]) - BANKS'(1));
          else
            lane_after[l] <= ~((BANKS'(1) << lane_bank[l]) - BANKS'(1));
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Bank pointers
  // ----------------------------------------------------------
  logic [BANKS-1:0][3:0] count_up;
  logic [BANKS-1:0][3:0] count_down;
  logic [BANKS-1:0]      bank_empty;
  logic [BANKS-1:0]      bank_single;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      count_up[b]   = count[b] + 4'd1;
      count_down[b] = count[b] - 4'd1;
    end
  end

  // The head word is picked by one-hot entry and word registers kept beside
  // the pointers, so the wide multiplexer has no decoder ahead. Each half
  // of the word has its own copy of them.
  logic [BANKS-1:0][2:0]            read_ptr_next;
  logic [BANKS-1:0][1:0]            word_next;
  logic [BANKS-1:0][BANK_DEPTH-1:0] entry_hot;
  logic [BANKS-1:0][BANK_DEPTH-1:0] entry_hot_next;
  logic [BANKS-1:0][3:0]            word_hot;
  logic [BANKS-1:0][3:0]            word_hot_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_ptr_next[b]  = read_ptr[b];
      word_next[b]      = word[b];
      entry_hot_next[b] = entry_hot[b];
      word_hot_next[b]  = word_hot[b];
      if (pop[b]) begin
        read_ptr_next[b]  = read_ptr[b] + 3'd1;
        word_next[b]      = 2'd0;
        entry_hot_next[b] = {entry_hot[b][BANK_DEPTH-2:0], entry_hot[b][BANK_DEPTH-1]};
        word_hot_next[b]  = 4'b0001;
      end else if (step[b]) begin
        word_next[b]     = word[b] + 2'd1;
        word_hot_next[b] = {word_hot[b][2:0], 1'b0};
      end
    end
  end

  logic [1:0][BANKS-1:0][BANK_DEPTH-1:0] entry_copy;
  logic [1:0][BANKS-1:0][3:0]            word_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_hot  <= '0;
      word_hot   <= '0;
      entry_copy <= '0;
      word_copy  <= '0;
      for (int b = 0; b < BANKS; b++) begin
        entry_hot[b][0] <= 1'b1;
        word_hot[b][0]  <= 1'b1;
        for (int h = 0; h < 2; h++) begin
          entry_copy[h][b][0] <= 1'b1;
          word_copy[h][b][0]  <= 1'b1;
        end
      end
    end else begin
      entry_hot  <= entry_hot_next;
      word_hot   <= word_hot_next;
      entry_copy <= {2{entry_hot_next}};
      word_copy  <= {2{word_hot_next}};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++)
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 4 * BANK_DEPTH; i++)
          head_select[h][b][i] = entry_copy[h][b][i / 4] && word_copy[h][b][i % 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr    <= '0;
      count       <= '0;
      bank_empty  <= '1;
      bank_single <= '0;
      word        <= '0;
      head_lane   <= '0;
      fill_start  <= '0;
      fill_hot    <= BANKS'(1);
      fill_part   <= {PARTS{BANKS'(1)}};
      write_hot   <= '0;
      write_part  <= '0;
      for (int b = 0; b < BANKS; b++) begin
        write_hot[b][0] <= 1'b1;
        for (int p = 0; p < PARTS; p++)
          write_part[p][b][0] <= 1'b1;
      end
    end else begin
      fill_hot   <= fill_hot_next;
      fill_part  <= {PARTS{fill_hot_next}};
      fill_start <= fill_start_next;
      for (int b = 0; b < BANKS; b++) begin
        if (push[b]) begin
          write_hot[b] <= {write_hot[b][BANK_DEPTH-2:0], write_hot[b][BANK_DEPTH-1]};
          for (int p = 0; p < PARTS; p++)
            write_part[p][b] <= {write_hot[b][BANK_DEPTH-2:0], write_hot[b][BANK_DEPTH-1]};
        end
        read_ptr[b] <= read_ptr_next[b];
        word[b]     <= word_next[b];
        case ({push[b], pop[b]})
          2'b10: begin
            count[b]       <= count_up[b];
            bank_empty[b]  <= 1'b0;
            bank_single[b] <= bank_empty[b];
          end
          2'b01: begin
            count[b]       <= count_down[b];
            bank_empty[b]  <= bank_single[b];
            bank_single[b] <= (count[b] == 4'd2);
          end
          default: ;
        endcase

        // Head lane: the next entry after a pop, or the arriving beat when
        // the bank is or becomes empty
        if (pop[b] && !bank_single[b])
          head_lane[b] <= head_next[b];
        else if (push[b] && (bank_empty[b] || pop[b]))
          head_lane[b] <= tag_lane[b];
        else if (pop[b])
          head_lane[b] <= '0;
      end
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

  // The write is registered in two stages: the granted head word of each
  // bank, then the lane's bank. retire leaves with the first stage, so the
  // request count ends one cycle before the write reaches the buffer. A
  // lane that ended in between gets no write.
  logic [BANKS-1:0][63:0]       bank_word;
  logic [BANKS-1:0][6:0]        bank_addr;
  logic [FAN_IN-1:0][BANKS-1:0] lane_from;
  logic [FAN_IN-1:0]            lane_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write_q <= '0;
      retire       <= '0;
      buf_wen      <= '0;
    end else begin
      lane_write_q <= lane_write;
      retire       <= lane_retire;
      buf_wen      <= lane_write_q & lane_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_word[b] <= head_word[b];
      bank_addr[b] <= {head_slot[b], head_half[b], word[b]};
    end
    for (int l = 0; l < FAN_IN; l++)
      lane_from[l] <= lane_taken[l] ? (BANKS'(1) << lane_bank[l]) : '0;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < FAN_IN; l++) begin
      buf_waddr[l] <= '0;
      buf_wdata[l] <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (lane_from[l][b]) begin
          buf_waddr[l] <= bank_addr[b];
          buf_wdata[l] <= bank_word[b];
        end
      end
    end
  end

endmodule
