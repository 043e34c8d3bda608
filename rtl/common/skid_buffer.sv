// ============================================================
// skid_buffer.sv
// Two-entry register slice with registered ready
// ============================================================

module skid_buffer #(
  parameter int WIDTH        = 64,
  parameter int READY_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [WIDTH-1:0]        in_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [WIDTH-1:0]        out_data,

  output logic [READY_COPIES-1:0] ready_copy
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;

  logic             take;
  logic             main_free;
  logic             main_valid_next;
  logic             skid_valid_next;

  // ------------------------------------------------------------
  // Next state
  // ------------------------------------------------------------
  assign take      = in_valid & ready_q;
  assign main_free = !main_valid | out_ready;

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      main_valid_next = skid_valid | take;
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Control
  // ------------------------------------------------------------
  // Ready is its own flop so that it stays low during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  // Extra copies of the ready flop, for a source with a wide fan-out
  generate
    if (READY_COPIES == 1) begin : g_one_ready
      assign ready_copy = ready_q;
    end else begin : g_ready_copies
      always_ff @(posedge clk) begin
        if (!rst_n)
          ready_copy <= '0;
        else
          ready_copy <= {READY_COPIES{!skid_valid_next}};
      end
    end
  endgenerate

  // ------------------------------------------------------------
  // Data
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else begin
        main_data <= in_data;
      end
    end
    // Loaded on every take, so that out_ready only reaches main_data
    if (take) begin
      skid_data <= in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
