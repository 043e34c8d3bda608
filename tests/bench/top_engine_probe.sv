// ============================================================
// top_engine_probe.sv
// Engine port checks bound into the top testbench
// ============================================================

// The sign-off bench must not reach inside the design, so these checks
// stand apart and are compiled in by tests/run_top_bench.sh alone. They
// print with the prefix "probe:", and the script fails a run that shows
// "probe: ERROR".

`timescale 1ns/1ps

module engine_port_probe #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        bench_rst_n,
  input  logic        rst_n,

  input  logic        rd_req_valid,
  input  logic        rd_req_ready,
  input  logic [7:0]  rd_req_tag,
  input  logic        rd_rsp_valid,
  input  logic        rd_rsp_ready,
  input  logic [7:0]  rd_rsp_tag,

  input  logic        wr_req_valid,
  input  logic        wr_req_ready,
  input  logic [33:0] wr_req_addr,
  input  logic        wr_req_last,

  // channel write ports, as the bench samples them
  input  logic [1:0]       channel_valid,
  input  logic [1:0]       channel_ready,
  input  logic [1:0][33:0] channel_addr,
  input  logic [1:0]       channel_last,
  input  logic [1:0][2:0]  channel_tag
);

  localparam int OPEN_LIMIT = 31;
  localparam int BEAT_LIMIT = 32;

  // ==========================================================
  // Sampling
  // ==========================================================

  logic        rd_req_valid_q = 1'b0;
  logic        rd_req_ready_q = 1'b0;
  logic [7:0]  rd_req_tag_q;
  logic        rd_rsp_valid_q = 1'b0;
  logic        rd_rsp_ready_q = 1'b0;
  logic [7:0]  rd_rsp_tag_q;
  logic        wr_req_valid_q = 1'b0;
  logic        wr_req_ready_q = 1'b0;
  logic [33:0] wr_req_addr_q;
  logic        wr_req_last_q;
  logic        rst_n_q        = 1'b0;

  always @(negedge clk) begin
    rd_req_valid_q <= rd_req_valid;
    rd_req_ready_q <= rd_req_ready;
    rd_req_tag_q   <= rd_req_tag;
    rd_rsp_valid_q <= rd_rsp_valid;
    rd_rsp_ready_q <= rd_rsp_ready;
    rd_rsp_tag_q   <= rd_rsp_tag;
    wr_req_valid_q <= wr_req_valid;
    wr_req_ready_q <= wr_req_ready;
    wr_req_addr_q  <= wr_req_addr;
    wr_req_last_q  <= wr_req_last;
    rst_n_q        <= rst_n && bench_rst_n;
  end

  // ==========================================================
  // Read bounds
  // ==========================================================

  int     tag_left [256];
  int     open_requests = 0;
  int     open_beats    = 0;
  int     peak_requests = 0;
  int     peak_beats    = 0;
  longint cycle         = 0;

  initial
    foreach (tag_left[i])
      tag_left[i] = 0;

  function automatic void fail(string message);
    $display("%0t probe: ERROR engine %0d: %s", $time, ENGINE, message);
  endfunction

  // ==========================================================
  // Write units
  // ==========================================================

  // Units as the engine gave them, per channel in order, with whether
  // the second beat followed the first in the next cycle
  logic [33:0] unit_addr [2][$];
  bit          unit_back [2][$];
  bit          beat_open      = 1'b0;
  longint      beat_cycle     = 0;
  int          unit_channel   = 0;
  bit          expect_second [2];
  logic [33:0] expect_addr [2];
  int          back_to_back   = 0;
  int          checked        = 0;

  initial begin
    expect_second = '{1'b0, 1'b0};
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n_q) begin
      foreach (tag_left[i])
        tag_left[i] = 0;
      open_requests = 0;
      open_beats    = 0;
      beat_open     = 1'b0;
      expect_second = '{1'b0, 1'b0};
      for (int channel = 0; channel < 2; channel++) begin
        unit_addr[channel].delete();
        unit_back[channel].delete();
      end
    end else begin

      // requests and beats at the engine port
      if (rd_req_valid_q && rd_req_ready_q) begin
        if (tag_left[rd_req_tag_q] == 0)
          open_requests++;
        tag_left[rd_req_tag_q] += 2;
        open_beats += 2;
      end
      if (rd_rsp_valid_q && rd_rsp_ready_q && tag_left[rd_rsp_tag_q] > 0) begin
        tag_left[rd_rsp_tag_q]--;
        open_beats--;
        if (tag_left[rd_rsp_tag_q] == 0)
          open_requests--;
      end
      if (open_requests > peak_requests) begin
        peak_requests = open_requests;
        if (open_requests > OPEN_LIMIT)
          fail($sformatf("%0d read requests open at the engine port, above %0d", open_requests, OPEN_LIMIT));
      end
      if (open_beats > peak_beats) begin
        peak_beats = open_beats;
        if (open_beats > BEAT_LIMIT)
          fail($sformatf("%0d beats requested and not yet taken at the engine port, above %0d",
                         open_beats, BEAT_LIMIT));
      end

      // second beat offered in the cycle after the first was taken
      for (int channel = 0; channel < 2; channel++) begin
        if (expect_second[channel]) begin
          expect_second[channel] = 1'b0;
          checked++;
          if (!(channel_valid[channel] && channel_last[channel] && channel_tag[channel] == 3'(ENGINE) &&
                channel_addr[channel] == expect_addr[channel]))
            fail($sformatf("cycle %0d: unit %h given in consecutive cycles, channel %0d took its first beat and does not offer the second in the next cycle (valid %b, last %b, engine %0d, unit %h)",
                           cycle, expect_addr[channel], channel, channel_valid[channel], channel_last[channel],
                           channel_tag[channel], channel_addr[channel]));
        end
        if (channel_valid[channel] && channel_ready[channel] && !channel_last[channel] &&
            channel_tag[channel] == 3'(ENGINE)) begin
          if (unit_addr[channel].size() == 0) begin
            fail($sformatf("channel %0d took unit %h, which the engine did not give", channel, channel_addr[channel]));
          end else begin
            if (unit_addr[channel][0] != channel_addr[channel])
              fail($sformatf("channel %0d took unit %h, the engine gave %h next", channel,
                             channel_addr[channel], unit_addr[channel][0]));
            if (unit_back[channel][0]) begin
              expect_second[channel] = 1'b1;
              expect_addr[channel]   = channel_addr[channel];
            end
            void'(unit_addr[channel].pop_front());
            void'(unit_back[channel].pop_front());
          end
        end
      end

      // units at the engine port
      if (wr_req_valid_q && wr_req_ready_q) begin
        if (!wr_req_last_q) begin
          unit_channel = int'(wr_req_addr_q[2]);
          unit_addr[unit_channel].push_back(wr_req_addr_q);
          unit_back[unit_channel].push_back(1'b0);
          beat_open  = 1'b1;
          beat_cycle = cycle;
        end else if (beat_open) begin
          beat_open = 1'b0;
          if (beat_cycle == cycle - 1) begin
            unit_back[unit_channel][unit_back[unit_channel].size() - 1] = 1'b1;
            back_to_back++;
          end
        end
      end
    end
  end

endmodule

module top_engine_probe;

  logic [1:0]       channel_valid;
  logic [1:0]       channel_ready;
  logic [1:0][33:0] channel_addr;
  logic [1:0]       channel_last;
  logic [1:0][2:0]  channel_tag;

  assign channel_valid = {merge_top_tb.ch1_wr_req_valid_q, merge_top_tb.ch0_wr_req_valid_q};
  assign channel_ready = {merge_top_tb.ch1_wr_req_ready, merge_top_tb.ch0_wr_req_ready};
  assign channel_addr  = {merge_top_tb.ch1_wr_req_addr_q, merge_top_tb.ch0_wr_req_addr_q};
  assign channel_last  = {merge_top_tb.ch1_wr_req_last_q, merge_top_tb.ch0_wr_req_last_q};
  assign channel_tag   = {merge_top_tb.ch1_wr_req_tag_q, merge_top_tb.ch0_wr_req_tag_q};

`define ENGINE_PROBE(N) \
  engine_port_probe #(.ENGINE(N)) u_engine``N ( \
    .clk           (merge_top_tb.clk), \
    .bench_rst_n   (merge_top_tb.rst_n), \
    .rst_n         (merge_top_tb.dut.u_engine``N.rst_n), \
    .rd_req_valid  (merge_top_tb.dut.u_engine``N.rd_req_valid), \
    .rd_req_ready  (merge_top_tb.dut.u_engine``N.rd_req_ready), \
    .rd_req_tag    (merge_top_tb.dut.u_engine``N.rd_req_tag), \
    .rd_rsp_valid  (merge_top_tb.dut.u_engine``N.rd_rsp_valid), \
    .rd_rsp_ready  (merge_top_tb.dut.u_engine``N.rd_rsp_ready), \
    .rd_rsp_tag    (merge_top_tb.dut.u_engine``N.rd_rsp_tag), \
    .wr_req_valid  (merge_top_tb.dut.u_engine``N.wr_req_valid), \
    .wr_req_ready  (merge_top_tb.dut.u_engine``N.wr_req_ready), \
    .wr_req_addr   (merge_top_tb.dut.u_engine``N.wr_req_addr), \
    .wr_req_last   (merge_top_tb.dut.u_engine``N.wr_req_last), \
    .channel_valid (channel_valid), \
    .channel_ready (channel_ready), \
    .channel_addr  (channel_addr), \
    .channel_last  (channel_last), \
    .channel_tag   (channel_tag) \
  );

  `ENGINE_PROBE(0)
  `ENGINE_PROBE(1)
  `ENGINE_PROBE(2)
  `ENGINE_PROBE(3)
  `ENGINE_PROBE(4)
  `ENGINE_PROBE(5)

  final begin
    $display("probe: engine port read peaks (requests open/beats not taken): %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
             u_engine0.peak_requests, u_engine0.peak_beats, u_engine1.peak_requests, u_engine1.peak_beats,
             u_engine2.peak_requests, u_engine2.peak_beats, u_engine3.peak_requests, u_engine3.peak_beats,
             u_engine4.peak_requests, u_engine4.peak_beats, u_engine5.peak_requests, u_engine5.peak_beats);
    $display("probe: units given in consecutive cycles %0d, second beat checked at the channel %0d",
             u_engine0.back_to_back + u_engine1.back_to_back + u_engine2.back_to_back +
             u_engine3.back_to_back + u_engine4.back_to_back + u_engine5.back_to_back,
             u_engine0.checked + u_engine1.checked + u_engine2.checked +
             u_engine3.checked + u_engine4.checked + u_engine5.checked);
  end

endmodule

bind merge_top_tb top_engine_probe u_engine_probe ();
