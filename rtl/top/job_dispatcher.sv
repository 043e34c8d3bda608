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
  input  logic                  bist_taking,
  output logic                  dispatch_fire,
  output logic [2:0]            dispatch_engine,

  // descriptor stages towards the engines
  output logic [ENGINES-1:0]    desc_valid,
  input  logic [ENGINES-1:0]    desc_ready,
  output logic                  desc_last,
  output logic [45:0]           desc_data
);

  localparam logic [3:0] ANY_ENGINE = 4'hF;

  // ------------------------------------------------------------
  // Engine choice
  // ------------------------------------------------------------

  logic [ENGINES-1:0]   eligible;
  logic                 found;
  logic [2:0]           chosen;
  logic                 choice_ready;
  logic                 choice_found;
  logic [2:0]           choice_engine;
  logic [ENGINES*3-1:0] outstanding_seen;
  logic [ENGINES-1:0]   blocked_seen;
  logic [1:0]           taking_seen;

  // engine state one cycle old, taken beside the choice
  always_ff @(posedge clk) begin
    outstanding_seen <= outstanding;
    blocked_seen     <= engine_blocked;
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_eligible
    assign eligible[engine] = !blocked_seen[engine] &&
                              outstanding_seen[engine*3 +: 3] < 3'(JOB_DEPTH);
  end

  // fewest outstanding jobs, lowest number on a tie
  always_comb begin
    logic [2:0] fewest;
    found  = 1'b0;
    chosen = '0;
    fewest = '1;
    if (pending_engine == ANY_ENGINE) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (eligible[engine] && (!found || outstanding_seen[engine*3 +: 3] < fewest)) begin
          found  = 1'b1;
          chosen = 3'(engine);
          fewest = outstanding_seen[engine*3 +: 3];
        end
      end
    end else if (pending_engine < 4'(ENGINES)) begin
      found  = eligible[pending_engine[2:0]];
      chosen = pending_engine[2:0];
    end
  end

  // The choice is made from engine state two cycles old and used in the
  // third. Outstanding counts rise only by a dispatch, which is followed by
  // FAN_IN + 1 cycles of sending, and no choice is used within two cycles of
  // a self-test start, whose reservation it may not have seen. The choice
  // can therefore only lag a result pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking_seen   <= '0;
      choice_ready  <= 1'b0;
      choice_found  <= 1'b0;
      choice_engine <= '0;
    end else begin
      taking_seen   <= {taking_seen[0], bist_taking};
      choice_ready  <= pending && !dispatch_fire && !bist_taking && taking_seen == '0;
      choice_found  <= found;
      choice_engine <= chosen;
    end
  end

  // ------------------------------------------------------------
  // Descriptor beats
  // ------------------------------------------------------------

  logic                    sending;
  logic [2:0]              send_engine;
  logic [FAN_IN:0]         beat;
  logic [FAN_IN-1:0][34:0] send_lanes;
  logic [33:0]             send_out;
  logic [6:0]              send_tag;
  logic                    beat_fire;

  assign dispatch_fire   = pending && choice_ready && !sending && choice_found;
  assign dispatch_engine = choice_engine;
  assign beat_fire       = sending && desc_ready[send_engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      send_engine <= '0;
      beat        <= '0;
    end else if (dispatch_fire) begin
      sending     <= 1'b1;
      send_engine <= choice_engine;
      beat        <= (FAN_IN+1)'(1);
    end else if (beat_fire) begin
      if (beat[FAN_IN]) begin
        sending <= 1'b0;
      end
      beat <= beat << 1;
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

  // run descriptors by lane, then the output descriptor, picked by a one-hot beat
  always_comb begin
    desc_last = beat[FAN_IN];
    desc_data = {46{beat[FAN_IN]}} & {send_tag, 5'd0, send_out};
    for (int lane = 0; lane < FAN_IN; lane++) begin
      desc_data = desc_data | ({46{beat[lane]}} & {send_tag, 4'(lane), send_lanes[lane]});
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_valid
    assign desc_valid[engine] = sending && send_engine == 3'(engine);
  end

endmodule
