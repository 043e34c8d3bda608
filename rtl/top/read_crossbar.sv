// ============================================================
// read_crossbar.sv
// Read requests to channels and beats back to engines
// ============================================================

module read_crossbar #(
  parameter int ENGINES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // engine ports
  input  logic [ENGINES-1:0]     engine_req_valid,
  output logic [ENGINES-1:0]     engine_req_ready,
  input  logic [ENGINES*34-1:0]  engine_req_addr,
  input  logic [ENGINES*8-1:0]   engine_req_tag,
  output logic [ENGINES-1:0]     engine_rsp_valid,
  input  logic [ENGINES-1:0]     engine_rsp_ready,
  output logic [ENGINES*256-1:0] engine_rsp_data,
  output logic [ENGINES*8-1:0]   engine_rsp_tag,
  output logic [ENGINES-1:0]     engine_rsp_beat,

  // channel ports
  output logic [1:0]             channel_req_valid,
  input  logic [1:0]             channel_req_ready,
  output logic [2*34-1:0]        channel_req_addr,
  output logic [2*11-1:0]        channel_req_tag,
  input  logic [1:0]             channel_rsp_valid,
  output logic [1:0]             channel_rsp_ready,
  input  logic [2*256-1:0]       channel_rsp_data,
  input  logic [2*11-1:0]        channel_rsp_tag,
  input  logic [1:0]             channel_rsp_beat
);

  localparam int REQUEST_WIDTH = 34 + 8;
  localparam int BEAT_WIDTH    = 8 + 1 + 256;

  // reset copy for each engine lane, a cycle after the spine logic
  logic [ENGINES-1:0] lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= {ENGINES{rst_n}};
  end

  // ------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------

  logic [ENGINES-1:0]               head_valid;
  logic [ENGINES-1:0]               next_valid;
  logic [ENGINES*REQUEST_WIDTH-1:0] head_data;
  logic [ENGINES*REQUEST_WIDTH-1:0] next_data;
  logic [ENGINES*2*REQUEST_WIDTH-1:0] entry_data;
  logic [ENGINES*2-1:0]             head_select;
  logic [ENGINES-1:0]               popping;
  logic [1:0][ENGINES-1:0]          take;

  assign popping = take[0] | take[1];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_request
    spine_queue #(
      .WIDTH  (REQUEST_WIDTH),
      .DEPTH  (2),
      .FAR    ((engine == 2 || engine == 3) ? 0 : 1),
      .COPIES (1)
    ) u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n[engine]),
      .in_valid    (engine_req_valid[engine]),
      .in_ready    (engine_req_ready[engine]),
      .in_data     ({engine_req_addr[engine*34 +: 34], engine_req_tag[engine*8 +: 8]}),
      .pop         (popping[engine]),
      .head_valid  (head_valid[engine]),
      .next_valid  (next_valid[engine]),
      .head_data   (head_data[engine*REQUEST_WIDTH +: REQUEST_WIDTH]),
      .next_data   (next_data[engine*REQUEST_WIDTH +: REQUEST_WIDTH]),
      .entry_data  (entry_data[engine*2*REQUEST_WIDTH +: 2*REQUEST_WIDTH]),
      .head_select (head_select[engine*2 +: 2])
    );
  end

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel_request
    logic [ENGINES-1:0]       head_match;
    logic [ENGINES-1:0]       next_match;
    logic                     out_last;
    logic [2:0]               out_engine;
    logic [REQUEST_WIDTH-1:0] out_data;

    // address bit 2 picks the channel
    for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_match
      assign head_match[engine] = (head_data[engine*REQUEST_WIDTH + 8 + 2] == 1'(channel));
      assign next_match[engine] = (next_data[engine*REQUEST_WIDTH + 8 + 2] == 1'(channel));
    end

    channel_arbiter #(
      .WIDTH   (REQUEST_WIDTH),
      .ENGINES (ENGINES),
      .COPIES  (2)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .head_valid  (head_valid),
      .head_match  (head_match),
      .next_valid  (next_valid),
      .next_match  (next_match),
      .head_select (head_select),
      .entry_last  ({2*ENGINES{1'b1}}),
      .entry_data  (entry_data),
      .take        (take[channel]),
      .out_valid   (channel_req_valid[channel]),
      .out_ready   (channel_req_ready[channel]),
      .out_last    (out_last),
      .out_engine  (out_engine),
      .out_data    (out_data)
    );

    assign channel_req_addr[channel*34 +: 34] = out_data[8 +: 34];
    assign channel_req_tag[channel*11 +: 11]  = {out_engine, out_data[7:0]};
  end

  // ------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------

  logic [1:0][ENGINES-1:0]    route_valid;
  logic [1:0][ENGINES-1:0]    route_ready;
  logic [1:0][BEAT_WIDTH-1:0] late_data;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel_response
    response_route #(
      .WIDTH   (BEAT_WIDTH),
      .ENGINES (ENGINES),
      .COPIES  (8)
    ) u_route (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (channel_rsp_valid[channel]),
      .in_ready  (channel_rsp_ready[channel]),
      .in_engine (channel_rsp_tag[channel*11+8 +: 3]),
      .in_data   ({channel_rsp_tag[channel*11 +: 8],
                   channel_rsp_beat[channel],
                   channel_rsp_data[channel*256 +: 256]}),
      .out_valid (route_valid[channel]),
      .out_ready (route_ready[channel]),
      .out_data  (),
      .late_data (late_data[channel])
    );
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_response
    logic [1:0]            ready;
    logic [BEAT_WIDTH-1:0] beat;

    response_merge #(
      .WIDTH (BEAT_WIDTH)
    ) u_merge (
      .clk       (clk),
      .rst_n     (lane_rst_n[engine]),
      .in_valid  ({route_valid[1][engine], route_valid[0][engine]}),
      .in_ready  (ready),
      .late_data (late_data),
      .out_valid (engine_rsp_valid[engine]),
      .out_ready (engine_rsp_ready[engine]),
      .out_data  (beat)
    );

    assign route_ready[0][engine]             = ready[0];
    assign route_ready[1][engine]             = ready[1];
    assign engine_rsp_tag[engine*8 +: 8]      = beat[257 +: 8];
    assign engine_rsp_beat[engine]            = beat[256];
    assign engine_rsp_data[engine*256 +: 256] = beat[255:0];
  end

endmodule
