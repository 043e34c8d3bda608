// ============================================================
// response_merge.sv
// Engine read port fed from both channel pins
// ============================================================

module response_merge #(
  parameter int WIDTH = 265
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [1:0]         in_valid,
  output logic [1:0]         in_ready,
  input  logic [2*WIDTH-1:0] late_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data
);

  logic       ready_seen;
  logic       last_channel;
  logic       pick;
  logic [1:0] take;
  logic       taken;
  logic       taken_channel;

  // The engine takes a beat in every cycle outside reset, and its reset
  // follows the top's, so a beat is sent only after ready was seen high and
  // the registered copy stands in for out_ready. This keeps the engine pin
  // off the 256-bit select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= out_ready;
    end
  end

  // alternate while both channels hold beats
  assign pick     = (&in_valid) ? !last_channel : in_valid[1];
  assign take[1]  = ready_seen && in_valid[1] && pick;
  assign take[0]  = ready_seen && in_valid[0] && !pick;
  assign in_ready = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_channel  <= 1'b1;
      taken         <= 1'b0;
      taken_channel <= 1'b0;
    end else begin
      taken         <= |take;
      taken_channel <= take[1];
      if (|take) begin
        last_channel <= take[1];
      end
    end
  end

  // engine port stage, loaded from the channel copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      out_data <= late_data[taken_channel*WIDTH +: WIDTH];
    end
  end

endmodule
