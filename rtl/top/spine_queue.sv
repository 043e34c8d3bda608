// ============================================================
// spine_queue.sv
// Short queue at the spine with an optional far stage
// ============================================================

module spine_queue #(
  parameter int WIDTH  = 42,
  parameter int DEPTH  = 2,
  parameter int FAR    = 0,
  parameter int COPIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [WIDTH-1:0]       in_data,

  input  logic                   pop,
  output logic                   head_valid,
  output logic                   next_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [WIDTH-1:0]       next_data,
  output logic [DEPTH*WIDTH-1:0] entry_data,
  output logic [DEPTH-1:0]       head_select
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int SLICE        = (WIDTH + COPIES - 1) / COPIES;

  logic             push;
  logic [WIDTH-1:0] push_data;

  // ------------------------------------------------------------
  // Far stage
  // ------------------------------------------------------------

  // A far engine is given a stage beside its port, which sends on credits
  // for the queue entries so that no ready runs the length of the spine.
  if (FAR != 0) begin : gen_far
    logic                  stage_valid;
    logic                  stage_ready;
    logic [WIDTH-1:0]      stage_data;
    logic [COUNT_BITS-1:0] credits;
    logic                  credit_return;

    pipe_skid #(
      .WIDTH  (WIDTH),
      .COPIES (COPIES)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   (in_data),
      .out_valid (stage_valid),
      .out_ready (stage_ready),
      .out_data  (stage_data)
    );

    assign stage_ready = (credits != '0);
    assign push        = stage_valid && stage_ready;
    assign push_data   = stage_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits       <= COUNT_BITS'(DEPTH);
        credit_return <= 1'b0;
      end else begin
        credit_return <= pop;
        case ({push, credit_return})
          2'b10:   credits <= credits - 1'b1;
          2'b01:   credits <= credits + 1'b1;
          default: ;
        endcase
      end
    end
  end else begin : gen_near
    assign push      = in_valid && in_ready;
    assign push_data = in_data;
  end

  // ------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0]              entries;
  logic [COPIES-1:0][DEPTH-1:0]             free_copy;
  logic [COPIES-1:0][POINTER_BITS-1:0]      read_copy;
  logic [POINTER_BITS-1:0]                  write_pointer;
  logic [POINTER_BITS-1:0]                  read_pointer;
  logic [COUNT_BITS-1:0]                    count;
  logic [COUNT_BITS-1:0]                    count_next;
  logic                                     do_pop;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign do_pop       = pop && head_valid;
  assign read_pointer = read_copy[0];
  assign entry_data   = entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_select
    assign head_select[entry] = (read_pointer == POINTER_BITS'(entry));
  end

  always_comb begin
    count_next = count;
    if (push && !do_pop) begin
      count_next = count + 1'b1;
    end else if (do_pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      count      <= count_next;
      head_valid <= (count_next != '0);
      next_valid <= (count_next > COUNT_BITS'(1));
    end
  end

  if (FAR == 0) begin : gen_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= (count_next != COUNT_BITS'(DEPTH));
      end
    end
  end

  // Copies of the free flags and the read pointer drive slices of the data,
  // so that no single flop carries the whole width.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    localparam int LOW  = copy * SLICE;
    localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH : LOW + SLICE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_copy[copy] <= '0;
        free_copy[copy] <= '1;
      end else begin
        if (do_pop) begin
          read_copy[copy] <= advance(read_copy[copy]);
        end
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (push && write_pointer == POINTER_BITS'(entry)) begin
            free_copy[copy][entry] <= 1'b0;
          end else if (do_pop && read_pointer == POINTER_BITS'(entry)) begin
            free_copy[copy][entry] <= 1'b1;
          end
        end
      end
    end

    // a free entry follows the input, so a push needs no data enable
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      always_ff @(posedge clk) begin
        if (free_copy[copy][entry]) begin
          entries[entry][HIGH-1:LOW] <= push_data[HIGH-1:LOW];
        end
      end
    end

    assign head_data[HIGH-1:LOW] = entries[read_copy[copy]][HIGH-1:LOW];
    assign next_data[HIGH-1:LOW] = entries[advance(read_copy[copy])][HIGH-1:LOW];
  end

endmodule
