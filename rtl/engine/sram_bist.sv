// ============================================================
// sram_bist.sv
// March C- controller for every engine SRAM
// ============================================================

module sram_bist #(
  parameter int FAN_IN = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [3+FAN_IN:0] bist_error,

  output logic              bist_en,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [6:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_expect,

  output logic              busy,
  output logic              held,
  output logic              done,
  output logic              pass,
  output logic [3:0]        fail_macro
);

  // Error pulses come back three cycles after a read leaves the bus register
  localparam int DRAIN = 6;

  // ------------------------------------------------------------
  // March elements
  // ------------------------------------------------------------
  // Element 0 writes only and element 5 reads only. Every other element reads
  // in one cycle and writes in the next, since the single-port stores cannot
  // do both at once.
  logic [2:0] element;
  logic [6:0] address;
  logic       phase;
  logic       running;
  logic       draining;
  logic [2:0] drain_count;

  logic       element_read;
  logic       element_write;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       step_read;
  logic       step_write;
  logic       address_last;

  always_comb begin
    element_read  = (element != 3'd0);
    element_write = (element != 3'd5);
    element_down  = (element == 3'd3) | (element == 3'd4);
    read_value    = (element == 3'd2) | (element == 3'd4);
    write_value   = (element == 3'd1) | (element == 3'd3);
  end

  assign step_read    = running & element_read & (!element_write | !phase);
  assign step_write   = running & element_write & (!element_read | phase);
  assign address_last = element_down ? (address == 7'd0) : (address == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= 3'd0;
      element     <= 3'd0;
      address     <= 7'd0;
      phase       <= 1'b0;
    end else if (start && !running && !draining) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      phase   <= 1'b0;
    end else if (running) begin
      if (element_read && element_write && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (address_last) begin
          if (element == 3'd5) begin
            running     <= 1'b0;
            draining    <= 1'b1;
            drain_count <= 3'(DRAIN - 1);
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;
          end
        end else if (element_down) begin
          address <= address - 7'd1;
        end else begin
          address <= address + 7'd1;
        end
      end
    end else if (draining) begin
      if (drain_count == 3'd0) begin
        draining <= 1'b0;
      end else begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Bus register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en  <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en  <= running | draining | start;
      bist_wen <= step_write;
      bist_ren <= step_read;
    end
  end

  // The wrappers take the bus through one more register stage, so the macros
  // stay with the test until two cycles after busy falls. Functional logic
  // waits on held, not on busy, to avoid an access that the test port drops.
  logic bus_copied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_copied <= 1'b0;
    end else begin
      bus_copied <= bist_en;
    end
  end

  assign held = bist_en | bus_copied;

  always_ff @(posedge clk) begin
    bist_addr   <= address;
    bist_data   <= write_value;
    bist_expect <= read_value;
  end

  // ------------------------------------------------------------
  // Result
  // ------------------------------------------------------------
  logic       fail_seen;
  logic [3:0] fail_first;
  logic [3:0] fail_lowest;
  logic       finish;

  always_comb begin
    fail_lowest = 4'd15;
    for (int m = 3 + FAN_IN; m >= 0; m--) begin
      if (bist_error[m]) fail_lowest = 4'(m);
    end
  end

  assign finish = draining & (drain_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      pass       <= 1'b0;
      fail_macro <= 4'd15;
      fail_seen  <= 1'b0;
      fail_first <= 4'd15;
    end else begin
      busy <= (running | draining | start) & !finish;
      done <= finish;
      if (start && !running && !draining) begin
        fail_seen  <= 1'b0;
        fail_first <= 4'd15;
      end else if ((running || draining) && !fail_seen && (bist_error != '0)) begin
        fail_seen  <= 1'b1;
        fail_first <= fail_lowest;
      end
      if (finish) begin
        pass       <= !fail_seen;
        fail_macro <= fail_first;
      end
    end
  end

endmodule
