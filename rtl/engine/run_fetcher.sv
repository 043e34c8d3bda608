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

  // Room in each queue is kept in flops, because the descriptor arrives
  // late from the control slice
  logic [FAN_IN-1:0] lane_room;
  logic              out_room;

  always_comb begin
    run_room = 1'b0;
    for (int l = 0; l < FAN_IN; l++) begin
      if (desc_lane == 4'(l))
        run_room = lane_room[l];
    end
  end

  // A run descriptor naming no lane is dropped rather than left to block the port
  assign desc_ready = desc_last ? out_room : (run_room || !desc_lane_ok);
  assign take_run   = desc_valid && !desc_last && desc_lane_ok && run_room;
  assign take_out   = desc_valid && desc_last && out_room;

  // ----------------------------------------------------------
  // Output descriptor FIFO
  // ----------------------------------------------------------
  logic [33:0]      out_start [JOB_DEPTH];
  logic [6:0]       out_tag   [JOB_DEPTH];
  logic [PTR_W-1:0] out_wr_ptr;
  logic [PTR_W-1:0] out_rd_ptr;
  logic             out_pop;

  logic             out_filled;
  logic [CNT_W-1:0] out_count_next;

  // The valid is its own flop, because it reaches the encoder's ready and
  // through it the last root stage.
  assign out_desc_valid = out_filled;
  assign out_count_next = out_count + CNT_W'(take_out) - CNT_W'(out_pop);
  assign out_desc_start = out_start[out_rd_ptr];
  assign out_desc_tag   = out_tag[out_rd_ptr];
  assign out_pop        = out_desc_valid && out_desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wr_ptr <= '0;
      out_rd_ptr <= '0;
      out_count  <= '0;
      out_filled <= 1'b0;
      out_room   <= 1'b1;
    end else begin
      if (take_out)
        out_wr_ptr <= (out_wr_ptr == PTR_W'(JOB_DEPTH - 1)) ? '0 : out_wr_ptr + 1'b1;
      if (out_pop)
        out_rd_ptr <= (out_rd_ptr == PTR_W'(JOB_DEPTH - 1)) ? '0 : out_rd_ptr + 1'b1;
      out_count  <= out_count_next;
      out_filled <= (out_count_next != '0);
      out_room   <= (out_count_next != CNT_W'(JOB_DEPTH));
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

  // The lane to load is picked a cycle ahead and held one-hot. The lane
  // picked in a cycle is masked, because its state shows the load only a
  // cycle later.
  logic [FAN_IN-1:0] load_pick;
  logic [FAN_IN-1:0] load_pick_next;
  logic [FAN_IN-1:0] load_candidate;

  always_comb begin
    load_pick_next = '0;
    for (int l = FAN_IN - 1; l >= 0; l--) begin
      load_want[l]      = !lane_active[l] && !lane_loading[l] &&
                          lane_pending[l] == 6'd0 && queue_filled[l] != '0;
      load_candidate[l] = load_want[l] && !load_pick[l];
    end
    for (int l = FAN_IN - 1; l >= 0; l--) begin
      if (load_candidate[l])
        load_pick_next = FAN_IN'(1) << l;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_pick <= '0;
    else
      load_pick <= load_pick_next;
  end

  always_comb begin
    load_go   = (load_pick != '0);
    load_lane = '0;
    for (int l = 0; l < FAN_IN; l++) begin
      if (load_pick[l])
        load_lane = LANE_W'(l);
    end
  end

  logic              queue_ren;
  logic [4:0]        queue_raddr_next;

  always_comb begin
    queue_raddr_next = '0;
    for (int l = 0; l < FAN_IN; l++)
      queue_raddr_next = queue_raddr_next | (load_pick[l] ? 5'(l * JOB_DEPTH) + 5'(queue_rd_ptr[l]) : 5'd0);
  end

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
    queue_raddr    <= queue_raddr_next;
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

  // The run start and the issue are held one-hot, with copies for the slot
  // registers, the arrival bits and the unit address, to split their fan-out.
  logic [FAN_IN-1:0] start_hot;
  logic [FAN_IN-1:0] start_slot;
  logic [FAN_IN-1:0] start_seen;
  logic [FAN_IN-1:0] start_unit;

  assign start_go    = load_stage[2];
  assign start_lane  = load_lane_q[2];
  assign start_empty = queue_rdata[34];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hot  <= '0;
      start_slot <= '0;
      start_seen <= '0;
      start_unit <= '0;
    end else begin
      start_hot  <= {FAN_IN{load_stage[1]}} & (FAN_IN'(1) << load_lane_q[1]);
      start_slot <= {FAN_IN{load_stage[1]}} & (FAN_IN'(1) << load_lane_q[1]);
      start_seen <= {FAN_IN{load_stage[1]}} & (FAN_IN'(1) << load_lane_q[1]);
      start_unit <= {FAN_IN{load_stage[1]}} & (FAN_IN'(1) << load_lane_q[1]);
    end
  end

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
  logic                    grant_go;
  logic                    issue_go;
  logic                    issue_load;
  logic [FAN_IN-1:0]       issue_lane_hot;
  logic [FAN_IN-1:0]       issue_slot_hot;
  logic [FAN_IN-1:0]       issue_unit_hot;
  logic [3:0]              issue_lane;
  logic [33:0]             issue_unit;
  logic [3:0]              issue_slot;

  // The grant is registered and the lane state moves one cycle later. The
  // arbiter sits out that cycle, so it never grants from stale slot counts.
  // issue_load is a copy of issue_go for the request register enables.
  // A release counts as room from the cycle the decoder reports it, two
  // cycles before free_slots holds it. Every grant is followed by the idle
  // cycle, after which free_slots holds both, so no release is used twice.
  assign issue_open = (!rd_req_valid || rd_req_ready) && (in_flight <= ISSUE_LIMIT) && !issue_go;

  // One-hot grant, lanes after the last winner first. Both priority
  // encoders run side by side, and the select comes last.
  always_comb begin
    issue_want = lane_active & (lane_has_free | release_q | slot_release) & ~run_done;
    issue_pick = issue_want & after_last;
    for (int l = 0; l < FAN_IN; l++) begin
      grant_after[l] = issue_pick[l] && ((issue_pick & FAN_IN'((1 << l) - 1)) == '0);
      grant_any[l]   = issue_want[l] && ((issue_want & FAN_IN'((1 << l) - 1)) == '0);
    end
    issue_grant = (issue_pick != '0) ? grant_after : grant_any;
    for (int l = 0; l < FAN_IN; l++)
      after_grant[l] = ((issue_grant & FAN_IN'((1 << l) - 1)) != '0);
    grant_go = issue_open && (issue_want != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_go       <= 1'b0;
      issue_load     <= 1'b0;
      issue_lane_hot <= '0;
      issue_slot_hot <= '0;
      issue_unit_hot <= '0;
      after_last     <= '0;
    end else begin
      issue_go       <= grant_go;
      issue_load     <= grant_go;
      issue_lane_hot <= grant_go ? issue_grant : '0;
      issue_slot_hot <= grant_go ? issue_grant : '0;
      issue_unit_hot <= grant_go ? issue_grant : '0;
      if (grant_go)
        after_last <= after_grant;
    end
  end

  always_comb begin
    issue_lane = '0;
    issue_unit = '0;
    issue_slot = '0;
    for (int l = 0; l < FAN_IN; l++) begin
      issue_lane = issue_lane | (issue_lane_hot[l] ? 4'(l) : 4'd0);
      issue_unit = issue_unit | (issue_lane_hot[l] ? next_unit[l] : 34'd0);
      issue_slot = issue_slot | (issue_lane_hot[l] ? next_slot[l] : 4'd0);
    end
  end

  // The request register is known to be free in the issue cycle, because
  // the grant needed it empty or taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
    end else begin
      if (issue_go)
        rd_req_valid <= 1'b1;
      else if (rd_req_ready)
        rd_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      rd_req_addr <= issue_unit;
      rd_req_tag  <= {issue_lane, issue_slot};
    end
  end

  // ----------------------------------------------------------
  // Response staging and lane buffer writes
  // ----------------------------------------------------------
  logic [FAN_IN-1:0] retire;
  logic [FAN_IN-1:0] staging_active;

  // A copy of lane_active for the staging, which is placed apart from the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_active <= '0;
    end else begin
      for (int l = 0; l < FAN_IN; l++) begin
        if (start_here[l])
          staging_active[l] <= !start_empty;
        else if (run_done[l])
          staging_active[l] <= 1'b0;
      end
    end
  end

  // The staging has its own copy of the ready flop, to keep the long wire to
  // the port out of its write enables.
  logic rsp_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_rsp_ready <= 1'b0;
      rsp_open     <= 1'b0;
    end else begin
      rd_rsp_ready <= 1'b1;
      rsp_open     <= 1'b1;
    end
  end

  // The staging leaves reset a cycle after the rest of the fetcher, to give
  // it its own reset net. No beat can arrive before the first request.
  logic staging_rst_n;

  always_ff @(posedge clk) begin
    staging_rst_n <= rst_n;
  end

  read_staging #(
    .FAN_IN (FAN_IN)
  ) u_staging (
    .clk         (clk),
    .rst_n       (staging_rst_n),
    .rsp_valid   (rd_rsp_valid && rsp_open),
    .rsp_data    (rd_rsp_data),
    .rsp_tag     (rd_rsp_tag),
    .rsp_beat    (rd_rsp_beat),
    .lane_active (staging_active),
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
  logic [FAN_IN-1:0]             start_here;
  logic [FAN_IN-1:0]             release_here;
  logic [FAN_IN-1:0]             take_here;
  logic [FAN_IN-1:0]             load_here;
  logic [FAN_IN-1:0]             fill_here;
  logic [FAN_IN-1:0]             release_q;

  // Releases are applied a cycle late to keep lane_active off the slot
  // counters. The decoder reads a released slot only after its arrival
  // bit has been low once, so the late clear of beat_seen is safe.
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_q <= '0;
    else
      release_q <= lane_active & slot_release & ~run_done;
  end

  always_comb begin
    for (int l = 0; l < FAN_IN; l++) begin
      start_here[l]   = start_hot[l];
      release_here[l] = release_q[l];
      take_here[l]    = take_run && desc_lane_index == LANE_W'(l);
      load_here[l]    = load_pick[l];
      fill_here[l]    = queue_wen && queue_wlane == LANE_W'(l);
      for (int s = 0; s < 16; s++)
        slot_arrived[l][s] = beat_seen[l][s][0] && beat_seen[l][s][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active  <= '0;
      lane_loading <= '0;
      lane_room    <= '1;
      queue_count  <= '0;
      queue_filled <= '0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
    end else begin
      for (int l = 0; l < FAN_IN; l++) begin
        // Queue occupancy: an entry is freed when its run starts
        if (take_here[l])
          queue_wr_ptr[l] <= (queue_wr_ptr[l] == PTR_W'(JOB_DEPTH - 1)) ? '0 : queue_wr_ptr[l] + 1'b1;
        case ({take_here[l], start_here[l]})
          2'b10: begin
            queue_count[l] <= queue_count[l] + 1'b1;
            lane_room[l]   <= (queue_count[l] != CNT_W'(JOB_DEPTH - 1));
          end
          2'b01: begin
            queue_count[l] <= queue_count[l] - 1'b1;
            lane_room[l]   <= 1'b1;
          end
          default: ;
        endcase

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
      end
    end
  end

  // The slot registers of each lane take their own reset a cycle later, to
  // split the reset net. Nothing changes them before a run has started.
  logic [FAN_IN-1:0] slot_rst_n;
  logic [FAN_IN-1:0] retire_late;

  // The staging writes the buffer a cycle after it retires the beat
  always_ff @(posedge clk) begin
    retire_late <= retire;
  end

  always_ff @(posedge clk) begin
    slot_rst_n <= {FAN_IN{rst_n}};
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < FAN_IN; l++) begin
      if (!slot_rst_n[l]) begin
        lane_pending[l]  <= '0;
        next_slot[l]     <= '0;
        free_slots[l]    <= '0;
        lane_has_free[l] <= 1'b0;
        release_slot[l]  <= '0;
        beat_seen[l]     <= '0;
      end else begin
        // Beats outstanding for the lane
        if (issue_slot_hot[l])
          lane_pending[l] <= lane_pending[l] + 6'd2 - 6'(retire[l]);
        else
          lane_pending[l] <= lane_pending[l] - 6'(retire[l]);

        // Slots
        if (start_slot[l]) begin
          next_slot[l]     <= '0;
          free_slots[l]    <= 5'd16;
          lane_has_free[l] <= 1'b1;
          release_slot[l]  <= '0;
        end else begin
          if (issue_slot_hot[l])
            next_slot[l] <= next_slot[l] + 4'd1;
          case ({release_here[l], issue_slot_hot[l]})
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
          if (release_here[l])
            release_slot[l] <= release_slot[l] + 4'd1;
        end

        // Arrival bits
        if (start_seen[l]) begin
          beat_seen[l] <= '0;
        end else begin
          if (release_here[l])
            beat_seen[l][release_slot[l]] <= 2'b00;
          if (retire_late[l] && buf_wen[l])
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
      if (start_unit[l]) begin
        next_unit[l]  <= queue_rdata[33:0];
        unit_carry[l] <= (queue_rdata[16:0] == 17'h1ffff);
      end else if (issue_unit_hot[l]) begin
        next_unit[l][16:0] <= next_unit[l][16:0] + 17'd1;
        unit_carry[l]      <= (next_unit[l][16:0] == 17'h1fffe);
        if (unit_carry[l])
          next_unit[l][33:17] <= next_unit[l][33:17] + 17'd1;
      end
    end
  end

endmodule
