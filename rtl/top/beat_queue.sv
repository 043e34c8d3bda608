// ============================================================
// beat_queue.sv
// Small FIFO with registered full and valid flags
// ============================================================

module beat_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic                        do_push;
  logic                        do_pop;

  assign do_push   = push && !full;
  assign do_pop    = pop && head_valid;
  assign head_data = entries[read_pointer];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_comb begin
    count_next = count;
    if (do_push && !do_pop) begin
      count_next = count + 1'b1;
    end else if (do_pop && !do_push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      full          <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (do_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (do_pop) begin
        read_pointer <= advance(read_pointer);
      end
      count      <= count_next;
      full       <= (count_next == COUNT_BITS'(DEPTH));
      head_valid <= (count_next != '0);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
