// ============================================================
// merge_tree_tb.sv
// Unit test of the merge tree
// ============================================================

`timescale 1ns / 1ps

module merge_tree_tb #(
  parameter int FAN_IN = 8
);

  localparam int CYCLE_LIMIT = 400000;
  localparam int IDLE_LIMIT  = 5000;
  localparam int RATE_SKIP   = 200;
  localparam int RATE_KEYS   = 3000;

  logic                    clk;
  logic                    rst_n;
  logic [FAN_IN-1:0]       in_valid;
  logic [FAN_IN-1:0]       in_ready;
  logic [FAN_IN-1:0]       in_end;
  logic [FAN_IN-1:0][63:0] in_key;
  logic                    out_valid;
  logic                    out_ready;
  logic                    ready_choice;
  logic                    ready_flip = 1'b0;
  logic                    out_end;
  logic [63:0]             out_key;

  merge_tree #(
    .FAN_IN (FAN_IN)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_end    (in_end),
    .in_key    (in_key),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_end   (out_end),
    .out_key   (out_key)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  assign out_ready = ready_choice ^ ready_flip;

  // ------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------
  logic [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand64() % 64'(high - low + 1));
  endfunction

  // ------------------------------------------------------------
  // Jobs and reference merge
  // ------------------------------------------------------------
  // Arrays of queues are sized to a power of two, because the simulator
  // mis-indexes them at other sizes (seen at 5 and 10).
  localparam int LANE_SLOTS = 16;

  logic [64:0] lane_items [LANE_SLOTS][$];
  int          lane_job   [LANE_SLOTS][$];
  logic [64:0] expected [$];
  int          expected_job [$];
  int          valid_pct [200];
  int          ready_pct [200];
  bit          rate_job  [200];
  string       label     [200];
  int          job_count = 0;
  int          errors    = 0;

  logic [63:0] lane_keys [LANE_SLOTS][$];
  logic [63:0] part      [LANE_SLOTS][LANE_SLOTS][$];

  // Lanes [first, first+size) merged as the specification's tree: the
  // lower n/2 lanes on the lower input, ties and ends as a two-way merge.
  task automatic merge_range(input int first, input int size);
    logic [63:0] lower [$];
    logic [63:0] upper [$];
    logic [63:0] merged [$];
    int          i;
    int          j;

    lower = part[first][size / 2];
    upper = part[first + size / 2][size - size / 2];
    i = 0;
    j = 0;
    while (i < lower.size() || j < upper.size()) begin
      if (i == lower.size()) begin
        merged.push_back(upper[j]);
        j++;
      end else if (j == upper.size()) begin
        merged.push_back(lower[i]);
        i++;
      end else if (lower[i] <= upper[j]) begin
        merged.push_back(lower[i]);
        i++;
      end else begin
        merged.push_back(upper[j]);
        j++;
      end
    end
    part[first][size] = merged;
  endtask

  task automatic add_job(input string name, input int valid_percent, input int ready_percent, input bit rate);
    for (int l = 0; l < FAN_IN; l++) begin
      part[l][1] = lane_keys[l];
      foreach (lane_keys[l][k]) begin
        lane_items[l].push_back({1'b0, lane_keys[l][k]});
        lane_job[l].push_back(job_count);
      end
      lane_items[l].push_back({1'b1, 64'd0});
      lane_job[l].push_back(job_count);
    end
    for (int size = 2; size <= FAN_IN; size++) begin
      for (int first = 0; first + size <= FAN_IN; first++) begin
        merge_range(first, size);
      end
    end
    foreach (part[0][FAN_IN][k]) begin
      expected.push_back({1'b0, part[0][FAN_IN][k]});
      expected_job.push_back(job_count);
    end
    expected.push_back({1'b1, 64'd0});
    expected_job.push_back(job_count);
    valid_pct[job_count] = valid_percent;
    ready_pct[job_count] = ready_percent;
    rate_job[job_count]  = rate;
    label[job_count]     = name;
    job_count++;
  endtask

  // Sorted keys of one lane; a small range gives many ties between lanes
  task automatic fill_lane(input int lane, input int count, input logic [63:0] base, input int spread, input bit sorted);
    logic [63:0] key;
    lane_keys[lane].delete();
    key = base;
    for (int k = 0; k < count; k++) begin
      if (sorted) begin
        key = key + 64'(rand_range(0, spread));
      end else begin
        key = base + 64'(rand_range(0, spread));
      end
      lane_keys[lane].push_back(key);
    end
  endtask

  task automatic make_jobs();
    for (int l = 0; l < FAN_IN; l++) begin
      fill_lane(l, 0, 0, 0, 1'b1);
    end
    add_job("all lanes empty", 100, 100, 1'b0);

    fill_lane(FAN_IN - 1, 40, 64'd5, 3, 1'b1);
    add_job("only the last lane", 70, 60, 1'b0);

    for (int l = 0; l < FAN_IN; l++) begin
      fill_lane(l, 30, 64'd0, 0, 1'b1);
    end
    add_job("every key equal", 80, 80, 1'b0);

    for (int l = 0; l < FAN_IN; l++) begin
      fill_lane(l, rand_range(0, 40), 64'd0, 2, 1'b1);
    end
    add_job("sorted with ties", 60, 50, 1'b0);

    for (int l = 0; l < FAN_IN; l++) begin
      fill_lane(l, rand_range(0, 40), 64'd100, 20, 1'b0);
    end
    add_job("unsorted", 60, 70, 1'b0);

    for (int l = 0; l < FAN_IN; l++) begin
      fill_lane(l, rand_range(1, 30), (l % 2 == 0) ? 64'hFFFF_FFFF_FFFF_FF00 : 64'h7FFF_FFFF_FFFF_FFF0, 7, 1'b1);
      if (l == 0) begin
        lane_keys[l].push_back('1);
      end
    end
    add_job("upper half of the key range", 90, 90, 1'b0);

    for (int l = 0; l < FAN_IN; l++) begin
      fill_lane(l, 1000, 64'd0, 8 * FAN_IN, 1'b1);
    end
    add_job("rate", 100, 100, 1'b1);

    for (int j = 0; j < 40; j++) begin
      for (int l = 0; l < FAN_IN; l++) begin
        if (rand_range(0, 4) == 0) begin
          fill_lane(l, 0, 0, 0, 1'b1);
        end else begin
          fill_lane(l, rand_range(0, 60), rand64() >> rand_range(0, 63), rand_range(0, 1000), rand_range(0, 5) != 0);
        end
      end
      add_job("random", rand_range(10, 100), rand_range(10, 100), 1'b0);
    end
  endtask

  // ------------------------------------------------------------
  // Lane drivers
  // ------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      for (int l = 0; l < FAN_IN; l++) begin
        if (in_valid[l] && in_ready[l]) begin
          void'(lane_items[l].pop_front());
          void'(lane_job[l].pop_front());
        end
        if (in_valid[l] && !in_ready[l]) begin
          in_valid[l] <= 1'b1;
        end else if (lane_items[l].size() > 0 && rand_range(1, 100) <= valid_pct[lane_job[l][0]]) begin
          in_valid[l] <= 1'b1;
          in_end[l]   <= lane_items[l][0][64];
          in_key[l]   <= lane_items[l][0][63:0];
        end else begin
          in_valid[l] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------
  int          cycle       = 0;
  int          last_output = 0;
  int          taken_in_job = 0;
  int          rate_start  = 0;
  int          rate_checks = 0;
  bit          held        = 1'b0;
  logic [64:0] held_item;

  always @(posedge clk) begin
    logic [64:0] item;
    int          job;

    cycle++;
    if (!rst_n) begin
      ready_choice <= 1'b0;
      held          = 1'b0;
    end else begin
      if (held && !(out_valid && {out_end, out_key} == held_item)) begin
        $display("ERROR cycle %0d: output changed before it was taken", cycle);
        errors++;
      end
      held      = out_valid && !out_ready;
      held_item = {out_end, out_key};

      if (out_valid && out_ready) begin
        last_output = cycle;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected item", cycle);
          errors++;
        end else begin
          item = expected.pop_front();
          job  = expected_job.pop_front();
          if (out_end != item[64] || (!out_end && out_key != item[63:0])) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d: job %0d (%s) item %0d: got end %0d key %h, expected end %0d key %h",
                       cycle, job, label[job], taken_in_job, out_end, out_key, item[64], item[63:0]);
            end
            errors++;
          end
          if (rate_job[job]) begin
            if (taken_in_job == RATE_SKIP) begin
              rate_start = cycle;
            end else if (taken_in_job == RATE_SKIP + RATE_KEYS) begin
              rate_checks++;
              $display("rate: %0d keys in %0d cycles", RATE_KEYS, cycle - rate_start);
              if (cycle - rate_start != RATE_KEYS) begin
                $display("ERROR: the tree did not give one key a cycle");
                errors++;
              end
            end
          end
          taken_in_job = item[64] ? 0 : taken_in_job + 1;
        end
      end

      if (expected_job.size() > 0) begin
        ready_choice <= rand_range(1, 100) <= ready_pct[expected_job[0]];
      end else begin
        ready_choice <= 1'b1;
      end
    end
  end

  // Any change of the lanes' ready after out_ready moves within a cycle
  // would be a combinational path from the root to the lanes.
  int ready_checks = 0;

  always @(negedge clk) begin
    logic [FAN_IN-1:0] ready_before;
    if (rst_n) begin
      ready_before     = in_ready;
      ready_flip = 1'b1;
      #0.25;
      if (in_ready != ready_before) begin
        $display("ERROR cycle %0d: lane ready follows out_ready within the cycle", cycle);
        errors++;
      end
      ready_flip = 1'b0;
      ready_checks++;
    end
  end

  // ------------------------------------------------------------
  // Sequence and watchdog
  // ------------------------------------------------------------
  initial begin
    int item_total;
    int seed;

    rst_n = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    end
    make_jobs();
    item_total = expected.size();
    $display("merge_tree_tb FAN_IN %0d: %0d jobs, %0d items", FAN_IN, job_count, item_total);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    while (expected.size() > 0 && cycle < CYCLE_LIMIT && cycle - last_output < IDLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (expected.size() > 0) begin
      $display("ERROR: %0d items never came out", expected.size());
      errors++;
    end
    if (rate_checks != 1) begin
      $display("ERROR: the rate check did not run");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS merge_tree_tb FAN_IN %0d: %0d items from %0d jobs in %0d cycles, %0d ready checks",
               FAN_IN, item_total, job_count, cycle, ready_checks);
      $finish;
    end else begin
      $display("FAIL merge_tree_tb FAN_IN %0d: %0d errors", FAN_IN, errors);
      $fatal(1);
    end
  end

endmodule
