// ============================================================
// top_xprop_tb.sv
// Top netlist from all-X through both resets
// ============================================================

`timescale 1ns/1ps

module top_xprop_tb;

  localparam real PERIOD_NS          = 0.714;
  localparam int  RESET_CYCLES       = 16;
  localparam int  AXI_RESET_CYCLES   = 8;
  localparam int  IDLE_CYCLES        = 300;

  // ----------------------------------------------------------
  // Idle inputs
  // ----------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  wire         clk_reg_out, axi_irq;
  wire         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0]   axi_bresp, axi_rresp;
  wire [31:0]  axi_rdata;
  wire [1:0]   rd_req_valid, rd_rsp_ready, wr_req_valid, wr_req_last, wr_rsp_ready;
  wire [33:0]  rd_req_addr [2];
  wire [10:0]  rd_req_tag [2];
  wire [33:0]  wr_req_addr [2];
  wire [255:0] wr_req_data [2];
  wire [2:0]   wr_req_tag [2];
  wire [7:0]   scan_out;

  merge_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_reg_out      (clk_reg_out),
    .axi_aresetn      (axi_aresetn),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_awaddr       (12'b0),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_wdata        (32'b0),
    .axi_wstrb        (4'b0),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_araddr       (12'b0),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_irq          (axi_irq),
    .ch0_rd_req_valid (rd_req_valid[0]),
    .ch0_rd_req_ready (1'b1),
    .ch0_rd_req_addr  (rd_req_addr[0]),
    .ch0_rd_req_tag   (rd_req_tag[0]),
    .ch0_rd_rsp_valid (1'b0),
    .ch0_rd_rsp_ready (rd_rsp_ready[0]),
    .ch0_rd_rsp_data  (256'b0),
    .ch0_rd_rsp_tag   (11'b0),
    .ch0_rd_rsp_beat  (1'b0),
    .ch0_wr_req_valid (wr_req_valid[0]),
    .ch0_wr_req_ready (1'b1),
    .ch0_wr_req_addr  (wr_req_addr[0]),
    .ch0_wr_req_last  (wr_req_last[0]),
    .ch0_wr_req_data  (wr_req_data[0]),
    .ch0_wr_req_tag   (wr_req_tag[0]),
    .ch0_wr_rsp_valid (1'b0),
    .ch0_wr_rsp_ready (wr_rsp_ready[0]),
    .ch0_wr_rsp_tag   (3'b0),
    .ch1_rd_req_valid (rd_req_valid[1]),
    .ch1_rd_req_ready (1'b1),
    .ch1_rd_req_addr  (rd_req_addr[1]),
    .ch1_rd_req_tag   (rd_req_tag[1]),
    .ch1_rd_rsp_valid (1'b0),
    .ch1_rd_rsp_ready (rd_rsp_ready[1]),
    .ch1_rd_rsp_data  (256'b0),
    .ch1_rd_rsp_tag   (11'b0),
    .ch1_rd_rsp_beat  (1'b0),
    .ch1_wr_req_valid (wr_req_valid[1]),
    .ch1_wr_req_ready (1'b1),
    .ch1_wr_req_addr  (wr_req_addr[1]),
    .ch1_wr_req_last  (wr_req_last[1]),
    .ch1_wr_req_data  (wr_req_data[1]),
    .ch1_wr_req_tag   (wr_req_tag[1]),
    .ch1_wr_rsp_valid (1'b0),
    .ch1_wr_rsp_ready (wr_rsp_ready[1]),
    .ch1_wr_rsp_tag   (3'b0),
    .scan_en          (1'b0),
    .scan_in          (8'b0),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------
  // Watched outputs
  // ----------------------------------------------------------
  localparam int WATCHED = 15;

  wire [WATCHED-1:0] watched = {rd_req_valid, rd_rsp_ready, wr_req_valid, wr_rsp_ready,
                                axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                                axi_irq, clk_reg_out};

  string names [WATCHED] = '{"clk_reg_out", "axi_irq", "axi_rvalid", "axi_arready", "axi_bvalid",
                             "axi_wready", "axi_awready", "ch0_wr_rsp_ready", "ch1_wr_rsp_ready",
                             "ch0_wr_req_valid", "ch1_wr_req_valid", "ch0_rd_rsp_ready",
                             "ch1_rd_rsp_ready", "ch0_rd_req_valid", "ch1_rd_req_valid"};

  int unknown_samples [WATCHED];
  int first_unknown   [WATCHED];
  int samples;
  int failed;
  int register_edges = 0;

  always @(posedge clk_reg_out) register_edges++;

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
  // Both resets, then idle
  // ----------------------------------------------------------
  // The register clock stays low while rst_n is low and starts on the
  // second core edge after the release, so axi_aresetn is held two core
  // cycles more than its 8 register cycles.
  initial begin
    samples = 0;
    for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
      unknown_samples[bit_index] = 0;
      first_unknown[bit_index] = -1;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2 * AXI_RESET_CYCLES + 2) @(negedge clk);
    axi_aresetn = 1'b1;

    // Both phases are sampled, 0.1 ns after each edge
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1 sample(cycle);
      @(negedge clk);
      #0.1 sample(cycle);
    end

    failed = 0;
    $display("          output  unknown samples  first cycle");
    for (int bit_index = WATCHED - 1; bit_index >= 0; bit_index--) begin
      $display("%16s  %15d  %11d", names[bit_index], unknown_samples[bit_index], first_unknown[bit_index]);
      if (unknown_samples[bit_index] != 0) failed++;
    end
    $display("xprop: merge_top, reset %0d cycles, axi_aresetn %0d more, %0d idle cycles, %0d samples",
             RESET_CYCLES, 2 * AXI_RESET_CYCLES + 2, IDLE_CYCLES, samples);
    $display("xprop: clk_reg_out rose %0d times", register_edges);
    if (failed != 0)
      $error("xprop: FAIL, %0d of %0d outputs unknown", failed, WATCHED);
    else
      $display("xprop: PASS");
    $finish;
  end

endmodule
