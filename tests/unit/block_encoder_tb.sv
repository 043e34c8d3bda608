// ============================================================
// block_encoder_tb.sv
// Unit test of the block encoder against a reference
// ============================================================

module block_encoder_tb;

  // ----------------------------------------------------------
  // Clock, reset and watchdog
  // ----------------------------------------------------------
  logic    clk = 1'b0;
  logic    rst_n = 1'b0;
  longint  cycle = 0;
  int      errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #4000000;
    $display("FAIL: block_encoder_tb watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  // ----------------------------------------------------------
  // Unit under test
  // ----------------------------------------------------------
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_end = 1'b0;
  logic [63:0]  in_key = '0;
  logic         out_desc_valid = 1'b0;
  logic         out_desc_ready;
  logic [33:0]  out_desc_start;
  logic [6:0]   out_desc_tag;
  logic         wr_req_valid;
  logic         wr_req_ready = 1'b0;
  logic [33:0]  wr_req_addr;
  logic         wr_req_last;
  logic [255:0] wr_req_data;
  logic         wr_rsp_valid = 1'b0;
  logic         wr_rsp_ready;
  logic         done_valid;
  logic         done_ready = 1'b0;
  logic [6:0]   done_tag;
  logic [33:0]  done_len;
  logic [39:0]  done_keys;
  logic [2:0]   bist_error;

  block_encoder #(.FAN_IN(8)) dut (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_ready (in_ready), .in_end (in_end), .in_key (in_key),
    .out_desc_valid (out_desc_valid), .out_desc_ready (out_desc_ready),
    .out_desc_start (out_desc_start), .out_desc_tag (out_desc_tag),
    .wr_req_valid (wr_req_valid), .wr_req_ready (wr_req_ready), .wr_req_addr (wr_req_addr),
    .wr_req_last (wr_req_last), .wr_req_data (wr_req_data),
    .wr_rsp_valid (wr_rsp_valid), .wr_rsp_ready (wr_rsp_ready),
    .done_valid (done_valid), .done_ready (done_ready), .done_tag (done_tag),
    .done_len (done_len), .done_keys (done_keys),
    .bist_en (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (7'd0),
    .bist_data (1'b0), .bist_expect (1'b0), .bist_error (bist_error)
  );

  // ----------------------------------------------------------
  // Jobs
  // ----------------------------------------------------------
  typedef struct {
    string  name;
    longint start;
    int     tag;
    int     key_base;
    int     key_count;
    int     word_base;
    int     units;
  } job_t;

  job_t        jobs[$];
  logic [63:0] all_keys[$];
  logic [63:0] expect_words[$];

  // Stimulus queues
  logic [64:0] items[$];
  logic [40:0] descs[$];

  int in_percent   = 100;
  int wr_percent   = 100;
  int ack_percent  = 100;
  int done_percent = 100;
  int desc_percent = 100;

  // ----------------------------------------------------------
  // Reference encoder
  // ----------------------------------------------------------
  function automatic int bit_length(logic [63:0] value);
    int length = 0;
    for (int k = 0; k < 64; k++) if (value[k]) length = k + 1;
    return length;
  endfunction

  task automatic encode_job(int key_base, int key_count, output int words);
    int          first_word = expect_words.size();
    logic [127:0] acc;
    int          bits;
    words = 0;
    for (int b = 0; b * 128 < key_count; b++) begin
      int          n = (key_count - 128 * b < 128) ? key_count - 128 * b : 128;
      logic [63:0] k0 = all_keys[key_base + 128 * b];
      logic [63:0] m = '1;
      logic [63:0] field_max [4];
      int          width [4];
      bit          last = (128 * (b + 1) >= key_count);
      for (int g = 0; g < 4; g++) field_max[g] = 0;
      for (int i = 1; i < n; i++) begin
        logic [63:0] d = all_keys[key_base + 128 * b + i] - all_keys[key_base + 128 * b + i - 1];
        if (d < m) m = d;
      end
      if (n == 1) m = 0;
      for (int i = 1; i < n; i++) begin
        logic [63:0] d = all_keys[key_base + 128 * b + i] - all_keys[key_base + 128 * b + i - 1];
        if (d - m > field_max[i / 32]) field_max[i / 32] = d - m;
      end
      for (int g = 0; g < 4; g++) width[g] = bit_length(field_max[g]);
      expect_words.push_back(k0);
      expect_words.push_back(m);
      expect_words.push_back({24'd0, last, 7'(n - 1), 8'(width[3]), 8'(width[2]), 8'(width[1]), 8'(width[0])});
      acc = 0;
      bits = 0;
      for (int i = 1; i < n; i++) begin
        logic [63:0] d = all_keys[key_base + 128 * b + i] - all_keys[key_base + 128 * b + i - 1];
        logic [63:0] f = d - m;
        int          w = width[i / 32];
        acc = acc | ({64'd0, f} << bits);
        bits += w;
        if (bits >= 64) begin
          expect_words.push_back(acc[63:0]);
          acc = acc >> 64;
          bits -= 64;
        end
      end
      if (bits > 0) expect_words.push_back(acc[63:0]);
    end
    while ((expect_words.size() - first_word) % 8 != 0) expect_words.push_back(0);
    words = expect_words.size() - first_word;
  endtask

  // ----------------------------------------------------------
  // Independent decoder of the written memory
  // ----------------------------------------------------------
  logic [63:0] memory [longint];

  function automatic logic [63:0] mem_word(longint index);
    if (memory.exists(index)) return memory[index];
    return 64'hDEAD_BEEF_DEAD_BEEF;
  endfunction

  function automatic logic [63:0] take_bits(longint word_base, longint bit_pos, int width);
    logic [127:0] pair;
    logic [63:0]  mask;
    longint       w = word_base + bit_pos / 64;
    int           shift = int'(bit_pos % 64);
    if (width == 0) return 0;
    pair = {mem_word(w + 1), mem_word(w)} >> shift;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 1);
    return pair[63:0] & mask;
  endfunction

  task automatic decode_job(job_t job);
    longint      word = job.start * 8;
    longint      limit = (job.start + job.units) * 8;
    int          index = 0;
    bit          last = 0;
    int          blocks = 0;
    if (job.key_count == 0) begin
      if (job.units != 0) begin
        $display("ERROR %s: empty job wrote %0d units", job.name, job.units);
        errors++;
      end
      return;
    end
    while (!last && word < limit) begin
      logic [63:0] key = mem_word(word);
      logic [63:0] m = mem_word(word + 1);
      logic [63:0] info = mem_word(word + 2);
      int          n = int'(info[38:32]) + 1;
      int          width [4];
      longint      bit_pos = 0;
      last = info[39];
      for (int g = 0; g < 4; g++) width[g] = int'(info[8 * g +: 8]);
      if (info[63:40] != 0) begin
        $display("ERROR %s: block %0d header bits 63:40 not zero", job.name, blocks);
        errors++;
      end
      for (int i = 0; i < n; i++) begin
        if (i > 0) begin
          int w = width[i / 32];
          key = key + m + take_bits(word + 3, bit_pos, w);
          bit_pos += w;
        end
        if (index >= job.key_count || key != all_keys[job.key_base + index]) begin
          $display("ERROR %s: key %0d decoded %h", job.name, index, key);
          errors++;
          return;
        end
        index++;
      end
      word += 3 + (bit_pos + 63) / 64;
      blocks++;
    end
    if (index != job.key_count || !last) begin
      $display("ERROR %s: decoded %0d of %0d keys, last %0d", job.name, index, job.key_count, last);
      errors++;
    end
    for (longint p = word; p < limit; p++) begin
      if (mem_word(p) != 0) begin
        $display("ERROR %s: padding word %0d not zero", job.name, p - job.start * 8);
        errors++;
      end
    end
    if (limit - word >= 8) begin
      $display("ERROR %s: %0d padding words", job.name, limit - word);
      errors++;
    end
  endtask

  // ----------------------------------------------------------
  // Job construction
  // ----------------------------------------------------------
  longint next_start = 34'h0_0010_0000;
  int     next_tag = 1;

  task automatic add_job(string name, logic [63:0] keys[$]);
    job_t job;
    int   words;
    job.name = name;
    job.start = next_start;
    job.tag = next_tag;
    job.key_base = all_keys.size();
    job.key_count = keys.size();
    job.word_base = expect_words.size();
    foreach (keys[i]) all_keys.push_back(keys[i]);
    encode_job(job.key_base, job.key_count, words);
    job.units = words / 8;
    jobs.push_back(job);
    next_start = next_start + job.units + 3 + ($urandom % 5);
    next_tag = (next_tag + 1) % 128;
    descs.push_back({7'(job.tag), 34'(job.start)});
    foreach (keys[i]) items.push_back({1'b0, keys[i]});
    items.push_back({1'b1, 64'd0});
  endtask

  function automatic logic [63:0] random_bits(int width);
    logic [63:0] value = {$urandom, $urandom};
    if (width >= 64) return value;
    if (width == 0) return 0;
    return value & ((64'd1 << width) - 1);
  endfunction

  // Keys whose deltas are a base plus a random field of the given width
  task automatic keys_width(int count, int width, logic [63:0] base, output logic [63:0] keys[$]);
    logic [63:0] key = {$urandom, $urandom};
    keys = {};
    for (int i = 0; i < count; i++) begin
      keys.push_back(key);
      key = key + base + random_bits(width);
    end
  endtask

  // A different width in every miniblock
  task automatic keys_mixed(int count, output logic [63:0] keys[$]);
    logic [63:0] key = 0;
    int          widths [8] = '{3, 0, 17, 46, 64, 1, 33, 8};
    keys = {};
    for (int i = 0; i < count; i++) begin
      keys.push_back(key);
      key = key + 5 + random_bits(widths[((i + 1) / 32) % 8]);
    end
  endtask

  // ----------------------------------------------------------
  // Input and descriptor drivers
  // ----------------------------------------------------------
  // Every signal seen by the unit changes through a nonblocking assignment
  always @(posedge clk) begin
    if (out_desc_valid && out_desc_ready) begin
      void'(descs.pop_front());
      out_desc_valid <= 1'b0;
    end
    // A descriptor can arrive after the first keys of its job
    if ((!out_desc_valid || out_desc_ready) && descs.size() != 0 && ($urandom % 100) < desc_percent) begin
      out_desc_valid <= 1'b1;
      out_desc_start <= descs[0][33:0];
      out_desc_tag   <= descs[0][40:34];
    end
  end

  longint first_accept = -1;
  longint last_accept = -1;
  longint accepted_keys = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        if (!in_end) begin
          if (first_accept < 0) first_accept = cycle;
          last_accept = cycle;
          accepted_keys++;
        end
        void'(items.pop_front());
        in_valid <= 1'b0;
      end
      if ((!in_valid || in_ready) && items.size() != 0 && ($urandom % 100) < in_percent) begin
        // After a pop the head of the queue is already the next item
        in_valid <= 1'b1;
        in_end   <= items[0][64];
        in_key   <= items[0][63:0];
      end
    end
  end

  // ----------------------------------------------------------
  // Write port model
  // ----------------------------------------------------------
  int     write_job = 0;
  int     write_unit = 0;
  bit     beat_one = 0;
  longint pending_units[$];
  longint pending_due[$];
  int     ack_delay = 0;
  bit     acked [longint];
  longint units_written = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      wr_rsp_valid <= 1'b0;
      // Acknowledge a random unit whose delay has passed, out of order
      if (pending_units.size() != 0 && ($urandom % 100) < ack_percent) begin
        int pick;
        pick = $urandom % pending_units.size();
        if (pending_due[pick] <= cycle) begin
          acked[pending_units[pick]] = 1;
          pending_units.delete(pick);
          pending_due.delete(pick);
          wr_rsp_valid <= 1'b1;
        end
      end

      if (wr_req_valid && wr_req_ready) begin
        while (write_job < jobs.size() && jobs[write_job].units == 0) write_job++;
        if (write_job >= jobs.size()) begin
          $display("ERROR: write beat beyond the last job");
          errors++;
        end else begin
          job_t   job;
          longint unit;
          job  = jobs[write_job];
          unit = job.start + write_unit;
          if (wr_req_addr != 34'(unit) || wr_req_last != beat_one) begin
            $display("ERROR %s: beat addr %h last %0d, expected %h last %0d",
                     job.name, wr_req_addr, wr_req_last, unit, beat_one);
            errors++;
          end
          for (int k = 0; k < 4; k++) begin
            int          word;
            logic [63:0] expected;
            word     = write_unit * 8 + (beat_one ? 4 : 0) + k;
            expected = expect_words[job.word_base + word];
            memory[wr_req_addr * 8 + (beat_one ? 4 : 0) + k] = wr_req_data[64 * k +: 64];
            if (wr_req_data[64 * k +: 64] != expected) begin
              $display("ERROR %s: unit %0d word %0d is %h, expected %h", job.name,
                       write_unit, (beat_one ? 4 : 0) + k, wr_req_data[64 * k +: 64], expected);
              errors++;
            end
          end
          if (beat_one) begin
            pending_units.push_back(unit);
            pending_due.push_back(cycle + (ack_delay == 0 ? 0 : $urandom % ack_delay));
            units_written++;
            write_unit++;
            if (write_unit == job.units) begin
              write_unit = 0;
              write_job++;
            end
          end
          beat_one = !beat_one;
        end
      end
      wr_req_ready <= ($urandom % 100) < wr_percent;
    end
  end

  // ----------------------------------------------------------
  // Result checker
  // ----------------------------------------------------------
  int done_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (done_valid && done_ready) begin
        if (done_count >= jobs.size()) begin
          $display("ERROR: result beyond the last job");
          errors++;
        end else begin
          job_t job;
          job = jobs[done_count];
          if (done_tag != 7'(job.tag) || done_len != 34'(job.units) || done_keys != 40'(job.key_count)) begin
            $display("ERROR %s: result tag %0d len %0d keys %0d, expected %0d %0d %0d", job.name,
                     done_tag, done_len, done_keys, job.tag, job.units, job.key_count);
            errors++;
          end
          for (int u = 0; u < job.units; u++) begin
            if (!acked.exists(job.start + u)) begin
              $display("ERROR %s: result before unit %0d was acknowledged", job.name, u);
              errors++;
            end
          end
          decode_job(job);
        end
        done_count++;
      end
      done_ready <= ($urandom % 100) < done_percent;
    end
  end

  // ----------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------
  task automatic run_until_done(string label, longint limit);
    longint start_cycle = cycle;
    while (done_count < jobs.size()) begin
      @(posedge clk);
      if (cycle - start_cycle > limit) begin
        $display("FAIL %s: %0d of %0d results after %0d cycles", label, done_count, jobs.size(), limit);
        $fatal(1);
      end
    end
    repeat (20) @(posedge clk);
    $display("phase %s: %0d jobs, %0d errors so far", label, jobs.size(), errors);
  endtask

  initial begin
    logic [63:0] keys[$];
    void'($urandom(7));

    repeat (20) @(posedge clk);
    rst_n = 1'b1;

    // Boundary cases, every interface always ready
    keys.delete();
    add_job("empty", keys);
    keys_width(1, 10, 3, keys);
    add_job("one_key", keys);
    keys_width(2, 10, 3, keys);
    add_job("two_keys", keys);
    keys_width(128, 20, 1, keys);
    add_job("keys_128", keys);
    keys_width(256, 12, 0, keys);
    add_job("keys_256", keys);
    keys_width(129, 9, 2, keys);
    add_job("keys_129", keys);
    keys.delete();
    add_job("empty_again", keys);
    keys_width(300, 0, 7, keys);
    add_job("width_0", keys);
    keys_width(200, 64, 0, keys);
    add_job("width_64", keys);
    keys = {};
    for (int i = 0; i < 130; i++) keys.push_back({$urandom, $urandom});
    add_job("unsorted", keys);
    keys_width(33, 5, 0, keys);
    add_job("keys_33", keys);
    keys_mixed(1000, keys);
    add_job("mixed_widths", keys);
    keys_width(383, 46, 0, keys);
    add_job("short_last", keys);
    run_until_done("boundaries", 100000);

    // Back-pressure on every side
    in_percent   = 60;
    wr_percent   = 30;
    ack_percent  = 50;
    ack_delay    = 150;
    done_percent = 40;
    desc_percent = 3;
    for (int j = 0; j < 12; j++) begin
      int count = (j % 4 == 0) ? 0 : 1 + ($urandom % 700);
      keys_width(count, $urandom % 65, $urandom % 4, keys);
      add_job($sformatf("pressure_%0d", j), keys);
    end
    keys_mixed(2000, keys);
    add_job("pressure_mixed", keys);
    run_until_done("back_pressure", 400000);

    // Sustained rate at width 46
    in_percent   = 100;
    wr_percent   = 100;
    ack_percent  = 100;
    ack_delay    = 0;
    done_percent = 100;
    desc_percent = 100;
    first_accept = -1;
    accepted_keys = 0;
    keys_width(128 * 64, 46, 0, keys);
    add_job("rate_46", keys);
    run_until_done("rate", 100000);
    begin
      longint span;
      int     per_kcycle;
      span       = last_accept - first_accept + 1;
      per_kcycle = int'((accepted_keys * 1000) / span);
      $display("rate: %0d keys in %0d cycles, %0d keys per kcycle", accepted_keys, span, per_kcycle);
      if (per_kcycle < 995) begin
        $display("ERROR: rate below 995 keys per kcycle");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS: block_encoder_tb, %0d jobs, %0d units", jobs.size(), units_written);
      $finish;
    end else begin
      $display("FAIL: block_encoder_tb, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
