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
  localparam int ROUTE_WIDTH   = 3 + BEAT_WIDTH;

  // ------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------

  logic [ENGINES-1:0]               head_valid;
  logic [ENGINES-1:0]               head_ready;
  logic [ENGINES*REQUEST_WIDTH-1:0] head_data;
  logic [1:0][ENGINES-1:0]          offer_valid;
  logic [1:0][ENGINES-1:0]          offer_ready;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_request
    localparam int STAGES = (engine == 2 || engine == 3) ? 1 : 2;
    logic [REQUEST_WIDTH-1:0] data;
    logic                     channel;

    pipe_stages #(
      .WIDTH  (REQUEST_WIDTH),
      .STAGES (STAGES)
    ) u_stages (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (engine_req_valid[engine]),
      .in_ready  (engine_req_ready[engine]),
      .in_data   ({engine_req_addr[engine*34 +: 34], engine_req_tag[engine*8 +: 8]}),
      .out_valid (head_valid[engine]),
      .out_ready (head_ready[engine]),
      .out_data  (data)
    );

    // address bit 2 picks the channel
    assign channel                                          = data[8+2];
    assign head_data[engine*REQUEST_WIDTH +: REQUEST_WIDTH] = data;
    assign offer_valid[0][engine]                           = head_valid[engine] && !channel;
    assign offer_valid[1][engine]                           = head_valid[engine] && channel;
    assign head_ready[engine]                               = channel ? offer_ready[1][engine] : offer_ready[0][engine];
  end

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel_request
    logic                     out_last;
    logic [2:0]               out_engine;
    logic [REQUEST_WIDTH-1:0] out_data;

    channel_arbiter #(
      .WIDTH   (REQUEST_WIDTH),
      .ENGINES (ENGINES)
    ) u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (offer_valid[channel]),
      .in_ready   (offer_ready[channel]),
      .in_last    ({ENGINES{1'b1}}),
      .in_data    (head_data),
      .out_valid  (channel_req_valid[channel]),
      .out_ready  (channel_req_ready[channel]),
      .out_last   (out_last),
      .out_engine (out_engine),
      .out_data   (out_data)
    );

    assign channel_req_addr[channel*34 +: 34] = out_data[8 +: 34];
    assign channel_req_tag[channel*11 +: 11]  = {out_engine, out_data[7:0]};
  end

  // ------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------

  logic [1:0][ENGINES-1:0]     route_valid;
  logic [1:0][ENGINES-1:0]     route_ready;
  logic [1:0][ROUTE_WIDTH-1:0] route_data;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel_response
    response_route #(
      .WIDTH   (ROUTE_WIDTH),
      .ENGINES (ENGINES)
    ) u_route (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (channel_rsp_valid[channel]),
      .in_ready  (channel_rsp_ready[channel]),
      .in_data   ({channel_rsp_tag[channel*11 +: 11],
                   channel_rsp_beat[channel],
                   channel_rsp_data[channel*256 +: 256]}),
      .out_valid (route_valid[channel]),
      .out_ready (route_ready[channel]),
      .out_data  (route_data[channel])
    );
  end

  // The per-channel queues are placed between the channel ports and the
  // engine ports, so they also serve as the spine stage of the far engines.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_response
    logic [1:0]            ready;
    logic [BEAT_WIDTH-1:0] beat;

    response_merge #(
      .WIDTH (BEAT_WIDTH),
      .DEPTH (2)
    ) u_merge (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  ({route_valid[1][engine], route_valid[0][engine]}),
      .in_ready  (ready),
      .in_data   ({route_data[1][BEAT_WIDTH-1:0],
                   route_data[0][BEAT_WIDTH-1:0]}),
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
