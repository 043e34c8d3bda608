// ============================================================
// channel_arbiter.sv
// Round-robin choice of engine requests for one channel
// ============================================================

module channel_arbiter #(
  parameter int WIDTH   = 42,
  parameter int ENGINES = 6,
  parameter int DEPTH   = 2,
  parameter int COPIES  = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [ENGINES-1:0]             head_valid,
  input  logic [ENGINES-1:0]             head_match,
  input  logic [ENGINES-1:0]             next_valid,
  input  logic [ENGINES-1:0]             next_match,
  input  logic [ENGINES*DEPTH-1:0]       head_select,
  input  logic [ENGINES*DEPTH-1:0]       entry_last,
  input  logic [ENGINES*DEPTH*WIDTH-1:0] entry_data,
  output logic [ENGINES-1:0]             take,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic                           out_last,
  output logic [2:0]                     out_engine,
  output logic [WIDTH-1:0]               out_data
);

  localparam int INDEX_BITS = $clog2(ENGINES);
  localparam int SLICE      = (WIDTH + COPIES - 1) / COPIES;

  logic [ENGINES-1:0]                        grant;
  logic [ENGINES-1:0]                        grant_next;
  logic [ENGINES-1:0][DEPTH-1:0]             select_next;
  logic [COPIES-1:0][ENGINES-1:0][DEPTH-1:0] select_copy;
  logic [INDEX_BITS-1:0]                     grant_index;
  logic [INDEX_BITS-1:0]                     grant_index_next;
  logic [INDEX_BITS-1:0]                     last_index;
  logic [INDEX_BITS-1:0]                     last_index_next;
  logic                                      locked;
  logic                                      locked_next;
  logic [INDEX_BITS-1:0]                     locked_engine;
  logic [INDEX_BITS-1:0]                     locked_engine_next;
  logic [ENGINES-1:0]                        request;
  logic                                      pin_ready;
  logic                                      fire;
  logic                                      fire_last;
  logic                                      grant_last;
  logic [WIDTH-1:0]                          chosen_data;

  // ------------------------------------------------------------
  // Registered grant
  // ------------------------------------------------------------

  // The grant and the last flag of its beat are chosen a cycle ahead from
  // the queue flags, so the data select and the pops come straight from
  // flops. A head granted for the next cycle is the current one, or the one
  // behind it when this channel takes the current head. A head that the
  // other channel takes never matches this one, so its pops are left out,
  // at the cost of a cycle when an engine turns from one channel to the
  // other. The select names the queue entry as well, so the data passes one
  // AND-OR level.
  assign take      = pin_ready ? grant : '0;
  assign fire      = |take;
  assign fire_last = fire && grant_last;

  always_comb begin
    locked_next        = locked;
    locked_engine_next = locked_engine;
    last_index_next    = last_index;
    if (fire) begin
      locked_next        = !fire_last;
      locked_engine_next = grant_index;
      if (fire_last) begin
        last_index_next = grant_index;
      end
    end
  end

  // hold the channel for the second beat of a write unit
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      request[engine] = take[engine] ? (next_valid[engine] && next_match[engine])
                                        : (head_valid[engine] && head_match[engine]);
    end
    if (locked_next) begin
      request = request & (ENGINES'(1) << locked_engine_next);
    end
  end

  // search from the one after the last winner
  always_comb begin
    logic                found;
    logic [INDEX_BITS:0] candidate;
    grant_next       = '0;
    grant_index_next = grant_index;
    found            = 1'b0;
    if (|grant && !pin_ready) begin
      grant_next = grant;
    end else begin
      for (int offset = 1; offset <= ENGINES; offset++) begin
        candidate = {1'b0, last_index_next} + (INDEX_BITS+1)'(offset);
        if (candidate >= (INDEX_BITS+1)'(ENGINES)) begin
          candidate = candidate - (INDEX_BITS+1)'(ENGINES);
        end
        if (!found && request[candidate[INDEX_BITS-1:0]]) begin
          found                                 = 1'b1;
          grant_next[candidate[INDEX_BITS-1:0]] = 1'b1;
          grant_index_next                      = candidate[INDEX_BITS-1:0];
        end
      end
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_select
    logic [DEPTH-1:0] current;
    logic [DEPTH-1:0] behind;

    assign current = head_select[engine*DEPTH +: DEPTH];
    if (DEPTH > 1) begin : gen_rotate
      assign behind = {current[DEPTH-2:0], current[DEPTH-1]};
    end else begin : gen_single
      assign behind = current;
    end
    assign select_next[engine] = grant_next[engine] ? (take[engine] ? behind : current) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant         <= '0;
      grant_last    <= 1'b0;
      select_copy   <= '0;
      grant_index   <= '0;
      last_index    <= INDEX_BITS'(ENGINES - 1);
      locked        <= 1'b0;
      locked_engine <= '0;
    end else begin
      grant         <= grant_next;
      grant_last    <= |(select_next & entry_last);
      select_copy   <= {COPIES{select_next}};
      grant_index   <= grant_index_next;
      last_index    <= last_index_next;
      locked        <= locked_next;
      locked_engine <= locked_engine_next;
    end
  end

  // ------------------------------------------------------------
  // Data select
  // ------------------------------------------------------------

  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_slice
    localparam int LOW  = copy * SLICE;
    localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH : LOW + SLICE;

    always_comb begin
      chosen_data[HIGH-1:LOW] = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (select_copy[copy][engine][entry]) begin
            chosen_data[HIGH-1:LOW] = chosen_data[HIGH-1:LOW] |
                                      entry_data[(engine*DEPTH+entry)*WIDTH+LOW +: HIGH-LOW];
          end
        end
      end
    end
  end

  // channel port stage
  pipe_skid #(
    .WIDTH  (WIDTH + 4),
    .COPIES (COPIES)
  ) u_pin (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|grant),
    .in_ready  (pin_ready),
    .in_data   ({3'(grant_index), grant_last, chosen_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_engine, out_last, out_data})
  );

endmodule
