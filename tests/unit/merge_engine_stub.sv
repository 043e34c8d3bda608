// ============================================================
// merge_engine_stub.sv
// Stand-in partition for the top-level unit tests
// ============================================================

module merge_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_last,
  input  logic [45:0]  desc_data,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [33:0]  rd_req_addr,
  output logic [7:0]   rd_req_tag,
  input  logic         rd_rsp_valid,
  output logic         rd_rsp_ready,
  input  logic [255:0] rd_rsp_data,
  input  logic [7:0]   rd_rsp_tag,
  input  logic         rd_rsp_beat,
  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [33:0]  wr_req_addr,
  output logic         wr_req_last,
  output logic [255:0] wr_req_data,
  input  logic         wr_rsp_valid,
  output logic         wr_rsp_ready,
  output logic         ctl_done_valid,
  input  logic         ctl_done_ready,
  output logic [6:0]   ctl_done_tag,
  output logic [33:0]  ctl_done_len,
  output logic [39:0]  ctl_done_keys,
  output logic         ctl_busy,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_pass,
  output logic [3:0]   bist_fail_macro,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import unit_pkg::*;

  int index;
  int bist_timer;

  // the instance name ends in the engine number
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    index         = instance_name[instance_name.len()-1] - "0";
  end

  assign scan_out = 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_ready     <= 1'b0;
      rd_req_valid   <= 1'b0;
      rd_rsp_ready   <= 1'b0;
      wr_req_valid   <= 1'b0;
      wr_rsp_ready   <= 1'b0;
      ctl_done_valid <= 1'b0;
      ctl_busy       <= 1'b0;
      bist_busy      <= 1'b0;
      bist_done      <= 1'b0;
      bist_timer     = 0;

      // everything queued or counted before a reset is dropped with it
      desc_count[index]  = 0;
      jobs_held[index]   = 0;
      done_head[index]   = done_tail[index];
      read_head[index]   = read_tail[index];
      beats_in[index]    = 0;
      beat_errors[index] = 0;
      write_head[index]  = write_tail[index];
      acks_in[index]     = 0;
      bist_starts[index] = 0;
    end else begin
      rd_rsp_ready <= 1'b1;
      wr_rsp_ready <= 1'b1;

      // descriptors
      if (desc_valid && desc_ready) begin
        desc_log[index][desc_count[index] % LOG]      = desc_data;
        desc_last_log[index][desc_count[index] % LOG] = desc_last;
        desc_count[index]++;
        if (desc_last) begin
          jobs_held[index]++;
        end
      end
      desc_ready <= !desc_hold[index] && !bist_busy;

      // results
      if (ctl_done_valid && ctl_done_ready) begin
        done_head[index]++;
        jobs_held[index]--;
      end
      if (done_head[index] != done_tail[index] && jobs_held[index] > 0) begin
        {ctl_done_tag, ctl_done_len, ctl_done_keys} <= done_queue[index][done_head[index] % LOG];
        ctl_done_valid <= 1'b1;
      end else begin
        ctl_done_valid <= 1'b0;
      end
      ctl_busy <= (jobs_held[index] > 0);

      // self-test
      bist_done <= 1'b0;
      if (bist_start && !ctl_busy && !bist_busy) begin
        bist_busy  <= 1'b1;
        bist_timer = bist_cycles;
        bist_starts[index]++;
      end else if (bist_busy) begin
        bist_timer--;
        if (bist_timer == 0) begin
          bist_busy       <= 1'b0;
          bist_done       <= 1'b1;
          bist_pass       <= bist_pass_set[index];
          bist_fail_macro <= bist_fail_set[index];
        end
      end

      // read requests
      if (rd_req_valid && rd_req_ready) begin
        read_head[index]++;
      end
      if (read_head[index] != read_tail[index]) begin
        rd_req_valid <= 1'b1;
        rd_req_addr  <= read_addr[index][read_head[index] % LOG];
        rd_req_tag   <= read_tag[index][read_head[index] % LOG];
        tag_addr[index][read_tag[index][read_head[index] % LOG]] = read_addr[index][read_head[index] % LOG];
      end else begin
        rd_req_valid <= 1'b0;
      end

      // read beats
      if (rd_rsp_valid && rd_rsp_ready) begin
        if (rd_rsp_data[33:0] != tag_addr[index][rd_rsp_tag] ||
            rd_rsp_data[34] != rd_rsp_beat ||
            rd_rsp_data[42:35] != rd_rsp_tag ||
            rd_rsp_data[45:43] != 3'(index) ||
            rd_rsp_data != beat_data(rd_rsp_data[33:0], rd_rsp_beat, {3'(index), rd_rsp_tag})) begin
          beat_errors[index]++;
        end
        beat_addr_log[index][beats_in[index] % LOG]  = rd_rsp_data[33:0];
        beat_cycle_log[index][beats_in[index] % LOG] = cycle;
        beats_in[index]++;
      end

      // write units, both beats back to back
      if (wr_req_valid && wr_req_ready) begin
        if (wr_req_last) begin
          write_head[index]++;
        end
      end
      if (!wr_req_valid || wr_req_ready) begin
        if (wr_req_valid && !wr_req_last) begin
          wr_req_last <= 1'b1;
          wr_req_data <= {221'd0, 1'b1, wr_req_addr};
        end else if (write_head[index] != write_tail[index]) begin
          wr_req_valid <= 1'b1;
          wr_req_last  <= 1'b0;
          wr_req_addr  <= write_addr[index][write_head[index] % LOG];
          wr_req_data  <= {221'd0, 1'b0, write_addr[index][write_head[index] % LOG]};
        end else begin
          wr_req_valid <= 1'b0;
        end
      end
      if (wr_rsp_valid && wr_rsp_ready) begin
        acks_in[index]++;
      end
    end
  end

endmodule
