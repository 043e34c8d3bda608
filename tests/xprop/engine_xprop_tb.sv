// ============================================================
// engine_xprop_tb.sv
// Partition netlist from all-X through reset
// ============================================================

`timescale 1ns/1ps

module engine_xprop_tb;

  localparam real PERIOD_NS    = 0.714;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 300;

  // ----------------------------------------------------------
  // Idle inputs
  // ----------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  wire         desc_ready, rd_req_valid, rd_rsp_ready, wr_req_valid, wr_req_last, wr_rsp_ready;
  wire         ctl_done_valid, ctl_busy, bist_busy, bist_done, bist_pass;
  wire [3:0]   bist_fail_macro;
  wire [33:0]  rd_req_addr, wr_req_addr, ctl_done_len;
  wire [7:0]   rd_req_tag, scan_out;
  wire [255:0] wr_req_data;
  wire [6:0]   ctl_done_tag;
  wire [39:0]  ctl_done_keys;

  merge_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_last       (1'b0),
    .desc_data       (46'b0),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (1'b1),
    .rd_req_addr     (rd_req_addr),
    .rd_req_tag      (rd_req_tag),
    .rd_rsp_valid    (1'b0),
    .rd_rsp_ready    (rd_rsp_ready),
    .rd_rsp_data     (256'b0),
    .rd_rsp_tag      (8'b0),
    .rd_rsp_beat     (1'b0),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (1'b1),
    .wr_req_addr     (wr_req_addr),
    .wr_req_last     (wr_req_last),
    .wr_req_data     (wr_req_data),
    .wr_rsp_valid    (1'b0),
    .wr_rsp_ready    (wr_rsp_ready),
    .ctl_done_valid  (ctl_done_valid),
    .ctl_done_ready  (1'b1),
    .ctl_done_tag    (ctl_done_tag),
    .ctl_done_len    (ctl_done_len),
    .ctl_done_keys   (ctl_done_keys),
    .ctl_busy        (ctl_busy),
    .bist_start      (1'b0),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_macro (bist_fail_macro),
    .scan_en         (1'b0),
    .scan_in         (8'b0),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------
  // Watched outputs
  // ----------------------------------------------------------
  localparam int WATCHED = 14;

  wire [WATCHED-1:0] watched = {desc_ready, rd_req_valid, rd_rsp_ready, wr_req_valid, wr_rsp_ready,
                                ctl_done_valid, ctl_busy, bist_busy, bist_done, bist_pass, bist_fail_macro};

  string names [WATCHED] = '{"bist_fail_macro[0]", "bist_fail_macro[1]", "bist_fail_macro[2]",
                             "bist_fail_macro[3]", "bist_pass", "bist_done", "bist_busy", "ctl_busy",
                             "ctl_done_valid", "wr_rsp_ready", "wr_req_valid", "rd_rsp_ready",
                             "rd_req_valid", "desc_ready"};

  int unknown_samples [WATCHED];
  int first_unknown   [WATCHED];
  int samples;
  int failed;

  task automatic sample(int cycle);
    for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
      if ($isunknown(watched[bit_index])) begin
        unknown_samples[bit_index]++;
        if (first_unknown[bit_index] < 0) first_unknown[bit_index] = cycle;
      end
    end
    samples++;
  endtask

  // ----------------------------------------------------------
  // Reset, then idle
  // ----------------------------------------------------------
  initial begin
    samples = 0;
    for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
      unknown_samples[bit_index] = 0;
      first_unknown[bit_index] = -1;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Both phases are sampled, 0.1 ns after each edge
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1 sample(cycle);
      @(negedge clk);
      #0.1 sample(cycle);
    end

    failed = 0;
    $display("            output  unknown samples  first cycle");
    for (int bit_index = WATCHED - 1; bit_index >= 0; bit_index--) begin
      $display("%18s  %15d  %11d", names[bit_index], unknown_samples[bit_index], first_unknown[bit_index]);
      if (unknown_samples[bit_index] != 0) failed++;
    end
    $display("xprop: merge_engine, reset %0d cycles, %0d idle cycles, %0d samples", RESET_CYCLES, IDLE_CYCLES,
             samples);
    if (failed != 0)
      $error("xprop: FAIL, %0d of %0d outputs unknown", failed, WATCHED);
    else
      $display("xprop: PASS");
    $finish;
  end

endmodule
