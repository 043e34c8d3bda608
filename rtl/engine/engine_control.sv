// ============================================================
// engine_control.sv
// Descriptor port, busy status and self-test start
// ============================================================

module engine_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        desc_last,
  input  logic [45:0] desc_data,

  output logic        fetch_desc_valid,
  input  logic        fetch_desc_ready,
  output logic        fetch_desc_last,
  output logic [45:0] fetch_desc_data,

  input  logic        result_taken,

  input  logic        bist_start,
  input  logic        bist_start_busy,
  input  logic        bist_held,
  output logic        bist_go,

  output logic        ctl_busy
);

  // ------------------------------------------------------------
  // Self-test start
  // ------------------------------------------------------------
  logic test_active;

  // A pulse is judged on the busy outputs of its own cycle, registered
  // beside it at the pin, since either may fall in the cycle after.
  assign bist_go     = bist_start & !bist_start_busy;
  assign test_active = bist_go | bist_held;

  // ------------------------------------------------------------
  // Descriptor slice
  // ------------------------------------------------------------
  // Two entries, like the shared skid buffer, but its registered ready also
  // drops while the self-test runs. Beats held here wait out the test because
  // the descriptor queue macro is overwritten by it.
  logic        main_valid;
  logic        skid_valid;
  logic [46:0] main_data;
  logic [46:0] skid_data;
  logic        take;
  logic        main_free;
  logic        main_valid_next;
  logic        skid_valid_next;

  assign take      = desc_valid & desc_ready;
  assign main_free = !main_valid | (fetch_desc_ready & !test_active);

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      desc_ready <= !skid_valid_next & !test_active;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : {desc_last, desc_data};
    end
    // Loaded on every take, so that the fetcher's ready only reaches main_data
    if (take) begin
      skid_data <= {desc_last, desc_data};
    end
  end

  assign fetch_desc_valid = main_valid & !test_active;
  assign fetch_desc_last  = main_data[46];
  assign fetch_desc_data  = main_data[45:0];

  // ------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------
  logic       job_partial;
  logic [5:0] jobs_held;
  logic [5:0] jobs_held_up;
  logic [5:0] jobs_held_down;
  logic       held_some;
  logic       held_more;
  logic       job_closed;
  logic       job_partial_next;
  logic [5:0] jobs_held_next;
  logic       held_next;

  // The port handshakes arrive late in the cycle, so the counts are formed
  // from the registers alone and the handshakes only select.
  assign jobs_held_up   = jobs_held + 6'd1;
  assign jobs_held_down = jobs_held - 6'd1;
  assign held_some      = (jobs_held != 6'd0);
  assign held_more      = (jobs_held > 6'd1);
  assign job_closed     = take & desc_last;

  always_comb begin
    job_partial_next = job_partial;
    if (take) begin
      job_partial_next = !desc_last;
    end
    case ({job_closed, result_taken})
      2'b10: begin
        jobs_held_next = jobs_held_up;
        held_next      = 1'b1;
      end
      2'b01: begin
        jobs_held_next = jobs_held_down;
        held_next      = held_more;
      end
      default: begin
        jobs_held_next = jobs_held;
        held_next      = held_some;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_partial <= 1'b0;
      jobs_held   <= 6'd0;
      ctl_busy    <= 1'b0;
    end else begin
      job_partial <= job_partial_next;
      jobs_held   <= jobs_held_next;
      ctl_busy    <= job_partial_next | held_next;
    end
  end

endmodule
