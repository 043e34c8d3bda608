// ============================================================
// run_fetcher_tb.sv
// Unit test of the run fetcher with lane buffers
// ============================================================

module run_fetcher_tb #(
  parameter int FAN_IN = 8
);

  localparam int JOB_DEPTH = (32 / FAN_IN > 4) ? 4 : 32 / FAN_IN;

  // ----------------------------------------------------------
  // Clock, reset and watchdog
  // ----------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_q = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  initial begin
    #600000;
    $display("FAIL: run_fetcher_tb watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  task automatic fail(input string text);
    $display("FAIL: cycle %0d: %s", cycle, text);
    errors++;
    if (errors > 20)
      $fatal(1);
  endtask

  // ----------------------------------------------------------
  // Unit under test and lane buffers
  // ----------------------------------------------------------
  logic                    desc_valid;
  logic                    desc_ready;
  logic                    desc_last;
  logic [45:0]             desc_data;
  logic                    out_desc_valid;
  logic                    out_desc_ready;
  logic [33:0]             out_desc_start;
  logic [6:0]              out_desc_tag;
  logic                    rd_req_valid;
  logic                    rd_req_ready;
  logic [33:0]             rd_req_addr;
  logic [7:0]              rd_req_tag;
  logic                    rd_rsp_valid;
  logic                    rd_rsp_ready;
  logic [255:0]            rd_rsp_data;
  logic [7:0]              rd_rsp_tag;
  logic                    rd_rsp_beat;
  logic [FAN_IN-1:0]       buf_wen;
  logic [FAN_IN-1:0][6:0]  buf_waddr;
  logic [FAN_IN-1:0][63:0] buf_wdata;
  logic [FAN_IN-1:0]       run_start;
  logic [FAN_IN-1:0]       run_empty;
  logic [FAN_IN-1:0][15:0] slot_arrived;
  logic [FAN_IN-1:0]       slot_release;
  logic [FAN_IN-1:0]       run_done;
  logic                    queue_bist_error;

  logic [FAN_IN-1:0]       lane_ren;
  logic [FAN_IN-1:0][6:0]  lane_raddr;
  logic [FAN_IN-1:0][63:0] lane_rdata;
  logic [FAN_IN-1:0]       lane_bist_error;

  run_fetcher #(.FAN_IN(FAN_IN)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_last      (desc_last),
    .desc_data      (desc_data),
    .out_desc_valid (out_desc_valid),
    .out_desc_ready (out_desc_ready),
    .out_desc_start (out_desc_start),
    .out_desc_tag   (out_desc_tag),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_tag     (rd_req_tag),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_ready   (rd_rsp_ready),
    .rd_rsp_data    (rd_rsp_data),
    .rd_rsp_tag     (rd_rsp_tag),
    .rd_rsp_beat    (rd_rsp_beat),
    .buf_wen        (buf_wen),
    .buf_waddr      (buf_waddr),
    .buf_wdata      (buf_wdata),
    .run_start      (run_start),
    .run_empty      (run_empty),
    .slot_arrived   (slot_arrived),
    .slot_release   (slot_release),
    .run_done       (run_done),
    .bist_en        (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (7'd0),
    .bist_data      (1'b0),
    .bist_expect    (1'b0),
    .bist_error     (queue_bist_error)
  );

  for (genvar l = 0; l < FAN_IN; l++) begin : g_lane
    sram_1r1w #(.DEPTH(128), .WIDTH(64), .INDEX(1 + l)) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .wen         (buf_wen[l]),
      .waddr       (buf_waddr[l]),
      .wdata       (buf_wdata[l]),
      .ren         (lane_ren[l]),
      .raddr       (lane_raddr[l]),
      .rdata       (lane_rdata[l]),
      .bist_en     (1'b0),
      .bist_wen    (1'b0),
      .bist_ren    (1'b0),
      .bist_addr   (7'd0),
      .bist_data   (1'b0),
      .bist_expect (1'b0),
      .bist_error  (lane_bist_error[l])
    );
  end

  // ----------------------------------------------------------
  // Memory contents
  // ----------------------------------------------------------
  function automatic logic [63:0] unit_word(input logic [33:0] unit, input int word);
    logic [63:0] x;
    x = {27'h2b3c4d5, unit, 3'(word)};
    x = x ^ (x >> 29);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  // ----------------------------------------------------------
  // Test bench state, written at negedge by the sequence and at
  // posedge by the models
  // ----------------------------------------------------------
  typedef struct {
    logic        last;
    logic [45:0] data;
    int          units;
  } descriptor_t;

  typedef struct {
    logic [33:0] start;
    logic        empty;
    int          units;
  } run_t;

  typedef struct {
    logic [33:0] unit;
    logic [7:0]  tag;
    logic        beat;
    int          due;
  } beat_t;

  // Runs taken for each lane, kept in a ring of fixed arrays
  descriptor_t send_queue [$];
  run_t        lane_runs [FAN_IN][16];
  int          lane_runs_head [FAN_IN];
  int          lane_runs_count [FAN_IN];
  logic [40:0] out_expect [$];
  beat_t       pending [$];

  // Modes set by the sequence
  int   latency_min     = 4;
  int   latency_max     = 60;
  int   rsp_percent     = 90;
  int   req_percent     = 80;
  int   desc_percent    = 70;
  int   out_percent     = 60;
  int   stall_percent [FAN_IN];
  logic lane_pause    [FAN_IN];
  logic out_pause       = 1'b0;
  logic burst_mode      = 1'b0;
  logic trickle_mode    = 1'b0;
  logic trickle_count   = 1'b0;
  int   trickle_reqs  [FAN_IN];

  // Lane models
  logic        lane_busy      [FAN_IN];
  logic [33:0] lane_start     [FAN_IN];
  int          lane_units     [FAN_IN];
  int          lane_unit      [FAN_IN];
  int          lane_word      [FAN_IN];
  int          lane_released  [FAN_IN];
  int          lane_requested [FAN_IN];
  int          lane_late_reqs [FAN_IN];
  int          lane_done_at   [FAN_IN];
  int          lane_port_beats[FAN_IN];
  int          lane_queued    [FAN_IN];
  logic        lane_notify    [FAN_IN];
  logic        lane_notify_done[FAN_IN];
  logic [2:0]  read_valid     [FAN_IN];
  logic [63:0] read_expect    [FAN_IN][3];

  int out_queued = 0;
  int port_beats = 0;
  int hold_timer = 0;
  logic burst_release = 1'b0;

  // Coverage
  int desc_stalls     = 0;
  int out_stalls      = 0;
  int words_checked   = 0;
  int runs_checked    = 0;
  int empty_runs      = 0;
  int overread_beats  = 0;
  int max_port_beats  = 0;
  int max_burst       = 0;
  int burst_length    = 0;
  int late_requests   = 0;

  initial begin
    for (int l = 0; l < FAN_IN; l++) begin
      stall_percent[l]   = 10;
      lane_pause[l]      = 1'b0;
      lane_busy[l]       = 1'b0;
      lane_start[l]      = '0;
      lane_units[l]      = 0;
      lane_unit[l]       = 0;
      lane_word[l]       = 0;
      lane_released[l]   = 0;
      lane_requested[l]  = 0;
      lane_late_reqs[l]  = 0;
      lane_done_at[l]    = 0;
      lane_port_beats[l] = 0;
      lane_queued[l]     = 0;
      lane_notify[l]     = 1'b0;
      lane_runs_head[l]  = 0;
      lane_runs_count[l] = 0;
      trickle_reqs[l]    = 0;
      lane_notify_done[l] = 1'b0;
      read_valid[l]      = 3'b000;
    end
  end

  // ----------------------------------------------------------
  // Models, one posedge process so that their order is fixed
  // ----------------------------------------------------------
  always @(posedge clk) begin
    rst_q <= rst_n;
    if (rst_q) begin
      cycle_models();
    end else begin
      desc_valid     <= 1'b0;
      desc_last      <= 1'b0;
      desc_data      <= '0;
      out_desc_ready <= 1'b0;
      rd_req_ready   <= 1'b0;
      rd_rsp_valid   <= 1'b0;
      rd_rsp_data    <= '0;
      rd_rsp_tag     <= '0;
      rd_rsp_beat    <= 1'b0;
      slot_release   <= '0;
      run_done       <= '0;
      lane_ren       <= '0;
      lane_raddr     <= '0;
    end
    cycle <= cycle + 1;
  end

  task automatic cycle_models();
    logic [3:0] lane;
    logic       expect_ready;
    int         index;
    int         due_count;
    int         slot;
    run_t       run;

    // Run starts free a queue entry in the same cycle
    for (int l = 0; l < FAN_IN; l++) begin
      if (run_start[l]) begin
        if (lane_queued[l] == 0 || lane_runs_count[l] == 0) begin
          fail($sformatf("lane %0d run_start with no descriptor queued", l));
          continue;
        end
        if (lane_busy[l])
          fail($sformatf("lane %0d run_start before run_done", l));
        if (lane_port_beats[l] != 0)
          fail($sformatf("lane %0d run_start with %0d beats unanswered", l, lane_port_beats[l]));
        lane_queued[l]--;
        run = lane_runs[l][lane_runs_head[l]];
        lane_runs_head[l] = (lane_runs_head[l] + 1) % 16;
        lane_runs_count[l]--;
        if (run_empty[l] !== run.empty)
          fail($sformatf("lane %0d run_empty %b, expected %b", l, run_empty[l], run.empty));
        lane_start[l]     = run.start;
        lane_units[l]     = run.units;
        lane_unit[l]      = 0;
        lane_word[l]      = 0;
        lane_released[l]  = 0;
        lane_requested[l] = 0;
        lane_late_reqs[l] = 0;
        lane_busy[l]      = !run.empty;
        if (run.empty)
          empty_runs++;
      end
    end

    // Descriptor port: ready must follow the queue occupancy exactly
    if (desc_valid) begin
      lane = desc_data[38:35];
      expect_ready = desc_last ? (out_queued < JOB_DEPTH) : (lane_queued[lane] < JOB_DEPTH);
      if (desc_ready !== expect_ready)
        fail($sformatf("desc_ready %b, expected %b (last %b lane %0d)", desc_ready, expect_ready,
                       desc_last, lane));
      if (desc_ready) begin
        if (desc_last) begin
          out_queued++;
          out_expect.push_back({desc_data[45:39], desc_data[33:0]});
        end else begin
          run.start = desc_data[33:0];
          run.empty = desc_data[34];
          run.units = send_queue[0].units;
          lane_runs[lane][(lane_runs_head[lane] + lane_runs_count[lane]) % 16] = run;
          lane_runs_count[lane]++;
          lane_queued[lane]++;
        end
        void'(send_queue.pop_front());
      end else begin
        if (desc_last)
          out_stalls++;
        else
          desc_stalls++;
      end
    end
    if (!desc_valid || desc_ready) begin
      if (send_queue.size() > 0 && $urandom_range(99) < desc_percent) begin
        desc_valid <= 1'b1;
        desc_last  <= send_queue[0].last;
        desc_data  <= send_queue[0].data;
      end else begin
        desc_valid <= 1'b0;
      end
    end

    // Output descriptors
    if (out_desc_valid && out_desc_ready) begin
      if (out_expect.size() == 0) begin
        fail("output descriptor with none expected");
      end else begin
        if ({out_desc_tag, out_desc_start} !== out_expect[0])
          fail($sformatf("output descriptor %h, expected %h", {out_desc_tag, out_desc_start},
                         out_expect[0]));
        void'(out_expect.pop_front());
      end
      out_queued--;
    end
    out_desc_ready <= !out_pause && ($urandom_range(99) < out_percent);

    // Read requests
    if (rd_req_valid && rd_req_ready) begin
      int l;
      l = int'(rd_req_tag[7:4]);
      if (l >= FAN_IN) begin
        fail($sformatf("request tag %h names no lane", rd_req_tag));
      end else begin
        if (!lane_busy[l]) begin
          // One request may still sit in the port register at run_done
          lane_late_reqs[l]++;
          late_requests++;
          if (lane_late_reqs[l] > 1)
            fail($sformatf("lane %0d request after its run ended", l));
        end
        if (rd_req_addr !== 34'(lane_start[l] + 34'(lane_requested[l])))
          fail($sformatf("lane %0d request unit %h, expected %h", l, rd_req_addr,
                         34'(lane_start[l] + 34'(lane_requested[l]))));
        if (int'(rd_req_tag[3:0]) != lane_requested[l] % 16)
          fail($sformatf("lane %0d request slot %0d, expected %0d", l, rd_req_tag[3:0],
                         lane_requested[l] % 16));
        if (lane_requested[l] - lane_released[l] >= 16)
          fail($sformatf("lane %0d request into a slot not yet released", l));
        lane_requested[l]++;
        if (trickle_count)
          trickle_reqs[l]++;
        for (int b = 0; b < 2; b++) begin
          beat_t entry;
          entry.unit = rd_req_addr;
          entry.tag  = rd_req_tag;
          entry.beat = 1'(b);
          entry.due  = (burst_mode || trickle_mode) ? 32'h7fffffff :
                       cycle + $urandom_range(latency_max, latency_min);
          pending.push_back(entry);
        end
        lane_port_beats[l] += 2;
        port_beats += 2;
        if (port_beats > 32)
          fail($sformatf("%0d beats in flight at the port", port_beats));
        if (port_beats > max_port_beats)
          max_port_beats = port_beats;
      end
    end
    rd_req_ready <= burst_mode || ($urandom_range(99) < req_percent);

    // Read responses: any due beat, in random order
    if (!rd_rsp_ready)
      fail("rd_rsp_ready low outside reset");
    if (rd_rsp_valid) begin
      int l;
      l = int'(rd_rsp_tag[7:4]);
      lane_port_beats[l]--;
      port_beats--;
      if (!lane_busy[l])
        overread_beats++;
      burst_length++;
      if (burst_length > max_burst)
        max_burst = burst_length;
    end else begin
      burst_length = 0;
    end

    if (burst_mode) begin
      hold_timer++;
      if (!burst_release && (lane_port_beats[0] >= 32 || (hold_timer > 600 && pending.size() > 0))) begin
        burst_release = 1'b1;
        foreach (pending[i])
          pending[i].due = cycle;
      end
    end

    // Trickle: the oldest request is answered every twelve cycles
    if (trickle_mode && cycle % 12 == 0 && pending.size() >= 2) begin
      pending[0].due = cycle;
      pending[1].due = cycle;
    end

    due_count = 0;
    foreach (pending[i])
      if (pending[i].due <= cycle)
        due_count++;
    if (burst_release && due_count == 0) begin
      burst_release = 1'b0;
      hold_timer    = 0;
    end
    if (due_count > 0 && (burst_release || $urandom_range(99) < rsp_percent)) begin
      logic [255:0] data;
      int           pick;
      index = $urandom_range(due_count - 1);
      pick  = 0;
      foreach (pending[i]) begin
        if (pending[i].due <= cycle) begin
          if (index == 0)
            pick = i;
          index--;
        end
      end
      for (int w = 0; w < 4; w++)
        data[64*w +: 64] = unit_word(pending[pick].unit, 4 * int'(pending[pick].beat) + w);
      rd_rsp_valid <= 1'b1;
      rd_rsp_data  <= data;
      rd_rsp_tag   <= pending[pick].tag;
      rd_rsp_beat  <= pending[pick].beat;
      pending.delete(pick);
    end else begin
      rd_rsp_valid <= 1'b0;
    end

    // Lane buffer writes stop one cycle after run_done
    for (int l = 0; l < FAN_IN; l++) begin
      if (buf_wen[l] && !lane_busy[l] && cycle > lane_done_at[l] + 1)
        fail($sformatf("lane %0d buffer written outside its run", l));
    end

    // Decoder models: check read data, read arrived slots word by word.
    // A read is recorded here one cycle before its ren is seen, so its data
    // is checked three posedges later.
    for (int l = 0; l < FAN_IN; l++) begin
      if (read_valid[l][2]) begin
        words_checked++;
        if (lane_rdata[l] !== read_expect[l][2])
          fail($sformatf("lane %0d buffer word %h, expected %h", l, lane_rdata[l], read_expect[l][2]));
      end
      read_valid[l][2]  = read_valid[l][1];
      read_expect[l][2] = read_expect[l][1];
      read_valid[l][1]  = read_valid[l][0];
      read_expect[l][1] = read_expect[l][0];
      read_valid[l][0]  = 1'b0;
    end

    slot_release <= '0;
    run_done     <= '0;
    lane_ren     <= '0;
    for (int l = 0; l < FAN_IN; l++) begin
      if (lane_notify[l]) begin
        lane_notify[l] = 1'b0;
        if (lane_notify_done[l]) begin
          run_done[l]     <= 1'b1;
          lane_busy[l]    = 1'b0;
          lane_done_at[l] = cycle + 1;
          runs_checked++;
        end else begin
          slot_release[l] <= 1'b1;
          lane_released[l]++;
        end
        continue;
      end
      if (!lane_busy[l] || lane_pause[l] || $urandom_range(99) < stall_percent[l])
        continue;
      slot = lane_unit[l] % 16;
      if (lane_word[l] == 0 && !slot_arrived[l][slot])
        continue;
      lane_ren[l]       <= 1'b1;
      lane_raddr[l]     <= 7'(8 * slot + lane_word[l]);
      read_valid[l][0]  = 1'b1;
      read_expect[l][0] = unit_word(34'(lane_start[l] + 34'(lane_unit[l])), lane_word[l]);
      lane_word[l]++;
      if (lane_word[l] == 8) begin
        lane_word[l]        = 0;
        lane_notify[l]      = 1'b1;
        lane_notify_done[l] = (lane_unit[l] == lane_units[l] - 1);
        lane_unit[l]++;
      end
    end
  endtask

  // ----------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------
  function automatic logic [45:0] run_word(input logic [6:0] tag, input int lane, input logic empty,
                                           input logic [33:0] start);
    return {tag, 4'(lane), empty, start};
  endfunction

  task automatic queue_job(input int min_units, input int max_units, input int empty_percent,
                           input int only_lane, input logic near_carry = 1'b0);
    int          order [$];
    logic [6:0]  tag;
    descriptor_t entry;
    tag = 7'($urandom);
    for (int l = 0; l < FAN_IN; l++)
      order.push_back(l);
    order.shuffle();
    for (int i = 0; i < FAN_IN; i++) begin
      int   l;
      logic empty;
      l     = order[i];
      empty = (only_lane >= 0) ? (l != only_lane) : ($urandom_range(99) < empty_percent);
      entry.last  = 1'b0;
      entry.units = empty ? 0 : $urandom_range(max_units, min_units);
      entry.data  = run_word(tag, l, empty, {$urandom, 2'($urandom)});
      // Starts just below a carry out of bit 16, or the top of the space
      if (near_carry)
        entry.data[16:0] = 17'h1fff0 + 17'($urandom_range(15));
      if (near_carry && l == 0)
        entry.data[33:17] = '1;
      send_queue.push_back(entry);
    end
    entry.last  = 1'b1;
    entry.units = 0;
    entry.data  = {tag, 5'd0, $urandom, 2'($urandom)};
    send_queue.push_back(entry);
  endtask

  task automatic wait_idle(input string phase);
    int waited;
    logic busy;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = send_queue.size() > 0 || out_expect.size() > 0 || pending.size() > 0 || desc_valid;
      for (int l = 0; l < FAN_IN; l++)
        busy = busy || lane_busy[l] || lane_runs_count[l] > 0;
    end while (busy && waited < 60000);
    if (busy)
      fail($sformatf("phase %s did not finish", phase));
    repeat (40) @(negedge clk);
    $display("  phase %-8s done at cycle %0d", phase, cycle);
  endtask

  initial begin
    descriptor_t entry;

    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // Random lengths, short latency, several queued jobs
    for (int j = 0; j < 4; j++)
      queue_job(1, 40, 15, -1, j == 1);
    wait_idle("basic");

    // Long and scattered latency with slow decoders: run_done arrives
    // while over-read requests are still unanswered
    latency_min = 20;
    latency_max = 200;
    for (int l = 0; l < FAN_IN; l++)
      stall_percent[l] = 20 + 70 * l / FAN_IN;
    for (int j = 0; j < 4; j++)
      queue_job(1, 24, 20, -1);
    wait_idle("latency");

    // Bursts of 32 back-to-back beats for one lane
    for (int l = 0; l < FAN_IN; l++)
      stall_percent[l] = 0;
    burst_mode = 1'b1;
    for (int j = 0; j < 2; j++)
      queue_job(40, 60, 0, 0);
    wait_idle("burst");
    burst_mode  = 1'b0;
    latency_min = 4;
    latency_max = 60;

    // Round robin: with the request limit reached and one request answered
    // at a time, every lane must win in turn
    for (int l = 0; l < FAN_IN; l++)
      lane_pause[l] = 1'b1;
    trickle_mode = 1'b1;
    queue_job(40, 40, 0, -1);
    wait (port_beats == 32);
    @(negedge clk);
    trickle_count = 1'b1;
    repeat (12 * 8 * FAN_IN) @(negedge clk);
    trickle_count = 1'b0;
    trickle_mode  = 1'b0;
    foreach (pending[i])
      pending[i].due = cycle + 4 * i;
    for (int l = 0; l < FAN_IN; l++) begin
      lane_pause[l] = 1'b0;
      if (trickle_reqs[l] < 7 || trickle_reqs[l] > 9)
        fail($sformatf("lane %0d won %0d of %0d requests in turn", l, trickle_reqs[l], 8 * FAN_IN));
    end
    wait_idle("turns");

    // Jobs of empty runs only
    for (int j = 0; j < JOB_DEPTH; j++)
      queue_job(0, 0, 100, -1);
    wait_idle("empty");

    // Queue full: lane 0 holds its run while four more wait behind it, and
    // a sixth descriptor for it is held off. Then the output queue fills.
    lane_pause[0] = 1'b1;
    out_pause     = 1'b1;
    for (int r = 0; r < JOB_DEPTH + 2; r++) begin
      entry.last  = 1'b0;
      entry.units = 20;
      entry.data  = run_word(7'(r), 0, 1'b0, {$urandom, 2'($urandom)});
      send_queue.push_back(entry);
    end
    for (int r = 0; r < JOB_DEPTH + 1; r++) begin
      entry.last  = 1'b1;
      entry.units = 0;
      entry.data  = {7'(r), 5'd0, $urandom, 2'($urandom)};
      send_queue.push_back(entry);
    end
    repeat (400) @(negedge clk);
    if (desc_stalls == 0)
      fail("lane queue never filled");
    lane_pause[0] = 1'b0;
    repeat (1500) @(negedge clk);
    if (out_stalls == 0)
      fail("output queue never filled");
    out_pause = 1'b0;
    wait_idle("full");

    // Mixed traffic
    latency_min = 2;
    latency_max = 140;
    for (int l = 0; l < FAN_IN; l++)
      stall_percent[l] = $urandom_range(60);
    for (int j = 0; j < 6; j++)
      queue_job(1, 70, 25, -1);
    wait_idle("mixed");

    if (overread_beats == 0)
      fail("no over-read beat was discarded");
    if (max_burst < 32)
      fail($sformatf("longest burst %0d beats, expected 32", max_burst));

    $display("  words %0d, runs %0d, empty runs %0d, over-read beats %0d, late requests %0d",
             words_checked, runs_checked, empty_runs, overread_beats, late_requests);
    $display("  most beats at the port %0d, longest burst %0d, stalls %0d lane and %0d output",
             max_port_beats, max_burst, desc_stalls, out_stalls);
    if (errors == 0) begin
      $display("PASS: run_fetcher_tb");
      $finish;
    end else begin
      $display("FAIL: run_fetcher_tb %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
