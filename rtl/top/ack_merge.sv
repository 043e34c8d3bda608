// ============================================================
// ack_merge.sv
// Per-channel write acknowledgement counts for one engine
// ============================================================

module ack_merge #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] in_valid,
  output logic [1:0] in_ready,

  output logic       out_valid,
  input  logic       out_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [1:0][COUNT_BITS-1:0] count;
  logic [1:0]                 held;
  logic [1:0]                 full;
  logic [1:0]                 pop;
  logic                       last_channel;
  logic                       ready_seen;
  logic                       pick;
  logic                       load;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_held
    assign held[channel] = (count[channel] != '0);
  end

  // The engine takes an acknowledgement in every cycle outside reset, so
  // the registered copy of its ready stands in for the pin, as at the read
  // port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= out_ready;
    end
  end

  // alternate while both channels hold acknowledgements
  assign pick = (&held) ? !last_channel : held[1];
  assign load = ready_seen;
  assign pop  = (load && |held) ? (pick ? 2'b10 : 2'b01) : 2'b00;

  assign in_ready = ~full;

  // counts
  for (genvar channel = 0; channel < 2; channel++) begin : gen_count
    logic                  push;
    logic [COUNT_BITS-1:0] count_next;

    assign push = in_valid[channel] && !full[channel];

    always_comb begin
      count_next = count[channel];
      if (push && !pop[channel]) begin
        count_next = count[channel] + 1'b1;
      end else if (pop[channel] && !push) begin
        count_next = count[channel] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[channel] <= '0;
        full[channel]  <= 1'b0;
      end else begin
        count[channel] <= count_next;
        full[channel]  <= (count_next == COUNT_BITS'(DEPTH));
      end
    end
  end

  // engine port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      last_channel <= 1'b1;
    end else if (load) begin
      out_valid <= |held;
      if (|held) begin
        last_channel <= pick;
      end
    end
  end

endmodule
