// ============================================================
// engine_port_check.sv
// Valid/ready rules of one partition port
// ============================================================

module engine_port_check #(
  parameter string NAME         = "port",
  parameter int    WIDTH        = 1,
  parameter bit    DUT_SENDS    = 1'b1,
  parameter bit    ALWAYS_READY = 1'b0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  import engine_case_pkg::*;

  // Reset reaches the logic through a pipeline of up to four cycles, so the
  // outputs are judged from the fourth edge after rst_n is first sampled low,
  // and the readies from the fifth edge after it is first sampled high.
  bit [3:0]         history      = 4'b1111;
  int               high_run     = 0;
  bit               armed        = 1'b0;
  bit               held         = 1'b0;
  logic [WIDTH-1:0] held_payload = '0;

  always @(posedge clk) begin
    high_run = rst_n ? high_run + 1 : 0;

    // reset
    if (armed && history == 4'b0000) begin
      if (DUT_SENDS && valid)  fail(NAME, "valid high in reset");
      if (!DUT_SENDS && ready) fail(NAME, "ready high in reset");
    end

    // transfer rules
    if (armed && rst_n && history[0]) begin
      if (DUT_SENDS && held) begin
        if (!valid)                       fail(NAME, "valid withdrawn before the transfer");
        else if (payload != held_payload) fail(NAME, $sformatf("payload changed before the transfer (%h to %h)", held_payload, payload));
      end
    end
    if (armed && ALWAYS_READY && high_run > 5 && !ready) fail(NAME, "ready low outside reset");

    held         = rst_n && valid && !ready;
    held_payload = payload;
    history      = {history[2:0], rst_n};
    if (!rst_n) armed = 1'b1;
  end

endmodule
