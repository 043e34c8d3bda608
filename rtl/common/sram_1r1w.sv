// ============================================================
// sram_1r1w.sv
// Register file wrapper with self-test multiplexers
// ============================================================

module sram_1r1w #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int INDEX = 0,
  localparam int AW   = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wen,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             ren,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata,

  input  logic             bist_en,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [6:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_expect,
  output logic             bist_error
);

  // The smallest macro that holds DEPTH x WIDTH is used
  localparam int MACRO_DEPTH = (DEPTH <= 32 && WIDTH <= 46) ? 32 : (DEPTH <= 64) ? 64 : 128;
  localparam int MACRO_WIDTH = (MACRO_DEPTH == 32) ? 46 : 64;
  localparam int MACRO_AW    = $clog2(MACRO_DEPTH);

  // ----------------------------------------------------------
  // Self-test multiplexers
  // ----------------------------------------------------------
  logic                   bist_in_range;
  logic                   macro_wen;
  logic                   macro_ren;
  logic [MACRO_AW-1:0]    macro_waddr;
  logic [MACRO_AW-1:0]    macro_raddr;
  logic [MACRO_WIDTH-1:0] macro_wdata;
  logic [MACRO_WIDTH-1:0] macro_rdata;

  assign bist_in_range = ({1'b0, bist_addr} < 8'(DEPTH));

  always_comb begin
    if (bist_en) begin
      macro_wen   = bist_wen & bist_in_range;
      macro_ren   = bist_ren & bist_in_range;
      macro_waddr = MACRO_AW'(bist_addr);
      macro_raddr = MACRO_AW'(bist_addr);
      macro_wdata = {MACRO_WIDTH{bist_data}};
    end else begin
      macro_wen   = wen;
      macro_ren   = ren;
      macro_waddr = MACRO_AW'(waddr);
      macro_raddr = MACRO_AW'(raddr);
      macro_wdata = MACRO_WIDTH'(wdata);
    end
  end

  // ----------------------------------------------------------
  // Macro
  // ----------------------------------------------------------
  generate
    if (MACRO_DEPTH == 32) begin : g_32x46
      fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_ren),
        .wen_in    (macro_wen),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({MACRO_WIDTH{1'b1}}),
        .rdata_out (macro_rdata)
      );
    end else if (MACRO_DEPTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_ren),
        .wen_in    (macro_wen),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({MACRO_WIDTH{1'b1}}),
        .rdata_out (macro_rdata)
      );
    end else begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_ren),
        .wen_in    (macro_wen),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({MACRO_WIDTH{1'b1}}),
        .rdata_out (macro_rdata)
      );
    end
  endgenerate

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
  // Read and expect follow the data through the macro and the pin register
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
      check_q    <= {check_q[0], bist_en & bist_ren & bist_in_range};
      bist_error <= check_q[1] & (expect_q[1] ? !rdata_all_ones : rdata_any_one);
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= {expect_q[0], bist_expect};
  end

endmodule
