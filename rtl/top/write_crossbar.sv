// ============================================================
// write_crossbar.sv
// Write units to channels and acknowledgements back
// ============================================================

module write_crossbar #(
  parameter int ENGINES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // engine ports
  input  logic [ENGINES-1:0]     engine_req_valid,
  output logic [ENGINES-1:0]     engine_req_ready,
  input  logic [ENGINES*34-1:0]  engine_req_addr,
  input  logic [ENGINES-1:0]     engine_req_last,
  input  logic [ENGINES*256-1:0] engine_req_data,
  output logic [ENGINES-1:0]     engine_rsp_valid,
  input  logic [ENGINES-1:0]     engine_rsp_ready,

  // channel ports
  output logic [1:0]             channel_req_valid,
  input  logic [1:0]             channel_req_ready,
  output logic [2*34-1:0]        channel_req_addr,
  output logic [1:0]             channel_req_last,
  output logic [2*256-1:0]       channel_req_data,
  output logic [2*3-1:0]         channel_req_tag,
  input  logic [1:0]             channel_rsp_valid,
  output logic [1:0]             channel_rsp_ready,
  input  logic [2*3-1:0]         channel_rsp_tag
);

  localparam int BEAT_WIDTH = 34 + 256;

  // ------------------------------------------------------------
  // Write beats
  // ------------------------------------------------------------

  logic [ENGINES-1:0]            head_valid;
  logic [ENGINES-1:0]            head_ready;
  logic [ENGINES-1:0]            head_last;
  logic [ENGINES*BEAT_WIDTH-1:0] head_data;
  logic [1:0][ENGINES-1:0]       offer_valid;
  logic [1:0][ENGINES-1:0]       offer_ready;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_request
    localparam int STAGES = (engine == 2 || engine == 3) ? 1 : 2;
    logic [BEAT_WIDTH-1:0] data;
    logic                  channel;

    pipe_stages #(
      .WIDTH  (BEAT_WIDTH + 1),
      .STAGES (STAGES)
    ) u_stages (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (engine_req_valid[engine]),
      .in_ready  (engine_req_ready[engine]),
      .in_data   ({engine_req_last[engine],
                   engine_req_addr[engine*34 +: 34],
                   engine_req_data[engine*256 +: 256]}),
      .out_valid (head_valid[engine]),
      .out_ready (head_ready[engine]),
      .out_data  ({head_last[engine], data})
    );

    // address bit 2 picks the channel
    assign channel                                    = data[256+2];
    assign head_data[engine*BEAT_WIDTH +: BEAT_WIDTH] = data;
    assign offer_valid[0][engine]                     = head_valid[engine] && !channel;
    assign offer_valid[1][engine]                     = head_valid[engine] && channel;
    assign head_ready[engine]                         = channel ? offer_ready[1][engine] : offer_ready[0][engine];
  end

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel_request
    logic [2:0]            out_engine;
    logic [BEAT_WIDTH-1:0] out_data;

    channel_arbiter #(
      .WIDTH   (BEAT_WIDTH),
      .ENGINES (ENGINES)
    ) u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (offer_valid[channel]),
      .in_ready   (offer_ready[channel]),
      .in_last    (head_last),
      .in_data    (head_data),
      .out_valid  (channel_req_valid[channel]),
      .out_ready  (channel_req_ready[channel]),
      .out_last   (channel_req_last[channel]),
      .out_engine (out_engine),
      .out_data   (out_data)
    );

    assign channel_req_addr[channel*34 +: 34]   = out_data[256 +: 34];
    assign channel_req_data[channel*256 +: 256] = out_data[255:0];
    assign channel_req_tag[channel*3 +: 3]      = out_engine;
  end

  // ------------------------------------------------------------
  // Acknowledgements
  // ------------------------------------------------------------

  logic [1:0][ENGINES-1:0] route_valid;
  logic [1:0][ENGINES-1:0] route_ready;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel_response
    response_route #(
      .WIDTH   (3),
      .ENGINES (ENGINES)
    ) u_route (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (channel_rsp_valid[channel]),
      .in_ready  (channel_rsp_ready[channel]),
      .in_data   (channel_rsp_tag[channel*3 +: 3]),
      .out_valid (route_valid[channel]),
      .out_ready (route_ready[channel]),
      .out_data  ()
    );
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_response
    logic [1:0] ready;

    ack_merge #(
      .DEPTH (4)
    ) u_merge (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  ({route_valid[1][engine], route_valid[0][engine]}),
      .in_ready  (ready),
      .out_valid (engine_rsp_valid[engine]),
      .out_ready (engine_rsp_ready[engine])
    );

    assign route_ready[0][engine] = ready[0];
    assign route_ready[1][engine] = ready[1];
  end

endmodule
