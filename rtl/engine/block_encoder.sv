// ============================================================
// block_encoder.sv
// Block encoder: deltas, block stores, packer, write port
// ============================================================

module block_encoder #(
  parameter int FAN_IN = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_end,
  input  logic [63:0]   in_key,
  output logic          ready_end,
  output logic          ready_key,

  input  logic          out_desc_valid,
  output logic          out_desc_ready,
  input  logic [33:0]   out_desc_start,
  input  logic [6:0]    out_desc_tag,

  output logic          wr_req_valid,
  input  logic          wr_req_ready,
  output logic [33:0]   wr_req_addr,
  output logic          wr_req_last,
  output logic [255:0]  wr_req_data,

  input  logic          wr_rsp_valid,
  output logic          wr_rsp_ready,

  output logic          done_valid,
  input  logic          done_ready,
  output logic [6:0]    done_tag,
  output logic [33:0]   done_len,
  output logic [39:0]   done_keys,

  input  logic          bist_en,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [6:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_expect,
  output logic [2:0]    bist_error
);

  // ============================================================
  // Ingest
  // ============================================================
  logic        job_open;
  logic [7:0]  block_count;
  logic        block_store;
  logic        next_store;
  logic [1:0]  store_busy;
  logic        block_job_first;
  logic [63:0] prev_key;
  logic [63:0] first_key;
  logic [33:0] job_start;
  logic [6:0]  job_tag;
  logic [39:0] job_keys;

  logic        task_valid;
  logic        task_empty;
  logic        task_stats_ready;
  logic        task_read_taken;
  logic        task_store;
  logic [6:0]  task_last_index;
  logic [63:0] task_first_key;
  logic        task_last;
  logic        task_job_first;
  logic [33:0] task_start;
  logic [6:0]  task_tag;
  logic [39:0] task_keys;

  logic        task_read_take;
  logic        task_take;
  logic [1:0]  store_free;
  logic        stats_valid;

  // ------------------------------------------------------------
  // Accept
  // ------------------------------------------------------------
  logic        block_none;
  logic        block_full;
  logic        key_ok;
  logic        end_ok;
  logic        accept;
  logic        accept_key;
  logic        accept_end;
  logic        start_block;
  logic        close_full;
  logic        close_end;
  logic        close_empty;
  logic [33:0] item_start;
  logic [6:0]  item_tag;
  logic [39:0] item_keys;

  assign block_none = (block_count == 8'd0);
  assign block_full = (block_count == 8'd128);

  // A full block stays open until the next item shows whether it is the last.
  assign key_ok   = block_full ? (!task_valid & !store_busy[next_store])
                  : block_none ? !store_busy[next_store]
                  : 1'b1;
  assign end_ok   = !task_valid;
  // The two readiness terms are also outputs, so that the stage ahead can
  // select with its own end bit instead of waiting for in_ready
  assign ready_end = (job_open | out_desc_valid) & end_ok;
  assign ready_key = (job_open | out_desc_valid) & key_ok;
  assign in_ready  = in_end ? ready_end : ready_key;

  assign accept         = in_valid & in_ready;
  assign accept_key     = accept & !in_end;
  assign accept_end     = accept & in_end;
  assign start_block    = accept_key & (block_none | block_full);
  assign close_full     = accept_key & block_full;
  assign close_end      = accept_end & !block_none;
  assign close_empty    = accept_end & block_none;
  assign out_desc_ready = accept & !job_open;

  assign item_start = job_open ? job_start : out_desc_start;
  assign item_tag   = job_open ? job_tag : out_desc_tag;
  assign item_keys  = job_open ? job_keys : 40'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_open    <= 1'b0;
      block_count <= 8'd0;
      block_store <= 1'b0;
      next_store  <= 1'b0;
      store_busy  <= 2'b00;
      job_keys    <= 40'd0;
    end else begin
      if (accept_end) begin
        job_open    <= 1'b0;
        block_count <= 8'd0;
      end else if (accept_key) begin
        job_open    <= 1'b1;
        job_keys    <= item_keys + 40'd1;
        block_count <= start_block ? 8'd1 : block_count + 8'd1;
      end

      if (start_block) begin
        block_store <= next_store;
        next_store  <= ~next_store;
      end

      for (int s = 0; s < 2; s++) begin
        if (start_block && next_store == 1'(s)) begin
          store_busy[s] <= 1'b1;
        end else if (store_free[s]) begin
          store_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_key) begin
      prev_key <= in_key;
    end
    if (start_block) begin
      first_key       <= in_key;
      block_job_first <= block_none;
    end
    if (accept && !job_open) begin
      job_start <= out_desc_start;
      job_tag   <= out_desc_tag;
    end
  end

  // ------------------------------------------------------------
  // Delta stage
  // ------------------------------------------------------------
  logic        delta_valid;
  logic [63:0] delta_value;
  logic [6:0]  delta_index;
  logic        delta_store;
  logic        delta_close;
  logic [6:0]  delta_last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_close <= 1'b0;
    end else begin
      delta_valid <= accept_key & !start_block;
      delta_close <= close_full | close_end;
    end
  end

  // The difference is written as a parallel prefix adder, because
  // synthesis otherwise builds ripple segments that miss after placement.
  function automatic logic [63:0] difference(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] generate_bit;
    logic [63:0] propagate_bit;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    logic [63:0] next_generate;
    logic [63:0] next_propagate;
    logic [63:0] carry;
    generate_bit  = a & ~b;
    propagate_bit = a ^ ~b;
    // The carry into bit 0 is 1, for the two's complement of b
    group_generate    = generate_bit;
    group_generate[0] = generate_bit[0] | propagate_bit[0];
    group_propagate   = propagate_bit;
    for (int d = 1; d < 64; d = d * 2) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = d; i < 64; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - d]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - d];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    carry = {group_generate[62:0], 1'b1};
    return propagate_bit ^ carry;
  endfunction

  logic [63:0] delta_next;

  assign delta_next = difference(in_key, prev_key);

  always_ff @(posedge clk) begin
    delta_value      <= delta_next;
    delta_index      <= block_count[6:0];
    delta_store      <= block_store;
    delta_last_index <= close_full ? 7'd127 : 7'(block_count - 8'd1);
  end

  // ------------------------------------------------------------
  // Task register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_valid       <= 1'b0;
      task_stats_ready <= 1'b0;
      task_read_taken  <= 1'b0;
    end else begin
      if (close_full || close_end || close_empty) begin
        task_valid       <= 1'b1;
        task_stats_ready <= close_empty;
        task_read_taken  <= close_empty;
      end else begin
        if (task_take) task_valid <= 1'b0;
        if (stats_valid) task_stats_ready <= 1'b1;
        if (task_read_take) task_read_taken <= 1'b1;
      end
    end
  end

  // A block closes only while the task register is empty, so its fields
  // follow the ingest state until then and the late accept stays out of
  // their enables.
  always_ff @(posedge clk) begin
    if (!task_valid) begin
      task_empty      <= in_end & block_none;
      task_store      <= block_store;
      task_last_index <= (block_full & !in_end) ? 7'd127 : 7'(block_count - 8'd1);
      task_first_key  <= first_key;
      task_last       <= in_end & !block_none;
      task_job_first  <= block_job_first;
      task_start      <= item_start;
      task_tag        <= item_tag;
      task_keys       <= item_keys;
    end
  end

  // ============================================================
  // Block statistics
  // ============================================================
  logic [63:0]     stats_min;
  logic [3:0][7:0] stats_width;

  delta_bounds u_bounds (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (delta_valid),
    .in_delta      (delta_value),
    .in_index      (delta_index),
    .in_close      (delta_close),
    .in_last_index (delta_last_index),
    .stats_valid   (stats_valid),
    .stats_min     (stats_min),
    .stats_width   (stats_width)
  );

  // ============================================================
  // Block stores
  // ============================================================
  logic [1:0]       store_ren;
  logic [6:0]       store_raddr;
  logic [1:0][63:0] store_rdata;

  // The ingest and the reader never use the same store in one cycle, because
  // a block starts in a store only after the reader has released it.
  generate
    for (genvar s = 0; s < 2; s++) begin : g_store
      logic       store_wen;
      logic [6:0] store_addr;

      assign store_wen  = delta_valid & (delta_store == 1'(s));
      assign store_addr = store_wen ? delta_index : store_raddr;

      sram_1rw #(
        .DEPTH (128),
        .WIDTH (64),
        .INDEX (FAN_IN + 1 + s)
      ) u_store (
        .clk         (clk),
        .rst_n       (rst_n),
        .en          (store_wen | store_ren[s]),
        .wen         (store_wen),
        .addr        (store_addr),
        .wdata       (delta_value),
        .rdata       (store_rdata[s]),
        .bist_en     (bist_en),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_error  (bist_error[s])
      );
    end
  endgenerate

  // ============================================================
  // Packer
  // ============================================================
  logic        wb_wen;
  logic [5:0]  wb_waddr;
  logic [63:0] wb_wdata;
  logic        wb_ren;
  logic [5:0]  wb_raddr;
  logic [63:0] wb_rdata;
  logic        unit_free;

  logic        rec_space;
  logic        rec_alloc;
  logic        rec_alloc_empty;
  logic [33:0] rec_start;
  logic [6:0]  rec_tag;
  logic        rec_complete;
  logic [5:0]  rec_end_unit;
  logic [39:0] rec_keys;

  block_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .task_valid       (task_valid),
    .task_empty       (task_empty),
    .task_stats_ready (task_stats_ready),
    .task_read_taken  (task_read_taken),
    .task_store       (task_store),
    .task_last_index  (task_last_index),
    .task_first_key   (task_first_key),
    .task_last        (task_last),
    .task_job_first   (task_job_first),
    .task_start       (task_start),
    .task_tag         (task_tag),
    .task_keys        (task_keys),
    .stats_min        (stats_min),
    .stats_width      (stats_width),
    .task_read_take   (task_read_take),
    .task_take        (task_take),
    .store_free       (store_free),
    .store_ren        (store_ren),
    .store_raddr      (store_raddr),
    .store_rdata      (store_rdata),
    .wb_wen           (wb_wen),
    .wb_waddr         (wb_waddr),
    .wb_wdata         (wb_wdata),
    .unit_free        (unit_free),
    .rec_space        (rec_space),
    .rec_alloc        (rec_alloc),
    .rec_alloc_empty  (rec_alloc_empty),
    .rec_start        (rec_start),
    .rec_tag          (rec_tag),
    .rec_complete     (rec_complete),
    .rec_end_unit     (rec_end_unit),
    .rec_keys         (rec_keys)
  );

  // ============================================================
  // Write buffer
  // ============================================================
  sram_1r1w #(
    .DEPTH (64),
    .WIDTH (64),
    .INDEX (FAN_IN + 3)
  ) u_write_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .wen         (wb_wen),
    .waddr       (wb_waddr),
    .wdata       (wb_wdata),
    .ren         (wb_ren),
    .raddr       (wb_raddr),
    .rdata       (wb_rdata),
    .bist_en     (bist_en),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_error  (bist_error[2])
  );

  // ============================================================
  // Write port
  // ============================================================
  write_port u_write_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .wb_wen          (wb_wen),
    .wb_waddr        (wb_waddr),
    .wb_ren          (wb_ren),
    .wb_raddr        (wb_raddr),
    .wb_rdata        (wb_rdata),
    .unit_free       (unit_free),
    .rec_alloc       (rec_alloc),
    .rec_alloc_empty (rec_alloc_empty),
    .rec_start       (rec_start),
    .rec_tag         (rec_tag),
    .rec_complete    (rec_complete),
    .rec_end_unit    (rec_end_unit),
    .rec_keys        (rec_keys),
    .rec_space       (rec_space),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_addr     (wr_req_addr),
    .wr_req_last     (wr_req_last),
    .wr_req_data     (wr_req_data),
    .wr_rsp_valid    (wr_rsp_valid),
    .wr_rsp_ready    (wr_rsp_ready),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_tag        (done_tag),
    .done_len        (done_len),
    .done_keys       (done_keys)
  );

endmodule
