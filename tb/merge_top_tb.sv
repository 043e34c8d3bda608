// ============================================================
// merge_top_tb.sv
// Self-checking testbench of the merge_top cluster
// ============================================================

`timescale 1ns/1ps

module merge_top_tb;

  // ==========================================================
  // Build constants and register map
  // ==========================================================

  localparam int ENGINES     = 6;
  localparam int FAN_IN      = 4;
  localparam int JOB_DEPTH   = 4;
  localparam int ANY_ENGINE  = 15;
  localparam int CLOCK_GRACE = 2;
  localparam int MAX_ERRORS  = 20;

  localparam logic [31:0] ID_VALUE     = 32'h4D52_4745;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0464;
  localparam logic [31:0] IRQ_MASK     = 32'h0003_3F3F;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_JOB_OUT_LO = 12'h0A0;
  localparam logic [11:0] REG_JOB_OUT_HI = 12'h0A4;
  localparam logic [11:0] REG_JOB_TAG    = 12'h0A8;
  localparam logic [11:0] REG_JOB_SUBMIT = 12'h0AC;

  localparam int IRQ_SUBMIT_REFUSED = 16;
  localparam int IRQ_BIST_REFUSED   = 17;

  function automatic logic [11:0] result_reg(int engine, int offset);
    return 12'h100 + 12'(32 * engine + offset);
  endfunction

  localparam int RES_STATUS   = 'h00;
  localparam int RES_TAG      = 'h04;
  localparam int RES_LEN_LO   = 'h08;
  localparam int RES_LEN_HI   = 'h0C;
  localparam int RES_KEYS_LO  = 'h10;
  localparam int RES_KEYS_HI  = 'h14;
  localparam int RES_POP      = 'h18;
  localparam int RES_BIST     = 'h1C;

  // Job registers are indexed as lane 0 LO, lane 0 HI, and so on for
  // every lane, then OUT_LO, OUT_HI and TAG.
  localparam int JOB_REGS = 2 * FAN_IN + 3;

  function automatic logic [11:0] job_reg_addr(int index);
    return index < 2 * FAN_IN ? 12'h020 + 12'(4 * index) : 12'h0A0 + 12'(4 * (index - 2 * FAN_IN));
  endfunction

  function automatic logic [31:0] job_reg_mask(int index);
    if (index < 2 * FAN_IN)
      return index % 2 == 0 ? 32'hFFFF_FFFF : 32'h0000_0007;
    case (index - 2 * FAN_IN)
      0:       return 32'hFFFF_FFFF;
      1:       return 32'h0000_0003;
      default: return 32'h0000_007F;
    endcase
  endfunction

  // ==========================================================
  // Clock and ports
  // ==========================================================

  real  period_ns = 0.714;
  logic clk       = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic         rst_n       = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         clk_reg_out;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  logic         ch0_rd_req_valid;
  logic         ch0_rd_req_ready;
  logic [33:0]  ch0_rd_req_addr;
  logic [10:0]  ch0_rd_req_tag;
  logic         ch0_rd_rsp_valid;
  logic         ch0_rd_rsp_ready;
  logic [255:0] ch0_rd_rsp_data;
  logic [10:0]  ch0_rd_rsp_tag;
  logic         ch0_rd_rsp_beat;
  logic         ch0_wr_req_valid;
  logic         ch0_wr_req_ready;
  logic [33:0]  ch0_wr_req_addr;
  logic         ch0_wr_req_last;
  logic [255:0] ch0_wr_req_data;
  logic [2:0]   ch0_wr_req_tag;
  logic         ch0_wr_rsp_valid;
  logic         ch0_wr_rsp_ready;
  logic [2:0]   ch0_wr_rsp_tag;

  logic         ch1_rd_req_valid;
  logic         ch1_rd_req_ready;
  logic [33:0]  ch1_rd_req_addr;
  logic [10:0]  ch1_rd_req_tag;
  logic         ch1_rd_rsp_valid;
  logic         ch1_rd_rsp_ready;
  logic [255:0] ch1_rd_rsp_data;
  logic [10:0]  ch1_rd_rsp_tag;
  logic         ch1_rd_rsp_beat;
  logic         ch1_wr_req_valid;
  logic         ch1_wr_req_ready;
  logic [33:0]  ch1_wr_req_addr;
  logic         ch1_wr_req_last;
  logic [255:0] ch1_wr_req_data;
  logic [2:0]   ch1_wr_req_tag;
  logic         ch1_wr_rsp_valid;
  logic         ch1_wr_rsp_ready;
  logic [2:0]   ch1_wr_rsp_tag;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // ==========================================================
  // Design and models
  // ==========================================================

  merge_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_reg_out      (clk_reg_out),
    .axi_aresetn      (axi_aresetn),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_irq          (axi_irq),
    .ch0_rd_req_valid (ch0_rd_req_valid),
    .ch0_rd_req_ready (ch0_rd_req_ready),
    .ch0_rd_req_addr  (ch0_rd_req_addr),
    .ch0_rd_req_tag   (ch0_rd_req_tag),
    .ch0_rd_rsp_valid (ch0_rd_rsp_valid),
    .ch0_rd_rsp_ready (ch0_rd_rsp_ready),
    .ch0_rd_rsp_data  (ch0_rd_rsp_data),
    .ch0_rd_rsp_tag   (ch0_rd_rsp_tag),
    .ch0_rd_rsp_beat  (ch0_rd_rsp_beat),
    .ch0_wr_req_valid (ch0_wr_req_valid),
    .ch0_wr_req_ready (ch0_wr_req_ready),
    .ch0_wr_req_addr  (ch0_wr_req_addr),
    .ch0_wr_req_last  (ch0_wr_req_last),
    .ch0_wr_req_data  (ch0_wr_req_data),
    .ch0_wr_req_tag   (ch0_wr_req_tag),
    .ch0_wr_rsp_valid (ch0_wr_rsp_valid),
    .ch0_wr_rsp_ready (ch0_wr_rsp_ready),
    .ch0_wr_rsp_tag   (ch0_wr_rsp_tag),
    .ch1_rd_req_valid (ch1_rd_req_valid),
    .ch1_rd_req_ready (ch1_rd_req_ready),
    .ch1_rd_req_addr  (ch1_rd_req_addr),
    .ch1_rd_req_tag   (ch1_rd_req_tag),
    .ch1_rd_rsp_valid (ch1_rd_rsp_valid),
    .ch1_rd_rsp_ready (ch1_rd_rsp_ready),
    .ch1_rd_rsp_data  (ch1_rd_rsp_data),
    .ch1_rd_rsp_tag   (ch1_rd_rsp_tag),
    .ch1_rd_rsp_beat  (ch1_rd_rsp_beat),
    .ch1_wr_req_valid (ch1_wr_req_valid),
    .ch1_wr_req_ready (ch1_wr_req_ready),
    .ch1_wr_req_addr  (ch1_wr_req_addr),
    .ch1_wr_req_last  (ch1_wr_req_last),
    .ch1_wr_req_data  (ch1_wr_req_data),
    .ch1_wr_req_tag   (ch1_wr_req_tag),
    .ch1_wr_rsp_valid (ch1_wr_rsp_valid),
    .ch1_wr_rsp_ready (ch1_wr_rsp_ready),
    .ch1_wr_rsp_tag   (ch1_wr_rsp_tag),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  top_channel #(.INDEX(0)) channel0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req_valid (ch0_rd_req_valid),
    .rd_req_ready (ch0_rd_req_ready),
    .rd_req_addr  (ch0_rd_req_addr),
    .rd_req_tag   (ch0_rd_req_tag),
    .rd_rsp_valid (ch0_rd_rsp_valid),
    .rd_rsp_ready (ch0_rd_rsp_ready),
    .rd_rsp_data  (ch0_rd_rsp_data),
    .rd_rsp_tag   (ch0_rd_rsp_tag),
    .rd_rsp_beat  (ch0_rd_rsp_beat),
    .wr_req_valid (ch0_wr_req_valid),
    .wr_req_ready (ch0_wr_req_ready),
    .wr_req_addr  (ch0_wr_req_addr),
    .wr_req_last  (ch0_wr_req_last),
    .wr_req_data  (ch0_wr_req_data),
    .wr_req_tag   (ch0_wr_req_tag),
    .wr_rsp_valid (ch0_wr_rsp_valid),
    .wr_rsp_ready (ch0_wr_rsp_ready),
    .wr_rsp_tag   (ch0_wr_rsp_tag)
  );

  top_channel #(.INDEX(1)) channel1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req_valid (ch1_rd_req_valid),
    .rd_req_ready (ch1_rd_req_ready),
    .rd_req_addr  (ch1_rd_req_addr),
    .rd_req_tag   (ch1_rd_req_tag),
    .rd_rsp_valid (ch1_rd_rsp_valid),
    .rd_rsp_ready (ch1_rd_rsp_ready),
    .rd_rsp_data  (ch1_rd_rsp_data),
    .rd_rsp_tag   (ch1_rd_rsp_tag),
    .rd_rsp_beat  (ch1_rd_rsp_beat),
    .wr_req_valid (ch1_wr_req_valid),
    .wr_req_ready (ch1_wr_req_ready),
    .wr_req_addr  (ch1_wr_req_addr),
    .wr_req_last  (ch1_wr_req_last),
    .wr_req_data  (ch1_wr_req_data),
    .wr_req_tag   (ch1_wr_req_tag),
    .wr_rsp_valid (ch1_wr_rsp_valid),
    .wr_rsp_ready (ch1_wr_rsp_ready),
    .wr_rsp_tag   (ch1_wr_rsp_tag)
  );

  top_axi_master master (
    .clk      (clk_reg_out),
    .core_clk (clk),
    .aresetn  (axi_aresetn),
    .irq      (axi_irq),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .awaddr   (axi_awaddr),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .bresp    (axi_bresp),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .araddr   (axi_araddr),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp)
  );

  // ==========================================================
  // Error reporting
  // ==========================================================

  int    errors = 0;
  string test_name;
  int    seed = 1;

  function automatic int total_errors();
    return errors + channel0.errors + channel1.errors + master.errors;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  task automatic finish_bench();
    $display("summary: test %s, %0d core cycles, %0d register writes, %0d reads",
             test_name, cycle, master.writes, master.reads);
    $display("summary: channel 0 took %0d reads and %0d units, channel 1 %0d reads and %0d units",
             channel0.requests, channel0.units_taken, channel1.requests, channel1.units_taken);
    $display("summary: longest read latency %0d and %0d cycles at the channel ports",
             channel0.max_latency, channel1.max_latency);
    $display("summary: %s", read_peaks());
    if (data_mismatches > 0)
      $display("summary: %0d output words differ from the expected image", data_mismatches);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================
  // Case files
  // ==========================================================

  logic [63:0] job_words [$];
  logic [63:0] expect_words [$];
  int          job_count;
  int          expect_base [$];
  logic [6:0]  expect_tag [$];
  logic [33:0] expect_len [$];
  logic [39:0] expect_keys [$];

  // A case loaded after another adds its jobs after the earlier ones, and
  // its memory words over theirs.
  task automatic load_case(input string name);
    int          file;
    string       line;
    logic [63:0] value;
    logic [36:0] word_address;
    int          words;
    int          offset;
    int          first_job;
    int          count;
    logic [63:0] case_jobs [$];
    logic [63:0] case_expect [$];

    file = $fopen({"tests/cases/", name, "/memory.hex"}, "r");
    if (file == 0) begin
      report($sformatf("case %s: memory.hex not found", name));
      finish_bench();
    end
    word_address = '0;
    words = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "\n")
        continue;
      if (line[0] == "@") begin
        if ($sscanf(line.substr(1, line.len() - 1), "%h", value) != 1)
          report($sformatf("case %s: unreadable line %s", name, line));
        word_address = value[36:0];
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        report($sformatf("case %s: unreadable line %s", name, line));
        continue;
      end
      if (word_address[36:35] != 2'b00)
        report($sformatf("case %s: input word %h lies in the bench's output area", name, word_address));
      if (word_address[5] == 1'b0)
        channel0.load_word(word_address, value);
      else
        channel1.load_word(word_address, value);
      word_address++;
      words++;
    end
    $fclose(file);

    read_words({"tests/cases/", name, "/jobs.hex"}, case_jobs);
    read_words({"tests/cases/", name, "/expect.hex"}, case_expect);
    if (case_jobs.size() == 0) begin
      report($sformatf("case %s: no jobs", name));
      finish_bench();
    end
    count = int'(case_jobs[0]);
    if (case_jobs.size() != 1 + count * (FAN_IN + 2))
      report($sformatf("case %s: jobs.hex holds %0d words for %0d jobs", name, case_jobs.size(), count));

    // job word 0 holds the count over every case loaded
    first_job = job_count;
    job_count += count;
    if (job_words.size() == 0)
      job_words.push_back('0);
    job_words[0] = 64'(job_count);
    for (int i = 1; i < case_jobs.size(); i++)
      job_words.push_back(case_jobs[i]);

    offset = expect_words.size();
    foreach (case_expect[i])
      expect_words.push_back(case_expect[i]);
    for (int job = first_job; job < job_count; job++) begin
      if (offset + 3 > expect_words.size()) begin
        report($sformatf("case %s: expect.hex ends at job %0d", name, job - first_job));
        finish_bench();
      end
      expect_tag.push_back(expect_words[offset][6:0]);
      expect_len.push_back(expect_words[offset + 1][33:0]);
      expect_keys.push_back(expect_words[offset + 2][39:0]);
      expect_base.push_back(offset + 3);
      offset += 3 + 8 * int'(expect_words[offset + 1]);
      if (job_output(job)[45:39] != expect_tag[job])
        report($sformatf("case %s: job %0d tag differs between jobs.hex and expect.hex", name, job - first_job));
      for (int lane = 0; lane < FAN_IN; lane++)
        if (job_lane(job, lane)[38:35] != 4'(lane) || job_lane(job, lane)[45:39] != expect_tag[job])
          report($sformatf("case %s: job %0d lane %0d descriptor has a wrong lane or tag", name, job - first_job, lane));
    end
    if (offset != expect_words.size())
      report($sformatf("case %s: expect.hex has %0d words, %0d used", name, case_expect.size(),
                       case_expect.size() - (expect_words.size() - offset)));
    $display("case %s: %0d jobs, %0d input words", name, count, words);
  endtask

  task automatic read_words(input string path, ref logic [63:0] words [$]);
    int          file;
    string       line;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("%s not found", path));
      finish_bench();
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "\n")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        report($sformatf("%s: unreadable line %s", path, line));
      else
        words.push_back(value);
    end
    $fclose(file);
  endtask

  function automatic int job_target(int job);
    return int'(job_words[1 + job * (FAN_IN + 2)][3:0]);
  endfunction

  function automatic logic [45:0] job_lane(int job, int lane);
    return job_words[2 + job * (FAN_IN + 2) + lane][45:0];
  endfunction

  function automatic logic [45:0] job_output(int job);
    return job_words[1 + job * (FAN_IN + 2) + FAN_IN + 1][45:0];
  endfunction

  // ==========================================================
  // Job instances
  // ==========================================================

  // An instance is one submission of a case job. Instances other than
  // the case's own are written to regions above unit 0x100000000, one
  // for each instance, so that every output unit has one owner.

  int          inst_job [$];
  logic [33:0] inst_start [$];
  logic [6:0]  inst_tag [$];
  int          inst_target [$];
  int          inst_engine [$];
  int          inst_writer [$];
  int          inst_written [$];
  bit          inst_lost [$];
  int          unit_owner [logic [33:0]];
  bit          unit_written [logic [33:0]];

  function automatic int new_instance(int job, bit relocate);
    int          index;
    logic [33:0] start;
    logic [6:0]  tag;
    index = inst_job.size();
    if (relocate) begin
      start = {2'(index % 3 + 1), 12'(index), 20'h00000} + 34'($urandom_range(4095, 0));
      tag   = 7'($urandom);
    end else begin
      start = job_output(job)[33:0];
      tag   = expect_tag[job];
    end
    inst_job.push_back(job);
    inst_start.push_back(start);
    inst_tag.push_back(tag);
    inst_target.push_back(-1);
    inst_engine.push_back(-1);
    inst_writer.push_back(-1);
    inst_written.push_back(0);
    inst_lost.push_back(1'b0);
    for (logic [33:0] unit = 0; unit < expect_len[job]; unit++) begin
      if (unit_owner.exists(start + unit))
        report($sformatf("bench: output unit %h has two owners", start + unit));
      unit_owner[start + unit] = index;
    end
    return index;
  endfunction

  function automatic int instance_len(int index);
    return int'(expect_len[inst_job[index]]);
  endfunction

  // ==========================================================
  // Core-side monitors
  // ==========================================================

  longint cycle           = 0;
  longint release_cycle   = 0;
  int     tag_beats [2048];
  int     tag_channel [2048];
  int     acks_by_engine [ENGINES];
  int     reads_since_reset = 0;
  int     data_mismatches  = 0;

  bit           pair_open [2];
  logic [33:0]  pair_addr [2];
  logic [2:0]   pair_tag [2];
  logic [255:0] pair_data [2];

  // throughput log, one entry per unit written
  bit     measure = 1'b0;
  int     log_engine [$];
  longint log_cycle [$];

  initial begin
    foreach (tag_beats[i])
      tag_beats[i] = 0;
    for (int engine = 0; engine < ENGINES; engine++)
      acks_by_engine[engine] = 0;
    pair_open[0] = 1'b0;
    pair_open[1] = 1'b0;
  end

  // ==========================================================
  // Lane sequence
  // ==========================================================

  // In the lane sequence phase the bench picks every read answer of both
  // channels. Answers wait until fill_pool beats are due or no read was
  // taken for fill_idle cycles, then come one a cycle in the lane order of
  // fill_lanes, indexed by the beats sent. A lane with no due beat holds
  // the order for fill_wait cycles, after which the oldest due beat goes.
  int     fill_pool      = 32;
  int     fill_idle      = 16;
  int     fill_wait      = 16;
  bit     sequence_on    = 1'b0;
  int     fill_lanes [$];
  bit     filling        = 1'b0;
  int     fill_stall     = 0;
  int     requests_seen  = 0;
  longint last_request   = 0;

  function automatic void pick_oldest(int lane, output int channel, output int index);
    longint oldest;
    channel = -1;
    index   = -1;
    oldest  = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (channel0.reads[i])
      if (channel0.reads[i].due <= channel0.cycle + 1 && channel0.reads[i].due < oldest &&
          (lane < 0 || int'(channel0.reads[i].tag[7:4]) == lane)) begin
        oldest  = channel0.reads[i].due;
        channel = 0;
        index   = i;
      end
    foreach (channel1.reads[i])
      if (channel1.reads[i].due <= channel1.cycle + 1 && channel1.reads[i].due < oldest &&
          (lane < 0 || int'(channel1.reads[i].tag[7:4]) == lane)) begin
        oldest  = channel1.reads[i].due;
        channel = 1;
        index   = i;
      end
  endfunction

  always @(negedge clk) begin
    int ready;
    int lane;
    int channel;
    int index;

    channel0.directed       = sequence_on;
    channel1.directed       = sequence_on;
    channel0.directed_index = -1;
    channel1.directed_index = -1;
    if (channel0.requests + channel1.requests != requests_seen) begin
      requests_seen = channel0.requests + channel1.requests;
      last_request  = cycle;
    end

    if (sequence_on && rst_n) begin
      ready = 0;
      foreach (channel0.reads[i])
        ready += channel0.reads[i].due <= channel0.cycle + 1;
      foreach (channel1.reads[i])
        ready += channel1.reads[i].due <= channel1.cycle + 1;
      if (ready == 0)
        filling = 1'b0;
      else if (ready >= fill_pool || cycle - last_request >= fill_idle)
        filling = 1'b1;

      if (filling) begin
        lane = fill_lanes[(channel0.directed_sent + channel1.directed_sent) % fill_lanes.size()];
        pick_oldest(lane, channel, index);
        if (index < 0 && fill_stall >= fill_wait)
          pick_oldest(-1, channel, index);
        if (index >= 0) begin
          fill_stall = 0;
          if (channel == 0)
            channel0.directed_index = index;
          else
            channel1.directed_index = index;
        end else begin
          fill_stall++;
        end
      end
    end
  end

  // ==========================================================
  // Read bounds
  // ==========================================================

  // A request open at a channel port is open at its engine's port too, and
  // a beat not yet taken at the channel is not yet taken at the engine, so
  // the engine bounds hold for the per-engine counts seen at the channels.
  localparam int ENGINE_OPEN_LIMIT  = 31;
  localparam int ENGINE_BEAT_LIMIT  = 32;
  localparam int CHANNEL_OPEN_LIMIT = 186;
  localparam int CHANNEL_BEAT_LIMIT = 192;

  int open_requests [ENGINES];
  int open_beats [ENGINES];
  int channel_requests [2] = '{0, 0};
  int channel_beats [2]    = '{0, 0};

  int peak_requests [ENGINES];
  int peak_beats [ENGINES];
  int peak_channel_requests [3] = '{0, 0, 0};
  int peak_channel_beats [3]    = '{0, 0, 0};

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      open_requests[engine] = 0;
      open_beats[engine]    = 0;
      peak_requests[engine] = 0;
      peak_beats[engine]    = 0;
    end
  end

  localparam int AT_ENGINE  = 0;
  localparam int AT_CHANNEL = 1;
  localparam int AT_BOTH    = 2;

  // Returns the new peak. A bound is reported once for every new peak above it.
  function automatic int check_bound(int scope, int index, bit beats, int value, int limit, int peak);
    string where;
    string what;
    if (value <= peak)
      return peak;
    if (value > limit) begin
      case (scope)
        AT_ENGINE:  where = $sformatf("engine %0d at the channel ports", index);
        AT_CHANNEL: where = $sformatf("channel %0d", index);
        default:    where = "both channels";
      endcase
      if (beats)
        what = "beats requested and not yet taken";
      else
        what = "requests open";
      report($sformatf("read bound: %s has %0d %s, above %0d", where, value, what, limit));
    end
    return value;
  endfunction

  function automatic void check_read_bounds();
    for (int engine = 0; engine < ENGINES; engine++) begin
      peak_requests[engine] = check_bound(AT_ENGINE, engine, 1'b0, open_requests[engine],
                                          ENGINE_OPEN_LIMIT, peak_requests[engine]);
      peak_beats[engine]    = check_bound(AT_ENGINE, engine, 1'b1, open_beats[engine],
                                          ENGINE_BEAT_LIMIT, peak_beats[engine]);
    end
    for (int channel = 0; channel < 2; channel++) begin
      peak_channel_requests[channel] = check_bound(AT_CHANNEL, channel, 1'b0, channel_requests[channel],
                                                   CHANNEL_OPEN_LIMIT, peak_channel_requests[channel]);
      peak_channel_beats[channel]    = check_bound(AT_CHANNEL, channel, 1'b1, channel_beats[channel],
                                                   CHANNEL_BEAT_LIMIT, peak_channel_beats[channel]);
    end
    peak_channel_requests[2] = check_bound(AT_BOTH, 0, 1'b0, channel_requests[0] + channel_requests[1],
                                           CHANNEL_OPEN_LIMIT, peak_channel_requests[2]);
    peak_channel_beats[2]    = check_bound(AT_BOTH, 0, 1'b1, channel_beats[0] + channel_beats[1],
                                           CHANNEL_BEAT_LIMIT, peak_channel_beats[2]);
  endfunction

  function automatic string read_peaks();
    string line;
    line = "read peaks (requests open/beats not taken):";
    for (int engine = 0; engine < ENGINES; engine++)
      line = {line, $sformatf(" engine %0d %0d/%0d,", engine, peak_requests[engine], peak_beats[engine])};
    return {line, $sformatf(" channel 0 %0d/%0d, channel 1 %0d/%0d, both %0d/%0d",
                            peak_channel_requests[0], peak_channel_beats[0],
                            peak_channel_requests[1], peak_channel_beats[1],
                            peak_channel_requests[2], peak_channel_beats[2])};
  endfunction

  function automatic void observe_request(int channel, logic [10:0] tag);
    int engine;
    engine = int'(tag[10:8]);
    reads_since_reset++;
    if (engine >= ENGINES)
      return;
    if (tag_beats[tag] != 0)
      report($sformatf("read tag %h issued on channel %0d while still outstanding", tag, channel));
    tag_beats[tag]   = 2;
    tag_channel[tag] = channel;
    open_requests[engine]++;
    open_beats[engine] += 2;
    channel_requests[channel]++;
    channel_beats[channel] += 2;
  endfunction

  function automatic void observe_answer(int channel, logic [10:0] tag);
    if (tag_beats[tag] == 0)
      return;
    tag_beats[tag]--;
    open_beats[tag[10:8]]--;
    channel_beats[tag_channel[tag]]--;
    if (tag_beats[tag] == 0) begin
      open_requests[tag[10:8]]--;
      channel_requests[tag_channel[tag]]--;
    end
  endfunction

  function automatic void observe_unit(int channel, logic [33:0] unit, logic [2:0] engine,
                                       logic [511:0] data);
    int          index;
    int          job;
    int          base;
    logic [63:0] expected;
    if (int'(engine) >= ENGINES)
      return;
    if (!unit_owner.exists(unit)) begin
      report($sformatf("engine %0d wrote unit %h outside every output region", engine, unit));
      return;
    end
    index = unit_owner[unit];
    if (unit_written.exists(unit))
      report($sformatf("unit %h written twice", unit));
    unit_written[unit] = 1'b1;
    if (inst_lost[index])
      report($sformatf("unit %h written for job %0d after its reset", unit, index));
    job  = inst_job[index];
    base = expect_base[job] + 8 * int'(unit - inst_start[index]);
    for (int word = 0; word < 8; word++) begin
      expected = expect_words[base + word];
      if (data[64 * word +: 64] !== expected) begin
        data_mismatches++;
        if (data_mismatches <= 8)
          report($sformatf("unit %h word %0d (job tag %h, unit %0d): got %h, expected %h",
                           unit, word, inst_tag[index], int'(unit - inst_start[index]),
                           data[64 * word +: 64], expected));
      end
    end
    if (inst_writer[index] < 0)
      inst_writer[index] = int'(engine);
    else if (inst_writer[index] != int'(engine))
      report($sformatf("unit %h of one job written by engines %0d and %0d", unit, inst_writer[index], engine));
    if (inst_engine[index] >= 0 && inst_engine[index] != int'(engine))
      report($sformatf("unit %h written by engine %0d, job was sent to engine %0d", unit, engine, inst_engine[index]));
    inst_written[index]++;
    if (measure) begin
      log_engine.push_back(int'(engine));
      log_cycle.push_back(cycle);
    end
  endfunction

  function automatic void observe_write_beat(int channel, logic [33:0] addr, logic last,
                                             logic [255:0] data, logic [2:0] tag);
    if (!pair_open[channel]) begin
      pair_open[channel] = 1'b1;
      pair_addr[channel] = addr;
      pair_tag[channel]  = tag;
      pair_data[channel] = data;
    end else begin
      pair_open[channel] = 1'b0;
      observe_unit(channel, pair_addr[channel], pair_tag[channel], {data, pair_data[channel]});
    end
  endfunction

  function automatic void clear_core_monitors();
    foreach (tag_beats[i])
      tag_beats[i] = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      open_requests[engine]  = 0;
      open_beats[engine]     = 0;
      acks_by_engine[engine] = 0;
    end
    channel_requests = '{0, 0};
    channel_beats    = '{0, 0};
    pair_open[0] = 1'b0;
    pair_open[1] = 1'b0;
    reads_since_reset = 0;
  endfunction

  // Design outputs are taken from the falling edge before each rising
  // edge, as the channel models take them.
  logic         ch0_rd_req_valid_q = 1'b0;
  logic [10:0]  ch0_rd_req_tag_q;
  logic         ch0_rd_rsp_ready_q = 1'b0;
  logic         ch0_wr_req_valid_q = 1'b0;
  logic [33:0]  ch0_wr_req_addr_q;
  logic         ch0_wr_req_last_q;
  logic [255:0] ch0_wr_req_data_q;
  logic [2:0]   ch0_wr_req_tag_q;
  logic         ch0_wr_rsp_ready_q = 1'b0;
  logic         ch1_rd_req_valid_q = 1'b0;
  logic [10:0]  ch1_rd_req_tag_q;
  logic         ch1_rd_rsp_ready_q = 1'b0;
  logic         ch1_wr_req_valid_q = 1'b0;
  logic [33:0]  ch1_wr_req_addr_q;
  logic         ch1_wr_req_last_q;
  logic [255:0] ch1_wr_req_data_q;
  logic [2:0]   ch1_wr_req_tag_q;
  logic         ch1_wr_rsp_ready_q = 1'b0;

  always @(negedge clk) begin
    ch0_rd_req_valid_q <= ch0_rd_req_valid;
    ch0_rd_req_tag_q   <= ch0_rd_req_tag;
    ch0_rd_rsp_ready_q <= ch0_rd_rsp_ready;
    ch0_wr_req_valid_q <= ch0_wr_req_valid;
    ch0_wr_req_addr_q  <= ch0_wr_req_addr;
    ch0_wr_req_last_q  <= ch0_wr_req_last;
    ch0_wr_req_data_q  <= ch0_wr_req_data;
    ch0_wr_req_tag_q   <= ch0_wr_req_tag;
    ch0_wr_rsp_ready_q <= ch0_wr_rsp_ready;
    ch1_rd_req_valid_q <= ch1_rd_req_valid;
    ch1_rd_req_tag_q   <= ch1_rd_req_tag;
    ch1_rd_rsp_ready_q <= ch1_rd_rsp_ready;
    ch1_wr_req_valid_q <= ch1_wr_req_valid;
    ch1_wr_req_addr_q  <= ch1_wr_req_addr;
    ch1_wr_req_last_q  <= ch1_wr_req_last;
    ch1_wr_req_data_q  <= ch1_wr_req_data;
    ch1_wr_req_tag_q   <= ch1_wr_req_tag;
    ch1_wr_rsp_ready_q <= ch1_wr_rsp_ready;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      clear_core_monitors();
    end else begin
      if (ch0_rd_req_valid_q && ch0_rd_req_ready)
        observe_request(0, ch0_rd_req_tag_q);
      if (ch1_rd_req_valid_q && ch1_rd_req_ready)
        observe_request(1, ch1_rd_req_tag_q);
      if (ch0_rd_rsp_valid && ch0_rd_rsp_ready_q)
        observe_answer(0, ch0_rd_rsp_tag);
      if (ch1_rd_rsp_valid && ch1_rd_rsp_ready_q)
        observe_answer(1, ch1_rd_rsp_tag);
      if (ch0_wr_req_valid_q && ch0_wr_req_ready)
        observe_write_beat(0, ch0_wr_req_addr_q, ch0_wr_req_last_q, ch0_wr_req_data_q, ch0_wr_req_tag_q);
      if (ch1_wr_req_valid_q && ch1_wr_req_ready)
        observe_write_beat(1, ch1_wr_req_addr_q, ch1_wr_req_last_q, ch1_wr_req_data_q, ch1_wr_req_tag_q);
      if (ch0_wr_rsp_valid && ch0_wr_rsp_ready_q && ch0_wr_rsp_tag < 3'd6)
        acks_by_engine[ch0_wr_rsp_tag]++;
      if (ch1_wr_rsp_valid && ch1_wr_rsp_ready_q && ch1_wr_rsp_tag < 3'd6)
        acks_by_engine[ch1_wr_rsp_tag]++;
      check_read_bounds();
    end
    if (total_errors() >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_bench();
    end
  end

  // ==========================================================
  // Register clock
  // ==========================================================

  // clk_reg_out must rise with clk on the second edge after rst_n is
  // sampled high and on every second edge after that, high for the first
  // half of the cycle. The first edge that samples rst_n low may still
  // carry a pulse, since the divider's enable was set before it.

  int since_release = 0;
  int low_edges     = 0;
  bit clock_armed   = 1'b0;
  bit clock_check   = 1'b0;
  bit expect_rise   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      since_release = -1;
      if (low_edges >= CLOCK_GRACE)
        clock_armed = 1'b1;
    end else begin
      low_edges = 0;
      since_release++;
    end
    expect_rise = rst_n && since_release >= 2 && since_release % 2 == 0;
    clock_check = clock_armed && (rst_n || low_edges >= CLOCK_GRACE);
  end

  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (clock_check && clk_reg_out !== expect_rise) begin
      if (rst_n)
        report($sformatf("clk_reg_out is %b in the first half of core cycle %0d after rst_n was sampled high",
                         clk_reg_out, since_release));
      else
        report($sformatf("clk_reg_out pulses on edge %0d that samples rst_n low", low_edges));
    end
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (clock_check && clk_reg_out !== 1'b0)
      report("clk_reg_out high in the second half of a core cycle");
  end

  // ==========================================================
  // Interrupt with nothing enabled
  // ==========================================================

  logic [31:0] shadow_enable   = '0;
  longint      enable_edge     = 0;
  bit          enable_changing = 1'b0;

  always @(posedge clk_reg_out) begin
    if (!axi_aresetn) begin
      shadow_enable = '0;
      enable_edge   = master.edges;
    end else if (master.armed && !enable_changing && shadow_enable == 0 && master.edges - enable_edge > 3 &&
                 axi_irq !== 1'b0) begin
      report("axi_irq high while IRQ_ENABLE is 0");
    end
  end

  // ==========================================================
  // Watchdog
  // ==========================================================

  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle));
      finish_bench();
    end
  end

  // ==========================================================
  // Register access
  // ==========================================================

  logic [31:0] shadow_job [JOB_REGS];
  bit          shadow_known = 1'b0;

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hf, input int lead = 0);
    bit          done;
    logic [31:0] unused;
    if (addr == REG_IRQ_ENABLE)
      enable_changing = 1'b1;
    master.transfer(0, addr, data, strobe, lead, 12'h0, unused, done);
    enable_changing = 1'b0;
    if (!done)
      report($sformatf("register write of %h not completed", addr));
    note_write(addr, data);
  endtask

  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    int index;
    index = -1;
    if (addr >= 12'h020 && addr < 12'h020 + 12'(8 * FAN_IN) && addr[1:0] == 2'b00)
      index = (int'(addr) - 'h20) / 4;
    else if (addr >= REG_JOB_OUT_LO && addr <= REG_JOB_TAG && addr[1:0] == 2'b00)
      index = 2 * FAN_IN + (int'(addr) - int'(REG_JOB_OUT_LO)) / 4;
    if (index >= 0)
      shadow_job[index] = data & job_reg_mask(index);
    if (addr == REG_IRQ_ENABLE) begin
      shadow_enable = data & IRQ_MASK;
      enable_edge   = master.edges;
    end
  endfunction

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    master.transfer(1, addr, 32'h0, 4'hf, 0, 12'h0, data, done);
    if (!done)
      report($sformatf("register read of %h not completed", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      report($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  // Reads until (value & mask) == wanted, at most tries times.
  task automatic reg_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] wanted,
                          input int tries, input int gap, input string what, output logic [31:0] data);
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(addr, data);
      if ((data & mask) == wanted)
        return;
      repeat (gap) @(posedge clk_reg_out);
    end
    report($sformatf("%s: register %h stays %h", what, addr, data));
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg(input int count);
    repeat (count) @(posedge clk_reg_out);
  endtask

  // ==========================================================
  // Scoreboard of the dispatcher
  // ==========================================================

  int out_count [ENGINES];
  bit bist_reserved [ENGINES];
  int engine_jobs [ENGINES][JOB_DEPTH];
  int engine_held [ENGINES];
  int popped_units [ENGINES];
  int pending_instance = -1;
  int pending_target   = 0;
  int bist_fault_macro = 15;
  bit bist_refused [ENGINES];
  bit bist_ran [ENGINES];

  function automatic void clear_core_model();
    for (int engine = 0; engine < ENGINES; engine++) begin
      out_count[engine]     = 0;
      bist_reserved[engine] = 1'b0;
      bist_refused[engine]  = 1'b0;
      bist_ran[engine]      = 1'b0;
      popped_units[engine]  = 0;
      for (int slot = 0; slot < engine_held[engine]; slot++)
        inst_lost[engine_jobs[engine][slot]] = 1'b1;
      engine_held[engine] = 0;
    end
    if (pending_instance >= 0)
      inst_lost[pending_instance] = 1'b1;
    pending_instance = -1;
  endfunction

  // Jobs sent to each engine and not yet popped, oldest first. An array
  // of queues is avoided here because the simulator mishandles it.
  function automatic void queue_push(int engine, int index);
    if (engine_held[engine] >= JOB_DEPTH) begin
      report($sformatf("bench: more than %0d jobs on engine %0d", JOB_DEPTH, engine));
      return;
    end
    engine_jobs[engine][engine_held[engine]] = index;
    engine_held[engine]++;
  endfunction

  function automatic int queue_pop(int engine);
    int index;
    index = engine_jobs[engine][0];
    for (int slot = 1; slot < JOB_DEPTH; slot++)
      engine_jobs[engine][slot - 1] = engine_jobs[engine][slot];
    engine_held[engine]--;
    return index;
  endfunction

  function automatic bit engine_free(int engine);
    return out_count[engine] < JOB_DEPTH && !bist_reserved[engine];
  endfunction

  function automatic int choose_engine(int target);
    int best;
    if (target != ANY_ENGINE)
      return engine_free(target) ? target : -1;
    best = -1;
    for (int engine = 0; engine < ENGINES; engine++)
      if (engine_free(engine) && (best < 0 || out_count[engine] < out_count[best]))
        best = engine;
    return best;
  endfunction

  function automatic logic [31:0] job_reg_value(int index, int reg_index);
    logic [45:0] descriptor;
    int          lane;
    if (reg_index < 2 * FAN_IN) begin
      lane       = reg_index / 2;
      descriptor = job_lane(inst_job[index], lane);
      return reg_index % 2 == 0 ? descriptor[31:0] : {29'd0, descriptor[34:32]};
    end
    case (reg_index - 2 * FAN_IN)
      0:       return inst_start[index][31:0];
      1:       return {30'd0, inst_start[index][33:32]};
      default: return {25'd0, inst_tag[index]};
    endcase
  endfunction

  // Job registers are written in a random order, and only where they
  // differ from what they hold.
  task automatic do_load_job(input int index);
    int          order [JOB_REGS];
    int          swap;
    int          other;
    logic [31:0] value;
    foreach (order[i])
      order[i] = i;
    for (int i = JOB_REGS - 1; i > 0; i--) begin
      other        = $urandom_range(i, 0);
      swap         = order[i];
      order[i]     = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      value = job_reg_value(index, order[i]);
      if (!shadow_known || shadow_job[order[i]] != value)
        reg_write(job_reg_addr(order[i]), value | ~job_reg_mask(order[i]) & 32'($urandom),
                  4'($urandom));
    end
    shadow_known = 1'b1;
  endtask

  // A submission that the specification refuses is checked and dropped.
  task automatic do_submit(input int index, input int target);
    bit          refused;
    logic [31:0] data;
    refused = pending_instance >= 0 || (target >= ENGINES && target != ANY_ENGINE);
    do_load_job(index);
    reg_write(REG_JOB_SUBMIT, 32'(target));
    if (refused) begin
      reg_poll(REG_IRQ_STATUS, 32'h1 << IRQ_SUBMIT_REFUSED, 32'h1 << IRQ_SUBMIT_REFUSED, 8, 0,
               $sformatf("refused submission to engine %0d not flagged", target), data);
      inst_lost[index] = 1'b1;
      return;
    end
    inst_target[index] = target;
    pending_instance   = index;
    pending_target     = target;
    do_dispatch(1'b0);
  endtask

  // The pending job goes out as soon as an engine can take it; the
  // outstanding count of that engine shows when it has.
  // A job that has waited in the dispatcher is seen leaving by STATUS[0];
  // a new one by the outstanding count of its engine, since STATUS[0]
  // may not yet show it.
  task automatic do_dispatch(input bit waited);
    int          engine;
    int          index;
    logic [31:0] data;
    if (pending_instance < 0)
      return;
    index  = pending_instance;
    engine = choose_engine(pending_target);
    if (engine < 0) begin
      if (pending_target != ANY_ENGINE && bist_reserved[pending_target])
        return;
      wait_reg(8);
      reg_read(REG_STATUS, data);
      if (!data[0])
        report($sformatf("job for engine %0d not pending though no engine can take it", pending_target));
      return;
    end
    if (waited)
      reg_poll(REG_STATUS, 32'h1, 32'h0, 16, 0, "waiting job not sent when an engine could take it", data);
    reg_poll(result_reg(engine, RES_STATUS), 32'h70, 32'(out_count[engine] + 1) << 4, 16, 0,
             $sformatf("job tag %h for engine %0d not sent to engine %0d", inst_tag[index], pending_target, engine),
             data);
    reg_read(REG_STATUS, data);
    if (data[0])
      report("STATUS[0] still shows a pending job after it was sent");
    if (int'(data[7:4]) != engine)
      report($sformatf("STATUS[7:4] is %0d, the job went to engine %0d", data[7:4], engine));
    inst_engine[index] = engine;
    if (inst_writer[index] >= 0 && inst_writer[index] != engine)
      report($sformatf("job tag %h written by engine %0d, sent to %0d", inst_tag[index], inst_writer[index], engine));
    queue_push(engine, index);
    out_count[engine]++;
    pending_instance = -1;
  endtask

  task automatic do_pop(input int engine);
    logic [31:0] data;
    logic [31:0] upper;
    int          index;
    int          length;
    int          job;

    reg_read(result_reg(engine, RES_STATUS), data);
    if (int'(data[6:4]) != out_count[engine])
      report($sformatf("RES_STATUS(%0d) shows %0d jobs outstanding, expected %0d", engine, data[6:4], out_count[engine]));
    if (data[2:0] == 0 || data[2:0] > data[6:4] || data[31:7] != 0 || data[3] != 0)
      report($sformatf("RES_STATUS(%0d) is %h when a result is expected", engine, data));
    if (engine_held[engine] == 0) begin
      report($sformatf("engine %0d reports a result for no job", engine));
      return;
    end
    index  = queue_pop(engine);
    job    = inst_job[index];
    length = instance_len(index);

    reg_read(result_reg(engine, RES_TAG), data);
    if (data !== {25'd0, inst_tag[index]})
      report($sformatf("RES_TAG(%0d) is %h, expected %h", engine, data, inst_tag[index]));
    reg_read(result_reg(engine, RES_LEN_LO), data);
    reg_read(result_reg(engine, RES_LEN_HI), upper);
    if ({upper, data} !== {30'd0, expect_len[job]})
      report($sformatf("engine %0d job tag %h: length %h_%h, expected %h", engine, inst_tag[index], upper, data, expect_len[job]));
    reg_read(result_reg(engine, RES_KEYS_LO), data);
    reg_read(result_reg(engine, RES_KEYS_HI), upper);
    if ({upper, data} !== {24'd0, expect_keys[job]})
      report($sformatf("engine %0d job tag %h: key count %h_%h, expected %h", engine, inst_tag[index], upper, data, expect_keys[job]));

    if (inst_written[index] != length)
      report($sformatf("engine %0d job tag %h reported with %0d of %0d units written", engine, inst_tag[index], inst_written[index], length));
    if (length > 0 && inst_writer[index] != engine)
      report($sformatf("job tag %h reported by engine %0d but written by %0d", inst_tag[index], engine, inst_writer[index]));
    popped_units[engine] += length;
    if (acks_by_engine[engine] < popped_units[engine])
      report($sformatf("engine %0d reported a result before its writes were acknowledged (%0d of %0d)",
                       engine, acks_by_engine[engine], popped_units[engine]));

    reg_write(result_reg(engine, RES_POP), $urandom);
    out_count[engine]--;
    if (pending_instance >= 0 && choose_engine(pending_target) >= 0)
      do_dispatch(1'b1);
    reg_poll(result_reg(engine, RES_STATUS), 32'h70, 32'(out_count[engine]) << 4, 16, 0,
             $sformatf("RES_POP(%0d) not taken", engine), data);
  endtask

  function automatic int jobs_in_flight();
    int count;
    count = pending_instance >= 0 ? 1 : 0;
    for (int engine = 0; engine < ENGINES; engine++)
      count += engine_held[engine];
    return count;
  endfunction

  // Pops every result until no job is outstanding. With use_irq the
  // bench waits for axi_irq, with every result bit enabled.
  task automatic do_drain(input bit use_irq, input longint limit_cycles = 0);
    logic [31:0] status;
    logic [31:0] held;
    longint      start;
    start = cycle;
    while (jobs_in_flight() > 0) begin
      if (use_irq) begin
        while (axi_irq !== 1'b1) begin
          @(posedge clk_reg_out);
          if (limit_cycles > 0 && cycle - start > limit_cycles) begin
            report($sformatf("results not in after %0d cycles", limit_cycles));
            return;
          end
        end
      end
      reg_read(REG_IRQ_STATUS, status);
      if (use_irq && (status & shadow_enable) == 0)
        report($sformatf("axi_irq high with IRQ_STATUS %h and IRQ_ENABLE %h", status, shadow_enable));
      if (status[5:0] == 0) begin
        wait_reg(24);
        if (limit_cycles > 0 && cycle - start > limit_cycles) begin
          report($sformatf("results not in after %0d cycles", limit_cycles));
          return;
        end
        continue;
      end
      for (int engine = 0; engine < ENGINES; engine++)
        if (status[engine]) begin
          reg_read(result_reg(engine, RES_STATUS), held);
          for (int count = 0; count < int'(held[2:0]); count++)
            do_pop(engine);
        end
    end
  endtask

  // ==========================================================
  // Self-test
  // ==========================================================

  task automatic do_bist_start(input int engine);
    bit          taken;
    logic [31:0] data;
    taken = out_count[engine] == 0 && !bist_reserved[engine] &&
            !(pending_instance >= 0 && (pending_target == engine || pending_target == ANY_ENGINE));
    reg_write(result_reg(engine, RES_BIST), 32'h1);
    if (taken) begin
      reg_poll(result_reg(engine, RES_BIST), 32'h0000_0101, 32'h0000_0001, 8, 0,
               $sformatf("self-test start on idle engine %0d not taken", engine), data);
      reg_read(REG_STATUS, data);
      if (!data[16 + engine])
        report($sformatf("STATUS[%0d] low while engine %0d runs its self-test", 16 + engine, engine));
      bist_reserved[engine] = 1'b1;
      bist_refused[engine]  = 1'b0;
      bist_ran[engine]      = 1'b1;
    end else begin
      bist_refused[engine] = 1'b1;
      reg_poll(result_reg(engine, RES_BIST), 32'h0000_0100, 32'h0000_0100, 8, 0,
               $sformatf("refused self-test start on engine %0d not flagged in BIST[8]", engine), data);
      reg_poll(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, 32'h1 << IRQ_BIST_REFUSED, 8, 0,
               $sformatf("refused self-test start on engine %0d not flagged in IRQ_STATUS", engine), data);
    end
  endtask

  task automatic do_bist_finish(input int engine);
    logic [31:0] data;
    logic [31:0] expected;
    reg_poll(result_reg(engine, RES_BIST), 32'h3, 32'h2, 400, 32,
             $sformatf("self-test of engine %0d does not finish", engine), data);
    expected = {23'd0, bist_refused[engine], 4'(bist_fault_macro), 1'b0, bist_fault_macro == 15, 2'b10};
    if (data !== expected)
      report($sformatf("BIST(%0d) reads %h after the self-test, expected %h", engine, data, expected));
    reg_read(REG_IRQ_STATUS, data);
    if (!data[8 + engine])
      report($sformatf("IRQ_STATUS[%0d] low after the self-test of engine %0d", 8 + engine, engine));
    reg_write(REG_IRQ_STATUS, 32'h1 << (8 + engine));
    reg_poll(REG_IRQ_STATUS, 32'h1 << (8 + engine), 32'h0, 8, 0,
             $sformatf("IRQ_STATUS[%0d] not cleared", 8 + engine), data);
    reg_read(REG_STATUS, data);
    if (data[16 + engine])
      report($sformatf("STATUS[%0d] high after the self-test", 16 + engine));
    bist_reserved[engine] = 1'b0;
    do_dispatch(1'b1);
  endtask

  task automatic do_clear_flag(input int bit_index);
    logic [31:0] data;
    reg_write(REG_IRQ_STATUS, 32'h1 << bit_index);
    reg_poll(REG_IRQ_STATUS, 32'h1 << bit_index, 32'h0, 8, 0,
             $sformatf("IRQ_STATUS[%0d] not cleared by writing one", bit_index), data);
  endtask

  // Waits for IRQ_STATUS to settle, then checks axi_irq against it.
  task automatic do_check_irq();
    logic [31:0] first;
    logic [31:0] second;
    reg_read(REG_IRQ_STATUS, first);
    wait_reg(3);
    reg_read(REG_IRQ_STATUS, second);
    if (first == second && axi_irq !== |(second & shadow_enable))
      report($sformatf("axi_irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", axi_irq, second, shadow_enable));
  endtask

  // Checks that no job, result or self-test is held in the core.
  task automatic do_core_idle(input string when);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[0] || data[13:8] != 0 || data[21:16] != 0)
      report($sformatf("%s: STATUS is %h", when, data));
    reg_read(REG_IRQ_STATUS, data);
    if (data != 0)
      report($sformatf("%s: IRQ_STATUS is %h", when, data));
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_read(result_reg(engine, RES_STATUS), data);
      if (data != 0)
        report($sformatf("%s: RES_STATUS(%0d) is %h", when, engine, data));
      reg_read(result_reg(engine, RES_BIST), data);
      if (bist_ran[engine] ? data[0] : data[2:0] != 0)
        report($sformatf("%s: BIST(%0d) is %h", when, engine, data));
    end
  endtask

  // ==========================================================
  // Scoreboard operations
  // ==========================================================

  // Tests hand each operation to one process, so that the simulator
  // builds the operations once rather than at every call.

  localparam int DO_LOAD_JOB    = 0;
  localparam int DO_SUBMIT      = 1;
  localparam int DO_DISPATCH    = 2;
  localparam int DO_POP         = 3;
  localparam int DO_DRAIN       = 4;
  localparam int DO_BIST_START  = 5;
  localparam int DO_BIST_FINISH = 6;
  localparam int DO_CLEAR_FLAG  = 7;
  localparam int DO_CHECK_IRQ   = 8;
  localparam int DO_CORE_IDLE   = 9;

  bit     operation_busy = 1'b0;
  int     operation_code = 0;
  int     operation_a    = 0;
  int     operation_b    = 0;
  longint operation_c    = 0;
  string  operation_text = "";

  task automatic operate(input int code, input int a = 0, input int b = 0, input longint c = 0,
                         input string text = "");
    wait (!operation_busy);
    operation_code = code;
    operation_a    = a;
    operation_b    = b;
    operation_c    = c;
    operation_text = text;
    operation_busy = 1'b1;
    wait (!operation_busy);
  endtask

  initial begin
    forever begin
      wait (operation_busy);
      case (operation_code)
        DO_LOAD_JOB:    do_load_job(operation_a);
        DO_SUBMIT:      do_submit(operation_a, operation_b);
        DO_DISPATCH:    do_dispatch(operation_a != 0);
        DO_POP:         do_pop(operation_a);
        DO_DRAIN:       do_drain(operation_a != 0, operation_c);
        DO_BIST_START:  do_bist_start(operation_a);
        DO_BIST_FINISH: do_bist_finish(operation_a);
        DO_CLEAR_FLAG:  do_clear_flag(operation_a);
        DO_CHECK_IRQ:   do_check_irq();
        default:        do_core_idle(operation_text);
      endcase
      operation_busy = 1'b0;
    end
  end

  task automatic load_job_registers(input int index);
    operate(DO_LOAD_JOB, index);
  endtask

  task automatic submit(input int index, input int target);
    operate(DO_SUBMIT, index, target);
  endtask

  task automatic dispatch_pending(input bit waited);
    operate(DO_DISPATCH, int'(waited));
  endtask

  task automatic pop_result(input int engine);
    operate(DO_POP, engine);
  endtask

  task automatic drain(input bit use_irq, input longint limit_cycles = 0);
    operate(DO_DRAIN, int'(use_irq), 0, limit_cycles);
  endtask

  task automatic bist_start(input int engine);
    operate(DO_BIST_START, engine);
  endtask

  task automatic bist_finish(input int engine);
    operate(DO_BIST_FINISH, engine);
  endtask

  task automatic clear_flag(input int bit_index);
    operate(DO_CLEAR_FLAG, bit_index);
  endtask

  task automatic check_irq();
    operate(DO_CHECK_IRQ);
  endtask

  task automatic expect_core_idle(input string when);
    operate(DO_CORE_IDLE, 0, 0, 0, when);
  endtask

  // ==========================================================
  // Resets
  // ==========================================================

  // Every reset edge is driven on a falling edge of clk, so each count
  // below is the number of rising edges that sample the reset low.

  // Both resets together: rst_n for low_cycles core cycles, axi_aresetn
  // for 8 clk_reg cycles after that.
  task automatic reset_both(input int low_cycles);
    @(negedge clk);
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    clear_core_model();
    repeat (8) @(posedge clk_reg_out);
    @(negedge clk);
    axi_aresetn = 1'b1;
    shadow_known = 1'b1;
    foreach (shadow_job[i])
      shadow_job[i] = '0;
  endtask

  task automatic reset_core_only(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    clear_core_model();
  endtask

  // Holds axi_aresetn low for exactly 8 clk_reg cycles.
  task automatic reset_registers();
    @(negedge clk);
    axi_aresetn = 1'b0;
    repeat (8) @(posedge clk_reg_out);
    @(negedge clk);
    axi_aresetn = 1'b1;
    shadow_known = 1'b1;
    foreach (shadow_job[i])
      shadow_job[i] = '0;
  endtask

  task automatic power_up();
    reset_both(24);
    wait_reg(1);
  endtask

  // ==========================================================
  // Tests
  // ==========================================================

  // Runs the case's own jobs at their own addresses and tags.
  task automatic run_case_jobs(input bit use_irq, input longint limit_cycles);
    int index;
    if (use_irq)
      reg_write(REG_IRQ_ENABLE, 32'h3F);
    for (int job = 0; job < job_count; job++) begin
      index = new_instance(job, 1'b0);
      submit(index, job_target(job));
    end
  endtask

  task automatic test_sustained();
    logic [31:0] data;
    longint      window_start;
    longint      window_end;
    longint      first [ENGINES];
    longint      last [ENGINES];
    int          units [ENGINES];
    real         rate;
    real         lowest;
    int          job;

    load_case("top_sustained");
    power_up();
    measure = 1'b1;
    run_case_jobs(1'b1, 0);
    reg_read(REG_STATUS, data);
    if (data[13:8] != 6'h3F)
      report($sformatf("STATUS[13:8] is %h with a long job on every engine", data[13:8]));
    drain(1'b1, 100000);
    measure = 1'b0;

    // The rate of each engine is counted over the window in which all six
    // write: units written in it times the job's keys per unit. At width
    // 30 the output rate follows the merge rate to within one unit.
    for (int engine = 0; engine < ENGINES; engine++) begin
      first[engine] = -1;
      last[engine]  = -1;
      units[engine] = 0;
    end
    foreach (log_engine[i]) begin
      if (first[log_engine[i]] < 0)
        first[log_engine[i]] = log_cycle[i];
      last[log_engine[i]] = log_cycle[i];
    end
    window_start = 0;
    window_end   = cycle;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (first[engine] > window_start)
        window_start = first[engine];
      if (last[engine] < window_end)
        window_end = last[engine];
    end
    if (window_end - window_start < 1000) begin
      report($sformatf("steady window of %0d cycles is too short to measure", window_end - window_start));
      return;
    end
    foreach (log_engine[i])
      if (log_cycle[i] > window_start && log_cycle[i] <= window_end)
        units[log_engine[i]]++;
    lowest = 1.0e9;
    for (int engine = 0; engine < ENGINES; engine++) begin
      job = -1;
      foreach (inst_engine[i])
        if (inst_engine[i] == engine)
          job = inst_job[i];
      if (job < 0) begin
        report($sformatf("no job ran on engine %0d", engine));
        continue;
      end
      rate = 1000.0 * units[engine] * real'(expect_keys[job]) / real'(expect_len[job])
             / real'(window_end - window_start);
      $display("engine %0d: %0d units in the window, %.1f keys per 1000 cycles", engine, units[engine], rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("steady window: cycles %0d to %0d", window_start, window_end);
    $display("FIGURE min_engine_keys_per_kcycle %0d", int'($floor(lowest)));
  endtask

  task automatic test_virus();
    load_case("top_virus");
    power_up();
    run_case_jobs(1'b1, 0);
    drain(1'b1, 20000);
    $display("virus workload done %0d core cycles after reset", cycle - release_cycle);
    if (cycle - release_cycle > 20000)
      report($sformatf("virus run took %0d core cycles from reset, above 20000", cycle - release_cycle));
  endtask

  task automatic test_contention();
    load_case("top_contention");
    power_up();
    channel0.stall_percent = 10;
    channel1.stall_percent = 10;
    run_case_jobs(1'b0, 0);
    drain(1'b0);
    run_stalled();
    run_held();
    run_lane_sequence();
  endtask

  // The case's jobs again, each at an output region of its own
  task automatic run_relocated();
    int index;
    for (int job = 0; job < job_count; job++) begin
      index = new_instance(job, 1'b1);
      submit(index, job_target(job));
    end
    drain(1'b0);
  endtask

  task automatic run_stalled();
    channel0.stall_percent = 90;
    channel1.stall_percent = 90;
    run_relocated();
    channel0.stall_percent = 0;
    channel1.stall_percent = 0;
    $display("stalled phase done at cycle %0d", cycle);
  endtask

  // First beats come back at once and second beats much later, so that
  // every engine runs up to its limit of open requests
  task automatic run_held();
    channel0.latency     = 8;
    channel1.latency     = 8;
    channel0.jitter      = 4;
    channel1.jitter      = 4;
    channel0.hold_second = 400;
    channel1.hold_second = 400;
    run_relocated();
    channel0.hold_second = 0;
    channel1.hold_second = 0;
    channel0.latency     = 96;
    channel1.latency     = 96;
    channel0.jitter      = 16;
    channel1.jitter      = 16;
    $display("held phase done at cycle %0d", cycle);
  endtask

  // From a reset, engine SEQUENCE_ENGINE alone runs the multijob case with
  // a fixed read latency and answers in a set lane order. The order keeps
  // the head lane of the last read staging bank busy in the other banks,
  // so that bank fills with its write pointer on its last entry. Each of
  // the two passes below reaches that state.
  localparam int SEQUENCE_ENGINE = 2;

  task automatic run_sequence_pass(input int latency, input int pool, input int idle, input int wait_cycles,
                                   input int lanes [$]);
    int          first_job;
    int          index;
    logic [31:0] status;

    channel0.memory.delete();
    channel1.memory.delete();
    first_job = job_count;
    load_case("multijob");
    power_up();
    channel0.latency       = latency;
    channel1.latency       = latency;
    channel0.jitter        = 0;
    channel1.jitter        = 0;
    channel0.directed_sent = 0;
    channel1.directed_sent = 0;
    fill_lanes  = lanes;
    fill_pool   = pool;
    fill_idle   = idle;
    fill_wait   = wait_cycles;
    fill_stall  = 0;
    filling     = 1'b0;
    sequence_on = 1'b1;

    // a job that waits in the dispatcher leaves as results are popped
    for (int job = first_job; job < job_count; job++) begin
      while (pending_instance >= 0) begin
        reg_read(REG_IRQ_STATUS, status);
        if (status[SEQUENCE_ENGINE])
          pop_result(SEQUENCE_ENGINE);
        else
          wait_reg(16);
      end
      index = new_instance(job, 1'b1);
      submit(index, SEQUENCE_ENGINE);
    end
    drain(1'b0);
    sequence_on = 1'b0;
  endtask

  task automatic run_lane_sequence();
    run_sequence_pass(6, 24, 16, 1, '{2, 2, 3, 3, 1, 1, 1, 1, 0, 2, 2, 1});
    run_sequence_pass(1, 8, 16, 2, '{3, 2, 2, 1, 1, 1, 1, 1, 2, 2, 2, 1});
    channel0.latency = 96;
    channel1.latency = 96;
    channel0.jitter  = 16;
    channel1.jitter  = 16;
    $display("lane sequence phase done at cycle %0d", cycle);
  endtask

  task automatic test_basic();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] unlisted [10];
    int          index;

    load_case("top_basic");
    power_up();

    // identity and unlisted addresses
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    unlisted = '{12'h014, 12'h018, 12'h01C, 12'h020 + 12'(8 * FAN_IN), 12'h0B0, 12'h0FC, 12'h1C0, 12'h1E4, 12'hFFC, 12'h800};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], $urandom);
      reg_expect(unlisted[i], 32'h0, "unlisted register");
    end
    reg_expect(REG_JOB_SUBMIT, 32'h0, "JOB_SUBMIT");
    for (int engine = 0; engine < ENGINES; engine++)
      reg_expect(result_reg(engine, RES_POP), 32'h0, "RES_POP");
    reg_write(REG_ID, $urandom);
    reg_write(REG_CONFIG, $urandom);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    expect_core_idle("after power-up");

    // job registers read back as written, strobes ignored
    for (int pass = 0; pass < 2; pass++)
      for (int reg_index = 0; reg_index < JOB_REGS; reg_index++) begin
        value = $urandom;
        reg_write(job_reg_addr(reg_index), value, 4'($urandom));
        reg_expect(job_reg_addr(reg_index), value & job_reg_mask(reg_index), "job register");
      end
    for (int reg_index = 0; reg_index < JOB_REGS; reg_index++)
      reg_expect(job_reg_addr(reg_index), shadow_job[reg_index], "job register after the others");
    value = $urandom;
    reg_write(REG_IRQ_ENABLE, value);
    reg_expect(REG_IRQ_ENABLE, value & IRQ_MASK, "IRQ_ENABLE");

    // refused submission and its interrupt
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SUBMIT_REFUSED);
    check_irq();
    reg_write(REG_JOB_SUBMIT, 32'd9);
    reg_poll(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1 << IRQ_SUBMIT_REFUSED, 8, 0,
             "submission naming engine 9 not refused", data);
    check_irq();
    if (axi_irq !== 1'b1)
      report("axi_irq low with IRQ_STATUS[16] set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_reg(3);
    if (axi_irq !== 1'b0)
      report("axi_irq high with IRQ_ENABLE cleared");
    reg_read(REG_STATUS, data);
    if (data[0])
      report("a refused submission left a pending job");
    clear_flag(IRQ_SUBMIT_REFUSED);

    // pop with no result
    reg_write(result_reg(2, RES_POP), 32'h0);
    wait_reg(4);
    reg_expect(result_reg(2, RES_STATUS), 32'h0, "RES_STATUS after a pop of nothing");

    // the case's jobs, named and any engine
    shadow_known = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    for (int job = 0; job < job_count; job++) begin
      index = new_instance(job, 1'b0);
      submit(index, job_target(job));
    end

    // result bits are read-only
    reg_poll(REG_IRQ_STATUS, 32'h1, 32'h1, 400, 8, "no result from engine 0", data);
    reg_write(REG_IRQ_STATUS, 32'h3F);
    wait_reg(4);
    reg_read(REG_IRQ_STATUS, data);
    if (!data[0])
      report("writing one to IRQ_STATUS[0] cleared a result bit");
    check_irq();
    drain(1'b1, 60000);
    check_irq();
    if (axi_irq !== 1'b0)
      report("axi_irq high after every result was popped");
    expect_core_idle("after every result");

    // With most write slots refused while all six engines write, every
    // packer runs out of write buffer room inside a block
    channel0.write_stall_percent = 85;
    channel1.write_stall_percent = 85;
    for (int engine = 0; engine < ENGINES; engine++) begin
      index = new_instance(5, 1'b1);
      submit(index, engine);
    end
    drain(1'b0);
    channel0.write_stall_percent = 0;
    channel1.write_stall_percent = 0;
    expect_core_idle("after the jobs with writes held back");

    run_crossing();
  endtask

  // Engine CROSSING_ENGINE alone writes a long virus job while channel 1
  // refuses writes in stretches. Its lane queue then holds the last beat
  // of a channel 1 unit with the first beat of the next channel 0 unit
  // behind it when channel 1 opens again, which must not pass that beat.
  localparam int CROSSING_ENGINE = 1;

  task automatic run_crossing();
    int first_job;
    int index;

    channel0.memory.delete();
    channel1.memory.delete();
    first_job = job_count;
    load_case("top_virus");
    channel1.write_closed = 12;
    channel1.write_open   = 7;
    index = new_instance(first_job + CROSSING_ENGINE, 1'b1);
    submit(index, CROSSING_ENGINE);
    drain(1'b0);
    channel1.write_closed = 0;
    channel1.write_open   = 0;
    expect_core_idle("after the crossing phase");
    $display("crossing phase done at cycle %0d, %0d units", cycle, instance_len(index));
  endtask

  task automatic test_busy();
    logic [31:0] data;
    int          index;
    int          stuck;
    int          late;

    load_case("top_basic");
    power_up();

    // fill every engine, named first, then any engine
    for (int round = 0; round < JOB_DEPTH; round++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
        submit(index, round < 2 ? engine : ANY_ENGINE);
      end
    for (int engine = 0; engine < ENGINES; engine++)
      reg_poll(result_reg(engine, RES_STATUS), 32'h70, 32'h40, 4, 0,
               $sformatf("engine %0d does not show %0d jobs outstanding", engine, JOB_DEPTH), data);

    // a job for engine 2 waits, a second submission is refused
    stuck = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    submit(stuck, 2);
    if (pending_instance != stuck)
      report("bench: job for a full engine was not left pending");
    late = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    submit(late, ANY_ENGINE);

    // every job ends, the results stay, the pending job stays
    for (int engine = 0; engine < ENGINES; engine++)
      reg_poll(result_reg(engine, RES_STATUS), 32'h77, 32'h44, 400, 16,
               $sformatf("engine %0d does not hold %0d results", engine, JOB_DEPTH), data);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[13:8] != 0)
      report($sformatf("STATUS is %h with every engine full and done and a job pending", data));
    reg_read(REG_IRQ_STATUS, data);
    if (data !== (32'h3F | 32'h1 << IRQ_SUBMIT_REFUSED))
      report($sformatf("IRQ_STATUS is %h with every engine holding results and a refusal", data));
    clear_flag(IRQ_SUBMIT_REFUSED);

    // results of engine 0 in order; the job for engine 2 still waits
    for (int count = 0; count < JOB_DEPTH; count++)
      pop_result(0);
    reg_read(REG_STATUS, data);
    if (!data[0])
      report("job for engine 2 left the dispatcher when engine 0 was emptied");
    pop_result(2);
    if (pending_instance >= 0)
      report("job for engine 2 not sent after a pop of engine 2");

    // a job for any engine now goes to engine 0
    index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    submit(index, ANY_ENGINE);
    if (inst_engine[index] != 0)
      report("bench: job for any engine not placed on engine 0");

    // every engine full again, a job for any engine waits for a pop
    while (choose_engine(ANY_ENGINE) >= 0) begin
      index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
      submit(index, ANY_ENGINE);
    end
    index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    submit(index, ANY_ENGINE);
    wait_reg(200);
    reg_poll(result_reg(4, RES_STATUS), 32'h7, 32'h4, 400, 16, "engine 4 results", data);
    pop_result(4);
    if (inst_engine[index] != 4)
      report("job for any engine not sent to the engine that was popped");
    drain(1'b0);
    expect_core_idle("after the busy test");
  endtask

  task automatic test_bist();
    logic [31:0] data;
    int          long_job;
    int          index;
    int          waiting;

    load_case("top_basic");
    power_up();
    long_job = 0;
    for (int job = 1; job < job_count; job++)
      if (expect_keys[job] > expect_keys[long_job])
        long_job = job;

    // idle engine 0 takes a start, busy engine 1 refuses one
    bist_start(0);
    index = new_instance(long_job, 1'b1);
    submit(index, 1);
    bist_start(1);
    reg_read(result_reg(1, RES_BIST), data);
    if (data[0])
      report("BIST(1)[0] high after a refused start");

    // a job for engine 0 waits for its self-test; engine 3 may still start
    waiting = new_instance(0, 1'b1);
    submit(waiting, 0);
    bist_start(3);
    reg_read(REG_STATUS, data);
    if (!data[0] || data[21:16] != 6'b001001)
      report($sformatf("STATUS is %h during the self-tests of engines 0 and 3", data));
    bist_finish(0);
    if (inst_engine[waiting] != 0)
      report("job for engine 0 not sent after its self-test");
    bist_finish(3);
    clear_flag(IRQ_BIST_REFUSED);
    drain(1'b0);

    // a pending job for any engine blocks every start
    for (int engine = 0; engine < ENGINES; engine++)
      bist_start(engine);
    index = new_instance(long_job, 1'b1);
    submit(index, ANY_ENGINE);
    bist_start(5);
    for (int engine = 0; engine < ENGINES; engine++)
      bist_finish(engine);
    clear_flag(IRQ_BIST_REFUSED);

    // every engine still merges after its self-test
    for (int engine = 0; engine < ENGINES; engine++) begin
      index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
      submit(index, engine);
    end
    drain(1'b0);
    expect_core_idle("after the self-tests");
  endtask

  task automatic test_bist_fault();
    string model;
    model = "";
    void'($value$plusargs("sram_fault=%s", model));
    case (model)
      "fakeregfile_32x46":  bist_fault_macro = 0;
      "fakeregfile_128x64": bist_fault_macro = 1;
      "fakeram7_128x64":    bist_fault_macro = FAN_IN + 1;
      "fakeregfile_64x64":  bist_fault_macro = FAN_IN + 3;
      default: report($sformatf("+sram_fault names no macro model (%s)", model));
    endcase
    power_up();
    for (int engine = 0; engine < ENGINES; engine++)
      bist_start(engine);
    for (int engine = 0; engine < ENGINES; engine++)
      bist_finish(engine);
  endtask

  task automatic test_rst_core();
    logic [31:0] enable;
    logic [31:0] held_tag;
    logic [31:0] read_data;
    logic [31:0] data;
    bit          read_done;
    int          index;
    int          offset;
    longint      release_edge;
    int          job_engine;
    int          bist_engine;

    load_case("top_basic");
    power_up();

    // results held on engine 0, traffic on the others, a job pending
    for (int count = 0; count < JOB_DEPTH; count++) begin
      index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
      submit(index, 0);
    end
    reg_poll(result_reg(0, RES_STATUS), 32'h7, 32'h4, 400, 16, "engine 0 results", data);
    for (int engine = 1; engine < ENGINES; engine++) begin
      index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
      submit(index, engine);
    end
    index = new_instance(0, 1'b1);
    submit(index, 0);
    index = new_instance(0, 1'b1);
    submit(index, ANY_ENGINE);
    bist_start(0);
    enable = 32'($urandom) & IRQ_MASK;
    reg_write(REG_IRQ_ENABLE, enable);
    wait_core($urandom_range(200, 20));
    if (reads_since_reset == 0)
      report("bench: no read traffic before the core reset");
    reset_core_only(16);
    release_edge = master.edges;

    // Requests after rst_n alone are taken from the release: a job with
    // every register written, a self-test, its flag cleared and a pop.
    job_engine   = $urandom_range(ENGINES - 1, 0);
    bist_engine  = (job_engine + $urandom_range(ENGINES - 1, 1)) % ENGINES;
    index        = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    shadow_known = 1'b0;
    fork
      submit(index, job_engine);
      begin
        wait (axi_awvalid === 1'b1 || axi_wvalid === 1'b1);
        if (master.edges != release_edge + 1)
          report($sformatf("bench: first write offered %0d clk_reg edges after the core reset, meant 1", master.edges - release_edge));
      end
    join
    bist_start(bist_engine);
    bist_finish(bist_engine);
    drain(1'b0, 20000);
    expect_core_idle("after requests made from the core reset's release");
    reg_expect(REG_IRQ_ENABLE, enable, "IRQ_ENABLE after the core reset");

    // jobs running again, and a read that waits for its data across the reset
    for (int engine = 0; engine < ENGINES; engine += 2) begin
      index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
      submit(index, engine);
    end
    held_tag = 32'($urandom) & 32'h7F;
    reg_write(REG_JOB_TAG, held_tag);
    wait_core($urandom_range(200, 20));
    if (reads_since_reset == 0)
      report("bench: no read traffic before the second core reset");
    master.hold_cycles = 24;
    offset = $urandom_range(20, 1);
    fork
      master.transfer(1, REG_JOB_TAG, 32'h0, 4'hf, 0, 12'h0, read_data, read_done);
      begin
        wait (axi_arvalid === 1'b1);
        wait_core(offset);
        if (!master.request_busy)
          report("bench: the read ended before the core reset");
        reset_core_only(16);
      end
    join
    if (!read_done || read_data !== held_tag)
      report($sformatf("read across the core reset returned %h (done %b), expected %h", read_data, read_done, held_tag));

    // core state cleared, register block kept
    expect_core_idle("after the second core reset");
    reg_expect(REG_IRQ_ENABLE, enable, "IRQ_ENABLE after the second core reset");
    for (int reg_index = 0; reg_index < JOB_REGS; reg_index++)
      reg_expect(job_reg_addr(reg_index), shadow_job[reg_index], "job register after the second core reset");
    index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    submit(index, ANY_ENGINE);
    drain(1'b0, 20000);

    // A submission whose response ends just before the core reset is
    // core state that the reset clears, so its job never starts.
    for (int gap = 0; gap <= 2; gap++) begin
      index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
      load_job_registers(index);
      reg_write(REG_JOB_SUBMIT, 32'(ANY_ENGINE));
      wait_reg(gap);
      reset_core_only(16);
      inst_lost[index] = 1'b1;
      wait_core(200);
      if (reads_since_reset != 0)
        report($sformatf("a submission %0d clk_reg cycles before the core reset started a job after it", gap));
      expect_core_idle($sformatf("after a submission %0d clk_reg cycles before the core reset", gap));
    end

    // register block reset, then a job from its first cycle
    reset_registers();
    index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    submit(index, ANY_ENGINE);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the register block reset");
    drain(1'b0);
    expect_core_idle("at the end");
  endtask

  task automatic test_rst_reg();
    logic [31:0] data;
    logic [31:0] first_read;
    bit          done;
    int          held;
    int          engine;
    int          index;
    int          late;
    int          units [2];
    logic [33:0] unit;

    load_case("top_basic");
    power_up();

    // all but the last acknowledgement of one job pass
    held   = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    engine = $urandom_range(ENGINES - 1, 0);
    units  = '{0, 0};
    for (int count = 0; count < instance_len(held); count++) begin
      unit = inst_start[held] + 34'(count);
      units[unit[2]]++;
    end
    unit = inst_start[held] + 34'(instance_len(held) - 1);
    units[unit[2]]--;
    channel0.pass_count[engine]  = units[0];
    channel1.pass_count[engine]  = units[1];
    channel0.hold_engine[engine] = 1'b1;
    channel1.hold_engine[engine] = 1'b1;
    submit(held, engine);
    for (int count = 0; count < 4; count++) begin
      index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
      submit(index, ANY_ENGINE);
    end
    while (acks_by_engine[engine] < instance_len(held) - 1)
      wait_reg(8);

    // a refusal flag raises axi_irq across the reset
    reg_write(REG_JOB_SUBMIT, 32'd12);
    reg_poll(REG_IRQ_STATUS, 32'h1 << IRQ_SUBMIT_REFUSED, 32'h1 << IRQ_SUBMIT_REFUSED, 8, 0,
             "submission naming engine 12 not refused", data);
    reg_write(REG_IRQ_ENABLE, 32'($urandom) | 32'h1 << IRQ_SUBMIT_REFUSED);
    wait_reg(3);
    if (axi_irq !== 1'b1)
      report("axi_irq low with IRQ_STATUS[16] set and enabled");

    // a submission just before the reset, the last acknowledgement with it
    late = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    load_job_registers(late);
    reg_write(REG_JOB_SUBMIT, 32'((engine + 1) % ENGINES));
    channel0.hold_engine[engine] = 1'b0;
    channel1.hold_engine[engine] = 1'b0;
    reset_registers();
    master.transfer(1, result_reg(engine, RES_STATUS), 32'h0, 4'hf, 0, 12'h0, first_read, done);
    if (!done)
      report("read in the first cycle after the register block reset not served");
    else if (first_read[6:4] != 3'd1)
      report($sformatf("RES_STATUS(%0d) is %h in the first cycle after the register block reset", engine, first_read));
    reg_poll(result_reg(engine, RES_STATUS), 32'h7, 32'h1, 16, 0,
             "result that arrived during the register block reset", data);

    // the late job was taken
    inst_target[late] = (engine + 1) % ENGINES;
    pending_instance  = late;
    pending_target    = inst_target[late];
    dispatch_pending(1'b1);
    for (int reg_index = 0; reg_index < JOB_REGS; reg_index++)
      reg_expect(job_reg_addr(reg_index), 32'h0, "job register after the register block reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the register block reset");
    reg_read(REG_IRQ_STATUS, data);
    if (!data[IRQ_SUBMIT_REFUSED])
      report("IRQ_STATUS[16] lost in the register block reset");
    clear_flag(IRQ_SUBMIT_REFUSED);
    drain(1'b0);
    expect_core_idle("at the end");
  endtask

  task automatic test_rst_both();
    logic [31:0] data;
    logic [31:0] value;
    bit          done;
    int          index;
    int          offset;
    bit          use_bist;

    load_case("top_basic");
    power_up();

    for (int round = 0; round < 12; round++) begin
      offset   = round / 2;
      use_bist = round % 2 == 1;

      // random register contents, then a request caught by both resets
      for (int reg_index = 0; reg_index < JOB_REGS; reg_index++)
        reg_write(job_reg_addr(reg_index), $urandom);
      reg_write(REG_IRQ_ENABLE, $urandom);
      fork
        begin
          if (use_bist)
            master.transfer(0, result_reg($urandom_range(ENGINES - 1, 0), RES_BIST), 32'h1, 4'hf, 0, 12'h0, data, done);
          else
            master.transfer(0, REG_JOB_SUBMIT, $urandom_range(15, 0), 4'hf, 0, 12'h0, data, done);
        end
        begin
          wait (axi_awvalid === 1'b1 && axi_awready === 1'b1);
          @(posedge clk_reg_out);
          wait_core(offset);
          reset_both(16);
        end
      join

      // the first access after the release is served
      value = $urandom;
      reg_write(REG_IRQ_ENABLE, value);
      reg_expect(REG_IRQ_ENABLE, value & IRQ_MASK, "IRQ_ENABLE written first after both resets");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      wait_core(200);
      if (reads_since_reset != 0)
        report($sformatf("a job started from the register block's state (reset %0d cycles after the request)", offset));
      expect_core_idle($sformatf("after both resets, %0d cycles after the request", offset));
    end

    index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
    shadow_known = 1'b0;
    submit(index, ANY_ENGINE);
    drain(1'b0);
  endtask

  task automatic test_order();
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] addr;
    int          reg_index;
    bit          done;

    power_up();
    for (int round = 0; round < 24; round++) begin
      reg_index = $urandom_range(JOB_REGS - 1, 0);
      addr      = job_reg_addr(reg_index);
      value     = $urandom;
      case (round % 4)
        0: begin
          master.transfer(2, addr, value, 4'hf, 0, addr, data, done);
          note_write(addr, value);
          if (!done || data !== (value & job_reg_mask(reg_index)))
            report($sformatf("read beside a write of %h returned %h, expected %h", addr, data, value & job_reg_mask(reg_index)));
        end
        1: begin
          reg_write(addr, value, 4'hf, $urandom_range(3, 1));
          reg_expect(addr, value & job_reg_mask(reg_index), "register written address first");
        end
        2: begin
          reg_write(addr, value, 4'hf, -int'($urandom_range(3, 1)));
          reg_expect(addr, value & job_reg_mask(reg_index), "register written data first");
        end
        default: begin
          master.transfer(2, REG_IRQ_ENABLE, value, 4'hf, 0, REG_IRQ_ENABLE, data, done);
          note_write(REG_IRQ_ENABLE, value);
          if (!done || data !== (value & IRQ_MASK))
            report($sformatf("IRQ_ENABLE read beside its write returned %h, expected %h", data, value & IRQ_MASK));
          reg_write(REG_IRQ_ENABLE, 32'h0);
        end
      endcase
    end
    master.transfer(2, REG_JOB_TAG, 32'h55, 4'hf, 0, REG_ID, data, done);
    note_write(REG_JOB_TAG, 32'h55);
    if (data !== ID_VALUE)
      report($sformatf("ID read beside a write returned %h", data));
    reg_expect(REG_JOB_TAG, 32'h55, "JOB_TAG");

    // one job per engine on the carry case
    load_case("top_carry");
    run_case_jobs(1'b0, 0);
    drain(1'b0);
    expect_core_idle("after the carry case");
  endtask

  task automatic test_random();
    logic [31:0] data;
    int          index;
    int          target;
    int          choice;
    int          engine;
    bit          testing;

    load_case("top_basic");
    power_up();
    channel0.stall_percent = 5;
    channel1.stall_percent = 5;
    master.ready_delay     = 4;

    for (int step = 0; step < 60; step++) begin
      // a job waiting for a self-test leaves when the test ends, which
      // the bench only sees by polling, so that test is finished first
      if (pending_instance >= 0 && pending_target != ANY_ENGINE && bist_reserved[pending_target]) begin
        bist_finish(pending_target);
        continue;
      end
      choice = $urandom_range(99, 0);
      testing = 1'b0;
      for (int e = 0; e < ENGINES; e++)
        testing |= bist_reserved[e];
      if (choice < 40) begin
        // any-engine choices are only predictable with no self-test running
        target = $urandom_range(6, 0);
        if (target == 6)
          target = testing ? $urandom_range(ENGINES - 1, 0) : ANY_ENGINE;
        if ($urandom_range(19, 0) == 0)
          target = $urandom_range(14, 6);
        index = new_instance($urandom_range(job_count - 1, 0), 1'b1);
        submit(index, target);
      end else if (choice < 75) begin
        reg_read(REG_IRQ_STATUS, data);
        for (int e = 0; e < ENGINES; e++)
          if (data[e] && engine_held[e] > 0) begin
            pop_result(e);
            break;
          end
      end else if (choice < 85) begin
        engine = $urandom_range(ENGINES - 1, 0);
        if (!bist_reserved[engine])
          bist_start(engine);
      end else if (choice < 92) begin
        for (int e = 0; e < ENGINES; e++)
          if (bist_reserved[e]) begin
            bist_finish(e);
            break;
          end
      end else begin
        clear_flag($urandom_range(1, 0) == 1 ? IRQ_SUBMIT_REFUSED : IRQ_BIST_REFUSED);
        wait_reg($urandom_range(100, 0));
      end
    end

    for (int e = 0; e < ENGINES; e++)
      if (bist_reserved[e])
        bist_finish(e);
    drain(1'b0);
    clear_flag(IRQ_SUBMIT_REFUSED);
    clear_flag(IRQ_BIST_REFUSED);
    expect_core_idle("after the random mix");
  endtask

  // ==========================================================
  // Run
  // ==========================================================

  initial begin
    foreach (shadow_job[i])
      shadow_job[i] = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      out_count[engine]     = 0;
      bist_reserved[engine] = 1'b0;
      bist_refused[engine]  = 1'b0;
      bist_ran[engine]      = 1'b0;
      popped_units[engine]  = 0;
      engine_held[engine]   = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "sustained":  begin watchdog_cycles = 120000; test_sustained();  end
      "virus":      begin watchdog_cycles = 60000;  test_virus();      end
      "basic":      begin watchdog_cycles = 100000; test_basic();      end
      "contention": begin watchdog_cycles = 60000;  test_contention(); end
      "stalled":    begin watchdog_cycles = 60000;  load_case("top_contention"); power_up(); run_stalled(); end
      "held":       begin watchdog_cycles = 60000;  load_case("top_contention"); power_up(); run_held(); end
      "busy":       begin watchdog_cycles = 150000; test_busy();       end
      "bist":       begin watchdog_cycles = 300000; test_bist();       end
      "bist_fault": begin watchdog_cycles = 150000; test_bist_fault(); end
      "rst_core":   begin watchdog_cycles = 100000; test_rst_core();   end
      "rst_reg":    begin watchdog_cycles = 100000; test_rst_reg();    end
      "rst_both":   begin watchdog_cycles = 100000; test_rst_both();   end
      "order":      begin watchdog_cycles = 50000;  test_order();      end
      "random":     begin watchdog_cycles = 300000; test_random();     end
      default:      report($sformatf("unknown test %s", test_name));
    endcase
    wait_core(16);
    finish_bench();
  end

endmodule
