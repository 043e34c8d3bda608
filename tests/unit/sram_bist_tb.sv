// ============================================================
// sram_bist_tb.sv
// Unit test of the march C- controller on every macro
// ============================================================

module sram_bist_tb;

  localparam int FAN_IN = 8;
  localparam int MACROS = 4 + FAN_IN;

  // ----------------------------------------------------------
  // Clock, reset and watchdog
  // ----------------------------------------------------------
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #200000;
    $display("FAIL: sram_bist_tb watchdog");
    $fatal(1);
  end

  // ----------------------------------------------------------
  // Controller and macros
  // ----------------------------------------------------------
  logic              start = 1'b0;
  logic [MACROS-1:0] bist_error;
  logic              bist_en;
  logic              bist_wen;
  logic              bist_ren;
  logic [6:0]        bist_addr;
  logic              bist_data;
  logic              bist_expect;
  logic              busy;
  logic              done;
  logic              pass;
  logic [3:0]        fail_macro;

  sram_bist #(.FAN_IN(FAN_IN)) dut (
    .clk (clk), .rst_n (rst_n), .start (start), .bist_error (bist_error),
    .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect),
    .busy (busy), .done (done), .pass (pass), .fail_macro (fail_macro)
  );

  // Functional ports idle, so only the self-test reaches the macros
  logic [45:0]            rdata_queue;
  logic [MACROS-1:0][63:0] rdata;

  sram_1r1w #(.DEPTH(32), .WIDTH(46), .INDEX(0)) u_queue (
    .clk (clk), .rst_n (rst_n),
    .wen (1'b0), .waddr (5'd0), .wdata (46'd0), .ren (1'b0), .raddr (5'd0), .rdata (rdata_queue),
    .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[0])
  );

  generate
    for (genvar lane = 0; lane < FAN_IN; lane++) begin : g_lane
      sram_1r1w #(.DEPTH(128), .WIDTH(64), .INDEX(1 + lane)) u_buffer (
        .clk (clk), .rst_n (rst_n),
        .wen (1'b0), .waddr (7'd0), .wdata (64'd0), .ren (1'b0), .raddr (7'd0),
        .rdata (rdata[1 + lane]),
        .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[1 + lane])
      );
    end
    for (genvar store = 0; store < 2; store++) begin : g_store
      sram_1rw #(.DEPTH(128), .WIDTH(64), .INDEX(FAN_IN + 1 + store)) u_store (
        .clk (clk), .rst_n (rst_n),
        .en (1'b0), .wen (1'b0), .addr (7'd0), .wdata (64'd0), .rdata (rdata[FAN_IN + 1 + store]),
        .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[FAN_IN + 1 + store])
      );
    end
  endgenerate

  sram_1r1w #(.DEPTH(64), .WIDTH(64), .INDEX(FAN_IN + 3)) u_write_buffer (
    .clk (clk), .rst_n (rst_n),
    .wen (1'b0), .waddr (6'd0), .wdata (64'd0), .ren (1'b0), .raddr (6'd0),
    .rdata (rdata[FAN_IN + 3]),
    .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[FAN_IN + 3])
  );

  // ----------------------------------------------------------
  // Bus monitor
  // ----------------------------------------------------------
  // Expected sequence of march C-: writes, reads and their values in order
  int     reads = 0;
  int     writes = 0;
  int     both = 0;
  int     done_pulses = 0;
  int     op_index = 0;
  int     op_errors = 0;
  longint busy_cycles = 0;

  typedef struct packed {
    logic       write;
    logic [6:0] address;
    logic       value;
  } op_t;

  op_t expected_ops[$];

  task automatic build_march();
    expected_ops.delete();
    for (int a = 0; a < 128; a++) expected_ops.push_back('{1'b1, 7'(a), 1'b0});
    for (int a = 0; a < 128; a++) begin
      expected_ops.push_back('{1'b0, 7'(a), 1'b0});
      expected_ops.push_back('{1'b1, 7'(a), 1'b1});
    end
    for (int a = 0; a < 128; a++) begin
      expected_ops.push_back('{1'b0, 7'(a), 1'b1});
      expected_ops.push_back('{1'b1, 7'(a), 1'b0});
    end
    for (int a = 127; a >= 0; a--) begin
      expected_ops.push_back('{1'b0, 7'(a), 1'b0});
      expected_ops.push_back('{1'b1, 7'(a), 1'b1});
    end
    for (int a = 127; a >= 0; a--) begin
      expected_ops.push_back('{1'b0, 7'(a), 1'b1});
      expected_ops.push_back('{1'b1, 7'(a), 1'b0});
    end
    for (int a = 0; a < 128; a++) expected_ops.push_back('{1'b0, 7'(a), 1'b0});
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (busy) busy_cycles++;
      if (done) done_pulses++;
      if (bist_wen && bist_ren) both++;
      if (bist_wen || bist_ren) begin
        op_t seen;
        seen = '{bist_wen, bist_addr, bist_wen ? bist_data : bist_expect};
        if (!bist_en || op_index >= expected_ops.size() || seen != expected_ops[op_index]) begin
          if (op_errors < 5) begin
            $display("ERROR: bus op %0d is write %0d addr %0d value %0d", op_index,
                     seen.write, seen.address, seen.value);
          end
          op_errors++;
        end
        op_index++;
        if (bist_wen) writes++;
        if (bist_ren) reads++;
      end
    end
  end

  // ----------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------
  task automatic pulse_start();
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
  endtask

  task automatic run_once(int expect_macro, string label);
    longint begin_cycle;
    op_index    = 0;
    reads       = 0;
    writes      = 0;
    done_pulses = 0;
    busy_cycles = 0;
    begin_cycle = cycle;
    pulse_start();
    repeat (10) @(posedge clk);
    pulse_start();
    while (!done) begin
      @(posedge clk);
      if (cycle - begin_cycle > 5000) begin
        $display("FAIL %s: no done", label);
        $fatal(1);
      end
    end
    @(posedge clk);
    if (pass != (expect_macro == 15) || fail_macro != 4'(expect_macro)) begin
      $display("ERROR %s: pass %0d fail_macro %0d, expected macro %0d", label, pass, fail_macro, expect_macro);
      errors++;
    end
    if (reads != 640 || writes != 640 || op_errors != 0 || both != 0) begin
      $display("ERROR %s: %0d reads, %0d writes, %0d sequence errors", label, reads, writes, op_errors);
      errors++;
    end
    repeat (40) @(posedge clk);
    if (busy || done_pulses != 1 || pass != (expect_macro == 15) || fail_macro != 4'(expect_macro)) begin
      $display("ERROR %s: busy %0d, %0d done pulses, result not held", label, busy, done_pulses);
      errors++;
    end
    $display("%s: %0d busy cycles, pass %0d, fail_macro %0d", label, busy_cycles, pass, fail_macro);
  endtask

  initial begin
    string target;
    int    expect_macro = 15;
    build_march();
    if ($value$plusargs("sram_fault=%s", target)) begin
      case (target)
        "fakeregfile_32x46":  expect_macro = 0;
        "fakeregfile_128x64": expect_macro = 1;
        "fakeram7_128x64":    expect_macro = FAN_IN + 1;
        "fakeregfile_64x64":  expect_macro = FAN_IN + 3;
        default: begin
          $display("FAIL: unknown macro %s", target);
          $fatal(1);
        end
      endcase
    end

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (busy || pass || fail_macro != 4'd15) begin
      $display("ERROR: state after reset busy %0d pass %0d fail_macro %0d", busy, pass, fail_macro);
      errors++;
    end

    run_once(expect_macro, "first run");
    run_once(expect_macro, "second run");

    if (errors == 0) begin
      $display("PASS: sram_bist_tb, expected macro %0d", expect_macro);
      $finish;
    end else begin
      $display("FAIL: sram_bist_tb, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
