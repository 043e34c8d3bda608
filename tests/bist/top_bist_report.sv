// ============================================================
// top_bist_report.sv
// Self-test results read back by the top testbench
// ============================================================

`timescale 1ns/1ps

module top_bist_report;

  localparam int          ENGINES   = 6;
  localparam logic [11:0] BIST_BASE = 12'h11C;
  localparam int          STRIDE    = 32;

  function automatic int bist_engine(logic [11:0] addr);
    for (int engine = 0; engine < ENGINES; engine++)
      if (addr == BIST_BASE + 12'(STRIDE * engine))
        return engine;
    return -1;
  endfunction

  function automatic string macro_name(int macro);
    case (macro)
      0:          return "descriptor queue";
      1, 2, 3, 4: return $sformatf("lane %0d buffer", macro - 1);
      5, 6:       return $sformatf("block store %0d", macro - 5);
      7:          return "write buffer";
      default:    return "no macro";
    endcase
  endfunction

  // ----------------------------------------------------------
  // Handshakes as the master sees them
  // ----------------------------------------------------------
  // The master samples the design on the falling core edge before each
  // register clock edge and drives on the falling edge after it, so its
  // copies are stable at the register clock edge.

  logic [11:0] read_addr = '0;
  bit          started [ENGINES];
  int          results [ENGINES];

  initial
    for (int engine = 0; engine < ENGINES; engine++) begin
      started[engine] = 1'b0;
      results[engine] = 0;
    end

  always @(posedge merge_top_tb.clk_reg_out) begin
    int          engine;
    logic [31:0] value;

    if (merge_top_tb.axi_aresetn === 1'b1) begin
      // start written
      if (merge_top_tb.master.awvalid && merge_top_tb.master.awready_q === 1'b1 &&
          merge_top_tb.master.wvalid && merge_top_tb.master.wdata[0]) begin
        engine = bist_engine(merge_top_tb.master.awaddr);
        if (engine >= 0)
          started[engine] = 1'b1;
      end

      // read address taken
      if (merge_top_tb.master.arvalid && merge_top_tb.master.arready_q === 1'b1)
        read_addr = merge_top_tb.master.araddr;

      // first finished value after a start
      if (merge_top_tb.master.rready && merge_top_tb.master.rvalid_q === 1'b1) begin
        engine = bist_engine(read_addr);
        value  = merge_top_tb.master.rdata_q;
        if (engine >= 0 && started[engine] && value[1:0] === 2'b10) begin
          started[engine] = 1'b0;
          results[engine]++;
          if (value[2] === 1'b1 && value[7:4] === 4'hF)
            $display("bist: engine %0d pass, BIST(%0d) %h", engine, engine, value);
          else
            $display("bist: engine %0d fail, macro %0d (%s), BIST(%0d) %h", engine, value[7:4],
                     macro_name(int'(value[7:4])), engine, value);
        end
      end
    end
  end

  final
    for (int engine = 0; engine < ENGINES; engine++)
      if (results[engine] == 0)
        $display("bist: engine %0d no result read", engine);

endmodule
