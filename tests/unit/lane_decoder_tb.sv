// ============================================================
// lane_decoder_tb.sv
// Unit test of the lane decoder
// ============================================================

`timescale 1ns / 1ps

module lane_decoder_tb;

  localparam int MAX_RUNS      = 128;
  localparam int CYCLE_LIMIT   = 3000000;
  localparam int IDLE_LIMIT    = 50000;
  localparam int RATE_SKIP     = 256;
  localparam int RATE_KEYS     = 2048;

  localparam int SLOT_FREE     = 0;
  localparam int SLOT_PENDING  = 1;
  localparam int SLOT_ARRIVED  = 2;
  localparam int SLOT_RELEASED = 3;

  logic        clk;
  logic        rst_n;
  logic        run_start;
  logic        run_empty;
  logic [15:0] slot_arrived;
  logic        slot_release;
  logic        run_done;
  logic        buf_ren;
  logic [6:0]  buf_raddr;
  logic [63:0] buf_rdata;
  logic        out_valid;
  logic        out_ready;
  logic        out_end;
  logic [63:0] out_key;

  lane_decoder u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .run_start    (run_start),
    .run_empty    (run_empty),
    .slot_arrived (slot_arrived),
    .slot_release (slot_release),
    .run_done     (run_done),
    .buf_ren      (buf_ren),
    .buf_raddr    (buf_raddr),
    .buf_rdata    (buf_rdata),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_end      (out_end),
    .out_key      (out_key)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand64() % 64'(high - low + 1));
  endfunction

  function automatic logic [63:0] rand_bits(input int bits);
    if (bits >= 64) begin
      return rand64();
    end
    if (bits <= 0) begin
      return 64'd0;
    end
    return rand64() & ((64'd1 << bits) - 64'd1);
  endfunction

  // ------------------------------------------------------------
  // Runs and expected items
  // ------------------------------------------------------------
  // Arrays of queues are sized to a power of two, because the simulator
  // mis-indexes them at other sizes.
  logic [63:0] image     [MAX_RUNS][$];
  int          used      [MAX_RUNS];
  bit          empty     [MAX_RUNS];
  bit          fast      [MAX_RUNS];
  bit          rate_run  [MAX_RUNS];
  int          ready_pct [MAX_RUNS];
  int          delay_max [MAX_RUNS];
  string       label     [MAX_RUNS];
  int          run_count = 0;

  logic [63:0] build [$];
  logic [64:0] expected [$];
  int          expected_run [$];
  int          errors = 0;

  function automatic int bit_length(input logic [63:0] value);
    int length;
    length = 0;
    for (int b = 0; b < 64; b++) begin
      if (value[b]) begin
        length = b + 1;
      end
    end
    return length;
  endfunction

  task automatic emit_block(input logic [63:0] first,
                            input logic [63:0] minimum,
                            input logic [63:0] fields [$],
                            input int          pack_width [4],
                            input int          head_width [4],
                            input bit          last);
    logic [63:0] word2;
    logic [63:0] key;
    int          start;
    int          position;
    int          width;

    word2 = '0;
    for (int j = 0; j < 4; j++) begin
      word2[8*j +: 8] = 8'(head_width[j]);
    end
    word2[38:32] = 7'(fields.size());
    word2[39]    = last;
    build.push_back(first);
    build.push_back(minimum);
    build.push_back(word2);

    start    = build.size();
    position = 0;
    for (int i = 0; i < fields.size(); i++) begin
      width = pack_width[(i + 1) / 32];
      for (int b = 0; b < width; b++) begin
        while (build.size() <= start + (position + b) / 64) begin
          build.push_back(64'd0);
        end
        if (fields[i][b]) begin
          build[start + (position + b) / 64] = build[start + (position + b) / 64]
                                             | (64'd1 << ((position + b) % 64));
        end
      end
      position = position + width;
    end

    key = first;
    expected.push_back({1'b0, key});
    expected_run.push_back(run_count);
    for (int i = 0; i < fields.size(); i++) begin
      key = key + minimum + fields[i];
      expected.push_back({1'b0, key});
      expected_run.push_back(run_count);
    end
  endtask

  // Encoder rule: minimum delta and bit length of the largest field. A
  // forced width packs every occupied miniblock at that width, and a
  // header width above 64 is written in place of 64.
  task automatic block_from_keys(input logic [63:0] keys [$],
                                 input bit          last,
                                 input int          force_width,
                                 input int          head_override,
                                 input bit          dirty);
    logic [63:0] minimum;
    logic [63:0] fields [$];
    int          pack_width [4];
    int          head_width [4];
    int          count;

    count   = keys.size();
    minimum = '0;
    if (count > 1) begin
      minimum = keys[1] - keys[0];
      for (int i = 2; i < count; i++) begin
        if (keys[i] - keys[i-1] < minimum) begin
          minimum = keys[i] - keys[i-1];
        end
      end
    end
    for (int i = 1; i < count; i++) begin
      fields.push_back(keys[i] - keys[i-1] - minimum);
    end

    for (int j = 0; j < 4; j++) begin
      pack_width[j] = 0;
    end
    for (int i = 0; i < fields.size(); i++) begin
      if (bit_length(fields[i]) > pack_width[(i + 1) / 32]) begin
        pack_width[(i + 1) / 32] = bit_length(fields[i]);
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (count > 32 * j + (j == 0 ? 1 : 0)) begin
        if (force_width >= 0) begin
          pack_width[j] = force_width;
        end
        head_width[j] = (head_override >= 0) ? head_override : pack_width[j];
      end else begin
        head_width[j] = dirty ? rand_range(0, 255) : 0;
      end
    end
    emit_block(keys[0], minimum, fields, pack_width, head_width, last);
  endtask

  // Block sizes of 0, or past the list, mean 128 keys
  task automatic add_run(input string       name,
                         input logic [63:0] keys [$],
                         input int          block_sizes [$],
                         input int          force_width,
                         input int          head_override,
                         input bit          dirty);
    int          taken;
    int          size;
    int          index;
    logic [63:0] part [$];

    build.delete();
    taken = 0;
    index = 0;
    while (taken < keys.size()) begin
      size = 128;
      if (index < block_sizes.size() && block_sizes[index] > 0) begin
        size = block_sizes[index];
      end
      if (size > keys.size() - taken) begin
        size = keys.size() - taken;
      end
      part.delete();
      for (int i = 0; i < size; i++) begin
        part.push_back(keys[taken + i]);
      end
      taken = taken + size;
      block_from_keys(part, taken == keys.size(), force_width, head_override, dirty);
      index++;
    end
    finish_run(name, 1'b0);
  endtask

  task automatic finish_run(input string name, input bit is_empty);
    used[run_count] = build.size();
    while (build.size() % 8 != 0) begin
      build.push_back(64'd0);
    end
    image[run_count]     = build;
    empty[run_count]     = is_empty;
    label[run_count]     = name;
    fast[run_count]      = 1'b0;
    rate_run[run_count]  = 1'b0;
    ready_pct[run_count] = rand_range(20, 100);
    delay_max[run_count] = rand_range(2, 80);
    expected.push_back({1'b1, 64'd0});
    expected_run.push_back(run_count);
    run_count++;
  endtask

  task automatic add_empty(input string name);
    build.delete();
    finish_run(name, 1'b1);
  endtask

  function automatic void sorted_keys(ref logic [63:0] keys [$],
                                      input int          count,
                                      input logic [63:0] first,
                                      input int          delta_bits);
    logic [63:0] key;
    keys.delete();
    key = first;
    for (int i = 0; i < count; i++) begin
      keys.push_back(key);
      key = key + rand_bits(delta_bits);
    end
  endfunction

  // Width 46 at every miniblock, built from fields directly
  task automatic add_fixed_width_run(input string name, input int blocks, input int width);
    logic [63:0] fields [$];
    int          widths [4];
    logic [63:0] first;
    logic [63:0] minimum;

    build.delete();
    for (int j = 0; j < 4; j++) begin
      widths[j] = width;
    end
    first = rand64();
    for (int k = 0; k < blocks; k++) begin
      fields.delete();
      minimum = rand_bits(20);
      for (int i = 0; i < 127; i++) begin
        fields.push_back(rand_bits(width) | (64'd1 << (width - 1)));
      end
      emit_block(first, minimum, fields, widths, widths, k == blocks - 1);
      first = first + rand_bits(50);
    end
    finish_run(name, 1'b0);
    fast[run_count - 1]      = 1'b1;
    rate_run[run_count - 1]  = 1'b1;
    ready_pct[run_count - 1] = 100;
  endtask

  // ------------------------------------------------------------
  // Test list
  // ------------------------------------------------------------
  task automatic make_runs();
    logic [63:0] keys [$];
    int          sizes [$];
    int          none [$];

    sorted_keys(keys, 1, rand64(), 10);
    add_run("one key", keys, none, -1, -1, 1'b0);

    sorted_keys(keys, 2, rand64(), 30);
    add_run("two keys", keys, none, -1, -1, 1'b1);

    add_empty("empty");
    add_empty("empty");

    sorted_keys(keys, 128, 64'd1000, 12);
    add_run("one full block", keys, none, -1, -1, 1'b0);

    sorted_keys(keys, 129, 64'd0, 40);
    add_run("full block and one key", keys, none, -1, -1, 1'b0);

    sorted_keys(keys, 700, rand64() >> 4, 20);
    add_run("width 20", keys, none, -1, -1, 1'b0);

    keys.delete();
    begin
      logic [63:0] step;
      logic [63:0] key;
      step = rand_bits(40);
      key  = rand64();
      for (int i = 0; i < 300; i++) begin
        keys.push_back(key);
        key = key + step;
      end
    end
    add_run("width 0", keys, none, -1, -1, 1'b0);

    keys.delete();
    for (int i = 0; i < 400; i++) begin
      keys.push_back(rand64());
    end
    add_run("width 64 unsorted", keys, none, 64, -1, 1'b0);

    sorted_keys(keys, 260, rand64(), 8);
    add_run("width 64 forced", keys, none, 64, -1, 1'b0);

    sorted_keys(keys, 330, rand64(), 30);
    add_run("header width 65", keys, none, 64, 65, 1'b0);
    sorted_keys(keys, 200, rand64(), 30);
    add_run("header width 255", keys, none, 64, 255, 1'b0);

    keys.delete();
    for (int i = 0; i < 200; i++) begin
      keys.push_back('1);
    end
    add_run("all ones", keys, none, -1, -1, 1'b0);

    keys.delete();
    begin
      logic [63:0] key;
      key = 64'hFFFF_FFFF_FFFF_FFFF;
      for (int i = 0; i < 250; i++) begin
        keys.push_front(key);
        key = key - rand_bits(44);
      end
    end
    add_run("ending at all ones", keys, none, -1, -1, 1'b0);

    sizes = {31, 32, 33, 63, 64, 65, 95, 96, 97, 127, 1, 1, 2, 3};
    sorted_keys(keys, 1100, rand64(), 26);
    add_run("miniblock edges", keys, sizes, -1, -1, 1'b1);

    keys.delete();
    begin
      logic [63:0] key;
      key = rand64();
      for (int i = 0; i < 640; i++) begin
        keys.push_back(key);
        key = key + rand_bits(((i % 128) / 32) * 17 + 3);
      end
    end
    add_run("mixed miniblock widths", keys, none, -1, -1, 1'b0);

    sorted_keys(keys, 90, rand64(), 33);
    add_run("short last block", keys, none, -1, -1, 1'b1);

    add_empty("empty");

    sorted_keys(keys, 3000, rand64(), 40);
    add_run("long width 40", keys, none, -1, -1, 1'b0);
    ready_pct[run_count - 1] = 15;
    delay_max[run_count - 1] = 120;

    add_fixed_width_run("rate width 46", 24, 46);

    for (int r = 0; r < 40; r++) begin
      int choice;
      choice = rand_range(0, 9);
      if (choice == 0) begin
        add_empty("random empty");
      end else begin
        sizes.delete();
        if (rand_range(0, 2) == 0) begin
          for (int k = 0; k < 20; k++) begin
            sizes.push_back(rand_range(1, 128));
          end
        end
        sorted_keys(keys, rand_range(1, 900), rand64(), rand_range(0, 64));
        add_run("random", keys, sizes, rand_range(0, 3) == 0 ? 64 : -1, -1, rand_range(0, 1) == 1);
      end
    end

    add_fixed_width_run("rate width 46 again", 20, 46);
  endtask

  // ------------------------------------------------------------
  // Lane buffer with two-cycle read
  // ------------------------------------------------------------
  logic [63:0] memory [128];
  logic [63:0] read_stage;

  always @(posedge clk) begin
    if (buf_ren) begin
      read_stage <= memory[buf_raddr];
    end
    buf_rdata <= read_stage;
  end

  // ------------------------------------------------------------
  // Fetcher model
  // ------------------------------------------------------------
  int slot_state   [16];
  int slot_unit    [16];
  int slot_timer   [16];
  bit slot_discard [16];
  bit fetch_active = 1'b0;
  int fetch_run    = 0;
  int next_run     = 0;
  int next_unit    = 0;
  int oldest       = 0;
  int start_gap    = 0;
  int cycle        = 0;

  function automatic logic [63:0] unit_word(input int run, input int word);
    if (word < image[run].size()) begin
      return image[run][word];
    end
    return {32'hDEAD_0000 | 32'(word), 32'(run)};
  endfunction

  always @(posedge clk) begin
    int pending;

    cycle++;
    run_start <= 1'b0;
    if (!rst_n) begin
      slot_arrived <= '0;
      run_empty    <= 1'b0;
      for (int s = 0; s < 16; s++) begin
        slot_state[s] = SLOT_FREE;
      end
    end else begin

      // Reads before releases: a read in the release cycle is legal
      if (buf_ren) begin
        if (!fetch_active) begin
          $display("ERROR cycle %0d: read of word %0d outside a run", cycle, buf_raddr);
          errors++;
        end else if (slot_state[buf_raddr[6:3]] != SLOT_ARRIVED || !slot_arrived[buf_raddr[6:3]]) begin
          $display("ERROR cycle %0d: read of word %0d in a slot that has not arrived", cycle, buf_raddr);
          errors++;
        end else if (slot_unit[buf_raddr[6:3]] * 8 + int'(buf_raddr[2:0]) >= used[fetch_run]) begin
          $display("ERROR cycle %0d: read past the last block of run %0d", cycle, fetch_run);
          errors++;
        end
      end

      if (slot_release) begin
        if (!fetch_active) begin
          $display("ERROR cycle %0d: slot release outside a run", cycle);
          errors++;
        end else if (slot_state[oldest] != SLOT_ARRIVED) begin
          $display("ERROR cycle %0d: release of slot %0d that has not arrived", cycle, oldest);
          errors++;
        end else begin
          slot_state[oldest] = SLOT_RELEASED;
          slot_timer[oldest] = fast[fetch_run] ? 0 : rand_range(0, 3);
          oldest = (oldest + 1) % 16;
        end
      end

      // Old arrival bits may linger past the next run start
      if (run_done) begin
        if (!fetch_active) begin
          $display("ERROR cycle %0d: run done outside a run", cycle);
          errors++;
        end
        fetch_active = 1'b0;
        for (int s = 0; s < 16; s++) begin
          if (slot_state[s] == SLOT_PENDING) begin
            slot_discard[s] = 1'b1;
          end else if (slot_state[s] != SLOT_FREE) begin
            slot_state[s] = SLOT_RELEASED;
            slot_timer[s] = rand_range(0, 1) == 1 ? rand_range(0, 6) : rand_range(0, 60);
          end
        end
      end

      for (int s = 0; s < 16; s++) begin
        if (slot_state[s] == SLOT_PENDING) begin
          slot_timer[s]--;
          if (slot_timer[s] <= 0) begin
            if (slot_discard[s]) begin
              slot_state[s] = SLOT_FREE;
            end else begin
              for (int w = 0; w < 8; w++) begin
                memory[8*s + w] <= unit_word(fetch_run, 8 * slot_unit[s] + w);
              end
              slot_arrived[s] <= 1'b1;
              slot_state[s] = SLOT_ARRIVED;
            end
          end
        end else if (slot_state[s] == SLOT_RELEASED) begin
          if (slot_timer[s] <= 0) begin
            slot_arrived[s] <= 1'b0;
            slot_state[s] = SLOT_FREE;
          end else begin
            slot_timer[s]--;
          end
        end
      end

      // Consecutive units into consecutive slots, up to 1 KB past the end
      if (fetch_active && slot_state[next_unit % 16] == SLOT_FREE
          && next_unit < image[fetch_run].size() / 8 + 16) begin
        slot_state[next_unit % 16]   = SLOT_PENDING;
        slot_unit[next_unit % 16]    = next_unit;
        slot_discard[next_unit % 16] = 1'b0;
        slot_timer[next_unit % 16]   = fast[fetch_run] ? 2 : rand_range(2, delay_max[fetch_run]);
        next_unit++;
      end

      pending = 0;
      for (int s = 0; s < 16; s++) begin
        if (slot_state[s] == SLOT_PENDING) begin
          pending++;
        end
      end
      if (start_gap > 0) begin
        start_gap--;
      end else if (!fetch_active && pending == 0 && next_run < run_count) begin
        run_start <= 1'b1;
        run_empty <= empty[next_run];
        if (!empty[next_run]) begin
          fetch_active = 1'b1;
          fetch_run    = next_run;
          next_unit    = 0;
          oldest       = 0;
        end
        next_run++;
        start_gap = rand_range(0, 1) == 1 ? 0 : rand_range(0, 8);
      end
    end
  end

  // ------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------
  int          taken_in_run = 0;
  int          rate_start   = 0;
  int          rate_failures = 0;
  int          rate_checks  = 0;
  int          last_output  = 0;
  bit          held         = 1'b0;
  logic [64:0] held_item;

  always @(posedge clk) begin
    logic [64:0] item;
    int          run;

    if (!rst_n) begin
      out_ready <= 1'b0;
      held      = 1'b0;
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
          $display("ERROR cycle %0d: unexpected item %h", cycle, {out_end, out_key});
          errors++;
        end else begin
          item = expected.pop_front();
          run  = expected_run.pop_front();
          if ({out_end, out_key} != item) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d: run %0d (%s) item %0d: got end %0d key %h, expected end %0d key %h",
                       cycle, run, label[run], taken_in_run, out_end, out_key, item[64], item[63:0]);
            end
            errors++;
          end
          if (rate_run[run]) begin
            if (taken_in_run == RATE_SKIP) begin
              rate_start = cycle;
            end else if (taken_in_run == RATE_SKIP + RATE_KEYS) begin
              rate_checks++;
              $display("rate %s: %0d keys in %0d cycles", label[run], RATE_KEYS, cycle - rate_start);
              if (RATE_KEYS * 128 < 127 * (cycle - rate_start)) begin
                $display("ERROR: rate below 127 keys per 128 cycles");
                rate_failures++;
              end else if (cycle - rate_start != RATE_KEYS) begin
                $display("ERROR: a block boundary cost a cycle");
                rate_failures++;
              end
            end
          end
          taken_in_run = item[64] ? 0 : taken_in_run + 1;
        end
      end

      if (expected_run.size() > 0) begin
        out_ready <= rand_range(1, 100) <= ready_pct[expected_run[0]];
      end else begin
        out_ready <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Sequence and watchdog
  // ------------------------------------------------------------
  initial begin
    int total;
    int seed;

    rst_n = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    end
    make_runs();
    total = expected.size();
    $display("lane_decoder_tb: %0d runs, %0d items", run_count, total);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    while (expected.size() > 0 && cycle < CYCLE_LIMIT && cycle - last_output < IDLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (expected.size() > 0) begin
      $display("ERROR: %0d items never came out (cycle %0d, next run %0d)", expected.size(), cycle, next_run);
      errors++;
    end
    if (rate_checks != 2) begin
      $display("ERROR: %0d rate checks ran, expected 2", rate_checks);
      errors++;
    end
    errors = errors + rate_failures;
    if (errors == 0) begin
      $display("PASS lane_decoder_tb: %0d items from %0d runs in %0d cycles", total, run_count, cycle);
      $finish;
    end else begin
      $display("FAIL lane_decoder_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
