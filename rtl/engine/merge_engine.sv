// ============================================================
// merge_engine.sv
// Merge engine partition top
// ============================================================

module merge_engine #(
  parameter int FAN_IN = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic          desc_last,
  input  logic [45:0]   desc_data,

  output logic          rd_req_valid,
  input  logic          rd_req_ready,
  output logic [33:0]   rd_req_addr,
  output logic [7:0]    rd_req_tag,

  input  logic          rd_rsp_valid,
  output logic          rd_rsp_ready,
  input  logic [255:0]  rd_rsp_data,
  input  logic [7:0]    rd_rsp_tag,
  input  logic          rd_rsp_beat,

  output logic          wr_req_valid,
  input  logic          wr_req_ready,
  output logic [33:0]   wr_req_addr,
  output logic          wr_req_last,
  output logic [255:0]  wr_req_data,

  input  logic          wr_rsp_valid,
  output logic          wr_rsp_ready,

  output logic          ctl_done_valid,
  input  logic          ctl_done_ready,
  output logic [6:0]    ctl_done_tag,
  output logic [33:0]   ctl_done_len,
  output logic [39:0]   ctl_done_keys,
  output logic          ctl_busy,

  input  logic          bist_start,
  output logic          bist_busy,
  output logic          bist_done,
  output logic          bist_pass,
  output logic [3:0]    bist_fail_macro,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ============================================================
  // Reset and level inputs
  // ============================================================
  logic [1:0]        reset_pipe;
  logic              reset_control_n;
  logic              reset_bist_n;
  logic              reset_fetcher_n;
  logic [4:0]        reset_slice_n;
  logic [FAN_IN-1:0] reset_buffer_n;
  logic [FAN_IN-1:0] reset_decoder_n;
  logic              reset_tree_n;
  logic [2:0]        reset_stage_n;
  logic              reset_encoder_n;
  logic              bist_start_q;
  logic              bist_start_busy;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  // Every unit gets its own last reset register, all at the same depth, so
  // that no single net reaches every resettable flop.
  always_ff @(posedge clk) begin
    reset_control_n <= reset_pipe[1];
    reset_bist_n    <= reset_pipe[1];
    reset_fetcher_n <= reset_pipe[1];
    reset_slice_n   <= {5{reset_pipe[1]}};
    reset_buffer_n  <= {FAN_IN{reset_pipe[1]}};
    reset_decoder_n <= {FAN_IN{reset_pipe[1]}};
    reset_tree_n    <= reset_pipe[1];
    reset_stage_n   <= {3{reset_pipe[1]}};
    reset_encoder_n <= reset_pipe[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_control_n) begin
      bist_start_q    <= 1'b0;
      bist_start_busy <= 1'b0;
    end else begin
      bist_start_q    <= bist_start;
      bist_start_busy <= ctl_busy | bist_busy;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ============================================================
  // Self-test
  // ============================================================
  logic              bist_go;
  logic              bist_held;
  logic              bist_en;
  logic              bist_wen;
  logic              bist_ren;
  logic [6:0]        bist_addr;
  logic              bist_data;
  logic              bist_expect;
  logic [3+FAN_IN:0] bist_error;

  sram_bist #(
    .FAN_IN (FAN_IN)
  ) u_bist (
    .clk         (clk),
    .rst_n       (reset_bist_n),
    .start       (bist_go),
    .bist_error  (bist_error),
    .bist_en     (bist_en),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .busy        (bist_busy),
    .held        (bist_held),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail_macro  (bist_fail_macro)
  );

  // The bus is registered once more for each group of macros, because the
  // controller is placed far from most of them. The controller's drain
  // still covers the compare, which now ends one cycle before the finish.
  logic [FAN_IN+1:0]      copy_en;
  logic [FAN_IN+1:0]      copy_wen;
  logic [FAN_IN+1:0]      copy_ren;
  logic [FAN_IN+1:0][6:0] copy_addr;
  logic [FAN_IN+1:0]      copy_data;
  logic [FAN_IN+1:0]      copy_expect;

  always_ff @(posedge clk) begin
    if (!reset_bist_n) begin
      copy_en  <= '0;
      copy_wen <= '0;
      copy_ren <= '0;
    end else begin
      copy_en  <= {(FAN_IN + 2){bist_en}};
      copy_wen <= {(FAN_IN + 2){bist_wen}};
      copy_ren <= {(FAN_IN + 2){bist_ren}};
    end
  end

  always_ff @(posedge clk) begin
    copy_addr   <= {(FAN_IN + 2){bist_addr}};
    copy_data   <= {(FAN_IN + 2){bist_data}};
    copy_expect <= {(FAN_IN + 2){bist_expect}};
  end

  // ============================================================
  // Control and descriptor port
  // ============================================================
  logic        fetch_desc_valid;
  logic        fetch_desc_ready;
  logic        fetch_desc_last;
  logic [45:0] fetch_desc_data;

  engine_control u_control (
    .clk              (clk),
    .rst_n            (reset_control_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_last        (desc_last),
    .desc_data        (desc_data),
    .fetch_desc_valid (fetch_desc_valid),
    .fetch_desc_ready (fetch_desc_ready),
    .fetch_desc_last  (fetch_desc_last),
    .fetch_desc_data  (fetch_desc_data),
    .result_taken     (ctl_done_valid & ctl_done_ready),
    .bist_start       (bist_start_q),
    .bist_start_busy  (bist_start_busy),
    .bist_held        (bist_held),
    .bist_go          (bist_go),
    .ctl_busy         (ctl_busy)
  );

  // ============================================================
  // Read port slices
  // ============================================================
  logic        fetch_rd_req_valid;
  logic        fetch_rd_req_ready;
  logic [33:0] fetch_rd_req_addr;
  logic [7:0]  fetch_rd_req_tag;

  skid_buffer #(
    .WIDTH (42)
  ) u_rd_req_slice (
    .clk       (clk),
    .rst_n     (reset_slice_n[0]),
    .in_valid  (fetch_rd_req_valid),
    .in_ready  (fetch_rd_req_ready),
    .in_data   ({fetch_rd_req_tag, fetch_rd_req_addr}),
    .out_valid (rd_req_valid),
    .out_ready (rd_req_ready),
    .out_data  ({rd_req_tag, rd_req_addr})
  );

  logic         fetch_rd_rsp_valid;
  logic         fetch_rd_rsp_ready;
  logic [255:0] fetch_rd_rsp_data;
  logic [7:0]   fetch_rd_rsp_tag;
  logic         fetch_rd_rsp_beat;

  // The fetcher takes a beat in every cycle outside reset, so the response
  // slice is a plain register and its ready comes from the fetcher.
  assign rd_rsp_ready = fetch_rd_rsp_ready;

  always_ff @(posedge clk) begin
    if (!reset_slice_n[1]) begin
      fetch_rd_rsp_valid <= 1'b0;
    end else begin
      fetch_rd_rsp_valid <= rd_rsp_valid & rd_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    fetch_rd_rsp_beat <= rd_rsp_beat;
    fetch_rd_rsp_tag  <= rd_rsp_tag;
    fetch_rd_rsp_data <= rd_rsp_data;
  end

  // ============================================================
  // Run fetcher
  // ============================================================
  logic        out_desc_valid;
  logic        out_desc_ready;
  logic [33:0] out_desc_start;
  logic [6:0]  out_desc_tag;

  logic [FAN_IN-1:0]       buf_wen;
  logic [FAN_IN-1:0][6:0]  buf_waddr;
  logic [FAN_IN-1:0][63:0] buf_wdata;
  logic [FAN_IN-1:0]       buf_ren;
  logic [FAN_IN-1:0][6:0]  buf_raddr;
  logic [FAN_IN-1:0][63:0] buf_rdata;

  logic [FAN_IN-1:0]       run_start;
  logic [FAN_IN-1:0]       run_empty;
  logic [FAN_IN-1:0][15:0] slot_arrived;
  logic [FAN_IN-1:0]       slot_release;
  logic [FAN_IN-1:0]       run_done;

  run_fetcher #(
    .FAN_IN (FAN_IN)
  ) u_fetcher (
    .clk            (clk),
    .rst_n          (reset_fetcher_n),
    .desc_valid     (fetch_desc_valid),
    .desc_ready     (fetch_desc_ready),
    .desc_last      (fetch_desc_last),
    .desc_data      (fetch_desc_data),
    .out_desc_valid (out_desc_valid),
    .out_desc_ready (out_desc_ready),
    .out_desc_start (out_desc_start),
    .out_desc_tag   (out_desc_tag),
    .rd_req_valid   (fetch_rd_req_valid),
    .rd_req_ready   (fetch_rd_req_ready),
    .rd_req_addr    (fetch_rd_req_addr),
    .rd_req_tag     (fetch_rd_req_tag),
    .rd_rsp_valid   (fetch_rd_rsp_valid),
    .rd_rsp_ready   (fetch_rd_rsp_ready),
    .rd_rsp_data    (fetch_rd_rsp_data),
    .rd_rsp_tag     (fetch_rd_rsp_tag),
    .rd_rsp_beat    (fetch_rd_rsp_beat),
    .buf_wen        (buf_wen),
    .buf_waddr      (buf_waddr),
    .buf_wdata      (buf_wdata),
    .run_start      (run_start),
    .run_empty      (run_empty),
    .slot_arrived   (slot_arrived),
    .slot_release   (slot_release),
    .run_done       (run_done),
    .bist_en        (copy_en[0]),
    .bist_wen       (copy_wen[0]),
    .bist_ren       (copy_ren[0]),
    .bist_addr      (copy_addr[0]),
    .bist_data      (copy_data[0]),
    .bist_expect    (copy_expect[0]),
    .bist_error     (bist_error[0])
  );

  // ============================================================
  // Lanes
  // ============================================================
  logic [FAN_IN-1:0]       lane_valid;
  logic [FAN_IN-1:0]       lane_ready;
  logic [FAN_IN-1:0]       lane_end;
  logic [FAN_IN-1:0][63:0] lane_key;

  generate
    for (genvar lane = 0; lane < FAN_IN; lane++) begin : g_lane
      sram_1r1w #(
        .DEPTH (128),
        .WIDTH (64),
        .INDEX (1 + lane)
      ) u_buffer (
        .clk         (clk),
        .rst_n       (reset_buffer_n[lane]),
        .wen         (buf_wen[lane]),
        .waddr       (buf_waddr[lane]),
        .wdata       (buf_wdata[lane]),
        .ren         (buf_ren[lane]),
        .raddr       (buf_raddr[lane]),
        .rdata       (buf_rdata[lane]),
        .bist_en     (copy_en[1 + lane]),
        .bist_wen    (copy_wen[1 + lane]),
        .bist_ren    (copy_ren[1 + lane]),
        .bist_addr   (copy_addr[1 + lane]),
        .bist_data   (copy_data[1 + lane]),
        .bist_expect (copy_expect[1 + lane]),
        .bist_error  (bist_error[1 + lane])
      );

      lane_decoder u_decoder (
        .clk          (clk),
        .rst_n        (reset_decoder_n[lane]),
        .run_start    (run_start[lane]),
        .run_empty    (run_empty[lane]),
        .slot_arrived (slot_arrived[lane]),
        .slot_release (slot_release[lane]),
        .run_done     (run_done[lane]),
        .buf_ren      (buf_ren[lane]),
        .buf_raddr    (buf_raddr[lane]),
        .buf_rdata    (buf_rdata[lane]),
        .out_valid    (lane_valid[lane]),
        .out_ready    (lane_ready[lane]),
        .out_end      (lane_end[lane]),
        .out_key      (lane_key[lane])
      );
    end
  endgenerate

  // ============================================================
  // Merge tree and root stages
  // ============================================================
  logic        root_valid;
  logic        root_ready;
  logic        root_end;
  logic [63:0] root_key;

  merge_tree #(
    .FAN_IN (FAN_IN)
  ) u_tree (
    .clk       (clk),
    .rst_n     (reset_tree_n),
    .in_valid  (lane_valid),
    .in_ready  (lane_ready),
    .in_end    (lane_end),
    .in_key    (lane_key),
    .out_valid (root_valid),
    .out_ready (root_ready),
    .out_end   (root_end),
    .out_key   (root_key)
  );

  // Three stages carry the root's output to the encoder at the west end
  logic [3:0]       stage_valid;
  logic [3:0]       stage_ready;
  logic [3:0][64:0] stage_data;

  assign stage_valid[0] = root_valid;
  assign root_ready     = stage_ready[0];
  assign stage_data[0]  = {root_end, root_key};

  generate
    for (genvar stage = 0; stage < 3; stage++) begin : g_root_stage
      stream_stage #(
        .WIDTH (65)
      ) u_stage (
        .clk       (clk),
        .rst_n     (reset_stage_n[stage]),
        .in_valid  (stage_valid[stage]),
        .in_ready  (stage_ready[stage]),
        .in_data   (stage_data[stage]),
        .out_valid (stage_valid[stage + 1]),
        .out_ready (stage_ready[stage + 1]),
        .out_data  (stage_data[stage + 1])
      );
    end
  endgenerate

  // ============================================================
  // Block encoder
  // ============================================================
  // The last root stage forms the encoder's ready from its own end bit and
  // the encoder's two readiness terms. This equals the encoder's in_ready
  // and keeps the end bit from making a round trip to the encoder.
  logic encoder_ready;
  logic encoder_ready_end;
  logic encoder_ready_key;

  assign stage_ready[3] = stage_data[3][64] ? encoder_ready_end : encoder_ready_key;

  logic         enc_wr_req_valid;
  logic         enc_wr_req_ready;
  logic [33:0]  enc_wr_req_addr;
  logic         enc_wr_req_last;
  logic [255:0] enc_wr_req_data;
  logic         enc_wr_rsp_valid;
  logic         enc_wr_rsp_ready;
  logic         enc_done_valid;
  logic         enc_done_ready;
  logic [6:0]   enc_done_tag;
  logic [33:0]  enc_done_len;
  logic [39:0]  enc_done_keys;

  block_encoder #(
    .FAN_IN (FAN_IN)
  ) u_encoder (
    .clk            (clk),
    .rst_n          (reset_encoder_n),
    .in_valid       (stage_valid[3]),
    .in_ready       (encoder_ready),
    .in_end         (stage_data[3][64]),
    .in_key         (stage_data[3][63:0]),
    .ready_end      (encoder_ready_end),
    .ready_key      (encoder_ready_key),
    .out_desc_valid (out_desc_valid),
    .out_desc_ready (out_desc_ready),
    .out_desc_start (out_desc_start),
    .out_desc_tag   (out_desc_tag),
    .wr_req_valid   (enc_wr_req_valid),
    .wr_req_ready   (enc_wr_req_ready),
    .wr_req_addr    (enc_wr_req_addr),
    .wr_req_last    (enc_wr_req_last),
    .wr_req_data    (enc_wr_req_data),
    .wr_rsp_valid   (enc_wr_rsp_valid),
    .wr_rsp_ready   (enc_wr_rsp_ready),
    .done_valid     (enc_done_valid),
    .done_ready     (enc_done_ready),
    .done_tag       (enc_done_tag),
    .done_len       (enc_done_len),
    .done_keys      (enc_done_keys),
    .bist_en        (copy_en[FAN_IN + 1]),
    .bist_wen       (copy_wen[FAN_IN + 1]),
    .bist_ren       (copy_ren[FAN_IN + 1]),
    .bist_addr      (copy_addr[FAN_IN + 1]),
    .bist_data      (copy_data[FAN_IN + 1]),
    .bist_expect    (copy_expect[FAN_IN + 1]),
    .bist_error     (bist_error[3+FAN_IN:1+FAN_IN])
  );

  // ============================================================
  // Write port and result slices
  // ============================================================
  skid_buffer #(
    .WIDTH (291)
  ) u_wr_req_slice (
    .clk       (clk),
    .rst_n     (reset_slice_n[2]),
    .in_valid  (enc_wr_req_valid),
    .in_ready  (enc_wr_req_ready),
    .in_data   ({enc_wr_req_last, enc_wr_req_addr, enc_wr_req_data}),
    .out_valid (wr_req_valid),
    .out_ready (wr_req_ready),
    .out_data  ({wr_req_last, wr_req_addr, wr_req_data})
  );

  logic wr_rsp_unused;

  skid_buffer #(
    .WIDTH (1)
  ) u_wr_rsp_slice (
    .clk       (clk),
    .rst_n     (reset_slice_n[3]),
    .in_valid  (wr_rsp_valid),
    .in_ready  (wr_rsp_ready),
    .in_data   (1'b0),
    .out_valid (enc_wr_rsp_valid),
    .out_ready (enc_wr_rsp_ready),
    .out_data  (wr_rsp_unused)
  );

  skid_buffer #(
    .WIDTH (81)
  ) u_done_slice (
    .clk       (clk),
    .rst_n     (reset_slice_n[4]),
    .in_valid  (enc_done_valid),
    .in_ready  (enc_done_ready),
    .in_data   ({enc_done_tag, enc_done_len, enc_done_keys}),
    .out_valid (ctl_done_valid),
    .out_ready (ctl_done_ready),
    .out_data  ({ctl_done_tag, ctl_done_len, ctl_done_keys})
  );

endmodule
