// ============================================================
// sram_1rw.sv
// Single-port RAM wrapper with self-test multiplexers
// ============================================================

module sram_1rw #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int INDEX = 0,
  localparam int AW   = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             en,
  input  logic             wen,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  input  logic             bist_en,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [6:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_expect,
  output logic             bist_error
);

  // ----------------------------------------------------------
  // Self-test multiplexers
  // ----------------------------------------------------------
  logic        bist_in_range;
  logic        bist_read;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  assign bist_in_range = ({1'b0, bist_addr} < 8'(DEPTH));

  // A write wins when the bus asks for both, since the port does one access a cycle
  assign bist_read = bist_ren & ~bist_wen & bist_in_range;

  always_comb begin
    if (bist_en) begin
      macro_ce    = (bist_wen | bist_ren) & bist_in_range;
      macro_we    = bist_wen;
      macro_addr  = bist_addr;
      macro_wdata = {64{bist_data}};
    end else begin
      macro_ce    = en;
      macro_we    = wen;
      macro_addr  = 7'(addr);
      macro_wdata = 64'(wdata);
    end
  end

  // ----------------------------------------------------------
  // Macro
  // ----------------------------------------------------------
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // ----------------------------------------------------------
  // Read data register at the macro pins
  // ----------------------------------------------------------
  logic [WIDTH-1:0] rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata[WIDTH-1:0];
  end

  assign rdata = rdata_q;

  // ----------------------------------------------------------
  // Self-test compare
  // ----------------------------------------------------------
  logic [1:0] check_q;
  logic [1:0] expect_q;
  logic       rdata_all_ones;
  logic       rdata_any_one;

  assign rdata_all_ones = &rdata_q;
  assign rdata_any_one  = |rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q    <= 2'b00;
      bist_error <= 1'b0;
    end else begin
      check_q    <= {check_q[0], bist_en & bist_read};
      bist_error <= check_q[1] & (expect_q[1] ? !rdata_all_ones : rdata_any_one);
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= {expect_q[0], bist_expect};
  end

endmodule
