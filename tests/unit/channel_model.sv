// ============================================================
// channel_model.sv
// Memory channel model for the top-level unit tests
// ============================================================

module channel_model #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [33:0]  rd_req_addr,
  input  logic [10:0]  rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [255:0] rd_rsp_data,
  output logic [10:0]  rd_rsp_tag,
  output logic         rd_rsp_beat,
  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [33:0]  wr_req_addr,
  input  logic         wr_req_last,
  input  logic [255:0] wr_req_data,
  input  logic [2:0]   wr_req_tag,
  output logic         wr_rsp_valid,
  input  logic         wr_rsp_ready,
  output logic [2:0]   wr_rsp_tag
);

  import unit_pkg::*;

  // requests waiting for their beats
  logic [33:0] pend_addr [$];
  logic [10:0] pend_tag  [$];
  longint      pend_due  [$];
  int          beat_next;
  logic [2:0]  ack_tag   [$];
  longint      ack_due   [$];
  bit          unit_open;
  logic [2:0]  unit_engine;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_req_ready <= 1'b0;
      rd_rsp_valid <= 1'b0;
      wr_req_ready <= 1'b0;
      wr_rsp_valid <= 1'b0;
      pend_addr.delete();
      pend_tag.delete();
      pend_due.delete();
      ack_tag.delete();
      ack_due.delete();
      beat_next = 0;
      unit_open = 0;
      req_count[CHANNEL]       = 0;
      wr_beats[CHANNEL]        = 0;
      wr_order_errors[CHANNEL] = 0;
    end else begin
      rd_req_ready <= 1'b1;
      wr_req_ready <= 1'b1;

      // read requests
      if (rd_req_valid && rd_req_ready) begin
        req_addr_log[CHANNEL][req_count[CHANNEL] % LOG] = rd_req_addr;
        req_tag_log[CHANNEL][req_count[CHANNEL] % LOG]  = rd_req_tag;
        req_count[CHANNEL]++;
        pend_addr.push_back(rd_req_addr);
        pend_tag.push_back(rd_req_tag);
        pend_due.push_back(cycle + longint'(channel_latency[CHANNEL]));
      end

      // read beats, two per request
      if (rd_rsp_valid && rd_rsp_ready) begin
        if (beat_next == 1) begin
          void'(pend_addr.pop_front());
          void'(pend_tag.pop_front());
          void'(pend_due.pop_front());
          beat_next = 0;
        end else begin
          beat_next = 1;
        end
      end
      if (!rd_rsp_valid || rd_rsp_ready) begin
        if (pend_addr.size() > 0 && pend_due[0] <= cycle && !channel_hold[CHANNEL]) begin
          rd_rsp_valid <= 1'b1;
          rd_rsp_tag   <= pend_tag[0];
          rd_rsp_beat  <= 1'(beat_next);
          rd_rsp_data  <= beat_data(pend_addr[0], 1'(beat_next), pend_tag[0]);
        end else begin
          rd_rsp_valid <= 1'b0;
        end
      end

      // write beats, checking that a unit is never split
      if (wr_req_valid && wr_req_ready) begin
        if (unit_open && (wr_req_tag != unit_engine || !wr_req_last)) begin
          wr_order_errors[CHANNEL]++;
        end
        if (!unit_open && wr_req_last) begin
          wr_order_errors[CHANNEL]++;
        end
        if (wr_req_data[33:0] != wr_req_addr || wr_req_data[34] != wr_req_last) begin
          wr_order_errors[CHANNEL]++;
        end
        wr_addr_log[CHANNEL][wr_beats[CHANNEL] % LOG] = wr_req_addr;
        wr_tag_log[CHANNEL][wr_beats[CHANNEL] % LOG]  = wr_req_tag;
        wr_last_log[CHANNEL][wr_beats[CHANNEL] % LOG] = wr_req_last;
        wr_beats[CHANNEL]++;
        unit_open   = !wr_req_last;
        unit_engine = wr_req_tag;
        if (wr_req_last) begin
          ack_tag.push_back(wr_req_tag);
          ack_due.push_back(cycle + 6);
        end
      end

      // acknowledgements
      if (wr_rsp_valid && wr_rsp_ready) begin
        void'(ack_tag.pop_front());
        void'(ack_due.pop_front());
      end
      if (!wr_rsp_valid || wr_rsp_ready) begin
        if (ack_tag.size() > 0 && ack_due[0] <= cycle) begin
          wr_rsp_valid <= 1'b1;
          wr_rsp_tag   <= ack_tag[0];
        end else begin
          wr_rsp_valid <= 1'b0;
        end
      end
    end
  end

endmodule
