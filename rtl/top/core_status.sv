// ============================================================
// core_status.sv
// Core-domain job, result, self-test and interrupt state
// ============================================================

module core_status #(
  parameter int ENGINES   = 6,
  parameter int FAN_IN    = 8,
  parameter int JOB_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // requests from the register block
  input  logic                  submit_pulse,
  input  logic [ENGINES-1:0]    pop_pulse,
  input  logic [ENGINES-1:0]    bist_pulse,
  input  logic                  clear_pulse,
  input  logic [3:0]            submit_engine,
  input  logic [FAN_IN*35-1:0]  job_lanes,
  input  logic [33:0]           job_out,
  input  logic [6:0]            job_tag,
  input  logic [31:0]           clear_mask,

  // register reads
  input  logic [7:0]            read_field,
  input  logic [ENGINES+1:0]    read_group,
  output logic [31:0]           read_data,
  output logic [31:0]           irq_status,

  // dispatcher
  output logic                  pending,
  output logic [3:0]            pending_engine,
  output logic [FAN_IN*35-1:0]  pending_lanes,
  output logic [33:0]           pending_out,
  output logic [6:0]            pending_tag,
  output logic [ENGINES*3-1:0]  outstanding,
  output logic [ENGINES-1:0]    engine_blocked,
  output logic                  bist_taking,
  input  logic                  dispatch_fire,
  input  logic [2:0]            dispatch_engine,

  // engine control ports
  input  logic [ENGINES-1:0]    ctl_done_valid,
  output logic [ENGINES-1:0]    ctl_done_ready,
  input  logic [ENGINES*7-1:0]  ctl_done_tag,
  input  logic [ENGINES*34-1:0] ctl_done_len,
  input  logic [ENGINES*40-1:0] ctl_done_keys,
  input  logic [ENGINES-1:0]    ctl_busy,
  output logic [ENGINES-1:0]    bist_start,
  input  logic [ENGINES-1:0]    bist_busy,
  input  logic [ENGINES-1:0]    bist_done,
  input  logic [ENGINES-1:0]    bist_pass,
  input  logic [ENGINES*4-1:0]  bist_fail_macro
);

  localparam int         RESULT_WIDTH = 7 + 34 + 40;
  localparam int         POINTER_BITS = $clog2(JOB_DEPTH);
  localparam int         COUNT_BITS   = 3;
  localparam logic [3:0] ANY_ENGINE   = 4'hF;

  // ------------------------------------------------------------
  // Engine port stages
  // ------------------------------------------------------------

  // Engine outputs are taken into a flop stage at the engine port and a
  // second one beside the core state, because the wire from a far engine
  // leaves no time for logic in the same cycle. The result port is always
  // ready outside reset, because an engine never holds more jobs than its
  // result entries.
  logic [ENGINES-1:0]                   done_valid_port;
  logic [ENGINES-1:0][RESULT_WIDTH-1:0] done_data_port;
  logic [ENGINES-1:0]                   busy_port;
  logic [ENGINES-1:0]                   bist_busy_port;
  logic [ENGINES-1:0]                   bist_done_port;
  logic [ENGINES-1:0]                   bist_pass_port;
  logic [ENGINES-1:0][3:0]              bist_fail_port;
  logic [ENGINES-1:0]                   done_valid_stage;
  logic [ENGINES-1:0][RESULT_WIDTH-1:0] done_data_stage;
  logic [ENGINES-1:0]                   busy_stage;
  logic [ENGINES-1:0]                   bist_busy_stage;
  logic [ENGINES-1:0]                   bist_done_stage;
  logic [ENGINES-1:0]                   bist_pass_stage;
  logic [ENGINES-1:0][3:0]              bist_fail_stage;
  logic [ENGINES-1:0]                   bist_start_stage;
  logic [ENGINES-1:0]                   bist_take;

  // engine port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_done_ready   <= '0;
      done_valid_port  <= '0;
      busy_port        <= '0;
      bist_busy_port   <= '0;
      bist_done_port   <= '0;
      bist_start       <= '0;
    end else begin
      ctl_done_ready   <= '1;
      done_valid_port  <= ctl_done_valid & ctl_done_ready;
      busy_port        <= ctl_busy;
      bist_busy_port   <= bist_busy;
      bist_done_port   <= bist_done;
      bist_start       <= bist_start_stage;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      done_data_port[engine] <= {ctl_done_tag[engine*7 +: 7],
                                 ctl_done_len[engine*34 +: 34],
                                 ctl_done_keys[engine*40 +: 40]};
      bist_pass_port[engine] <= bist_pass[engine];
      bist_fail_port[engine] <= bist_fail_macro[engine*4 +: 4];
    end
  end

  // core stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_stage <= '0;
      busy_stage       <= '0;
      bist_busy_stage  <= '0;
      bist_done_stage  <= '0;
      bist_start_stage <= '0;
    end else begin
      done_valid_stage <= done_valid_port;
      busy_stage       <= busy_port;
      bist_busy_stage  <= bist_busy_port;
      bist_done_stage  <= bist_done_port;
      bist_start_stage <= bist_take;
    end
  end

  always_ff @(posedge clk) begin
    done_data_stage <= done_data_port;
    bist_pass_stage <= bist_pass_port;
    bist_fail_stage <= bist_fail_port;
  end

  // ------------------------------------------------------------
  // Pending job
  // ------------------------------------------------------------

  logic submit_accept;
  logic submit_refuse;

  assign submit_accept = submit_pulse && !pending &&
                         (submit_engine < 4'(ENGINES) || submit_engine == ANY_ENGINE);
  assign submit_refuse = submit_pulse && !submit_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (submit_accept) begin
      pending <= 1'b1;
    end else if (dispatch_fire) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (submit_accept) begin
      pending_engine <= submit_engine;
      pending_lanes  <= job_lanes;
      pending_out    <= job_out;
      pending_tag    <= job_tag;
    end
  end

  // ------------------------------------------------------------
  // Results and outstanding jobs
  // ------------------------------------------------------------

  logic [ENGINES-1:0][JOB_DEPTH-1:0][RESULT_WIDTH-1:0] result_entry;
  logic [ENGINES-1:0][POINTER_BITS-1:0]                result_write;
  logic [ENGINES-1:0][POINTER_BITS-1:0]                result_read;
  logic [ENGINES-1:0][COUNT_BITS-1:0]                  result_count;
  logic [ENGINES-1:0][COUNT_BITS-1:0]                  job_count;
  logic [ENGINES-1:0][RESULT_WIDTH-1:0]                result_head;
  logic [ENGINES-1:0][JOB_DEPTH-1:0]                   entry_held;
  logic [ENGINES-1:0][JOB_DEPTH-1:0]                   entry_free;
  logic [ENGINES-1:0]                                  result_push;
  logic [ENGINES-1:0]                                  result_pop;
  logic [ENGINES-1:0]                                  job_sent;
  logic [3:0]                                          last_engine;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(JOB_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_result
    assign result_push[engine]        = done_valid_stage[engine];
    assign job_sent[engine]           = dispatch_fire && dispatch_engine == 3'(engine);
    assign result_head[engine]        = result_entry[engine][result_read[engine]];
    assign outstanding[engine*3 +: 3] = job_count[engine];

    // A pop is taken one cycle after its pulse, so the flags, pointers and
    // counts of the engine see it straight from a flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_pop[engine] <= 1'b0;
      end else begin
        result_pop[engine] <= pop_pulse[engine] && |entry_held[engine];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_write[engine] <= '0;
        result_read[engine]  <= '0;
        result_count[engine] <= '0;
        job_count[engine]    <= '0;
      end else begin
        if (result_push[engine]) begin
          result_write[engine] <= advance(result_write[engine]);
        end
        if (result_pop[engine]) begin
          result_read[engine] <= advance(result_read[engine]);
        end
        case ({result_push[engine], result_pop[engine]})
          2'b10:   result_count[engine] <= result_count[engine] + 1'b1;
          2'b01:   result_count[engine] <= result_count[engine] - 1'b1;
          default: ;
        endcase
        case ({job_sent[engine], result_pop[engine]})
          2'b10:   job_count[engine] <= job_count[engine] + 1'b1;
          2'b01:   job_count[engine] <= job_count[engine] - 1'b1;
          default: ;
        endcase
      end
    end

    // A free entry follows the engine stage, so a push needs no data enable.
    // The flags are kept twice, one copy beside the entries and one beside
    // the counts.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_held[engine] <= '0;
        entry_free[engine] <= '1;
      end else begin
        for (int entry = 0; entry < JOB_DEPTH; entry++) begin
          if (result_push[engine] && result_write[engine] == POINTER_BITS'(entry)) begin
            entry_held[engine][entry] <= 1'b1;
            entry_free[engine][entry] <= 1'b0;
          end else if (result_pop[engine] && result_read[engine] == POINTER_BITS'(entry)) begin
            entry_held[engine][entry] <= 1'b0;
            entry_free[engine][entry] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < JOB_DEPTH; entry++) begin
        if (entry_free[engine][entry]) begin
          result_entry[engine][entry] <= done_data_stage[engine];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_engine <= '0;
    end else if (dispatch_fire) begin
      last_engine <= {1'b0, dispatch_engine};
    end
  end

  // ------------------------------------------------------------
  // Self-test
  // ------------------------------------------------------------

  logic [ENGINES-1:0]      bist_reserved;
  logic [ENGINES-1:0]      bist_running;
  logic [ENGINES-1:0]      bist_finished;
  logic [ENGINES-1:0]      bist_passed;
  logic [ENGINES-1:0][3:0] bist_failing;
  logic [ENGINES-1:0]      bist_refused;
  logic [ENGINES-1:0]      bist_refuse;
  logic [ENGINES-1:0]      bist_irq;
  logic                    submit_irq;
  logic                    bist_refuse_irq;

  assign bist_running   = bist_reserved | bist_busy_stage;
  assign engine_blocked = bist_running;

  // A start is decided one cycle after its pulse, from flags registered in
  // the cycle of the pulse, so the decision is the one that the state at the
  // pulse gives. A submission taken in the same cycle counts as pending, so
  // a start that the new job would conflict with is refused.
  logic [ENGINES-1:0] bist_pulse_seen;
  logic [ENGINES-1:0] bist_idle;
  logic [ENGINES-1:0] bist_conflict;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_bist
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_pulse_seen[engine] <= 1'b0;
      end else begin
        bist_pulse_seen[engine] <= bist_pulse[engine];
      end
    end

    always_ff @(posedge clk) begin
      bist_conflict[engine] <= (pending && (pending_engine == 4'(engine) || pending_engine == ANY_ENGINE)) ||
                               (submit_accept && (submit_engine == 4'(engine) || submit_engine == ANY_ENGINE));
      bist_idle[engine]     <= !busy_stage[engine] && !bist_running[engine] && job_count[engine] == '0;
    end

    assign bist_take[engine]   = bist_pulse_seen[engine] && bist_idle[engine] && !bist_conflict[engine];
    assign bist_refuse[engine] = bist_pulse_seen[engine] && !bist_take[engine];
  end

  assign bist_taking = |bist_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_reserved   <= '0;
      bist_finished   <= '0;
      bist_passed     <= '0;
      bist_failing    <= '0;
      bist_refused    <= '0;
      bist_irq        <= '0;
      submit_irq      <= 1'b0;
      bist_refuse_irq <= 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (bist_take[engine]) begin
          bist_reserved[engine] <= 1'b1;
          bist_finished[engine] <= 1'b0;
          bist_refused[engine]  <= 1'b0;
        end else if (bist_refuse[engine]) begin
          bist_refused[engine] <= 1'b1;
        end
        if (bist_done_stage[engine]) begin
          bist_reserved[engine] <= 1'b0;
          bist_finished[engine] <= 1'b1;
          bist_passed[engine]   <= bist_pass_stage[engine];
          bist_failing[engine]  <= bist_fail_stage[engine];
        end
      end

      // interrupt flags, a new event winning over a clear
      if (clear_pulse) begin
        bist_irq        <= bist_irq & ~clear_mask[8 +: ENGINES];
        submit_irq      <= submit_irq && !clear_mask[16];
        bist_refuse_irq <= bist_refuse_irq && !clear_mask[17];
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (bist_done_stage[engine]) begin
          bist_irq[engine] <= 1'b1;
        end
      end
      if (submit_refuse) begin
        submit_irq <= 1'b1;
      end
      if (|bist_refuse) begin
        bist_refuse_irq <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Register views
  // ------------------------------------------------------------

  logic [ENGINES-1:0] result_held;
  logic [31:0]        status_word;
  logic [31:0]        irq_word;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_held
    assign result_held[engine] = |entry_held[engine];
  end

  always_comb begin
    status_word        = '0;
    status_word[0]     = pending;
    status_word[7:4]   = last_engine;
    status_word[13:8]  = busy_stage;
    status_word[21:16] = bist_running;
    irq_word           = '0;
    irq_word[5:0]      = result_held;
    irq_word[13:8]     = bist_irq;
    irq_word[16]       = submit_irq;
    irq_word[17]       = bist_refuse_irq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= irq_word;
    end
  end

  // selects taken into the core domain, the field once for each engine
  logic [ENGINES-1:0][7:0] field_core;
  logic [ENGINES+1:0]      group_core;

  always_ff @(posedge clk) begin
    field_core <= {ENGINES{read_field}};
    group_core <= read_group;
  end

  // field of every engine
  logic [ENGINES-1:0][31:0] engine_word;
  logic [31:0]              status_view;
  logic [31:0]              irq_view;

  always_ff @(posedge clk) begin
    status_view <= status_word;
    irq_view    <= irq_word;
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_view
    logic [RESULT_WIDTH-1:0] head;

    assign head = result_held[engine] ? result_head[engine] : '0;

    always_ff @(posedge clk) begin
      engine_word[engine] <= ({32{field_core[engine][0]}} & {25'd0, job_count[engine], 1'b0, result_count[engine]}) |
                             ({32{field_core[engine][1]}} & {25'd0, head[80:74]}) |
                             ({32{field_core[engine][2]}} & head[71:40]) |
                             ({32{field_core[engine][3]}} & {30'd0, head[73:72]}) |
                             ({32{field_core[engine][4]}} & head[31:0]) |
                             ({32{field_core[engine][5]}} & {24'd0, head[39:32]}) |
                             ({32{field_core[engine][7]}} & {23'd0, bist_refused[engine], bist_failing[engine], 1'b0,
                                                     bist_passed[engine], bist_finished[engine], bist_running[engine]});
    end
  end

  // group
  logic [31:0] group_word;

  always_comb begin
    group_word = ({32{group_core[ENGINES]}} & status_view) |
                 ({32{group_core[ENGINES+1]}} & irq_view);
    for (int engine = 0; engine < ENGINES; engine++) begin
      group_word = group_word | ({32{group_core[engine]}} & engine_word[engine]);
    end
  end

  always_ff @(posedge clk) begin
    read_data <= group_word;
  end

endmodule
