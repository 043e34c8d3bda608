// ============================================================
// response_merge.sv
// Per-channel read queues merged into one engine port
// ============================================================

module response_merge #(
  parameter int WIDTH = 265,
  parameter int DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [1:0]         in_valid,
  output logic [1:0]         in_ready,
  input  logic [2*WIDTH-1:0] in_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data
);

  logic [1:0]            head_valid;
  logic [1:0][WIDTH-1:0] head_data;
  logic [1:0]            full;
  logic [1:0]            pop;
  logic                  last_channel;
  logic                  pick;
  logic                  load;

  // one queue per channel
  for (genvar channel = 0; channel < 2; channel++) begin : gen_queue
    beat_queue #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (in_valid[channel]),
      .push_data  (in_data[channel*WIDTH +: WIDTH]),
      .full       (full[channel]),
      .pop        (pop[channel]),
      .head_valid (head_valid[channel]),
      .head_data  (head_data[channel])
    );
  end

  assign in_ready = ~full;

  // alternate while both channels hold beats
  assign pick = (&head_valid) ? !last_channel : head_valid[1];
  assign load = !out_valid || out_ready;
  assign pop  = (load && |head_valid) ? (pick ? 2'b10 : 2'b01) : 2'b00;

  // engine port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      last_channel <= 1'b1;
    end else if (load) begin
      out_valid <= |head_valid;
      if (|head_valid) begin
        last_channel <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= head_data[pick];
    end
  end

endmodule
