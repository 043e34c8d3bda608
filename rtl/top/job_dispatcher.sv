// ============================================================
// job_dispatcher.sv
// Engine choice and descriptor beats for pending jobs
// ============================================================

module job_dispatcher #(
  parameter int ENGINES   = 6,
  parameter int FAN_IN    = 8,
  parameter int JOB_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // pending job and engine state
  input  logic                  pending,
  input  logic [3:0]            pending_engine,
  input  logic [FAN_IN*35-1:0]  pending_lanes,
  input  logic [33:0]           pending_out,
  input  logic [6:0]            pending_tag,
  input  logic [ENGINES*3-1:0]  outstanding,
  input  logic [ENGINES-1:0]    engine_blocked,
  output logic                  dispatch_fire,
  output logic [2:0]            dispatch_engine,

  // descriptor stages towards the engines
  output logic [ENGINES-1:0]    desc_valid,
  input  logic [ENGINES-1:0]    desc_ready,
  output logic                  desc_last,
  output logic [45:0]           desc_data
);

  localparam logic [3:0] ANY_ENGINE = 4'hF;
  localparam int         BEAT_BITS  = $clog2(FAN_IN + 1);

  // ------------------------------------------------------------
  // Engine choice
  // ------------------------------------------------------------

  logic [ENGINES-1:0] eligible;
  logic               found;
  logic [2:0]         chosen;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_eligible
    assign eligible[engine] = !engine_blocked[engine] &&
                              outstanding[engine*3 +: 3] < 3'(JOB_DEPTH);
  end

  // fewest outstanding jobs, lowest number on a tie
  always_comb begin
    logic [2:0] fewest;
    found  = 1'b0;
    chosen = '0;
    fewest = '1;
    if (pending_engine == ANY_ENGINE) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (eligible[engine] && (!found || outstanding[engine*3 +: 3] < fewest)) begin
          found  = 1'b1;
          chosen = 3'(engine);
          fewest = outstanding[engine*3 +: 3];
        end
      end
    end else if (pending_engine < 4'(ENGINES)) begin
      found  = eligible[pending_engine[2:0]];
      chosen = pending_engine[2:0];
    end
  end

  // ------------------------------------------------------------
  // Descriptor beats
  // ------------------------------------------------------------

  logic                    sending;
  logic [2:0]              send_engine;
  logic [BEAT_BITS-1:0]    beat;
  logic [FAN_IN-1:0][34:0] send_lanes;
  logic [33:0]             send_out;
  logic [6:0]              send_tag;
  logic                    beat_fire;

  assign dispatch_fire   = pending && !sending && found;
  assign dispatch_engine = chosen;
  assign beat_fire       = sending && desc_ready[send_engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      send_engine <= '0;
      beat        <= '0;
    end else if (dispatch_fire) begin
      sending     <= 1'b1;
      send_engine <= chosen;
      beat        <= '0;
    end else if (beat_fire) begin
      if (beat == BEAT_BITS'(FAN_IN)) begin
        sending <= 1'b0;
      end
      beat <= beat + 1'b1;
    end
  end

  // the job is copied so that a new one can be submitted while it is sent
  always_ff @(posedge clk) begin
    if (dispatch_fire) begin
      send_lanes <= pending_lanes;
      send_out   <= pending_out;
      send_tag   <= pending_tag;
    end
  end

  // run descriptors by lane, then the output descriptor
  always_comb begin
    desc_last = (beat == BEAT_BITS'(FAN_IN));
    desc_data = {send_tag, 5'd0, send_out};
    for (int lane = 0; lane < FAN_IN; lane++) begin
      if (beat == BEAT_BITS'(lane)) begin
        desc_data = {send_tag, 4'(lane), send_lanes[lane]};
      end
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_valid
    assign desc_valid[engine] = sending && send_engine == 3'(engine);
  end

endmodule
