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

  // reset copy for each engine lane, a cycle after the spine logic
  logic [ENGINES-1:0] lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= {ENGINES{rst_n}};
  end

  // ------------------------------------------------------------
  // Write beats
  // ------------------------------------------------------------

  logic [ENGINES-1:0]                  head_valid;
  logic [ENGINES-1:0]                  next_valid;
  logic [ENGINES*(BEAT_WIDTH+1)-1:0]   head_entry;
  logic [ENGINES*(BEAT_WIDTH+1)-1:0]   next_entry;
  logic [ENGINES*2*(BEAT_WIDTH+1)-1:0] entry_data;
  logic [ENGINES*2-1:0]                head_select;
  logic [ENGINES*2-1:0]                entry_last;
  logic [ENGINES-1:0]                  popping;
  logic [1:0][ENGINES-1:0]             take;

  assign popping = take[0] | take[1];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_request
    spine_queue #(
      .WIDTH  (BEAT_WIDTH + 1),
      .DEPTH  (2),
      .FAR    ((engine == 2 || engine == 3) ? 0 : 1),
      .COPIES (8)
    ) u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n[engine]),
      .in_valid    (engine_req_valid[engine]),
      .in_ready    (engine_req_ready[engine]),
      .in_data     ({engine_req_last[engine],
                     engine_req_addr[engine*34 +: 34],
                     engine_req_data[engine*256 +: 256]}),
      .pop         (popping[engine]),
      .head_valid  (head_valid[engine]),
      .next_valid  (next_valid[engine]),
      .head_data   (head_entry[engine*(BEAT_WIDTH+1) +: BEAT_WIDTH+1]),
      .next_data   (next_entry[engine*(BEAT_WIDTH+1) +: BEAT_WIDTH+1]),
      .entry_data  (entry_data[engine*2*(BEAT_WIDTH+1) +: 2*(BEAT_WIDTH+1)]),
      .head_select (head_select[engine*2 +: 2])
    );

    for (genvar entry = 0; entry < 2; entry++) begin : gen_last
      assign entry_last[engine*2+entry] = entry_data[(engine*2+entry)*(BEAT_WIDTH+1) + BEAT_WIDTH];
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel_request
    logic [ENGINES-1:0]    head_match;
    logic [ENGINES-1:0]    next_match;
    logic [2:0]            out_engine;
    logic [BEAT_WIDTH:0]   out_data;

    // address bit 2 picks the channel
    for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_match
      assign head_match[engine] = (head_entry[engine*(BEAT_WIDTH+1) + 256 + 2] == 1'(channel));
      assign next_match[engine] = (next_entry[engine*(BEAT_WIDTH+1) + 256 + 2] == 1'(channel));
    end

    channel_arbiter #(
      .WIDTH   (BEAT_WIDTH + 1),
      .ENGINES (ENGINES),
      .COPIES  (8)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .head_valid  (head_valid),
      .head_match  (head_match),
      .next_valid  (next_valid),
      .next_match  (next_match),
      .head_select (head_select),
      .entry_last  (entry_last),
      .entry_data  (entry_data),
      .take        (take[channel]),
      .out_valid   (channel_req_valid[channel]),
      .out_ready   (channel_req_ready[channel]),
      .out_last    (channel_req_last[channel]),
      .out_engine  (out_engine),
      .out_data    (out_data)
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
      .WIDTH   (1),
      .ENGINES (ENGINES)
    ) u_route (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (channel_rsp_valid[channel]),
      .in_ready  (channel_rsp_ready[channel]),
      .in_engine (channel_rsp_tag[channel*3 +: 3]),
      .in_data   (1'b0),
      .out_valid (route_valid[channel]),
      .out_ready (route_ready[channel]),
      .out_data  (),
      .late_data ()
    );
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_response
    logic [1:0] ready;

    ack_merge #(
      .DEPTH (4)
    ) u_merge (
      .clk       (clk),
      .rst_n     (lane_rst_n[engine]),
      .in_valid  ({route_valid[1][engine], route_valid[0][engine]}),
      .in_ready  (ready),
      .out_valid (engine_rsp_valid[engine]),
      .out_ready (engine_rsp_ready[engine])
    );

    assign route_ready[0][engine] = ready[0];
    assign route_ready[1][engine] = ready[1];
  end

endmodule
