// ============================================================
// run_fetcher.sv
// Descriptor queues, read requests and lane buffer refill
// ============================================================

module run_fetcher #(
  parameter int FAN_IN = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic                    desc_last,
  input  logic [45:0]             desc_data,

  output logic                    out_desc_valid,
  input  logic                    out_desc_ready,
  output logic [33:0]             out_desc_start,
  output logic [6:0]              out_desc_tag,

  output logic                    rd_req_valid,
  input  logic                    rd_req_ready,
  output logic [33:0]             rd_req_addr,
  output logic [7:0]              rd_req_tag,

  input  logic                    rd_rsp_valid,
  output logic                    rd_rsp_ready,
  input  logic [255:0]            rd_rsp_data,
  input  logic [7:0]              rd_rsp_tag,
  input  logic                    rd_rsp_beat,

  output logic [FAN_IN-1:0]       buf_wen,
  output logic [FAN_IN-1:0][6:0]  buf_waddr,
  output logic [FAN_IN-1:0][63:0] buf_wdata,

  output logic [FAN_IN-1:0]       run_start,
  output logic [FAN_IN-1:0]       run_empty,
  output logic [FAN_IN-1:0][15:0] slot_arrived,
  input  logic [FAN_IN-1:0]       slot_release,
  input  logic [FAN_IN-1:0]       run_done,

  input  logic                    bist_en,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [6:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_expect,
  output logic                    bist_error
);

  localparam int JOB_DEPTH = (32 / FAN_IN > 4) ? 4 : 32 / FAN_IN;
  localparam int PTR_W     = $clog2(JOB_DEPTH);
  localparam int CNT_W     = $clog2(JOB_DEPTH + 1);
  localparam int LANE_W    = $clog2(FAN_IN);

  // Issue stops at 30 beats in flight, so one more request keeps the total at 32
  localparam logic [5:0] ISSUE_LIMIT = 6'd30;

  // ----------------------------------------------------------
  // Descriptor port
  // ----------------------------------------------------------
  logic [3:0]             desc_lane;
  logic                   desc_lane_ok;
  logic [LANE_W-1:0]      desc_lane_index;
  logic [FAN_IN-1:0][CNT_W-1:0] queue_count;
  logic [FAN_IN-1:0][CNT_W-1:0] queue_filled;
  logic [FAN_IN-1:0][PTR_W-1:0] queue_wr_ptr;
  logic [FAN_IN-1:0][PTR_W-1:0] queue_rd_ptr;
  logic [CNT_W-1:0]       out_count;
  logic                   run_room;
  logic                   take_run;
  logic                   take_out;

  assign desc_lane       = desc_data[38:35];
  assign desc_lane_ok    = (desc_lane < 4'(FAN_IN));
  assign desc_lane_index = LANE_W'(desc_lane);

  always_comb begin
    run_room = 1'b0;
    for (int l = 0; l < FAN_IN; l++) begin
      if (desc_lane == 4'(l))
        run_room = (queue_count[l] != CNT_W'(JOB_DEPTH));
    end
  end

  // A run descriptor naming no lane is dropped rather than left to block the port
  assign desc_ready = desc_last ? (out_count != CNT_W'(JOB_DEPTH)) : (run_room || !desc_lane_ok);
  assign take_run   = desc_valid && !desc_last && desc_lane_ok && run_room;
  assign take_out   = desc_valid && desc_last && (out_count != CNT_W'(JOB_DEPTH));

  // ----------------------------------------------------------
  // Output descriptor FIFO
  // ----------------------------------------------------------
  logic [33:0]      out_start [JOB_DEPTH];
  logic [6:0]       out_tag   [JOB_DEPTH];
  logic [PTR_W-1:0] out_wr_ptr;
  logic [PTR_W-1:0] out_rd_ptr;
  logic             out_pop;

  assign out_desc_valid = (out_count != '0);
  assign out_desc_start = out_start[out_rd_ptr];
  assign out_desc_tag   = out_tag[out_rd_ptr];
  assign out_pop        = out_desc_valid && out_desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wr_ptr <= '0;
      out_rd_ptr <= '0;
      out_count  <= '0;
    end else begin
      if (take_out)
        out_wr_ptr <= (out_wr_ptr == PTR_W'(JOB_DEPTH - 1)) ? '0 : out_wr_ptr + 1'b1;
      if (out_pop)
        out_rd_ptr <= (out_rd_ptr == PTR_W'(JOB_DEPTH - 1)) ? '0 : out_rd_ptr + 1'b1;
      out_count <= out_count + CNT_W'(take_out) - CNT_W'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (take_out) begin
      out_start[out_wr_ptr] <= desc_data[33:0];
      out_tag[out_wr_ptr]   <= desc_data[45:39];
    end
  end

  // ----------------------------------------------------------
  // Descriptor queue writes
  // ----------------------------------------------------------
  // The queue is written one cycle after the take, and an entry counts as
  // filled only once that write has reached the macro.
  logic              queue_wen;
  logic [4:0]        queue_waddr;
  logic [45:0]       queue_wdata;
  logic [LANE_W-1:0] queue_wlane;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_wen <= 1'b0;
    else
      queue_wen <= take_run;
  end

  always_ff @(posedge clk) begin
    queue_waddr <= 5'(desc_lane * JOB_DEPTH) + 5'(queue_wr_ptr[desc_lane_index]);
    queue_wdata <= desc_data;
    queue_wlane <= desc_lane_index;
  end

  // ----------------------------------------------------------
  // Descriptor queue reads
  // ----------------------------------------------------------
  logic [FAN_IN-1:0] lane_active;
  logic [FAN_IN-1:0] lane_loading;
  logic [FAN_IN-1:0][5:0] lane_pending;
  logic [FAN_IN-1:0] load_want;
  logic              load_go;
  logic [LANE_W-1:0] load_lane;

  always_comb begin
    load_go   = 1'b0;
    load_lane = '0;
    for (int l = FAN_IN - 1; l >= 0; l--) begin
      load_want[l] = !lane_active[l] && !lane_loading[l] &&
                     lane_pending[l] == 6'd0 && queue_filled[l] != '0;
      if (load_want[l]) begin
        load_go   = 1'b1;
        load_lane = LANE_W'(l);
      end
    end
  end

  logic              queue_ren;
  logic [4:0]        queue_raddr;
  logic [45:0]       queue_rdata;
  logic [2:0]        load_stage;
  logic [LANE_W-1:0] load_lane_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_ren  <= 1'b0;
      load_stage <= '0;
    end else begin
      queue_ren  <= load_go;
      load_stage <= {load_stage[1:0], load_go};
    end
  end

  always_ff @(posedge clk) begin
    queue_raddr    <= 5'(load_lane * JOB_DEPTH) + 5'(queue_rd_ptr[load_lane]);
    load_lane_q[0] <= load_lane;
    load_lane_q[1] <= load_lane_q[0];
    load_lane_q[2] <= load_lane_q[1];
  end

  sram_1r1w #(
    .DEPTH (32),
    .WIDTH (46),
    .INDEX (0)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .wen         (queue_wen),
    .waddr       (queue_waddr),
    .wdata       (queue_wdata),
    .ren         (queue_ren),
    .raddr       (queue_raddr),
    .rdata       (queue_rdata),
    .bist_en     (bist_en),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
  );

  // ----------------------------------------------------------
  // Run start
  // ----------------------------------------------------------
  logic              start_go;
  logic [LANE_W-1:0] start_lane;
  logic              start_empty;

  assign start_go    = load_stage[2];
  assign start_lane  = load_lane_q[2];
  assign start_empty = queue_rdata[34];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= '0;
    end else begin
      run_start <= '0;
      if (start_go)
        run_start[start_lane] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    run_empty <= '0;
    if (start_go)
      run_empty[start_lane] <= start_empty;
  end

  // ----------------------------------------------------------
  // Request arbiter, round robin over lanes
  // ----------------------------------------------------------
  logic [FAN_IN-1:0][33:0] next_unit;
  logic [FAN_IN-1:0][3:0]  next_slot;
  logic [FAN_IN-1:0][4:0]  free_slots;
  logic [FAN_IN-1:0]       lane_has_free;
  logic [FAN_IN-1:0]       issue_want;
  logic [FAN_IN-1:0]       issue_pick;
  logic [FAN_IN-1:0]       issue_grant;
  logic [FAN_IN-1:0]       grant_after;
  logic [FAN_IN-1:0]       grant_any;
  logic [FAN_IN-1:0]       after_last;
  logic [FAN_IN-1:0]       after_grant;
  logic [5:0]              in_flight;
  logic                    issue_open;
  logic                    issue_go;
  logic [3:0]              issue_lane;
  logic [33:0]             issue_unit;
  logic [3:0]              issue_slot;

  assign issue_open = (!rd_req_valid || rd_req_ready) && (in_flight <= ISSUE_LIMIT);

  // One-hot grant, lanes after the last winner first. Both priority
  // encoders run side by side, and the select comes last.
  always_comb begin
    issue_want = lane_active & lane_has_free & ~run_done;
    issue_pick = issue_want & after_last;
    for (int l = 0; l < FAN_IN; l++) begin
      grant_after[l] = issue_pick[l] && ((issue_pick & FAN_IN'((1 << l) - 1)) == '0);
      grant_any[l]   = issue_want[l] && ((issue_want & FAN_IN'((1 << l) - 1)) == '0);
    end
    issue_grant = (issue_pick != '0) ? grant_after : grant_any;
    for (int l = 0; l < FAN_IN; l++)
      after_grant[l] = ((issue_grant & FAN_IN'((1 << l) - 1)) != '0);
    issue_go = issue_open && (issue_want != '0);

    issue_lane = '0;
    issue_unit = '0;
    issue_slot = '0;
    for (int l = 0; l < FAN_IN; l++) begin
      issue_lane = issue_lane | (issue_grant[l] ? 4'(l) : 4'd0);
      issue_unit = issue_unit | (issue_grant[l] ? next_unit[l] : 34'd0);
      issue_slot = issue_slot | (issue_grant[l] ? next_slot[l] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      after_last   <= '0;
    end else begin
      if (issue_go) begin
        rd_req_valid <= 1'b1;
        after_last   <= after_grant;
      end else if (rd_req_ready) begin
        rd_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      rd_req_addr <= issue_unit;
      rd_req_tag  <= {issue_lane, issue_slot};
    end
  end

  // ----------------------------------------------------------
  // Response staging and lane buffer writes
  // ----------------------------------------------------------
  logic [FAN_IN-1:0] retire;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_rsp_ready <= 1'b0;
    else
      rd_rsp_ready <= 1'b1;
  end

  read_staging #(
    .FAN_IN (FAN_IN)
  ) u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .rsp_valid   (rd_rsp_valid && rd_rsp_ready),
    .rsp_data    (rd_rsp_data),
    .rsp_tag     (rd_rsp_tag),
    .rsp_beat    (rd_rsp_beat),
    .lane_active (lane_active),
    .buf_wen     (buf_wen),
    .buf_waddr   (buf_waddr),
    .buf_wdata   (buf_wdata),
    .retire      (retire)
  );

  // Beats in flight, from the request to the lane buffer write. Both sums
  // are formed ahead of the grant, which then only selects.
  logic [5:0] retire_count;
  logic [5:0] in_flight_kept;
  logic [5:0] in_flight_added;

  always_comb begin
    retire_count = '0;
    for (int l = 0; l < FAN_IN; l++)
      retire_count = retire_count + 6'(retire[l]);
    in_flight_kept  = in_flight - retire_count;
    in_flight_added = in_flight - retire_count + 6'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= issue_go ? in_flight_added : in_flight_kept;
  end

  // ----------------------------------------------------------
  // Lane state
  // ----------------------------------------------------------
  logic [FAN_IN-1:0][3:0]        release_slot;
  logic [FAN_IN-1:0][15:0][1:0]  beat_seen;
  logic [FAN_IN-1:0]             issue_here;
  logic [FAN_IN-1:0]             start_here;
  logic [FAN_IN-1:0]             release_here;
  logic [FAN_IN-1:0]             take_here;
  logic [FAN_IN-1:0]             load_here;
  logic [FAN_IN-1:0]             fill_here;

  always_comb begin
    for (int l = 0; l < FAN_IN; l++) begin
      issue_here[l]   = issue_go && issue_grant[l];
      start_here[l]   = start_go && start_lane == LANE_W'(l);
      release_here[l] = lane_active[l] && slot_release[l] && !run_done[l];
      take_here[l]    = take_run && desc_lane_index == LANE_W'(l);
      load_here[l]    = load_go && load_lane == LANE_W'(l);
      fill_here[l]    = queue_wen && queue_wlane == LANE_W'(l);
      for (int s = 0; s < 16; s++)
        slot_arrived[l][s] = beat_seen[l][s][0] && beat_seen[l][s][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active  <= '0;
      lane_loading <= '0;
      lane_pending <= '0;
      next_slot    <= '0;
      free_slots   <= '0;
      lane_has_free <= '0;
      release_slot <= '0;
      beat_seen    <= '0;
      queue_count  <= '0;
      queue_filled <= '0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
    end else begin
      for (int l = 0; l < FAN_IN; l++) begin
        // Queue occupancy: an entry is freed when its run starts
        if (take_here[l])
          queue_wr_ptr[l] <= (queue_wr_ptr[l] == PTR_W'(JOB_DEPTH - 1)) ? '0 : queue_wr_ptr[l] + 1'b1;
        queue_count[l] <= queue_count[l] + CNT_W'(take_here[l]) - CNT_W'(start_here[l]);

        if (load_here[l])
          queue_rd_ptr[l] <= (queue_rd_ptr[l] == PTR_W'(JOB_DEPTH - 1)) ? '0 : queue_rd_ptr[l] + 1'b1;
        queue_filled[l] <= queue_filled[l] + CNT_W'(fill_here[l]) - CNT_W'(load_here[l]);

        // Run state
        if (load_here[l])
          lane_loading[l] <= 1'b1;
        if (start_here[l]) begin
          lane_loading[l] <= 1'b0;
          lane_active[l]  <= !start_empty;
        end else if (run_done[l]) begin
          lane_active[l] <= 1'b0;
        end

        // Beats outstanding for the lane
        if (issue_here[l])
          lane_pending[l] <= lane_pending[l] + 6'd2 - 6'(retire[l]);
        else
          lane_pending[l] <= lane_pending[l] - 6'(retire[l]);

        // Slots
        if (start_here[l]) begin
          next_slot[l]     <= '0;
          free_slots[l]    <= 5'd16;
          lane_has_free[l] <= 1'b1;
          release_slot[l]  <= '0;
          beat_seen[l]     <= '0;
        end else begin
          if (issue_here[l])
            next_slot[l] <= next_slot[l] + 4'd1;
          case ({release_here[l], issue_here[l]})
            2'b10: begin
              free_slots[l]    <= free_slots[l] + 5'd1;
              lane_has_free[l] <= 1'b1;
            end
            2'b01: begin
              free_slots[l]    <= free_slots[l] - 5'd1;
              lane_has_free[l] <= (free_slots[l] != 5'd1);
            end
            default: ;
          endcase
          if (release_here[l]) begin
            release_slot[l]               <= release_slot[l] + 4'd1;
            beat_seen[l][release_slot[l]] <= 2'b00;
          end
          if (retire[l] && buf_wen[l])
            beat_seen[l][buf_waddr[l][6:3]][buf_waddr[l][2]] <= 1'b1;
        end
      end
    end
  end

  // Unit address: reloaded at run start, stepped on each request. The carry
  // into the upper half is kept in a flop so that each half has its own
  // short incrementer.
  logic [FAN_IN-1:0] unit_carry;

  always_ff @(posedge clk) begin
    for (int l = 0; l < FAN_IN; l++) begin
      if (start_here[l]) begin
        next_unit[l]  <= queue_rdata[33:0];
        unit_carry[l] <= (queue_rdata[16:0] == 17'h1ffff);
      end else if (issue_here[l]) begin
        next_unit[l][16:0] <= next_unit[l][16:0] + 17'd1;
        unit_carry[l]      <= (next_unit[l][16:0] == 17'h1fffe);
        if (unit_carry[l])
          next_unit[l][33:17] <= next_unit[l][33:17] + 17'd1;
      end
    end
  end

endmodule
