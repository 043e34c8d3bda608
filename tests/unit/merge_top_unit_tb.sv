// ============================================================
// merge_top_unit_tb.sv
// Unit testbench of the top level with stand-in engines
// ============================================================

module merge_top_unit_tb;

  import unit_pkg::*;

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------

  localparam int          FAN_IN     = 4;
  localparam int          JOB_BEATS  = FAN_IN + 1;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CONFIG     = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] JOB_OUT_LO = 12'h0A0;
  localparam logic [11:0] JOB_OUT_HI = 12'h0A4;
  localparam logic [11:0] JOB_TAG    = 12'h0A8;
  localparam logic [11:0] JOB_SUBMIT = 12'h0AC;

  function automatic logic [11:0] lane_lo(int lane);
    return 12'h020 + 12'(8 * lane);
  endfunction

  function automatic logic [11:0] engine_reg(int engine, int word);
    return 12'h100 + 12'(32 * engine) + 12'(4 * word);
  endfunction

  localparam int RES_STATUS  = 0;
  localparam int RES_TAG     = 1;
  localparam int RES_LEN_LO  = 2;
  localparam int RES_LEN_HI  = 3;
  localparam int RES_KEYS_LO = 4;
  localparam int RES_KEYS_HI = 5;
  localparam int RES_POP     = 6;
  localparam int BIST        = 7;

  // ------------------------------------------------------------
  // Design and models
  // ------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         clk_reg_out;
  logic         axi_aresetn;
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
  logic [7:0]   scan_out;

  logic [1:0]        rd_req_valid;
  logic [1:0]        rd_req_ready;
  logic [1:0][33:0]  rd_req_addr;
  logic [1:0][10:0]  rd_req_tag;
  logic [1:0]        rd_rsp_valid;
  logic [1:0]        rd_rsp_ready;
  logic [1:0][255:0] rd_rsp_data;
  logic [1:0][10:0]  rd_rsp_tag;
  logic [1:0]        rd_rsp_beat;
  logic [1:0]        wr_req_valid;
  logic [1:0]        wr_req_ready;
  logic [1:0][33:0]  wr_req_addr;
  logic [1:0]        wr_req_last;
  logic [1:0][255:0] wr_req_data;
  logic [1:0][2:0]   wr_req_tag;
  logic [1:0]        wr_rsp_valid;
  logic [1:0]        wr_rsp_ready;
  logic [1:0][2:0]   wr_rsp_tag;

  always #357 clk = !clk;

  merge_top u_dut (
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
    .ch0_rd_req_valid (rd_req_valid[0]),
    .ch0_rd_req_ready (rd_req_ready[0]),
    .ch0_rd_req_addr  (rd_req_addr[0]),
    .ch0_rd_req_tag   (rd_req_tag[0]),
    .ch0_rd_rsp_valid (rd_rsp_valid[0]),
    .ch0_rd_rsp_ready (rd_rsp_ready[0]),
    .ch0_rd_rsp_data  (rd_rsp_data[0]),
    .ch0_rd_rsp_tag   (rd_rsp_tag[0]),
    .ch0_rd_rsp_beat  (rd_rsp_beat[0]),
    .ch0_wr_req_valid (wr_req_valid[0]),
    .ch0_wr_req_ready (wr_req_ready[0]),
    .ch0_wr_req_addr  (wr_req_addr[0]),
    .ch0_wr_req_last  (wr_req_last[0]),
    .ch0_wr_req_data  (wr_req_data[0]),
    .ch0_wr_req_tag   (wr_req_tag[0]),
    .ch0_wr_rsp_valid (wr_rsp_valid[0]),
    .ch0_wr_rsp_ready (wr_rsp_ready[0]),
    .ch0_wr_rsp_tag   (wr_rsp_tag[0]),
    .ch1_rd_req_valid (rd_req_valid[1]),
    .ch1_rd_req_ready (rd_req_ready[1]),
    .ch1_rd_req_addr  (rd_req_addr[1]),
    .ch1_rd_req_tag   (rd_req_tag[1]),
    .ch1_rd_rsp_valid (rd_rsp_valid[1]),
    .ch1_rd_rsp_ready (rd_rsp_ready[1]),
    .ch1_rd_rsp_data  (rd_rsp_data[1]),
    .ch1_rd_rsp_tag   (rd_rsp_tag[1]),
    .ch1_rd_rsp_beat  (rd_rsp_beat[1]),
    .ch1_wr_req_valid (wr_req_valid[1]),
    .ch1_wr_req_ready (wr_req_ready[1]),
    .ch1_wr_req_addr  (wr_req_addr[1]),
    .ch1_wr_req_last  (wr_req_last[1]),
    .ch1_wr_req_data  (wr_req_data[1]),
    .ch1_wr_req_tag   (wr_req_tag[1]),
    .ch1_wr_rsp_valid (wr_rsp_valid[1]),
    .ch1_wr_rsp_ready (wr_rsp_ready[1]),
    .ch1_wr_rsp_tag   (wr_rsp_tag[1]),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    channel_model #(
      .CHANNEL (channel)
    ) u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .rd_req_valid (rd_req_valid[channel]),
      .rd_req_ready (rd_req_ready[channel]),
      .rd_req_addr  (rd_req_addr[channel]),
      .rd_req_tag   (rd_req_tag[channel]),
      .rd_rsp_valid (rd_rsp_valid[channel]),
      .rd_rsp_ready (rd_rsp_ready[channel]),
      .rd_rsp_data  (rd_rsp_data[channel]),
      .rd_rsp_tag   (rd_rsp_tag[channel]),
      .rd_rsp_beat  (rd_rsp_beat[channel]),
      .wr_req_valid (wr_req_valid[channel]),
      .wr_req_ready (wr_req_ready[channel]),
      .wr_req_addr  (wr_req_addr[channel]),
      .wr_req_last  (wr_req_last[channel]),
      .wr_req_data  (wr_req_data[channel]),
      .wr_req_tag   (wr_req_tag[channel]),
      .wr_rsp_valid (wr_rsp_valid[channel]),
      .wr_rsp_ready (wr_rsp_ready[channel]),
      .wr_rsp_tag   (wr_rsp_tag[channel])
    );
  end

  // ------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------

  int     errors;
  int     core_pulses;
  int     reg_edges;
  int     both_cycles [ENGINES];
  longint last_reg_edge;

  always @(posedge clk) begin
    cycle++;
    if (u_dut.core_rst_n && |u_dut.u_bridge.pulse) begin
      core_pulses++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (rd_rsp_valid[0] && rd_rsp_ready[0] && rd_rsp_tag[0][10:8] == 3'(e) &&
          rd_rsp_valid[1] && rd_rsp_ready[1] && rd_rsp_tag[1][10:8] == 3'(e)) begin
        both_cycles[e]++;
      end
    end
  end

  // clk_reg is high in the first half of a core cycle in which it rises
  always @(posedge clk) begin
    #100;
    if (clk_reg_out) begin
      reg_edges++;
      last_reg_edge = cycle;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  miss: %s", message);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------
  // AXI4-Lite master on the forwarded clock
  // ------------------------------------------------------------

  // outputs change just after a register-clock edge and inputs are sampled
  // at its falling edge, where the register domain is stable
  task automatic reg_edge();
    @(posedge clk_reg_out);
    #20;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit seen;
    reg_edge();
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'h0;
    do begin
      @(negedge clk_reg_out);
      seen = axi_awready;
      if (axi_awready != axi_wready) begin
        check(0, "awready and wready differ");
      end
      reg_edge();
    end while (!seen);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    do begin
      @(negedge clk_reg_out);
      seen = axi_bvalid;
      if (seen) begin
        check(axi_bresp == 2'b00, "bresp not OKAY");
      end
      reg_edge();
    end while (!seen);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit seen;
    reg_edge();
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    do begin
      @(negedge clk_reg_out);
      seen = axi_arready;
      reg_edge();
    end while (!seen);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do begin
      @(negedge clk_reg_out);
      seen = axi_rvalid;
      data = axi_rdata;
      if (seen) begin
        check(axi_rresp == 2'b00, "rresp not OKAY");
      end
      reg_edge();
    end while (!seen);
    axi_rready = 1'b0;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== value) begin
      check(0, $sformatf("%s at 0x%03h: read 0x%08h, expected 0x%08h under mask 0x%08h",
                         name, addr, data, value, mask));
    end
  endtask

  // ------------------------------------------------------------
  // Job tasks
  // ------------------------------------------------------------

  task automatic program_job(input logic [6:0] tag, input logic [33:0] base);
    for (int lane = 0; lane < FAN_IN; lane++) begin
      logic [33:0] start;
      start = base + 34'(lane * 16);
      axi_write(lane_lo(lane), start[31:0]);
      axi_write(lane_lo(lane) + 12'h4, {29'd0, lane == FAN_IN - 1, start[33:32]});
    end
    axi_write(JOB_OUT_LO, base[31:0] ^ 32'h0000_F000);
    axi_write(JOB_OUT_HI, {30'd0, base[33:32]});
    axi_write(JOB_TAG, {25'd0, tag});
  endtask

  task automatic submit(input logic [3:0] engine, input logic [6:0] tag);
    axi_write(JOB_TAG, {25'd0, tag});
    axi_write(JOB_SUBMIT, {28'd0, engine});
  endtask

  task automatic wait_not_pending();
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      axi_read(STATUS, data);
      tries++;
    end while (data[0] && tries < 50);
    check(!data[0], "job still pending");
  endtask

  task automatic complete(input int engine, input logic [6:0] tag);
    push_done(engine, tag, 34'(tag) * 34'd3 + 34'h2_0000_0000, 40'(tag) * 40'd1000 + 40'h80_0000_0000);
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  task automatic power_up();
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_awaddr  = '0;
    axi_araddr  = '0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(24);
    reg_edge();
    axi_aresetn = 1'b1;
    wait_cycles(8);
  endtask

  // ------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------

  task automatic test_register_map();
    logic [31:0] a;
    logic [31:0] b;
    expect_reg(ID, '1, 32'h4D52_4745, "ID");
    expect_reg(CONFIG, '1, 32'h0000_0460 | 32'(FAN_IN), "CONFIG");
    for (int lane = 0; lane < FAN_IN; lane++) begin
      axi_write(lane_lo(lane), 32'h1111_0000 * 32'(lane + 1) + 32'h0F);
      axi_write(lane_lo(lane) + 12'h4, 32'hFFFF_FFF8 | 32'(lane));
    end
    for (int lane = 0; lane < FAN_IN; lane++) begin
      expect_reg(lane_lo(lane), '1, 32'h1111_0000 * 32'(lane + 1) + 32'h0F, "JOB_LANE_LO");
      expect_reg(lane_lo(lane) + 12'h4, '1, 32'(lane), "JOB_LANE_HI");
    end
    axi_write(JOB_OUT_LO, 32'hCAFE_F00D);
    axi_write(JOB_OUT_HI, 32'hFFFF_FFFF);
    axi_write(JOB_TAG, 32'hFFFF_FFFF);
    axi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(JOB_OUT_LO, '1, 32'hCAFE_F00D, "JOB_OUT_LO");
    expect_reg(JOB_OUT_HI, '1, 32'h3, "JOB_OUT_HI");
    expect_reg(JOB_TAG, '1, 32'h7F, "JOB_TAG");
    expect_reg(IRQ_ENABLE, '1, 32'h0003_3F3F, "IRQ_ENABLE");
    expect_reg(JOB_SUBMIT, '1, 32'h0, "JOB_SUBMIT reads 0");
    expect_reg(STATUS, '1, 32'h0, "STATUS after reset");
    expect_reg(IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after reset");
    for (int e = 0; e < ENGINES; e++) begin
      expect_reg(engine_reg(e, RES_STATUS), '1, 32'h0, "RES_STATUS after reset");
      expect_reg(engine_reg(e, RES_POP), '1, 32'h0, "RES_POP reads 0");
      expect_reg(engine_reg(e, BIST), '1, 32'h0, "BIST after reset");
    end
    axi_write(12'h014, 32'hFFFF_FFFF);
    expect_reg(12'h014, '1, 32'h0, "unlisted 0x014");
    expect_reg(12'h0B0, '1, 32'h0, "unlisted 0x0B0");
    expect_reg(12'h1E0, '1, 32'h0, "unlisted 0x1E0");
    expect_reg(12'hFFC, '1, 32'h0, "unlisted 0xFFC");

    // write served ahead of a read that arrives in the same cycle
    fork
      axi_write(JOB_OUT_LO, 32'h1234_5678);
      axi_read(JOB_OUT_LO, a);
    join
    check(a == 32'h1234_5678, $sformatf("read beside a write returned 0x%08h", a));
    axi_read(JOB_OUT_LO, b);
    check(b == 32'h1234_5678, "JOB_OUT_LO after the paired write");
  endtask

  task automatic test_submit();
    logic [31:0] data;
    program_job(7'd1, 34'h1000);

    // engine 7 names no engine
    submit(4'd7, 7'd1);
    wait_cycles(10);
    expect_reg(IRQ_STATUS, 32'h0001_0000, 32'h0001_0000, "refused engine 7");
    expect_reg(STATUS, 32'h1, 32'h0, "nothing pending after engine 7");
    axi_write(IRQ_STATUS, 32'h0001_0000);
    expect_reg(IRQ_STATUS, 32'h0001_0000, 32'h0, "IRQ_STATUS[16] cleared");

    // four jobs fill engine 0, the fifth waits
    for (int job = 0; job < 4; job++) begin
      submit(4'd0, 7'(10 + job));
      wait_not_pending();
    end
    expect_reg(engine_reg(0, RES_STATUS), 32'h70, 32'h40, "engine 0 outstanding 4");
    submit(4'd0, 7'd20);
    wait_cycles(20);
    expect_reg(STATUS, 32'h1, 32'h1, "fifth job pending");
    check(desc_count[0] == 4 * JOB_BEATS, $sformatf("engine 0 took %0d beats, expected %0d", desc_count[0], 4 * JOB_BEATS));

    // a submission while one is pending is refused and changes nothing
    submit(4'd1, 7'd30);
    wait_cycles(10);
    expect_reg(IRQ_STATUS, 32'h0001_0000, 32'h0001_0000, "refused while pending");
    check(desc_count[1] == 0, "refused job reached engine 1");

    // a result popped frees room for the pending job
    complete(0, 7'd10);
    wait_cycles(20);
    axi_write(engine_reg(0, RES_POP), 32'h0);
    wait_not_pending();
    wait_cycles(30);
    check(desc_count[0] == 5 * JOB_BEATS, $sformatf("engine 0 took %0d beats, expected %0d", desc_count[0], 5 * JOB_BEATS));
    check(desc_log[0][5 * JOB_BEATS - 1][45:39] == 7'd20, "pending job kept its tag");
    check(desc_count[1] == 0, "refused job reached engine 1");
  endtask

  task automatic test_dispatch();
    logic [31:0] data;
    program_job(7'd5, 34'h2_0000_1000);

    // all engines empty, then each one job, then lowest on a tie
    for (int job = 0; job < 7; job++) begin
      submit(4'hF, 7'(40 + job));
      wait_not_pending();
      axi_read(STATUS, data);
      check(data[7:4] == 4'(job % ENGINES), $sformatf("job %0d went to engine %0d", job, data[7:4]));
    end
    wait_cycles(30);
    for (int e = 0; e < ENGINES; e++) begin
      check(desc_count[e] == ((e == 0) ? 2 * JOB_BEATS : JOB_BEATS), $sformatf("engine %0d took %0d beats", e, desc_count[e]));
    end

    // beats of one job: lanes in order, then the output descriptor
    for (int beat = 0; beat < JOB_BEATS; beat++) begin
      logic [45:0] desc;
      logic [33:0] start;
      desc  = desc_log[2][beat];
      start = 34'h2_0000_1000 + 34'(beat * 16);
      if (beat < FAN_IN) begin
        check(desc[45:39] == 7'd42, "run descriptor tag");
        check(desc[38:35] == 4'(beat), "run descriptor lane");
        check(desc[34] == (beat == FAN_IN - 1), "run descriptor empty flag");
        check(desc[33:0] == start, "run descriptor start");
        check(!desc_last_log[2][beat], "desc_last on a run descriptor");
      end else begin
        check(desc[45:39] == 7'd42, "output descriptor tag");
        check(desc[38:34] == 5'd0, "output descriptor bits 38:34");
        check(desc[33:0] == (34'h2_0000_1000 ^ 34'h0_0000_F000), "output descriptor start");
        check(desc_last_log[2][beat], "desc_last missing");
      end
    end

    // engine 3 emptied becomes the least loaded
    complete(3, 7'd43);
    wait_cycles(20);
    axi_write(engine_reg(3, RES_POP), 32'h0);
    submit(4'hF, 7'd50);
    wait_not_pending();
    expect_reg(STATUS, 32'hF0, 32'h30, "job after the pop went to engine 3");
  endtask

  task automatic test_limit();
    program_job(7'd1, 34'h3000);
    for (int job = 0; job < 4; job++) begin
      submit(4'd1, 7'(60 + job));
      wait_not_pending();
    end
    submit(4'd1, 7'd64);
    wait_cycles(200);
    expect_reg(STATUS, 32'h1, 32'h1, "fifth job for engine 1 held");
    expect_reg(engine_reg(1, RES_STATUS), 32'h77, 32'h40, "engine 1 outstanding 4");
    check(desc_count[1] == 4 * JOB_BEATS, $sformatf("engine 1 took %0d beats", desc_count[1]));

    // a result that is held but not popped still counts
    complete(1, 7'd60);
    wait_cycles(40);
    expect_reg(engine_reg(1, RES_STATUS), 32'h77, 32'h41, "one result held, 4 outstanding");
    expect_reg(STATUS, 32'h1, 32'h1, "still held before the pop");
    axi_write(engine_reg(1, RES_POP), 32'h0);
    wait_not_pending();
    wait_cycles(30);
    check(desc_count[1] == 5 * JOB_BEATS, $sformatf("engine 1 took %0d beats after the pop", desc_count[1]));
    expect_reg(engine_reg(1, RES_STATUS), 32'h77, 32'h40, "outstanding back to 4");
  endtask

  task automatic test_results();
    logic [31:0] data;
    program_job(7'd1, 34'h4000);
    for (int job = 0; job < 3; job++) begin
      submit(4'd2, 7'(70 + job));
      wait_not_pending();
    end
    for (int job = 0; job < 3; job++) begin
      complete(2, 7'(70 + job));
    end
    wait_cycles(60);
    expect_reg(engine_reg(2, RES_STATUS), 32'h77, 32'h33, "three held, three outstanding");
    expect_reg(IRQ_STATUS, 32'h3F, 32'h04, "result available on engine 2");
    for (int job = 0; job < 3; job++) begin
      logic [6:0]  tag;
      logic [33:0] len;
      logic [39:0] keys;
      tag  = 7'(70 + job);
      len  = 34'(tag) * 34'd3 + 34'h2_0000_0000;
      keys = 40'(tag) * 40'd1000 + 40'h80_0000_0000;
      expect_reg(engine_reg(2, RES_TAG), '1, {25'd0, tag}, "RES_TAG in job order");
      expect_reg(engine_reg(2, RES_LEN_LO), '1, len[31:0], "RES_LEN_LO");
      expect_reg(engine_reg(2, RES_LEN_HI), '1, {30'd0, len[33:32]}, "RES_LEN_HI");
      expect_reg(engine_reg(2, RES_KEYS_LO), '1, keys[31:0], "RES_KEYS_LO");
      expect_reg(engine_reg(2, RES_KEYS_HI), '1, {24'd0, keys[39:32]}, "RES_KEYS_HI");
      axi_write(engine_reg(2, RES_POP), 32'hFFFF_FFFF);
    end
    expect_reg(engine_reg(2, RES_STATUS), 32'h77, 32'h00, "all popped");
    axi_write(engine_reg(2, RES_POP), 32'h0);
    expect_reg(engine_reg(2, RES_STATUS), 32'h77, 32'h00, "pop with none held ignored");
    expect_reg(IRQ_STATUS, 32'h3F, 32'h00, "no result available");
  endtask

  task automatic test_bist();
    logic [31:0] data;

    // idle engine, pass
    axi_write(engine_reg(4, BIST), 32'h1);
    wait_cycles(4);
    expect_reg(engine_reg(4, BIST), 32'h1FF, 32'h001, "BIST(4) running");
    expect_reg(STATUS, 32'h003F_0000, 32'h0010_0000, "STATUS self-test running");
    wait_cycles(60);
    expect_reg(engine_reg(4, BIST), 32'h1FF, 32'h0F6, "BIST(4) finished and passed");
    expect_reg(IRQ_STATUS, 32'h3F00, 32'h1000, "IRQ_STATUS[12]");
    check(bist_starts[4] == 1, "engine 4 started once");

    // idle engine, failing macro 5
    bist_pass_set[5] = 0;
    bist_fail_set[5] = 4'd5;
    axi_write(engine_reg(5, BIST), 32'h1);
    wait_cycles(70);
    expect_reg(engine_reg(5, BIST), 32'h1FF, 32'h052, "BIST(5) failed on macro 5");

    // a write without bit 0 starts nothing
    axi_write(engine_reg(5, BIST), 32'h2);
    wait_cycles(10);
    check(bist_starts[5] == 1, "BIST write without bit 0 started a test");

    // engine with an outstanding job: refused
    program_job(7'd1, 34'h5000);
    submit(4'd0, 7'd80);
    wait_not_pending();
    axi_write(engine_reg(0, BIST), 32'h1);
    wait_cycles(10);
    expect_reg(engine_reg(0, BIST), 32'h100, 32'h100, "BIST(0) refused");
    expect_reg(IRQ_STATUS, 32'h0002_0000, 32'h0002_0000, "IRQ_STATUS[17]");
    check(bist_starts[0] == 0, "refused start reached engine 0");

    // a reserved engine receives no job until its result arrives
    bist_cycles = 200;
    axi_write(engine_reg(3, BIST), 32'h1);
    submit(4'd3, 7'd81);
    wait_cycles(40);
    expect_reg(STATUS, 32'h1, 32'h1, "job for engine 3 waits for the self-test");
    check(desc_count[3] == 0, "job sent to an engine under self-test");

    // a start while a pending job names the engine is refused
    axi_write(engine_reg(3, BIST), 32'h1);
    expect_reg(engine_reg(3, BIST), 32'h100, 32'h100, "BIST(3) refused under its own test");
    wait_cycles(250);
    wait_not_pending();
    wait_cycles(20);
    check(desc_count[3] == JOB_BEATS, "job sent to engine 3 after the self-test");
    check(bist_starts[3] == 1, "engine 3 started once");
    bist_cycles = 30;

    // taken start clears the refusal flag
    complete(0, 7'd80);
    wait_cycles(20);
    axi_write(engine_reg(0, RES_POP), 32'h0);
    wait_cycles(20);
    axi_write(engine_reg(0, BIST), 32'h1);
    wait_cycles(6);
    expect_reg(engine_reg(0, BIST), 32'h101, 32'h001, "BIST(0) taken, refusal cleared");
    check(bist_starts[0] == 1, "engine 0 started once");
    wait_cycles(60);
    axi_write(IRQ_STATUS, 32'h0003_3F00);
    expect_reg(IRQ_STATUS, 32'h0003_3F00, 32'h0, "self-test flags cleared");
  endtask

  task automatic test_interrupt();
    program_job(7'd1, 34'h6000);
    axi_write(IRQ_ENABLE, 32'h0000_0004);
    check(!axi_irq, "irq before any event");
    submit(4'd2, 7'd90);
    wait_not_pending();
    wait_cycles(10);
    check(!axi_irq, "irq without a result");
    complete(2, 7'd90);
    wait_cycles(30);
    check(axi_irq, "irq with engine 2 result enabled");
    axi_write(engine_reg(2, RES_POP), 32'h0);
    wait_cycles(10);
    check(!axi_irq, "irq after the pop");

    // refused submission, disabled then enabled
    submit(4'd9, 7'd91);
    wait_cycles(10);
    check(!axi_irq, "irq on a disabled bit");
    axi_write(IRQ_ENABLE, 32'h0001_0000);
    wait_cycles(4);
    check(axi_irq, "irq on IRQ_STATUS[16]");
    axi_write(IRQ_STATUS, 32'h0001_0000);
    wait_cycles(4);
    check(!axi_irq, "irq after the clear");
  endtask

  task automatic test_crossbar_route();
    int expected_beats [ENGINES];
    channel_latency[0] = 30;
    channel_latency[1] = 5;

    // reads on both channels from every engine
    for (int e = 0; e < ENGINES; e++) begin
      for (int r = 0; r < 8; r++) begin
        logic [33:0] addr;
        addr = 34'h1_0000_0000 + 34'(e * 4096) + 34'(r * 4);
        push_read(e, addr, 8'(16 * e + r));
      end
      for (int u = 0; u < 4; u++) begin
        push_write(e, 34'h2_0000_0000 + 34'(e * 4096) + 34'(u * 4));
      end
    end
    wait_cycles(300);
    check(req_count[0] == 24 && req_count[1] == 24,
          $sformatf("requests per channel %0d and %0d", req_count[0], req_count[1]));
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < req_count[c]; n++) begin
        int          engine;
        logic [33:0] addr;
        engine = int'(req_tag_log[c][n][10:8]);
        addr   = req_addr_log[c][n];
        check(addr[2] == 1'(c), "read request on the wrong channel");
        check(addr == 34'h1_0000_0000 + 34'(engine * 4096) + 34'(4 * (req_tag_log[c][n][7:0] - 8'(16 * engine))),
              "read request address or tag");
      end
      for (int n = 0; n < wr_beats[c]; n++) begin
        check(wr_addr_log[c][n][2] == 1'(c), "write beat on the wrong channel");
        check(wr_addr_log[c][n][14:12] == wr_tag_log[c][n], "write tag is not the engine");
      end
      check(wr_order_errors[c] == 0, $sformatf("channel %0d write order errors %0d", c, wr_order_errors[c]));
      check(wr_beats[c] == 24, $sformatf("channel %0d took %0d write beats", c, wr_beats[c]));
    end
    for (int e = 0; e < ENGINES; e++) begin
      check(beats_in[e] == 16, $sformatf("engine %0d received %0d beats", e, beats_in[e]));
      check(beat_errors[e] == 0, $sformatf("engine %0d beat errors %0d", e, beat_errors[e]));
      check(acks_in[e] == 4, $sformatf("engine %0d received %0d acknowledgements", e, acks_in[e]));
    end
  endtask

  task automatic test_crossbar_both(input int engine);
    int base;
    int alternations;
    base = beats_in[engine];
    channel_hold[0] = 1;
    channel_hold[1] = 1;
    for (int r = 0; r < 8; r++) begin
      push_read(engine, 34'h3_0000_0000 + 34'(r * 4), 8'(r));
    end
    wait_cycles(60);
    check(beats_in[engine] == base, "beats before the release");

    // both channels release in the same cycle
    @(negedge clk);
    channel_hold[0] = 0;
    channel_hold[1] = 0;
    wait_cycles(60);
    check(beats_in[engine] == base + 16, $sformatf("engine %0d received %0d of 16 beats", engine, beats_in[engine] - base));
    check(beat_errors[engine] == 0, "beat errors");
    check(both_cycles[engine] >= 2, $sformatf("both channels answered engine %0d together in %0d cycles", engine, both_cycles[engine]));
    alternations = 0;
    for (int n = base + 1; n < base + 16; n++) begin
      check(beat_cycle_log[engine][n] == beat_cycle_log[engine][n-1] + 1, "engine port idle between beats");
      if (beat_addr_log[engine][n][2] != beat_addr_log[engine][n-1][2]) begin
        alternations++;
      end
    end
    check(alternations >= 12, $sformatf("engine port alternated %0d times", alternations));
  endtask

  task automatic test_register_reset();
    int          pulses;
    logic [31:0] data;

    // the register block started from random state must not reach the core
    check(core_pulses == 0, $sformatf("%0d requests taken before the first register reset", core_pulses));

    // job for engine 2 and read traffic on engines 1 and 4
    program_job(7'd1, 34'h7000);
    axi_write(IRQ_ENABLE, 32'h0000_0004);
    submit(4'd2, 7'd100);
    wait_not_pending();
    for (int r = 0; r < 64; r++) begin
      push_read(1, 34'h4_0000_0000 + 34'(r * 4), 8'(r));
      push_read(4, 34'h4_1000_0000 + 34'(r * 4), 8'(r));
    end
    wait_cycles(20);
    pulses = core_pulses;

    // a submission in flight when axi_aresetn falls
    reg_edge();
    axi_awvalid = 1'b1;
    axi_awaddr  = JOB_SUBMIT;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'hF;
    reg_edge();
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    complete(2, 7'd100);
    repeat (10) reg_edge();
    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid && !axi_irq,
          "AXI outputs during axi_aresetn");
    axi_aresetn = 1'b1;
    wait_cycles(8);
    check(core_pulses == pulses, $sformatf("%0d requests taken around axi_aresetn", core_pulses - pulses));
    check(desc_count[2] == JOB_BEATS, "submission in flight reached the engine");
    expect_reg(STATUS, 32'h1, 32'h0, "nothing pending after axi_aresetn");

    // core state kept, register state cleared
    expect_reg(engine_reg(2, RES_STATUS), 32'h77, 32'h11, "result arriving during axi_aresetn kept");
    expect_reg(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE cleared");
    expect_reg(JOB_TAG, '1, 32'h0, "JOB_TAG cleared");
    expect_reg(lane_lo(3), '1, 32'h0, "JOB_LANE_LO cleared");
    wait_cycles(200);
    check(beats_in[1] == 128 && beats_in[4] == 128, $sformatf("reads through axi_aresetn %0d and %0d", beats_in[1], beats_in[4]));
    check(beat_errors[1] == 0 && beat_errors[4] == 0, "beat errors through axi_aresetn");

    // a pop whose response was sent just before axi_aresetn is taken
    axi_write(engine_reg(2, RES_POP), 32'h0);
    axi_aresetn = 1'b0;
    repeat (10) reg_edge();
    axi_aresetn = 1'b1;
    wait_cycles(8);
    expect_reg(engine_reg(2, RES_STATUS), 32'h77, 32'h00, "pop before axi_aresetn taken");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          edges;

    program_job(7'd1, 34'h8000);
    submit(4'd5, 7'd110);
    wait_not_pending();

    // a read in progress when rst_n falls
    fork
      axi_read(ID, data);
      begin
        @(posedge axi_arready);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(4);
        edges = reg_edges;
        wait_cycles(20);
        check(reg_edges == edges, $sformatf("clk_reg_out ran %0d edges in reset", reg_edges - edges));
        check(!clk_reg_out, "clk_reg_out high in reset");
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(6);
        check(reg_edges > edges, "clk_reg_out did not resume");
      end
    join
    check(data == 32'h4D52_4745, $sformatf("read across rst_n returned 0x%08h", data));
    edges = reg_edges;
    wait_cycles(40);
    check(reg_edges - edges == 20, $sformatf("clk_reg_out made %0d edges in 40 core cycles", reg_edges - edges));

    // core state cleared, and requests masked until a register reset
    expect_reg(engine_reg(5, RES_STATUS), 32'h77, 32'h00, "outstanding cleared by rst_n");
    submit(4'd5, 7'd111);
    wait_cycles(20);
    expect_reg(STATUS, 32'h1, 32'h0, "submission taken before a register reset");
    reg_edge();
    axi_aresetn = 1'b0;
    repeat (10) reg_edge();
    axi_aresetn = 1'b1;
    wait_cycles(8);
    program_job(7'd1, 34'h9000);
    submit(4'd5, 7'd112);
    wait_not_pending();
    expect_reg(engine_reg(5, RES_STATUS), 32'h77, 32'h10, "submission after the register reset");
  endtask

  task automatic test_first_edge();
    longint release_cycle;
    longint first_edge;
    int     edges;
    rst_n = 1'b0;
    wait_cycles(20);
    edges = reg_edges;

    // cycle counts the edge being taken, so the sampling edge is cycle + 1
    @(negedge clk);
    rst_n         = 1'b1;
    release_cycle = cycle + 1;
    wait (reg_edges != edges);
    first_edge = last_reg_edge;
    check(first_edge == release_cycle + 2,
          $sformatf("first clk_reg_out edge %0d core edges after rst_n was sampled", first_edge - release_cycle));

    // rst_n alone leaves requests masked until a register reset
    reg_edge();
    axi_aresetn = 1'b0;
    repeat (10) reg_edge();
    axi_aresetn = 1'b1;
    wait_cycles(8);
  endtask

  // ------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------

  initial begin
    string name;
    clear_all();
    errors      = 0;
    core_pulses = 0;
    reg_edges   = 0;
    if (!$value$plusargs("test=%s", name)) begin
      name = "register_map";
    end
    power_up();
    case (name)
      "register_map":     test_register_map();
      "submit":           test_submit();
      "dispatch":         test_dispatch();
      "limit":            test_limit();
      "results":          test_results();
      "bist":             test_bist();
      "interrupt":        test_interrupt();
      "crossbar_route":   test_crossbar_route();
      "crossbar_both":    begin
                            test_crossbar_both(3);
                            test_crossbar_both(0);
                          end
      "register_reset":   test_register_reset();
      "core_reset":       begin
                            test_first_edge();
                            test_core_reset();
                          end
      default: begin
        $display("FAIL %s: no such test", name);
        $fatal(1);
      end
    endcase
    if (errors == 0) begin
      $display("PASS %s", name);
      $finish;
    end else begin
      $display("FAIL %s: %0d misses", name, errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #(150_000_000);
    $display("FAIL watchdog");
    $fatal(1);
  end

endmodule
