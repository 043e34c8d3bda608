// ============================================================
// lane_decoder.sv
// Lane decoder: unpack and prefix-sum deltas
// ============================================================

module lane_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_start,
  input  logic        run_empty,
  input  logic [15:0] slot_arrived,
  output logic        slot_release,
  output logic        run_done,

  output logic        buf_ren,
  output logic [6:0]  buf_raddr,
  input  logic [63:0] buf_rdata,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_end,
  output logic [63:0] out_key
);

  localparam int QUEUE_DEPTH = 6;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int SUM_BITS    = COUNT_BITS + 1;

  // Word addresses count from the start of the run modulo 4096. Bits 6:0
  // address the lane buffer and bits 11:3 number the slot laps.
  function automatic logic readable(input logic [11:0] address,
                                    input logic [15:0] arrived,
                                    input logic [15:0] stale,
                                    input logic [8:0]  oldest);
    logic [8:0] ahead;
    ahead = address[11:3] - oldest;
    return arrived[address[6:3]] & !stale[address[6:3]] & (ahead < 9'd16);
  endfunction

  function automatic logic [6:0] clamp_width(input logic [7:0] value);
    return (value > 8'd64) ? 7'd64 : value[6:0];
  endfunction

  // ------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------
  logic                  advance;
  logic [3:0]            advance_copy;

  logic [3:0]            empty_runs;
  logic                  run_pending;
  logic                  run_active;
  logic                  run_begin;

  logic                  front_active;
  logic [15:0]           stale;
  logic [8:0]            release_slot;
  logic                  release_now;
  logic                  done_now;

  logic [11:0]           field_addr;
  logic [6:0]            field_left;
  logic                  field_last;
  logic                  field_ok;
  logic                  field_pick;
  logic                  field_take;
  logic                  credit_ok;

  logic                  ready_valid;
  logic [6:0]            ready_words;
  logic                  ready_last;

  logic [11:0]           head_addr;
  logic                  head_more;
  logic                  head_busy;
  logic [11:0]           head_read_addr;
  logic [1:0]            head_word;
  logic                  head_start;
  logic                  head_ok;
  logic                  head_pick;

  logic [2:0]            read_field;
  logic [2:0]            read_head;
  logic [2:0][1:0]       read_word;

  logic                  size_start;
  logic                  size_done;
  logic [6:0]            size_words;

  logic                  next_valid;
  logic [63:0]           next_first;
  logic [63:0]           next_min;
  logic [3:0][6:0]       next_width;
  logic [6:0]            next_count;
  logic                  next_last;

  logic [63:0]           cur_min;
  logic [3:0][6:0]       cur_width;
  logic [6:0]            cur_count;
  logic                  cur_last;

  logic [6:0]            key_index;
  logic [5:0]            bit_offset;
  logic [6:0]            field_width;
  logic                  end_due;

  logic [COUNT_BITS-1:0] queue_count;
  logic [63:0]           queue_field;
  logic                  pop;
  logic                  partial;

  logic                  first_key;
  logic                  block_end;
  logic                  block_last;
  logic [6:0]            bit_sum;
  logic                  words_ok;
  logic                  issue_key;
  logic                  issue_end;
  logic                  promote;
  logic [6:0]            index_next;
  logic [6:0]            width_next;
  logic                  zero_item;

  logic                  x_valid;
  logic                  x_restart;
  logic                  x_end;
  logic [63:0]           x_field;

  logic                  a_valid;
  logic                  a_restart;
  logic                  a_end;
  logic [63:0]           a_delta;

  logic                  k_valid;
  logic                  k_end;
  logic [63:0]           key;

  // ------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------
  // Runs are taken strictly one after another. Empty runs that were
  // started after the current run give their end items before the next
  // non-empty run begins, which keeps the fetcher's start order.
  assign run_begin = !run_active & (empty_runs == 4'd0) & run_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_runs  <= '0;
      run_pending <= 1'b0;
      run_active  <= 1'b0;
    end else begin
      empty_runs <= empty_runs
                  + 4'(run_start & run_empty)
                  - 4'(issue_end & !run_active);
      if (run_start && !run_empty) begin
        run_pending <= 1'b1;
      end else if (run_begin) begin
        run_pending <= 1'b0;
      end
      if (run_begin) begin
        run_active <= 1'b1;
      end else if (issue_end && end_due) begin
        run_active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Slot tracking
  // ------------------------------------------------------------
  // A released slot and every slot seen arrived at a run start stay
  // unreadable until their arrival bit has been low once, so a late
  // clear in the fetcher never exposes old data.
  assign done_now    = front_active & field_last & (field_left == 7'd0);
  assign release_now = front_active & !done_now & (field_addr[11:3] != release_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale        <= '0;
      release_slot <= '0;
      front_active <= 1'b0;
      slot_release <= 1'b0;
      run_done     <= 1'b0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (release_now && release_slot[3:0] == 4'(s)) begin
          stale[s] <= 1'b1;
        end else if (run_start) begin
          stale[s] <= slot_arrived[s];
        end else begin
          stale[s] <= stale[s] & slot_arrived[s];
        end
      end
      if (run_begin) begin
        release_slot <= '0;
      end else if (release_now) begin
        release_slot <= release_slot + 9'd1;
      end
      if (run_begin) begin
        front_active <= 1'b1;
      end else if (done_now) begin
        front_active <= 1'b0;
      end
      slot_release <= release_now;
      run_done     <= done_now;
    end
  end

  // ------------------------------------------------------------
  // Read selection
  // ------------------------------------------------------------
  // Queue room after words in flight
  assign credit_ok = ({1'b0, queue_count}
                    + SUM_BITS'(read_field[0])
                    + SUM_BITS'(read_field[1])
                    + SUM_BITS'(read_field[2])) < SUM_BITS'(QUEUE_DEPTH);

  // Header words go ahead of field words, because the header's slot arrives
  // only shortly before the field reader reaches it and the block size must
  // be known by then. Fields lose three read slots a block.
  assign field_ok   = readable(field_addr, slot_arrived, stale, release_slot);
  assign head_ok    = readable(head_read_addr, slot_arrived, stale, release_slot);

  assign head_pick  = head_busy & (head_word != 2'd3) & head_ok;
  assign field_pick = front_active & (field_left != 7'd0) & credit_ok & field_ok & !head_pick;
  assign field_take = front_active & (field_left == 7'd0) & !field_last & ready_valid;
  assign head_start = front_active & head_more & !head_busy & !next_valid;

  // Read port and tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_ren    <= 1'b0;
      read_field <= '0;
      read_head  <= '0;
    end else begin
      buf_ren    <= field_pick | head_pick;
      read_field <= {read_field[1:0], field_pick};
      read_head  <= {read_head[1:0], head_pick};
    end
  end

  always_ff @(posedge clk) begin
    buf_raddr <= head_pick ? head_read_addr[6:0] : field_addr[6:0];
    read_word <= {read_word[1:0], head_word};
  end

  // ------------------------------------------------------------
  // Field reader
  // ------------------------------------------------------------
  // The field address rests on the next block's start while that block's
  // size is unknown, and skips its three header words when taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_left  <= '0;
      field_last  <= 1'b0;
      ready_valid <= 1'b0;
    end else if (run_begin) begin
      field_left  <= '0;
      field_last  <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      if (field_take) begin
        field_left <= ready_words;
        field_last <= ready_last;
      end else if (field_pick) begin
        field_left <= field_left - 7'd1;
      end
      if (size_done) begin
        ready_valid <= 1'b1;
      end else if (field_take) begin
        ready_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_begin) begin
      field_addr <= '0;
    end else if (field_take) begin
      field_addr <= field_addr + 12'd3;
    end else if (field_pick) begin
      field_addr <= field_addr + 12'd1;
    end
    if (size_done) begin
      ready_words <= size_words;
      ready_last  <= next_last;
    end
  end

  // ------------------------------------------------------------
  // Header read-ahead
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_more  <= 1'b0;
      head_busy  <= 1'b0;
      head_word  <= '0;
      size_start <= 1'b0;
      next_valid <= 1'b0;
    end else if (run_begin) begin
      head_more  <= 1'b1;
      head_busy  <= 1'b0;
      head_word  <= '0;
      size_start <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (head_start) begin
        head_busy <= 1'b1;
        head_word <= '0;
      end else if (head_pick) begin
        head_word <= head_word + 2'd1;
      end else if (size_done) begin
        head_busy <= 1'b0;
        head_more <= !next_last;
      end
      size_start <= read_head[2] & (read_word[2] == 2'd2);
      if (size_done) begin
        next_valid <= 1'b1;
      end else if (promote) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_begin) begin
      head_addr <= '0;
    end else if (size_done) begin
      head_addr <= head_addr + 12'd3 + 12'(size_words);
    end
    if (head_start) begin
      head_read_addr <= head_addr;
    end else if (head_pick) begin
      head_read_addr <= head_read_addr + 12'd1;
    end
    // Header words into the next-block registers
    if (read_head[2]) begin
      case (read_word[2])
        2'd0: next_first <= buf_rdata;
        2'd1: next_min   <= buf_rdata;
        default: begin
          for (int j = 0; j < 4; j++) begin
            next_width[j] <= clamp_width(buf_rdata[8*j +: 8]);
          end
          next_count <= buf_rdata[38:32];
          next_last  <= buf_rdata[39];
        end
      endcase
    end
  end

  block_sizer u_sizer (
    .clk   (clk),
    .rst_n (rst_n),
    .start (size_start),
    .width (next_width),
    .count (next_count),
    .done  (size_done),
    .words (size_words)
  );

  // ------------------------------------------------------------
  // Field queue
  // ------------------------------------------------------------
  bit_unpacker #(
    .DEPTH (QUEUE_DEPTH)
  ) u_unpacker (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_field[2]),
    .push_word (buf_rdata),
    .pop       (pop),
    .count     (queue_count),
    .offset    (bit_offset),
    .width     (field_width),
    .field     (queue_field)
  );

  // ------------------------------------------------------------
  // Key sequencer
  // ------------------------------------------------------------
  // Key 0 of a block is taken from the next-block registers, and the
  // block moves into the current registers as it issues. A word that the
  // block's last field leaves partly used is popped in the following
  // cycle, which never pops a field, so the queue shifts by one word at most.
  assign first_key  = key_index == 7'd0;
  assign block_end  = first_key ? (next_count == 7'd0) : (key_index == cur_count);
  assign block_last = first_key ? next_last : cur_last;
  assign bit_sum    = {1'b0, bit_offset} + field_width;
  assign zero_item  = end_due | !run_active;

  always_comb begin
    if (first_key) begin
      words_ok = next_valid;
    end else if (bit_sum > 7'd64) begin
      words_ok = queue_count >= COUNT_BITS'(2);
    end else if (bit_sum != 7'd0) begin
      words_ok = queue_count >= COUNT_BITS'(1);
    end else begin
      words_ok = 1'b1;
    end
  end

  assign issue_key = advance_copy[0] & run_active & !end_due & words_ok;
  assign issue_end = advance_copy[0] & (end_due | (!run_active & (empty_runs != 4'd0)));
  assign promote   = issue_key & first_key;

  // Word crossings and leftover words
  assign pop = partial | (issue_key & !first_key & bit_sum[6]);

  assign index_next = key_index + 7'd1;
  assign width_next = first_key ? next_width[0] : cur_width[index_next[6:5]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_index  <= '0;
      bit_offset <= '0;
      partial    <= 1'b0;
      end_due    <= 1'b0;
    end else if (run_begin) begin
      key_index  <= '0;
      bit_offset <= '0;
      partial    <= 1'b0;
      end_due    <= 1'b0;
    end else begin
      partial <= issue_key & !first_key & block_end & (bit_sum[5:0] != 6'd0);
      if (issue_key) begin
        key_index <= block_end ? 7'd0 : index_next;
        if (block_end) begin
          bit_offset <= '0;
        end else if (!first_key) begin
          bit_offset <= bit_sum[5:0];
        end
      end
      if (issue_key && block_end && block_last) begin
        end_due <= 1'b1;
      end else if (issue_end) begin
        end_due <= 1'b0;
      end
    end
  end

  // Current block and next width
  always_ff @(posedge clk) begin
    if (promote) begin
      cur_min   <= next_min;
      cur_width <= next_width;
      cur_count <= next_count;
      cur_last  <= next_last;
    end
    if (issue_key) begin
      field_width <= width_next;
    end
  end

  // ------------------------------------------------------------
  // Pipeline control
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      a_valid <= 1'b0;
      k_valid <= 1'b0;
    end else if (advance_copy[0]) begin
      x_valid <= issue_key | issue_end;
      a_valid <= x_valid;
      k_valid <= a_valid;
    end
  end

  // ------------------------------------------------------------
  // Field, group delta and running sum
  // ------------------------------------------------------------
  // The group delta is a carry select over 16-bit segments, and the flag
  // that adds the minimum has a copy for each segment.
  logic [3:0]       x_add_min;
  logic [3:0][15:0] min_term;
  logic [3:0][16:0] segment_plain;
  logic [3:0][16:0] segment_carry_in;
  logic [3:0]       segment_carry;
  logic [63:0]      delta_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      min_term[g]         = x_add_min[g] ? cur_min[16*g +: 16] : 16'd0;
      segment_plain[g]    = {1'b0, x_field[16*g +: 16]} + {1'b0, min_term[g]};
      segment_carry_in[g] = {1'b0, x_field[16*g +: 16]} + {1'b0, min_term[g]} + 17'd1;
    end
  end

  assign segment_carry[0] = 1'b0;
  assign segment_carry[1] = segment_plain[0][16];
  assign segment_carry[2] = segment_carry[1] ? segment_carry_in[1][16] : segment_plain[1][16];
  assign segment_carry[3] = segment_carry[2] ? segment_carry_in[2][16] : segment_plain[2][16];

  always_comb begin
    for (int g = 0; g < 4; g++)
      delta_next[16*g +: 16] = segment_carry[g] ? segment_carry_in[g][15:0] : segment_plain[g][15:0];
  end

  // The group delta adds the current block's minimum one stage after the
  // field. The current registers change only when a key 0 issues, which
  // is never earlier than the cycle in which this stage moves on, so the
  // minimum still belongs to the field's block. Restarts and end items
  // add no minimum.
  always_ff @(posedge clk) begin
    if (advance_copy[1]) begin
      x_restart <= first_key | zero_item;
      x_add_min <= {4{!(first_key | zero_item)}};
      x_end     <= zero_item;
      if (zero_item) begin
        x_field <= '0;
      end else if (first_key) begin
        x_field <= next_first;
      end else begin
        x_field <= queue_field;
      end
    end

    // Group delta
    if (advance_copy[2]) begin
      a_restart <= x_restart;
      a_end     <= x_end;
      a_delta   <= delta_next;
    end

    // Running sum
    if (advance_copy[3]) begin
      k_end     <= a_end;
      if (a_valid) begin
        key <= a_restart ? a_delta : key + a_delta;
      end
    end
  end

  // ------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------
  // The stage's ready is copied four times to split the pipeline enables
  stream_stage #(
    .WIDTH        (65),
    .READY_COPIES (4)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (k_valid),
    .in_ready   (advance),
    .in_data    ({k_end, key}),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   ({out_end, out_key}),
    .ready_copy (advance_copy)
  );

endmodule
