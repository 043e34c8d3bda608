// ============================================================
// block_packer.sv
// Block store reader and bit packer
// ============================================================

module block_packer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            task_valid,
  input  logic            task_empty,
  input  logic            task_stats_ready,
  input  logic            task_read_taken,
  input  logic            task_store,
  input  logic [6:0]      task_last_index,
  input  logic [63:0]     task_first_key,
  input  logic            task_last,
  input  logic            task_job_first,
  input  logic [33:0]     task_start,
  input  logic [6:0]      task_tag,
  input  logic [39:0]     task_keys,
  input  logic [63:0]     stats_min,
  input  logic [3:0][7:0] stats_width,
  output logic            task_read_take,
  output logic            task_take,
  output logic [1:0]      store_free,

  output logic [1:0]      store_ren,
  output logic [6:0]      store_raddr,
  input  logic [1:0][63:0] store_rdata,

  output logic            wb_wen,
  output logic [5:0]      wb_waddr,
  output logic [63:0]     wb_wdata,
  input  logic            unit_free,

  input  logic            rec_space,
  output logic            rec_alloc,
  output logic            rec_alloc_empty,
  output logic [33:0]     rec_start,
  output logic [6:0]      rec_tag,
  output logic            rec_complete,
  output logic [5:0]      rec_end_unit,
  output logic [39:0]     rec_keys
);

  localparam int DEPTH = 8;

  // ============================================================
  // Reader
  // ============================================================
  logic       read_active;
  logic       read_store;
  logic [6:0] read_index;
  logic [6:0] read_last;
  logic [1:0] return_valid;
  logic [1:0] return_store;
  logic [3:0] fifo_count;

  logic       read_start;
  logic       read_any;
  logic       read_credit;
  logic       read_issue;
  logic       read_final;
  logic       issue_store;
  logic [6:0] issue_index;
  logic [6:0] issue_last;

  assign read_start  = task_valid & !task_empty & !task_read_taken & !read_active;
  assign issue_store = read_start ? task_store : read_store;
  assign issue_index = read_start ? 7'd1 : read_index;
  assign issue_last  = read_start ? task_last_index : read_last;
  assign read_any    = read_start ? (task_last_index != 7'd0) : read_active;
  assign read_credit = (fifo_count + 4'(return_valid[0]) + 4'(return_valid[1])) < 4'(DEPTH);
  assign read_issue  = read_any & read_credit;
  assign read_final  = read_issue & (issue_index == issue_last);

  assign task_read_take = read_start;
  assign store_ren[0]   = read_issue & (issue_store == 1'b0);
  assign store_ren[1]   = read_issue & (issue_store == 1'b1);
  assign store_raddr    = issue_index;

  always_comb begin
    store_free = 2'b00;
    if (read_final) begin
      store_free[issue_store] = 1'b1;
    end
    if (read_start && task_last_index == 7'd0) begin
      store_free[task_store] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      return_valid <= 2'b00;
    end else begin
      if (read_final) begin
        read_active <= 1'b0;
      end else if (read_start) begin
        read_active <= (task_last_index != 7'd0);
      end
      return_valid <= {return_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_store <= task_store;
      read_last  <= task_last_index;
    end
    if (read_issue) begin
      read_index <= issue_index + 7'd1;
    end else if (read_start) begin
      read_index <= 7'd1;
    end
    return_store <= {return_store[0], issue_store};
  end

  // ------------------------------------------------------------
  // Delta queue
  // ------------------------------------------------------------
  // A shift queue keeps the head in a fixed register, so the subtract of the
  // minimum starts straight from a flop.
  logic [DEPTH-1:0][63:0] fifo_data;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic [63:0]            push_data;

  assign fifo_push = return_valid[1];
  assign push_data = store_rdata[return_store[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 4'd0;
    end else begin
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (fifo_pop) begin
        if (fifo_push && 4'(k) == fifo_count - 4'd1) begin
          fifo_data[k] <= push_data;
        end else if (k < DEPTH - 1) begin
          fifo_data[k] <= fifo_data[k + 1];
        end
      end else if (fifo_push && 4'(k) == fifo_count) begin
        fifo_data[k] <= push_data;
      end
    end
  end

  // ============================================================
  // Scheduler
  // ============================================================
  logic            block_valid;
  logic            field_pending;
  logic            end_pending;
  logic [6:0]      field_index;
  logic [5:0]      bit_offset;
  logic [6:0]      field_width;
  logic [6:0]      block_last_index;
  logic [3:0][7:0] block_width;
  logic [63:0]     block_min;
  logic [63:0]     block_first_key;
  logic            block_last;
  logic [39:0]     block_keys;

  logic [2:0]      header_pending;
  logic [5:0]      header_base;
  logic [2:0]      pad_count;
  logic [5:0]      pad_base;
  logic            flush_pending;
  logic [5:0]      flush_addr;
  logic [8:0]      next_addr;
  logic [6:0]      occupancy;
  logic            room;

  // ------------------------------------------------------------
  // Field decode
  // ------------------------------------------------------------
  logic [6:0] width_sum;
  logic       field_word;
  logic [5:0] field_rest;
  logic       field_is_last;
  logic       field_flush;
  logic       field_job_end;
  logic       field_blocked;
  logic       field_go;
  logic [1:0] field_reserve;
  logic       end_go;
  logic       block_finish;
  logic       job_end_now;
  logic [2:0] pad_position;
  logic [2:0] pad_new;
  logic [3:0] op_reserve;

  assign width_sum     = 7'(bit_offset) + field_width;
  assign field_word    = width_sum[6];
  assign field_rest    = width_sum[5:0];
  assign field_is_last = (field_index == block_last_index);
  assign field_flush   = field_is_last & (field_rest != 6'd0);
  assign field_job_end = field_is_last & block_last;

  // A pending flush owns this cycle's write slot, and a new pad run waits
  // until the previous one is written.
  assign field_blocked = (flush_pending & (field_word | field_flush))
                       | (field_job_end & (pad_count != 3'd0));
  assign field_go      = block_valid & field_pending & (fifo_count != 4'd0) & room & !field_blocked;
  assign field_reserve = field_go ? (2'(field_word) + 2'(field_flush)) : 2'd0;

  assign end_go       = block_valid & end_pending & !field_pending & (pad_count == 3'd0) & room;
  assign block_finish = (field_go & field_is_last) | end_go;
  assign job_end_now  = (field_go & field_job_end) | end_go;
  assign pad_position = next_addr[2:0] + 3'(field_reserve);
  assign pad_new      = job_end_now ? (3'd0 - pad_position) : 3'd0;
  assign op_reserve   = 4'(field_reserve) + 4'(pad_new);

  assign fifo_pop = field_go;

  // ------------------------------------------------------------
  // Task take
  // ------------------------------------------------------------
  logic schedule_free;
  logic take_block;
  logic take_empty;

  assign schedule_free = !block_valid | block_finish;
  assign take_block    = task_valid & !task_empty & task_stats_ready & task_read_taken
                       & schedule_free & (header_pending == 3'b000) & room
                       & (!task_job_first | rec_space);
  assign take_empty    = task_valid & task_empty & schedule_free & rec_space;
  assign task_take     = take_block | take_empty;

  // ------------------------------------------------------------
  // Write slot
  // ------------------------------------------------------------
  logic        field_makes_word;
  logic        slot_free;
  logic        pad_write;
  logic        header_write;
  logic [1:0]  header_pick;
  logic [63:0] header_word;
  logic        op_wen;
  logic [5:0]  op_addr;

  assign field_makes_word = field_go & (field_word | field_flush);
  assign slot_free        = !flush_pending & !field_makes_word;
  assign pad_write        = slot_free & (pad_count != 3'd0);
  assign header_write     = slot_free & (pad_count == 3'd0) & (header_pending != 3'b000);

  always_comb begin
    if (header_pending[0]) begin
      header_pick = 2'd0;
    end else if (header_pending[1]) begin
      header_pick = 2'd1;
    end else begin
      header_pick = 2'd2;
    end
    case (header_pick)
      2'd0:    header_word = block_first_key;
      2'd1:    header_word = block_min;
      default: header_word = {24'd0, block_last, block_last_index,
                              block_width[3], block_width[2], block_width[1], block_width[0]};
    endcase
  end

  assign op_wen = flush_pending | field_makes_word | pad_write | header_write;

  always_comb begin
    if (flush_pending) begin
      op_addr = flush_addr;
    end else if (field_makes_word) begin
      op_addr = next_addr[5:0];
    end else if (pad_write) begin
      op_addr = pad_base;
    end else begin
      op_addr = header_base + 6'(header_pick);
    end
  end

  // ------------------------------------------------------------
  // Scheduler state
  // ------------------------------------------------------------
  logic [6:0] occupancy_next;

  assign occupancy_next = occupancy + 7'(op_reserve) + (take_block ? 7'd3 : 7'd0)
                        - (unit_free ? 7'd8 : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid    <= 1'b0;
      field_pending  <= 1'b0;
      end_pending    <= 1'b0;
      header_pending <= 3'b000;
      pad_count      <= 3'd0;
      flush_pending  <= 1'b0;
      next_addr      <= 9'd0;
      occupancy      <= 7'd0;
      room           <= 1'b1;
    end else begin
      next_addr <= next_addr + 9'(op_reserve) + (take_block ? 9'd3 : 9'd0);
      occupancy <= occupancy_next;
      room      <= (occupancy_next <= 7'd52);

      flush_pending <= field_go & field_word & field_flush;

      if (take_block) begin
        block_valid    <= 1'b1;
        field_pending  <= (task_last_index != 7'd0);
        end_pending    <= (task_last_index == 7'd0);
        header_pending <= 3'b111;
      end else begin
        if (block_finish) begin
          block_valid <= 1'b0;
        end
        if (field_go && field_is_last) begin
          field_pending <= 1'b0;
        end
        if (end_go) begin
          end_pending <= 1'b0;
        end
        if (header_write) begin
          header_pending[header_pick] <= 1'b0;
        end
      end

      if (job_end_now) begin
        pad_count <= pad_new;
      end else if (pad_write) begin
        pad_count <= pad_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_block) begin
      header_base      <= next_addr[5:0] + 6'(op_reserve);
      field_index      <= 7'd1;
      bit_offset       <= 6'd0;
      field_width      <= stats_width[0][6:0];
      block_last_index <= task_last_index;
      block_width      <= stats_width;
      block_min        <= stats_min;
      block_first_key  <= task_first_key;
      block_last       <= task_last;
      block_keys       <= task_keys;
    end else if (field_go) begin
      field_index <= field_index + 7'd1;
      bit_offset  <= field_rest;
      field_width <= block_width[2'((field_index + 7'd1) >> 5)][6:0];
    end

    if (job_end_now) begin
      pad_base <= next_addr[5:0] + 6'(field_reserve);
    end else if (pad_write) begin
      pad_base <= pad_base + 6'd1;
    end

    if (field_go && field_word && field_flush) begin
      flush_addr <= next_addr[5:0] + 6'd1;
    end
  end

  // ------------------------------------------------------------
  // Job records
  // ------------------------------------------------------------
  logic [8:0] end_addr;

  assign end_addr = next_addr + 9'(op_reserve) - 9'd1;

  assign rec_alloc       = (take_block & task_job_first) | take_empty;
  assign rec_alloc_empty = take_empty;
  assign rec_start       = task_start;
  assign rec_tag         = task_tag;
  assign rec_complete    = job_end_now;
  assign rec_end_unit    = end_addr[8:3];
  assign rec_keys        = block_keys;

  // ============================================================
  // Field pipeline
  // ============================================================
  // Subtract
  logic        a_wen;
  logic [5:0]  a_addr;
  logic        a_flush;
  logic        a_field_valid;
  logic [63:0] a_field;
  logic [5:0]  a_offset;
  logic        a_word;
  logic        a_extra;
  logic [63:0] a_extra_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_wen         <= 1'b0;
      a_flush       <= 1'b0;
      a_field_valid <= 1'b0;
      a_extra       <= 1'b0;
    end else begin
      a_wen         <= op_wen;
      a_flush       <= flush_pending;
      a_field_valid <= field_go;
      a_extra       <= pad_write | header_write;
    end
  end

  always_ff @(posedge clk) begin
    a_addr       <= op_addr;
    a_field      <= fifo_data[0] - block_min;
    a_offset     <= bit_offset;
    a_word       <= field_word;
    a_extra_data <= pad_write ? 64'd0 : header_word;
  end

  // Shift
  logic         b_wen;
  logic [5:0]   b_addr;
  logic         b_flush;
  logic         b_field_valid;
  logic [127:0] b_shifted;
  logic [5:0]   b_offset;
  logic         b_word;
  logic         b_extra;
  logic [63:0]  b_extra_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_wen         <= 1'b0;
      b_flush       <= 1'b0;
      b_field_valid <= 1'b0;
      b_extra       <= 1'b0;
    end else begin
      b_wen         <= a_wen;
      b_flush       <= a_flush;
      b_field_valid <= a_field_valid;
      b_extra       <= a_extra;
    end
  end

  always_ff @(posedge clk) begin
    b_addr       <= a_addr;
    b_shifted    <= {64'd0, a_field} << a_offset;
    b_offset     <= a_offset;
    b_word       <= a_word;
    b_extra_data <= a_extra_data;
  end

  // Merge
  // The bits above the offset are not kept clear, so a field at offset 0
  // starts a new word without reading the accumulator.
  logic [63:0] accumulator;
  logic [63:0] merged;
  logic [63:0] out_word;

  assign merged = ((b_offset == 6'd0) ? 64'd0 : accumulator) | b_shifted[63:0];

  always_comb begin
    if (b_flush) begin
      out_word = accumulator;
    end else if (b_extra) begin
      out_word = b_extra_data;
    end else begin
      out_word = merged;
    end
  end

  always_ff @(posedge clk) begin
    if (b_flush) begin
      if (b_field_valid) accumulator <= b_shifted[63:0];
    end else if (b_field_valid) begin
      accumulator <= b_word ? b_shifted[127:64] : merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_wen <= 1'b0;
    end else begin
      wb_wen <= b_wen;
    end
  end

  always_ff @(posedge clk) begin
    wb_waddr <= b_addr;
    wb_wdata <= out_word;
  end

endmodule
