// ============================================================
// sram_wrapper_tb.sv
// Unit test of the SRAM wrappers and their self-test compare
// ============================================================

module sram_wrapper_tb;

  localparam int UNITS = 4;

  // ----------------------------------------------------------
  // Clock, reset and watchdog
  // ----------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  initial begin
    #200000;
    $display("FAIL: sram_wrapper_tb watchdog");
    $fatal(1);
  end

  // ----------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------
  // 0 regfile 128x64, 1 regfile 64x64, 2 regfile 32x46, 3 single-port 128x64
  localparam int DEPTH [UNITS] = '{128, 64, 32, 128};
  localparam int WIDTH [UNITS] = '{64, 64, 46, 64};
  string         macro_name [UNITS];

  logic [UNITS-1:0]       wen;
  logic [UNITS-1:0]       ren;
  logic [UNITS-1:0][6:0]  waddr;
  logic [UNITS-1:0][6:0]  raddr;
  logic [UNITS-1:0][63:0] wdata;
  logic [UNITS-1:0][63:0] rdata;
  logic [UNITS-1:0]       bist_error;

  logic       bist_en;
  logic       bist_wen;
  logic       bist_ren;
  logic [6:0] bist_addr;
  logic       bist_data;
  logic       bist_expect;

  logic [45:0] rdata_32;

  assign rdata[2] = {18'd0, rdata_32};

  sram_1r1w #(.DEPTH(128), .WIDTH(64), .INDEX(1)) u_rf128 (
    .clk (clk), .rst_n (rst_n),
    .wen (wen[0]), .waddr (waddr[0]), .wdata (wdata[0]),
    .ren (ren[0]), .raddr (raddr[0]), .rdata (rdata[0]),
    .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[0])
  );

  sram_1r1w #(.DEPTH(64), .WIDTH(64), .INDEX(11)) u_rf64 (
    .clk (clk), .rst_n (rst_n),
    .wen (wen[1]), .waddr (waddr[1][5:0]), .wdata (wdata[1]),
    .ren (ren[1]), .raddr (raddr[1][5:0]), .rdata (rdata[1]),
    .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[1])
  );

  sram_1r1w #(.DEPTH(32), .WIDTH(46), .INDEX(0)) u_rf32 (
    .clk (clk), .rst_n (rst_n),
    .wen (wen[2]), .waddr (waddr[2][4:0]), .wdata (wdata[2][45:0]),
    .ren (ren[2]), .raddr (raddr[2][4:0]), .rdata (rdata_32),
    .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[2])
  );

  // The single-port unit takes its address from waddr on writes and raddr on reads
  sram_1rw #(.DEPTH(128), .WIDTH(64), .INDEX(9)) u_ram (
    .clk (clk), .rst_n (rst_n),
    .en (wen[3] | ren[3]), .wen (wen[3]), .addr (wen[3] ? waddr[3] : raddr[3]), .wdata (wdata[3]),
    .rdata (rdata[3]),
    .bist_en (bist_en), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_expect (bist_expect), .bist_error (bist_error[3])
  );

  // ----------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------
  logic [63:0]      model [UNITS][128];
  logic [UNITS-1:0] fault;
  int               errors;
  int               fault_flags;
  int               checked_reads;

  function automatic logic [63:0] mask_of(int unit);
    return (WIDTH[unit] == 64) ? {64{1'b1}} : ((64'd1 << WIDTH[unit]) - 64'd1);
  endfunction

  function automatic logic [63:0] stored(int unit, int addr);
    logic [63:0] value;
    value = model[unit][addr] & mask_of(unit);
    if (fault[unit] && addr == 5)
      value = value | 64'h8;
    return value;
  endfunction

  // Functional read data, two cycles after the read
  logic [UNITS-1:0]       read_pipe_valid [2];
  logic [UNITS-1:0][63:0] read_pipe_data  [2];

  // Self-test error, three cycles after the read
  logic [UNITS-1:0] error_pipe [3];

  initial begin
    for (int i = 0; i < 2; i++) begin
      read_pipe_valid[i] = '0;
      read_pipe_data[i]  = '0;
    end
    for (int i = 0; i < 3; i++)
      error_pipe[i] = '0;
  end

  always @(posedge clk) begin
    logic [UNITS-1:0]       now_valid;
    logic [UNITS-1:0][63:0] now_data;
    logic [UNITS-1:0]       now_error;
    logic [63:0]            value;

    // Checks of the cycle that just ended
    for (int u = 0; u < UNITS; u++) begin
      if (rst_n && bist_error[u] !== error_pipe[2][u]) begin
        $display("FAIL: unit %0d bist_error %b, expected %b", u, bist_error[u], error_pipe[2][u]);
        errors++;
      end
      if (rst_n && bist_error[u] === 1'b1)
        fault_flags++;
      if (read_pipe_valid[1][u]) begin
        checked_reads++;
        if (rdata[u] !== read_pipe_data[1][u]) begin
          $display("FAIL: unit %0d read %h, expected %h", u, rdata[u], read_pipe_data[1][u]);
          errors++;
        end
      end
    end

    // Reads sample the contents before this cycle's writes
    now_valid = '0;
    now_data  = '0;
    now_error = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (bist_en) begin
        if (bist_ren && !(u == 3 && bist_wen) && int'(bist_addr) < DEPTH[u]) begin
          value        = stored(u, int'(bist_addr));
          now_error[u] = (value != ({64{bist_expect}} & mask_of(u)));
        end
      end else if (ren[u] && !(u == 3 && wen[u])) begin
        now_valid[u] = 1'b1;
        now_data[u]  = stored(u, int'(raddr[u]) % DEPTH[u]);
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      if (bist_en) begin
        if (bist_wen && int'(bist_addr) < DEPTH[u])
          model[u][bist_addr] = {64{bist_data}};
      end else if (wen[u]) begin
        model[u][int'(waddr[u]) % DEPTH[u]] = wdata[u];
      end
    end

    read_pipe_valid[1] <= read_pipe_valid[0];
    read_pipe_data[1]  <= read_pipe_data[0];
    read_pipe_valid[0] <= now_valid;
    read_pipe_data[0]  <= now_data;
    error_pipe[2]      <= error_pipe[1];
    error_pipe[1]      <= error_pipe[0];
    error_pipe[0]      <= rst_n ? now_error : '0;
  end

  // ----------------------------------------------------------
  // Stimulus tasks
  // ----------------------------------------------------------
  task automatic idle_functional();
    wen   <= '0;
    ren   <= '0;
  endtask

  task automatic bist_cycle(input logic do_write, input logic do_read, input int addr,
                            input logic value, input logic expected);
    @(posedge clk);
    bist_wen    <= do_write;
    bist_ren    <= do_read;
    bist_addr   <= 7'(addr);
    bist_data   <= value;
    bist_expect <= expected;
    // Functional inputs carry noise while the self-test owns the macros
    for (int u = 0; u < UNITS; u++) begin
      wen[u]   <= 1'($urandom);
      ren[u]   <= 1'($urandom);
      waddr[u] <= 7'($urandom);
      raddr[u] <= 7'($urandom);
      wdata[u] <= {$urandom, $urandom};
    end
  endtask

  task automatic bist_pass_up(input logic do_read, input logic expected,
                              input logic do_write, input logic value, input int first,
                              input int last);
    for (int a = first; a <= last; a++) begin
      if (do_read)
        bist_cycle(1'b0, 1'b1, a, 1'b0, expected);
      if (do_write)
        bist_cycle(1'b1, 1'b0, a, value, 1'b0);
    end
  endtask

  task automatic bist_pass_down(input logic do_read, input logic expected,
                                input logic do_write, input logic value);
    for (int a = 127; a >= 0; a--) begin
      if (do_read)
        bist_cycle(1'b0, 1'b1, a, 1'b0, expected);
      if (do_write)
        bist_cycle(1'b1, 1'b0, a, value, 1'b0);
    end
  endtask

  // ----------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------
  initial begin
    string target;

    macro_name[0] = "fakeregfile_128x64";
    macro_name[1] = "fakeregfile_64x64";
    macro_name[2] = "fakeregfile_32x46";
    macro_name[3] = "fakeram7_128x64";
    fault  = '0;
    target = "";
    if ($value$plusargs("sram_fault=%s", target)) begin
      for (int u = 0; u < UNITS; u++)
        fault[u] = (target == macro_name[u]);
    end
    errors        = 0;
    fault_flags   = 0;
    checked_reads = 0;

    bist_en     = 1'b0;
    bist_wen    = 1'b0;
    bist_ren    = 1'b0;
    bist_addr   = '0;
    bist_data   = 1'b0;
    bist_expect = 1'b0;
    wen   = '0;
    ren   = '0;
    waddr = '0;
    raddr = '0;
    wdata = '0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;

    // Functional: fill every word, then read back in random order with
    // writes to other words in the same cycle. The self-test read strobe is
    // toggled with a wrong expect to show that it is ignored when idle.
    for (int a = 0; a < 128; a++) begin
      @(posedge clk);
      for (int u = 0; u < UNITS; u++) begin
        wen[u]   <= (a < DEPTH[u]);
        waddr[u] <= 7'(a);
        wdata[u] <= {$urandom, $urandom};
      end
      ren <= '0;
      bist_ren    <= 1'b1;
      bist_expect <= 1'($urandom);
    end
    for (int n = 0; n < 600; n++) begin
      @(posedge clk);
      for (int u = 0; u < UNITS; u++) begin
        int read_at;
        int write_at;
        read_at  = $urandom_range(DEPTH[u] - 1);
        write_at = $urandom_range(DEPTH[u] - 1);
        raddr[u] <= 7'(read_at);
        waddr[u] <= 7'(write_at);
        wdata[u] <= {$urandom, $urandom};
        if (u == 3) begin
          ren[u] <= 1'($urandom);
          wen[u] <= 1'($urandom);
        end else begin
          ren[u] <= 1'b1;
          wen[u] <= (write_at != read_at) && 1'($urandom);
        end
      end
    end

    // Read after write in the next cycle
    for (int n = 0; n < 64; n++) begin
      int target_at;
      target_at = $urandom_range(31);
      @(posedge clk);
      for (int u = 0; u < UNITS; u++) begin
        wen[u]   <= 1'b1;
        ren[u]   <= 1'b0;
        waddr[u] <= 7'(target_at);
        wdata[u] <= {$urandom, $urandom};
      end
      @(posedge clk);
      for (int u = 0; u < UNITS; u++) begin
        wen[u]   <= 1'b0;
        ren[u]   <= 1'b1;
        raddr[u] <= 7'(target_at);
      end
    end
    @(posedge clk);
    idle_functional();
    bist_ren <= 1'b0;
    repeat (4) @(posedge clk);

    // Self-test: march C- with a read cycle and a write cycle per element
    bist_en <= 1'b1;
    bist_pass_up(1'b0, 1'b0, 1'b1, 1'b0, 0, 127);
    bist_pass_up(1'b1, 1'b0, 1'b1, 1'b1, 0, 127);
    bist_pass_up(1'b1, 1'b1, 1'b1, 1'b0, 0, 127);
    bist_pass_down(1'b1, 1'b0, 1'b1, 1'b1);
    bist_pass_down(1'b1, 1'b1, 1'b1, 1'b0);
    bist_pass_up(1'b1, 1'b0, 1'b0, 1'b0, 0, 127);

    // Out of range: writes of ones from address 32 up must not alias into
    // words 0 to 31 of a smaller macro, and reads beyond a macro's depth
    // with a wrong expect must not flag
    bist_pass_up(1'b0, 1'b0, 1'b1, 1'b1, 32, 127);
    bist_pass_up(1'b1, 1'b1, 1'b0, 1'b0, 32, 127);
    bist_pass_up(1'b1, 1'b0, 1'b0, 1'b0, 0, 31);
    @(posedge clk);
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    idle_functional();
    repeat (6) @(posedge clk);
    bist_en <= 1'b0;
    repeat (4) @(posedge clk);

    if (fault != '0 && fault_flags == 0) begin
      $display("FAIL: fault injected into %s but never flagged", target);
      errors++;
    end
    if (fault == '0 && target != "") begin
      $display("FAIL: +sram_fault=%s names no macro of this test", target);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: sram_wrapper_tb fault=%s reads=%0d flags=%0d", (target == "") ? "none" : target,
               checked_reads, fault_flags);
      $finish;
    end else begin
      $display("FAIL: sram_wrapper_tb %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
