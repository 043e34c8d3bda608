// ============================================================
// engine_case_pkg.sv
// Case files, test settings and bench random numbers
// ============================================================

package engine_case_pkg;

  // ------------------------------------------------------------
  // Build constants
  // ------------------------------------------------------------
  localparam int FAN_IN          = 4;
  localparam int JOB_DEPTH       = (32 / FAN_IN > 4) ? 4 : 32 / FAN_IN;
  localparam int OVER_READ_UNITS = 16;
  localparam int MAX_BEATS       = 32;
  localparam int MAX_REQUESTS    = 31;
  localparam int PIN_BEATS       = 2;
  localparam int BLOCK_KEYS      = 128;
  localparam int ERROR_LIMIT     = 20;

  // A single-port 128-word macro takes one access a cycle, and march C- makes
  // ten accesses a word, so no complete self-test is shorter than this.
  localparam int MARCH_CYCLES    = 10 * 128;

  // ------------------------------------------------------------
  // One job of a case, with its expected result
  // ------------------------------------------------------------
  class engine_job;
    int              index;
    bit [45:0]       lane_desc [FAN_IN];
    bit              run_empty [FAN_IN];
    longint unsigned run_start [FAN_IN];
    longint unsigned run_end   [FAN_IN];
    bit [45:0]       out_desc;
    longint unsigned out_start;
    bit [6:0]        expect_tag;
    longint unsigned expect_len;
    longint unsigned expect_keys;
    bit [63:0]       image [$];
  endclass

  engine_job jobs [$];
  bit [63:0] memory [longint unsigned];

  // Jobs in the order sent since the last reset. The models map the k-th
  // descriptor of a lane, and the k-th output descriptor, to job_order[k].
  int job_order [$];

  // ------------------------------------------------------------
  // Test settings
  // ------------------------------------------------------------
  int seed             = 1;
  int latency_min      = 140;
  int latency_max      = 140;
  bit beat_shuffle     = 1'b0;
  bit bunch            = 1'b0;
  int rd_req_stall_pct = 0;
  int wr_req_stall_pct = 0;
  int done_stall_pct   = 0;
  bit done_stretches   = 1'b0;
  bit done_hold        = 1'b0;
  bit write_hold       = 1'b0;
  int ack_delay_min    = 1;
  int ack_delay_max    = 8;
  int ack_hold_pct     = 0;
  int measure_job      = -1;

  // Read answer orders: share of answer cycles left idle, second beats
  // held back, and a lane sequence that the answers follow
  int rsp_hold_pct     = 0;
  bit split_hold       = 1'b0;
  int fill_lanes [$];

  // ------------------------------------------------------------
  // Read port peaks, over the run and over the current pass
  // ------------------------------------------------------------
  int beat_peak         = 0;
  int request_peak      = 0;
  int pass_beat_peak    = 0;
  int pass_request_peak = 0;

  // ------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------
  int error_count = 0;

  function automatic void fail(string source, string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s: %s", $realtime, source, message);
  endfunction

  // ------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------
  function automatic longint unsigned seed_state(int salt);
    longint unsigned state;
    state = (longint'(seed) + 1) * 64'h9E37_79B9_7F4A_7C15;
    state ^= longint'(salt) * 64'hBF58_476D_1CE4_E5B9;
    if (state == 0) state = 64'h1;
    return state;
  endfunction

  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int random_range(ref longint unsigned state, input int low, input int high);
    if (high <= low) return low;
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic bit random_percent(ref longint unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // ------------------------------------------------------------
  // Hex files
  // ------------------------------------------------------------
  function automatic bit is_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character != " " && character != "\t" && character != "\n" && character != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  // Reads one word a line. With sparse set, "@ADDR" lines move the address
  // and words go into memory, otherwise they are appended to words.
  function automatic bit read_hex(string path, bit sparse, ref bit [63:0] words [$]);
    int              fd;
    int              line_number = 0;
    string           line;
    longint unsigned address = 0;
    bit [63:0]       value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("case", {"cannot open ", path});
      return 1'b0;
    end

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (is_blank(line)) continue;
      if (line.getc(0) == "@" && sparse) begin
        if ($sscanf(line.substr(1, line.len() - 1), "%h", address) != 1) begin
          fail("case", $sformatf("%s line %0d: bad address", path, line_number));
          $fclose(fd);
          return 1'b0;
        end
      end else if ($sscanf(line, "%h", value) == 1) begin
        if (sparse) memory[address] = value;
        else        words.push_back(value);
        address++;
      end else begin
        fail("case", $sformatf("%s line %0d: unparsed line", path, line_number));
        $fclose(fd);
        return 1'b0;
      end
    end

    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit [63:0] word_at(longint unsigned address);
    return memory.exists(address) ? memory[address] : 64'd0;
  endfunction

  // ------------------------------------------------------------
  // Block walk
  // ------------------------------------------------------------
  // Words taken by a block, from its header word 2. A width above 64 counts
  // as 64 because the decoder takes it so.
  function automatic longint unsigned block_words(bit [63:0] header);
    int              count = int'(header[38:32]) + 1;
    longint unsigned bits  = 0;
    for (int mini = 0; mini < 4; mini++) begin
      int first = (mini == 0) ? 1 : 32 * mini;
      int last  = 32 * mini + 31;
      int width = int'(header[8 * mini +: 8]);
      if (last > count - 1) last = count - 1;
      if (width > 64) width = 64;
      if (last >= first) bits += longint'(width) * (last - first + 1);
    end
    return 3 + (bits + 63) / 64;
  endfunction

  // First 64-byte unit past the padded end of the run at start_unit.
  function automatic longint unsigned run_end_unit(longint unsigned start_unit);
    longint unsigned word = start_unit * 8;
    for (int block = 0; block < (1 << 22); block++) begin
      bit [63:0] header = word_at(word + 2);
      word += block_words(header);
      if (header[39]) return (word + 7) / 8;
    end
    fail("case", $sformatf("run at unit %0h has no last block", start_unit));
    return start_unit;
  endfunction

  // Start word of every block of an expected output image.
  function automatic void image_blocks(engine_job job, ref longint unsigned starts [$]);
    longint unsigned word = 0;
    starts.delete();
    while (word + 2 < job.image.size()) begin
      bit [63:0] header = job.image[word + 2];
      starts.push_back(word);
      word += block_words(header);
      if (header[39]) break;
    end
  endfunction

  // ------------------------------------------------------------
  // Case loading
  // ------------------------------------------------------------
  function automatic bit load_case(string name);
    string     folder = {"tests/cases/", name, "/"};
    bit [63:0] unused [$];
    bit [63:0] job_words [$];
    bit [63:0] expect_words [$];
    int        count;
    int        position;

    jobs.delete();
    memory.delete();
    if (!read_hex({folder, "memory.hex"}, 1'b1, unused)) return 1'b0;
    if (!read_hex({folder, "jobs.hex"}, 1'b0, job_words)) return 1'b0;
    if (!read_hex({folder, "expect.hex"}, 1'b0, expect_words)) return 1'b0;

    // jobs
    if (job_words.size() == 0) begin
      fail("case", {folder, "jobs.hex is empty"});
      return 1'b0;
    end
    count = int'(job_words[0]);
    if (job_words.size() != 1 + count * (FAN_IN + 2)) begin
      fail("case", $sformatf("%sjobs.hex holds %0d words for %0d jobs", folder, job_words.size(), count));
      return 1'b0;
    end

    position = 1;
    for (int j = 0; j < count; j++) begin
      engine_job job = new();
      job.index = j;
      position++;
      for (int lane = 0; lane < FAN_IN; lane++) begin
        bit [45:0] desc = job_words[position++][45:0];
        if (int'(desc[38:35]) != lane) begin
          fail("case", $sformatf("job %0d: descriptor %0d names lane %0d", j, lane, desc[38:35]));
          return 1'b0;
        end
        job.lane_desc[lane] = desc;
        job.run_empty[lane] = desc[34];
        job.run_start[lane] = desc[33:0];
        job.run_end[lane]   = desc[34] ? desc[33:0] : run_end_unit(desc[33:0]);
      end
      job.out_desc  = job_words[position++][45:0];
      job.out_start = job.out_desc[33:0];
      jobs.push_back(job);
    end

    // expected results
    position = 0;
    foreach (jobs[j]) begin
      if (position + 3 > expect_words.size()) begin
        fail("case", $sformatf("%sexpect.hex ends before job %0d", folder, j));
        return 1'b0;
      end
      jobs[j].expect_tag  = expect_words[position++][6:0];
      jobs[j].expect_len  = expect_words[position++];
      jobs[j].expect_keys = expect_words[position++];
      if (position + jobs[j].expect_len * 8 > expect_words.size()) begin
        fail("case", $sformatf("%sexpect.hex ends inside the image of job %0d", folder, j));
        return 1'b0;
      end
      for (longint unsigned i = 0; i < jobs[j].expect_len * 8; i++) jobs[j].image.push_back(expect_words[position++]);
    end
    if (position != expect_words.size()) begin
      fail("case", $sformatf("%sexpect.hex has %0d words past the last job", folder, expect_words.size() - position));
      return 1'b0;
    end

    $display("case %s: %0d jobs, %0d memory words", name, jobs.size(), memory.size());
    return 1'b1;
  endfunction

endpackage
