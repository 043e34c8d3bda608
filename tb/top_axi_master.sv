// ============================================================
// top_axi_master.sv
// AXI4-Lite master and port rules on clk_reg_out
// ============================================================

`timescale 1ns/1ps

module top_axi_master (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        aresetn,
  input  logic        irq,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int OP_WRITE      = 0;
  localparam int OP_READ       = 1;
  localparam int OP_WRITE_READ = 2;

  // ==========================================================
  // Settings and counters
  // ==========================================================

  // Cycles of clk_reg_out before bready or rready rises: a random
  // value up to ready_delay, plus hold_cycles once when it is set.
  int     ready_delay = 2;
  int     hold_cycles = 0;

  int     errors      = 0;
  longint edges       = 0;
  int     writes      = 0;
  int     reads       = 0;

  int     reset_edges = 0;
  bit     armed       = 1'b0;

  // ==========================================================
  // Sampling and driving
  // ==========================================================

  // Design outputs are sampled on the falling edge of the core clock
  // before each edge of clk_reg_out, and the master's outputs change on
  // the falling edge after it, so that the order in which the simulator
  // evaluates the derived clock against the design's own flops cannot
  // matter. The bench drives axi_aresetn on falling edges, so it is read
  // directly.

  logic        irq_q     = 1'b0;
  logic        awready_q = 1'b0;
  logic        wready_q  = 1'b0;
  logic        bvalid_q  = 1'b0;
  logic [1:0]  bresp_q   = '0;
  logic        arready_q = 1'b0;
  logic        rvalid_q  = 1'b0;
  logic [31:0] rdata_q   = '0;
  logic [1:0]  rresp_q   = '0;

  logic        awvalid_d = 1'b0;
  logic [11:0] awaddr_d  = '0;
  logic        wvalid_d  = 1'b0;
  logic [31:0] wdata_d   = '0;
  logic [3:0]  wstrb_d   = '0;
  logic        bready_d  = 1'b0;
  logic        arvalid_d = 1'b0;
  logic [11:0] araddr_d  = '0;
  logic        rready_d  = 1'b0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  always @(negedge core_clk) begin
    irq_q     <= irq;
    awready_q <= awready;
    wready_q  <= wready;
    bvalid_q  <= bvalid;
    bresp_q   <= bresp;
    arready_q <= arready;
    rvalid_q  <= rvalid;
    rdata_q   <= rdata;
    rresp_q   <= rresp;
    awvalid   <= awvalid_d;
    awaddr    <= awaddr_d;
    wvalid    <= wvalid_d;
    wdata     <= wdata_d;
    wstrb     <= wstrb_d;
    bready    <= bready_d;
    arvalid   <= arvalid_d;
    araddr    <= araddr_d;
    rready    <= rready_d;
  end

  function automatic void report(string message);
    errors++;
    $display("%0t ERROR axi: %s", $time, message);
  endfunction

  // ==========================================================
  // Channel phases
  // ==========================================================

  // Each phase starts just after an edge of clk and returns just after
  // the edge of its transfer, or after an edge that sees aresetn low.

  task automatic address_write(input logic [11:0] addr, input int lag, output bit taken);
    taken = 1'b0;
    repeat (lag) @(posedge clk);
    if (!aresetn)
      return;
    awvalid_d = 1'b1;
    awaddr_d  = addr;
    do
      @(posedge clk);
    while (aresetn && !awready_q);
    awvalid_d = 1'b0;
    taken = aresetn;
  endtask

  task automatic data_write(input logic [31:0] data, input logic [3:0] strobe, input int lag,
                            output bit taken);
    taken = 1'b0;
    repeat (lag) @(posedge clk);
    if (!aresetn)
      return;
    wvalid_d = 1'b1;
    wdata_d  = data;
    wstrb_d  = strobe;
    do
      @(posedge clk);
    while (aresetn && !wready_q);
    wvalid_d = 1'b0;
    taken = aresetn;
  endtask

  task automatic response_write(output bit taken);
    int delay;
    taken = 1'b0;
    delay = $urandom_range(ready_delay, 0) + hold_cycles;
    hold_cycles = 0;
    repeat (delay) begin
      @(posedge clk);
      if (!aresetn)
        return;
    end
    bready_d = 1'b1;
    do
      @(posedge clk);
    while (aresetn && !bvalid_q);
    bready_d = 1'b0;
    taken = aresetn;
  endtask

  task automatic address_read(input logic [11:0] addr, output bit taken);
    taken = 1'b0;
    if (!aresetn)
      return;
    arvalid_d = 1'b1;
    araddr_d  = addr;
    do
      @(posedge clk);
    while (aresetn && !arready_q);
    arvalid_d = 1'b0;
    taken = aresetn;
  endtask

  task automatic response_read(output logic [31:0] data, output bit taken);
    int delay;
    taken = 1'b0;
    data  = '0;
    delay = $urandom_range(ready_delay, 0) + hold_cycles;
    hold_cycles = 0;
    repeat (delay) begin
      @(posedge clk);
      if (!aresetn)
        return;
    end
    rready_d = 1'b1;
    do
      @(posedge clk);
    while (aresetn && !rvalid_q);
    rready_d = 1'b0;
    data  = rdata_q;
    taken = aresetn;
  endtask

  // ==========================================================
  // Transfer server
  // ==========================================================

  // The testbench posts one request at a time through transfer(), so
  // that the phases above are built once and not at every call.

  bit          request_busy  = 1'b0;
  int          request_op    = OP_WRITE;
  logic [11:0] request_addr  = '0;
  logic [11:0] request_read  = '0;
  logic [31:0] request_data  = '0;
  logic [3:0]  request_strb  = 4'hf;
  int          request_lead  = 0;
  logic [31:0] answer_data   = '0;
  bit          answer_done   = 1'b0;

  // A positive lead presents the write address that many cycles before
  // the data, a negative one the data first. OP_WRITE_READ presents a
  // write and a read in the same cycle.
  task automatic transfer(input int op, input logic [11:0] addr, input logic [31:0] data,
                          input logic [3:0] strobe, input int lead, input logic [11:0] read_addr,
                          output logic [31:0] read_data, output bit done);
    wait (!request_busy);
    request_op   = op;
    request_addr = addr;
    request_data = data;
    request_strb = strobe;
    request_lead = lead;
    request_read = read_addr;
    request_busy = 1'b1;
    wait (!request_busy);
    read_data = answer_data;
    done      = answer_done;
  endtask

  initial begin
    bit write_address;
    bit write_data;
    bit write_response;
    bit read_address;
    bit read_response;
    forever begin
      wait (request_busy);
      write_address  = 1'b0;
      write_data     = 1'b0;
      write_response = 1'b0;
      read_address   = 1'b0;
      read_response  = 1'b0;
      answer_data    = '0;
      @(posedge clk);
      fork
        if (request_op != OP_READ) begin
          fork
            address_write(request_addr, request_lead < 0 ? -request_lead : 0, write_address);
            data_write(request_data, request_strb, request_lead > 0 ? request_lead : 0, write_data);
          join
          if (write_address && write_data)
            response_write(write_response);
          awvalid_d = 1'b0;
          wvalid_d  = 1'b0;
          writes++;
        end
        if (request_op != OP_WRITE) begin
          address_read(request_op == OP_READ ? request_addr : request_read, read_address);
          if (read_address)
            response_read(answer_data, read_response);
          arvalid_d = 1'b0;
          reads++;
        end
      join
      case (request_op)
        OP_WRITE: answer_done = write_response;
        OP_READ:  answer_done = read_response;
        default:  answer_done = write_response && read_response;
      endcase
      request_busy = 1'b0;
    end
  end

  // ==========================================================
  // Port rules
  // ==========================================================

  int          pending_writes = 0;
  int          pending_reads  = 0;
  bit          b_held         = 1'b0;
  logic [1:0]  b_held_resp;
  bit          r_held         = 1'b0;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;
  int          both_waiting   = 0;

  always @(posedge clk) begin
    bit aw_transfer;
    bit w_transfer;
    bit b_transfer;
    bit ar_transfer;
    bit r_transfer;
    int served;

    edges++;
    if (!aresetn) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        armed = 1'b1;
        if (awready_q !== 1'b0 || wready_q !== 1'b0 || arready_q !== 1'b0)
          report($sformatf("a ready output is high after %0d clk_reg edges with axi_aresetn low", reset_edges - 1));
        if (bvalid_q !== 1'b0 || rvalid_q !== 1'b0)
          report($sformatf("axi_bvalid %b, axi_rvalid %b after %0d clk_reg edges with axi_aresetn low", bvalid_q, rvalid_q, reset_edges - 1));
        if (irq_q !== 1'b0)
          report($sformatf("axi_irq high after %0d clk_reg edges with axi_aresetn low", reset_edges - 1));
      end
      pending_writes = 0;
      pending_reads  = 0;
      b_held         = 1'b0;
      r_held         = 1'b0;
      both_waiting   = 0;
    end else begin
      reset_edges = 0;
    end

    if (aresetn && armed) begin
      aw_transfer = awvalid && awready_q === 1'b1;
      w_transfer  = wvalid && wready_q === 1'b1;
      ar_transfer = arvalid && arready_q === 1'b1;
      b_transfer  = bready && bvalid_q === 1'b1;
      r_transfer  = rready && rvalid_q === 1'b1;

      // address and data together
      if (awready_q !== wready_q)
        report("axi_awready and axi_wready differ");
      if (aw_transfer !== w_transfer)
        report("write address and data taken in different cycles");

      // responses follow requests
      if (bvalid_q === 1'b1 && pending_writes == 0)
        report("axi_bvalid without a write");
      if (rvalid_q === 1'b1 && pending_reads == 0)
        report("axi_rvalid without a read");
      if (bvalid_q === 1'b1 && bresp_q !== 2'b00)
        report($sformatf("axi_bresp %b is not OKAY", bresp_q));
      if (rvalid_q === 1'b1 && rresp_q !== 2'b00)
        report($sformatf("axi_rresp %b is not OKAY", rresp_q));

      // responses held until taken
      if (b_held && (bvalid_q !== 1'b1 || bresp_q !== b_held_resp))
        report("write response withdrawn or changed before axi_bready");
      if (r_held && (rvalid_q !== 1'b1 || rdata_q !== r_held_data || rresp_q !== r_held_resp))
        report("read data withdrawn or changed before axi_rready");
      b_held      = bvalid_q === 1'b1 && !bready;
      b_held_resp = bresp_q;
      r_held      = rvalid_q === 1'b1 && !rready;
      r_held_data = rdata_q;
      r_held_resp = rresp_q;

      // one transfer at a time, the write first
      served = pending_writes + pending_reads - int'(b_transfer) - int'(r_transfer);
      if ((aw_transfer || ar_transfer) && served > 0)
        report("a new transfer taken while another is served");
      if (aw_transfer && ar_transfer)
        report("a read and a write taken in the same cycle");
      if (ar_transfer && both_waiting >= 2)
        report("read served while a write was waiting beside it");
      if (awvalid && wvalid && arvalid && !aw_transfer && !ar_transfer && served == 0)
        both_waiting++;
      else
        both_waiting = 0;

      if (aw_transfer)
        pending_writes++;
      if (ar_transfer)
        pending_reads++;
      if (b_transfer)
        pending_writes--;
      if (r_transfer)
        pending_reads--;
    end
  end

endmodule
