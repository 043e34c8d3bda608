// ============================================================
// merge_engine_tb.sv
// Self-checking testbench of the merge engine partition
// ============================================================

module merge_engine_tb;

  import engine_case_pkg::*;

  // ============================================================
  // Clock and reset
  // ============================================================
  real  period_ns = 0.714;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 500.0 * 1ps) clk = ~clk;
  end

  // ============================================================
  // Partition ports
  // ============================================================
  logic         desc_valid      = 1'b0;
  logic         desc_ready;
  logic         desc_last       = 1'b0;
  logic [45:0]  desc_data       = '0;

  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [33:0]  rd_req_addr;
  logic [7:0]   rd_req_tag;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready;
  logic [255:0] rd_rsp_data;
  logic [7:0]   rd_rsp_tag;
  logic         rd_rsp_beat;

  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [33:0]  wr_req_addr;
  logic         wr_req_last;
  logic [255:0] wr_req_data;
  logic         wr_rsp_valid;
  logic         wr_rsp_ready;

  logic         ctl_done_valid;
  logic         ctl_done_ready;
  logic [6:0]   ctl_done_tag;
  logic [33:0]  ctl_done_len;
  logic [39:0]  ctl_done_keys;
  logic         ctl_busy;

  logic         bist_start      = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic [3:0]   bist_fail_macro;

  logic         scan_en         = 1'b0;
  logic [7:0]   scan_in         = '0;
  logic [7:0]   scan_out;

  merge_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_last       (desc_last),
    .desc_data       (desc_data),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_addr     (rd_req_addr),
    .rd_req_tag      (rd_req_tag),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_ready    (rd_rsp_ready),
    .rd_rsp_data     (rd_rsp_data),
    .rd_rsp_tag      (rd_rsp_tag),
    .rd_rsp_beat     (rd_rsp_beat),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_addr     (wr_req_addr),
    .wr_req_last     (wr_req_last),
    .wr_req_data     (wr_req_data),
    .wr_rsp_valid    (wr_rsp_valid),
    .wr_rsp_ready    (wr_rsp_ready),
    .ctl_done_valid  (ctl_done_valid),
    .ctl_done_ready  (ctl_done_ready),
    .ctl_done_tag    (ctl_done_tag),
    .ctl_done_len    (ctl_done_len),
    .ctl_done_keys   (ctl_done_keys),
    .ctl_busy        (ctl_busy),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_macro (bist_fail_macro),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ============================================================
  // Memory, write port and port rules
  // ============================================================
  int start_bound [FAN_IN];
  int start_seen  [FAN_IN];
  int beats_open;
  int results_taken;

  engine_memory memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_last    (desc_last),
    .desc_data    (desc_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_tag   (rd_req_tag),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_ready (rd_rsp_ready),
    .rd_rsp_data  (rd_rsp_data),
    .rd_rsp_tag   (rd_rsp_tag),
    .rd_rsp_beat  (rd_rsp_beat),
    .start_bound  (start_bound),
    .start_seen   (start_seen),
    .beats_open   (beats_open)
  );

  engine_writer writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_last      (desc_last),
    .wr_req_valid   (wr_req_valid),
    .wr_req_ready   (wr_req_ready),
    .wr_req_addr    (wr_req_addr),
    .wr_req_last    (wr_req_last),
    .wr_req_data    (wr_req_data),
    .wr_rsp_valid   (wr_rsp_valid),
    .wr_rsp_ready   (wr_rsp_ready),
    .ctl_done_valid (ctl_done_valid),
    .ctl_done_ready (ctl_done_ready),
    .ctl_done_tag   (ctl_done_tag),
    .ctl_done_len   (ctl_done_len),
    .ctl_done_keys  (ctl_done_keys),
    .results_taken  (results_taken)
  );

  engine_port_check #(.NAME("desc"), .WIDTH(47), .DUT_SENDS(1'b0)) desc_check (
    .clk (clk), .rst_n (rst_n), .valid (desc_valid), .ready (desc_ready), .payload ({desc_last, desc_data})
  );
  engine_port_check #(.NAME("rd_req"), .WIDTH(42), .DUT_SENDS(1'b1)) rd_req_check (
    .clk (clk), .rst_n (rst_n), .valid (rd_req_valid), .ready (rd_req_ready), .payload ({rd_req_tag, rd_req_addr})
  );
  engine_port_check #(.NAME("rd_rsp"), .WIDTH(1), .DUT_SENDS(1'b0), .ALWAYS_READY(1'b1)) rd_rsp_check (
    .clk (clk), .rst_n (rst_n), .valid (rd_rsp_valid), .ready (rd_rsp_ready), .payload (rd_rsp_beat)
  );
  engine_port_check #(.NAME("wr_req"), .WIDTH(291), .DUT_SENDS(1'b1)) wr_req_check (
    .clk (clk), .rst_n (rst_n), .valid (wr_req_valid), .ready (wr_req_ready), .payload ({wr_req_last, wr_req_addr, wr_req_data})
  );
  engine_port_check #(.NAME("wr_rsp"), .WIDTH(1), .DUT_SENDS(1'b0), .ALWAYS_READY(1'b1)) wr_rsp_check (
    .clk (clk), .rst_n (rst_n), .valid (wr_rsp_valid), .ready (wr_rsp_ready), .payload (1'b0)
  );
  engine_port_check #(.NAME("ctl_done"), .WIDTH(81), .DUT_SENDS(1'b1)) done_check (
    .clk (clk), .rst_n (rst_n), .valid (ctl_done_valid), .ready (ctl_done_ready), .payload ({ctl_done_tag, ctl_done_len, ctl_done_keys})
  );

  // ============================================================
  // Descriptor feeder
  // ============================================================
  longint unsigned feed_random  = 1;
  bit [46:0]       feed_queue [$];
  int              feed_gap_pct = 0;
  bit              feed_shuffle = 1'b0;
  bit              feed_ahead   = 1'b0;
  int              feed_wait    = 0;
  int              feed_jobs    = 0;
  bit              feed_in_job  = 1'b0;
  bit              feed_hold    = 1'b0;
  bit [63:0]       noise        = '0;

  task automatic queue_job(int index);
    engine_job job = jobs[index];
    int        lanes [FAN_IN];
    int        other;
    int        swap;

    for (int lane = 0; lane < FAN_IN; lane++) lanes[lane] = lane;
    if (feed_shuffle) begin
      for (int i = FAN_IN - 1; i > 0; i--) begin
        other        = random_range(feed_random, 0, i);
        swap         = lanes[i];
        lanes[i]     = lanes[other];
        lanes[other] = swap;
      end
    end

    job_order.push_back(index);
    for (int i = 0; i < FAN_IN; i++) feed_queue.push_back({1'b0, job.lane_desc[lanes[i]]});
    feed_queue.push_back({1'b1, job.out_desc});
  endtask

  task automatic queue_case();
    foreach (jobs[j]) queue_job(j);
  endtask

  // Copy of a job with every run moved up by shift lanes, appended to jobs
  function automatic int add_shifted_job(int index, int shift);
    engine_job job  = jobs[index];
    engine_job copy = new();
    int        from;

    copy.index = jobs.size();
    for (int lane = 0; lane < FAN_IN; lane++) begin
      from                        = (lane - shift + FAN_IN) % FAN_IN;
      copy.lane_desc[lane]        = job.lane_desc[from];
      copy.lane_desc[lane][38:35] = 4'(lane);
      copy.run_empty[lane]        = job.run_empty[from];
      copy.run_start[lane]        = job.run_start[from];
      copy.run_end[lane]          = job.run_end[from];
    end
    copy.out_desc    = job.out_desc;
    copy.out_start   = job.out_start;
    copy.expect_tag  = job.expect_tag;
    copy.expect_len  = job.expect_len;
    copy.expect_keys = job.expect_keys;
    copy.image       = job.image;
    jobs.push_back(copy);
    return copy.index;
  endfunction

  // As the dispatcher, the feeder starts a job only while fewer than
  // JOB_DEPTH sent jobs wait for their result. With feed_ahead it offers
  // every beat at once, so desc_ready alone keeps the lane queues in bounds.
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_valid  <= 1'b0;
      feed_wait   = 0;
      feed_jobs   = 0;
      feed_in_job = 1'b0;
      feed_hold   = 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        if (feed_queue.size() > 0) void'(feed_queue.pop_front());
        if (desc_last) feed_jobs++;
        feed_in_job = !desc_last;
        if (feed_gap_pct > 0 && random_percent(feed_random, feed_gap_pct)) feed_wait = random_range(feed_random, 1, 6);
      end
      feed_hold = !feed_ahead && !feed_in_job && !(desc_valid && !desc_ready) && feed_jobs - results_taken >= JOB_DEPTH;

      if (feed_wait > 0) begin
        feed_wait--;
        desc_valid <= 1'b0;
      end else begin
        desc_valid <= feed_queue.size() > 0 && !feed_hold;
      end
    end

    // idle beats carry noise
    if (feed_queue.size() > 0 && rst_n && feed_wait == 0 && !feed_hold) begin
      desc_last <= feed_queue[0][46];
      desc_data <= feed_queue[0][45:0];
    end else begin
      noise     = {next_random(feed_random), next_random(feed_random)};
      desc_last <= noise[63];
      desc_data <= noise[45:0];
    end
  end

  // ============================================================
  // Descriptor, status and self-test checks
  // ============================================================
  longint unsigned cycle         = 0;
  longint unsigned release_cycle = 0;
  longint unsigned last_progress = 0;
  longint unsigned cycle_limit   = 400000;
  bit [4:0]        reset_history = 5'b11111;
  int              high_run      = 0;
  bit              armed         = 1'b0;
  bit              first_pending = 1'b0;

  int              lane_taken [FAN_IN];
  int              lane_beat  [FAN_IN][$];
  int              beats_taken    = 0;
  int              out_taken      = 0;
  int              partial_beats  = 0;
  int              results_shown  = 0;
  int              results_done   = 0;
  bit              result_showing = 1'b0;
  bit [2:0]        busy_history   = 3'b000;
  bit [2:0]        idle_history   = 3'b000;
  int              desc_stall     = 0;
  int              most_held      = 0;

  bit              bist_running      = 1'b0;
  bit              bist_result_held  = 1'b0;
  bit              bist_expect_pass  = 1'b1;
  bit [3:0]        bist_expect_macro = 4'd15;
  bit              bist_pass_held    = 1'b0;
  bit [3:0]        bist_macro_held   = 4'd0;
  bit              bist_done_before  = 1'b0;
  bit              bist_busy_before  = 1'b0;
  longint unsigned bist_start_cycle  = 0;
  longint unsigned bist_done_cycle   = 0;
  int              bist_done_count   = 0;
  int              bist_rise_count   = 0;
  int              bist_done_pulses  = 0;
  bit              stray_busy        = 1'b0;
  bit              missing_busy      = 1'b0;

  // port values in the cycle of the last start pulse
  longint unsigned pulse_cycle       = 0;
  bit              pulse_ctl_busy    = 1'b0;
  bit              pulse_bist_busy   = 1'b0;
  bit              pulse_result      = 1'b0;
  bit              beat_watch        = 1'b0;
  longint unsigned beat_cycle        = 0;

  initial begin
    for (int lane = 0; lane < FAN_IN; lane++) lane_taken[lane] = 0;
  end

  always @(posedge clk) begin
    automatic bit running       = armed && rst_n && reset_history[0];
    automatic bit status_window = armed && reset_history == 5'b00000;
    automatic int lane          = int'(desc_data[38:35]);
    automatic int freed;
    automatic bit sure_room;
    automatic int excess;
    automatic int parked_first;

    cycle <= cycle + 1;
    high_run = rst_n ? high_run + 1 : 0;

    // status outputs in reset, one cycle behind the valids and readies
    if (status_window) begin
      if (ctl_busy)  fail("status", "ctl_busy high in reset");
      if (bist_busy) fail("status", "bist_busy high in reset");
      if (bist_done) fail("status", "bist_done high in reset");
    end

    if (!rst_n) begin
      for (int i = 0; i < FAN_IN; i++) begin
        lane_taken[i] = 0;
        lane_beat[i].delete();
      end
      beats_taken      = 0;
      out_taken        = 0;
      partial_beats    = 0;
      results_shown    = 0;
      results_done     = 0;
      result_showing   = 1'b0;
      busy_history     = 3'b000;
      idle_history     = 3'b000;
      desc_stall       = 0;
      bist_running     = 1'b0;
      bist_result_held = 1'b0;
      bist_done_before = 1'b0;
      bist_busy_before = 1'b0;
      release_cycle    = cycle + 1;
    end

    if (running) begin
      // a beat offered in the first cycle after reset is taken within four cycles
      if (high_run == 2) first_pending = desc_valid;
      if (desc_valid && desc_ready) first_pending = 1'b0;
      if (high_run == 6 && first_pending) fail("desc", "beat offered in the first cycle after reset not taken within four cycles");

      // self-test holds the port
      if (bist_busy && bist_busy_before && desc_ready) fail("desc", "desc_ready high while the self-test runs");

      // liveness: a beat whose queue surely has room is taken, unless an
      // earlier beat may still wait at the pin for room in its own queue
      if (desc_last) begin
        sure_room = out_taken - results_done < JOB_DEPTH;
      end else if (lane < FAN_IN) begin
        freed     = (results_done > start_seen[lane]) ? results_done : start_seen[lane];
        sure_room = lane_taken[lane] - freed < JOB_DEPTH;
      end else begin
        sure_room = 1'b0;
      end
      if (out_taken - results_done > JOB_DEPTH) sure_room = 1'b0;
      for (int i = 0; i < FAN_IN; i++) begin
        freed = (results_done > start_seen[i]) ? results_done : start_seen[i];
        if (lane_taken[i] - freed > JOB_DEPTH) sure_room = 1'b0;
      end
      if (desc_valid && !desc_ready && sure_room && !bist_busy && !bist_running) desc_stall++;
      else desc_stall = 0;
      if (desc_stall == 8) fail("desc", $sformatf("beat %h waits 8 cycles with room in its queue (%0d jobs taken, %0d results taken)",
                                                  desc_data, out_taken, results_done));

      // results
      if (ctl_done_valid) begin
        if (!result_showing) results_shown++;
        result_showing = 1'b1;
        if (ctl_done_ready) begin
          results_done++;
          result_showing = 1'b0;
        end
      end

      // Taken beats: no lane queue may overflow. The pin stage holds up to
      // PIN_BEATS beats in order, so a run descriptor beyond its queue's room
      // may be taken only if it and every later beat fit there. A run counts
      // as started once the reads allow it (start_bound), an upper bound.
      if (desc_valid && desc_ready) begin
        if (!desc_last) begin
          if (lane >= FAN_IN) begin
            fail("desc", $sformatf("bench sent lane %0d", lane));
          end else begin
            lane_beat[lane].push_back(beats_taken);
            lane_taken[lane]++;
          end
          partial_beats++;
        end else begin
          out_taken++;
          partial_beats = 0;
        end
        beats_taken++;

        parked_first = beats_taken;
        for (int i = 0; i < FAN_IN; i++) begin
          excess = lane_taken[i] - start_bound[i] - JOB_DEPTH;
          if (excess > 0 && lane_beat[i][lane_taken[i] - excess] < parked_first) parked_first = lane_beat[i][lane_taken[i] - excess];
        end
        if (beats_taken - parked_first > PIN_BEATS)
          fail("desc", $sformatf("beat %h taken with %0d beats waiting for queue room (lane runs taken %p, at most started %p)",
                                 desc_data, beats_taken - parked_first, lane_taken, start_bound));
      end
      if (out_taken - results_done > most_held) most_held = out_taken - results_done;

      // ctl_busy follows the jobs held, two cycles behind
      busy_history = {busy_history[1:0], partial_beats > 0 || out_taken > results_shown};
      idle_history = {idle_history[1:0], partial_beats == 0 && out_taken == results_done};
      if (busy_history == 3'b111 && !ctl_busy) fail("status", "ctl_busy low while a job is held");
      if (idle_history == 3'b111 && ctl_busy)  fail("status", "ctl_busy high with no job held");

      // self-test
      if (bist_done) begin
        if (!bist_running) begin
          fail("bist", "bist_done with no self-test running");
        end else if (bist_done_before) begin
          fail("bist", "bist_done high for more than one cycle");
        end else begin
          if (bist_pass != bist_expect_pass || bist_fail_macro != bist_expect_macro)
            fail("bist", $sformatf("self-test result pass %0d macro %0d, expected pass %0d macro %0d",
                                   bist_pass, bist_fail_macro, bist_expect_pass, bist_expect_macro));
          if (cycle - bist_start_cycle < MARCH_CYCLES)
            fail("bist", $sformatf("self-test done after %0d cycles, shorter than a march over a single-port macro", cycle - bist_start_cycle));
          bist_running     = 1'b0;
          bist_result_held = 1'b1;
          bist_pass_held   = bist_pass;
          bist_macro_held  = bist_fail_macro;
          bist_done_cycle  = cycle;
          bist_done_count++;
        end
      end else if (bist_result_held && (bist_pass != bist_pass_held || bist_fail_macro != bist_macro_held)) begin
        fail("bist", "bist_pass or bist_fail_macro changed before the next start");
        bist_result_held = 1'b0;
      end
      if (bist_busy && !bist_busy_before) bist_rise_count++;
      if (bist_done && !bist_done_before) bist_done_pulses++;
      if (bist_start) begin
        pulse_cycle     = cycle;
        pulse_ctl_busy  = ctl_busy;
        pulse_bist_busy = bist_busy;
        pulse_result    = ctl_done_valid && ctl_done_ready;
      end
      if (beat_watch && desc_valid && desc_ready) begin
        beat_watch = 1'b0;
        beat_cycle = cycle;
      end
      // once for each stray self-test, so that later checks still report
      if (bist_busy && !bist_running && cycle > bist_done_cycle + 1 && !stray_busy) begin
        fail("bist", "bist_busy high with no self-test running");
        stray_busy = 1'b1;
      end
      if (!bist_busy) stray_busy = 1'b0;
      if (!bist_busy && bist_running && cycle >= bist_start_cycle + 4 && !missing_busy) begin
        fail("bist", "bist_busy low while the self-test runs");
        missing_busy = 1'b1;
      end
      if (bist_busy || !bist_running) missing_busy = 1'b0;
      bist_done_before = bist_done;
      bist_busy_before = bist_busy;
    end

    // progress
    if ((desc_valid && desc_ready) || (rd_req_valid && rd_req_ready) || rd_rsp_valid || (wr_req_valid && wr_req_ready) ||
        wr_rsp_valid || (ctl_done_valid && ctl_done_ready) || bist_busy || !rst_n) last_progress = cycle;
    if (cycle > last_progress + 20000) begin
      fail("watchdog", "no transfer on any port for 20,000 cycles");
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail("watchdog", $sformatf("run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end

    reset_history = {reset_history[3:0], rst_n};
    if (!rst_n) armed = 1'b1;
  end

  // ============================================================
  // Sequence tasks
  // ============================================================
  function automatic void finish_run();
    $display("read port peak %0d beats requested and not taken, %0d requests open (bounds %0d and %0d)",
             beat_peak, request_peak, MAX_BEATS, MAX_REQUESTS);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // The sequence acts on falling edges, so that its blocking writes never
  // race the rising-edge models.

  // Holds rst_n low for exactly `cycles` rising edges. The feed queue and job
  // order are rebuilt while reset is low, so the restart's first beat is
  // offered in the first cycle after the release.
  task automatic reset_engine(int cycles, int restart_jobs);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    feed_queue.delete();
    job_order.delete();
    for (int j = 0; j < restart_jobs; j++) queue_job(j);
    repeat (cycles - 2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_results(int count);
    while (results_taken < count) @(negedge clk);
  endtask

  task automatic pulse_bist_start(bit taken, bit expect_pass, bit [3:0] expect_macro);
    bist_start = 1'b1;
    if (taken) begin
      bist_running      = 1'b1;
      bist_result_held  = 1'b0;
      bist_start_cycle  = cycle;
      bist_expect_pass  = expect_pass;
      bist_expect_macro = expect_macro;
    end
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done();
    while (bist_running) @(negedge clk);
  endtask

  function automatic void expect_idle(string when);
    if (ctl_busy || bist_busy || !desc_ready)
      fail("bench", $sformatf("%s: ctl_busy %0d bist_busy %0d desc_ready %0d, expected an idle partition", when, ctl_busy, bist_busy, desc_ready));
  endfunction

  // Job 0's first run descriptor is taken offset cycles after the start
  // pulse, 0 or 1, and its later beats wait through the self-test.
  task automatic bist_with_beat(int offset);
    int rises   = bist_rise_count;
    int tests   = bist_done_pulses;
    int results = results_taken;

    expect_idle($sformatf("self-test start with a beat %0d cycles after it", offset));
    beat_watch = 1'b1;
    queue_job(0);
    if (offset == 0) @(negedge clk);
    pulse_bist_start(1'b1, 1'b1, 4'd15);
    while (bist_running && cycle < pulse_cycle + 8 * MARCH_CYCLES) @(negedge clk);
    if (bist_running) fail("bist", $sformatf("no bist_done %0d cycles after the start", 8 * MARCH_CYCLES));
    else $display("self-test with the first beat %0d cycles after its start done in %0d cycles", offset, bist_done_cycle - bist_start_cycle);
    bist_running = 1'b0;
    wait_results(results + 1);

    if (beat_cycle != pulse_cycle + longint'(offset))
      fail("bench", $sformatf("first beat taken %0d cycles after the start pulse, meant %0d", beat_cycle - pulse_cycle, offset));
    if (bist_rise_count - rises != 1 || bist_done_pulses - tests != 1)
      fail("bist", $sformatf("start with a beat %0d cycles after it: %0d self-tests started, %0d finished, expected one",
                             offset, bist_rise_count - rises, bist_done_pulses - tests));
    repeat (10) @(negedge clk);
  endtask

  // Starts while the partition is busy are ignored, judged on the port
  // values in the cycle of the pulse: a self-test in its last cycle, and a
  // job whose result is taken in that cycle.
  task automatic bist_busy_starts();
    longint unsigned length;
    int              rises;
    int              tests;
    int              results;

    expect_idle("self-test start before bist_done");
    pulse_bist_start(1'b1, 1'b1, 4'd15);
    wait_bist_done();
    length = bist_done_cycle - bist_start_cycle;
    repeat (10) @(negedge clk);

    // start in the cycle before bist_done
    rises = bist_rise_count;
    tests = bist_done_pulses;
    pulse_bist_start(1'b1, 1'b1, 4'd15);
    while (cycle + 1 < bist_start_cycle + length) @(negedge clk);
    pulse_bist_start(1'b0, 1'b1, 4'd15);
    wait_bist_done();
    if (bist_done_cycle != pulse_cycle + 1 || !pulse_bist_busy)
      fail("bench", $sformatf("start pulse %0d cycles before bist_done with bist_busy %0d, meant 1 cycle with bist_busy high",
                              bist_done_cycle - pulse_cycle, pulse_bist_busy));
    repeat (int'(length) + 20) @(negedge clk);
    if (bist_rise_count - rises != 1 || bist_done_pulses - tests != 1)
      fail("bist", $sformatf("start in the cycle before bist_done: %0d self-tests started, %0d finished, expected one",
                             bist_rise_count - rises, bist_done_pulses - tests));

    // start in the cycle in which the result is taken
    rises     = bist_rise_count;
    tests     = bist_done_pulses;
    results   = results_taken;
    done_hold = 1'b1;
    queue_job(0);
    while (!ctl_done_valid) @(negedge clk);
    repeat (4) @(negedge clk);
    done_hold = 1'b0;
    @(negedge clk);
    pulse_bist_start(1'b0, 1'b1, 4'd15);
    if (!pulse_result || !pulse_ctl_busy)
      fail("bench", $sformatf("start pulse with result taken %0d and ctl_busy %0d, meant both high", pulse_result, pulse_ctl_busy));
    wait_results(results + 1);
    repeat (int'(length) + 20) @(negedge clk);
    if (bist_rise_count != rises || bist_done_pulses != tests)
      fail("bist", $sformatf("start in the cycle of the result transfer: %0d self-tests started, %0d finished, expected none",
                             bist_rise_count - rises, bist_done_pulses - tests));
  endtask

  function automatic void end_pass(string name);
    $display("pass %s: peak %0d beats requested and not taken, %0d requests open", name, pass_beat_peak, pass_request_peak);
    pass_beat_peak    = 0;
    pass_request_peak = 0;
  endfunction

  function automatic void formats_settings();
    case_name        = "edge";
    latency_min      = 20;
    latency_max      = 140;
    beat_shuffle     = 1'b1;
    rd_req_stall_pct = 20;
    wr_req_stall_pct = 20;
    done_stall_pct   = 20;
    feed_shuffle     = 1'b1;
    feed_ahead       = 1'b0;
    feed_gap_pct     = 10;
  endfunction

  // ============================================================
  // Tests
  // ============================================================
  localparam longint unsigned WINDOW_CYCLES = 9500;

  string test_name = "";
  string case_name = "";

  initial begin
    longint unsigned duration;
    longint unsigned points [6];
    longint unsigned bist_length;
    longint unsigned window_start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    feed_random = seed_state(3);

    // settings
    case (test_name)
      "sustained", "one_lane": begin
        case_name    = test_name;
        latency_min  = 140;
        latency_max  = 140;
        beat_shuffle = 1'b1;
      end
      "virus": begin
        case_name    = "virus";
        latency_min  = 100;
        latency_max  = 100;
        cycle_limit  = 20000;
      end
      "edge": begin
        case_name    = "edge";
        latency_min  = 20;
        latency_max  = 140;
        beat_shuffle = 1'b1;
        feed_shuffle = 1'b1;
        feed_ahead   = 1'b1;
      end
      "widths": begin
        case_name    = "widths";
        latency_min  = 20;
        latency_max  = 140;
        beat_shuffle = 1'b1;
        bunch        = 1'b1;
        feed_shuffle = 1'b1;
        feed_ahead   = 1'b1;
      end
      "multijob": begin
        case_name      = "multijob";
        latency_min    = 20;
        latency_max    = 140;
        beat_shuffle   = 1'b1;
        done_stretches = 1'b1;
      end
      "stalls": begin
        case_name        = "random1";
        latency_min      = 20;
        latency_max      = 140;
        beat_shuffle     = 1'b1;
        bunch            = 1'b1;
        rd_req_stall_pct = 30;
        wr_req_stall_pct = 30;
        done_stall_pct   = 30;
        ack_delay_max    = 40;
        ack_hold_pct     = 5;
        feed_shuffle     = 1'b1;
        feed_gap_pct     = 10;
      end
      "resets": begin
        case_name        = "random1";
        latency_min      = 20;
        latency_max      = 140;
        beat_shuffle     = 1'b1;
        rd_req_stall_pct = 20;
        wr_req_stall_pct = 20;
        done_stall_pct   = 30;
        ack_delay_max    = 30;
        feed_shuffle     = 1'b1;
      end
      "bist": begin
        case_name    = "random1";
        latency_min  = 20;
        latency_max  = 140;
        beat_shuffle = 1'b1;
        feed_shuffle = 1'b1;
      end
      "bist_desc", "bist_busy_start": begin
        case_name    = "random1";
        latency_min  = 20;
        latency_max  = 140;
        beat_shuffle = 1'b1;
      end
      "bist_fault": begin
        case_name = "";
      end
      "random": begin
        case_name     = "random2";
        latency_min   = 20;
        latency_max   = 140;
        beat_shuffle  = 1'b1;
        feed_shuffle  = 1'b1;
        feed_gap_pct  = 5;
        ack_delay_max = 30;
        ack_hold_pct  = 3;
      end
      "formats": begin
        formats_settings();
      end
      "read_order": begin
        case_name    = "random1";
        latency_min  = 20;
        latency_max  = 140;
        beat_shuffle = 1'b1;
        feed_shuffle = 1'b1;
        rsp_hold_pct = 90;
      end
      default: begin
        fail("bench", {"unknown test '", test_name, "'"});
        finish_run();
      end
    endcase
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    if (case_name != "" && !load_case(case_name)) finish_run();
    if (test_name == "sustained" || test_name == "one_lane") begin
      foreach (jobs[j]) if (measure_job < 0 || jobs[j].expect_len > jobs[measure_job].expect_len) measure_job = j;
    end

    // power-up reset of 20 cycles, with the first jobs queued
    if (test_name != "bist" && test_name != "bist_fault" && test_name != "bist_desc" && test_name != "bist_busy_start") queue_case();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "resets": begin
        // a clean pass measures the case
        wait_results(jobs.size());
        duration = cycle - release_cycle;
        $display("case done in %0d cycles", duration);

        // resets from the descriptors to the last writes
        points[0] = random_range(feed_random, 2, 12);
        points[1] = random_range(feed_random, 13, int'(duration / 8));
        points[2] = random_range(feed_random, int'(duration / 8), int'(duration / 4));
        points[3] = random_range(feed_random, int'(duration / 4), int'(duration / 2));
        points[4] = random_range(feed_random, int'(duration / 2), int'(duration * 3 / 4));
        points[5] = random_range(feed_random, int'(duration * 3 / 4), int'(duration) - 4);
        queue_case();
        foreach (points[i]) begin
          repeat (points[i]) @(negedge clk);
          $display("reset %0d after %0d cycles of the case", i, points[i]);
          reset_engine(16, jobs.size());
        end

        // reset while a result waits
        done_hold = 1'b1;
        while (!ctl_done_valid) @(negedge clk);
        repeat (random_range(feed_random, 1, 20)) @(negedge clk);
        $display("reset with a result waiting");
        reset_engine(16, jobs.size());
        done_hold = 1'b0;
        wait_results(jobs.size());

        // Reset with the write port held long enough for the tree to stall
        // and every decoder output buffer to fill
        reset_engine(16, jobs.size());
        while (!wr_req_valid) @(negedge clk);
        write_hold = 1'b1;
        repeat (random_range(feed_random, 300, 500)) @(negedge clk);
        $display("reset with the write port held");
        reset_engine(16, jobs.size());
        write_hold = 1'b0;
        wait_results(jobs.size());

        // reset during the self-test
        repeat (20) @(negedge clk);
        pulse_bist_start(1'b1, 1'b1, 4'd15);
        while (!bist_busy) @(negedge clk);
        repeat (random_range(feed_random, 10, 400)) @(negedge clk);
        if (!bist_busy) fail("bist", "self-test ended before the reset point");
        $display("reset during the self-test");
        reset_engine(16, jobs.size());
        wait_results(jobs.size());
      end

      "bist": begin
        // self-test from idle
        repeat (10) @(negedge clk);
        pulse_bist_start(1'b1, 1'b1, 4'd15);
        wait_bist_done();
        bist_length = bist_done_cycle - bist_start_cycle;
        $display("self-test done in %0d cycles", bist_length);

        // beats wait through a second self-test, which a start pulse in
        // its middle does not restart
        repeat (10) @(negedge clk);
        pulse_bist_start(1'b1, 1'b1, 4'd15);
        while (!bist_busy) @(negedge clk);
        queue_case();
        repeat (int'(bist_length / 2)) @(negedge clk);
        pulse_bist_start(1'b0, 1'b1, 4'd15);
        wait_bist_done();
        if (bist_done_cycle - bist_start_cycle != bist_length)
          fail("bist", $sformatf("second self-test took %0d cycles, the first %0d", bist_done_cycle - bist_start_cycle, bist_length));
        wait_results(jobs.size());

        // starts while a job runs are ignored
        queue_case();
        while (!ctl_busy) @(negedge clk);
        repeat (4) @(negedge clk);
        pulse_bist_start(1'b0, 1'b1, 4'd15);
        repeat (200) @(negedge clk);
        if (ctl_busy) pulse_bist_start(1'b0, 1'b1, 4'd15);
        wait_results(2 * jobs.size());
        if (bist_done_count != 2) fail("bist", $sformatf("%0d self-tests finished, expected 2", bist_done_count));

        // The bist_desc and bist_busy_start passes run here as well, to keep
        // the run list within the twelve runs that the sign-off command takes.
        feed_shuffle = 1'b0;
        repeat (10) @(negedge clk);
        bist_with_beat(1);
        bist_with_beat(0);
        bist_busy_starts();
      end

      "one_lane": begin
        wait_results(jobs.size());
        $display("%0d jobs done in %0d cycles after reset", jobs.size(), cycle - release_cycle);

        // Each lane in turn carries the long run with nine request cycles in
        // ten stalled. The run then lasts about 8,750 cycles if the lane asks
        // for every slot as soon as it frees. A lane that sits on a free slot
        // until its next release takes far longer.
        rd_req_stall_pct = 90;
        for (int shift = 1; shift <= FAN_IN; shift++) begin
          window_start = cycle;
          queue_job(add_shifted_job(0, shift));
          wait_results(shift + 1);
          $display("long run on lane %0d done in %0d cycles with the request port stalled", (shift + FAN_IN - 1) % FAN_IN, cycle - window_start);
          if (cycle - window_start > WINDOW_CYCLES)
            fail("read", $sformatf("long run on lane %0d took %0d cycles with the request port stalled, more than %0d",
                                   (shift + FAN_IN - 1) % FAN_IN, cycle - window_start, WINDOW_CYCLES));
        end
      end

      "edge": begin
        wait_results(jobs.size());
        $display("%0d jobs done in %0d cycles after reset", jobs.size(), cycle - release_cycle);

        // The formats pass: the same case from a reset, with stalls on every
        // port and the random streams of seed 7. It runs here, not as a run
        // of its own, to keep the run list within the twelve runs that the
        // sign-off command takes.
        formats_settings();
        seed          = 7;
        feed_random   = seed_state(3);
        memory.seeded = 1'b0;
        writer.seeded = 1'b0;
        reset_engine(20, jobs.size());
        wait_results(jobs.size());
        $display("%0d jobs done in %0d cycles after reset", jobs.size(), cycle - release_cycle);
      end

      "read_order": begin
        // 90% of answer cycles idle, beats in any order
        wait_results(jobs.size());
        end_pass("held_answers");

        // Each request's first beat answered, its second held back until
        // the engine stops asking, so up to 31 requests are open
        rsp_hold_pct = 0;
        split_hold   = 1'b1;
        queue_case();
        wait_results(2 * jobs.size());
        end_pass("second_beats_held");

        // From a reset, with a fixed latency and lanes started in order, the
        // answers follow a lane sequence that keeps the head lane of the last
        // staging bank busy in the other banks. That bank then holds all
        // eight beats with its write pointer on its last entry. Both
        // sequences reach it on the multijob case, at latencies of 3 and 2.
        if (!load_case("multijob")) finish_run();
        split_hold   = 1'b0;
        beat_shuffle = 1'b0;
        feed_shuffle = 1'b0;
        latency_min  = 3;
        latency_max  = 3;
        fill_lanes   = '{1, 1, 3, 0, 0, 2, 0, 1, 2, 1, 2, 3, 0, 2, 0, 3, 3, 1, 2, 3, 1, 0, 3, 2};
        reset_engine(16, jobs.size());
        wait_results(jobs.size());
        latency_min  = 2;
        latency_max  = 2;
        fill_lanes   = '{3, 3, 0, 2, 0, 1, 0, 1, 1, 2, 0, 3, 2, 2, 1, 3};
        reset_engine(16, jobs.size());
        wait_results(jobs.size());
        end_pass("lane_sequence");
        fill_lanes.delete();
      end

      "bist_desc": begin
        repeat (10) @(negedge clk);
        bist_with_beat(1);
        bist_with_beat(0);
      end

      "bist_busy_start": begin
        repeat (10) @(negedge clk);
        bist_busy_starts();
      end

      "bist_fault": begin
        repeat (10) @(negedge clk);
        pulse_bist_start(1'b1, 1'b0, 4'd1);
        wait_bist_done();
        $display("self-test done in %0d cycles", bist_done_cycle - bist_start_cycle);
      end

      default: begin
        wait_results(jobs.size());
        $display("%0d jobs done in %0d cycles after reset", jobs.size(), cycle - release_cycle);
      end
    endcase

    if (test_name == "multijob" && most_held < JOB_DEPTH)
      fail("desc", $sformatf("engine held at most %0d jobs, expected %0d", most_held, JOB_DEPTH));

    // quiet tail
    repeat (32) @(negedge clk);
    finish_run();
  end

endmodule
