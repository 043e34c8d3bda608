// ============================================================
// engine_writer.sv
// Write-port model, output and result checks
// ============================================================

module engine_writer
  import engine_case_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic         desc_ready,
  input  logic         desc_last,

  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [33:0]  wr_req_addr,
  input  logic         wr_req_last,
  input  logic [255:0] wr_req_data,
  output logic         wr_rsp_valid,
  input  logic         wr_rsp_ready,

  input  logic         ctl_done_valid,
  output logic         ctl_done_ready,
  input  logic [6:0]   ctl_done_tag,
  input  logic [33:0]  ctl_done_len,
  input  logic [39:0]  ctl_done_keys,

  output int           results_taken
);

  localparam int SALT = 29;

  longint unsigned cycle        = 0;
  longint unsigned random_state = 1;
  bit              seeded       = 1'b0;

  // ------------------------------------------------------------
  // Output tracking since reset
  // ------------------------------------------------------------
  int              out_count     = 0;
  int              write_job     = 0;
  longint unsigned write_unit    = 0;
  bit              write_beat    = 1'b0;
  longint unsigned units_written = 0;
  longint unsigned units_acked   = 0;
  longint unsigned ack_due [$];
  bit              ack_showing   = 1'b0;

  int              presented     = 0;
  int              taken         = 0;
  bit              result_shown  = 1'b0;

  int              stretch_left  = 0;
  bit              stretch_low   = 1'b0;

  // ------------------------------------------------------------
  // Throughput window
  // ------------------------------------------------------------
  longint unsigned measure_desc_cycle = 0;
  longint unsigned unit_cycle [$];

  initial begin
    wr_req_ready   = 1'b1;
    wr_rsp_valid   = 1'b0;
    ctl_done_ready = 1'b1;
    results_taken  = 0;
  end

  function automatic engine_job out_job(int position);
    return jobs[job_order[position]];
  endfunction

  // units of the jobs at positions 0 to position
  function automatic longint unsigned units_through(int position);
    longint unsigned units = 0;
    for (int i = 0; i <= position; i++) units += out_job(i).expect_len;
    return units;
  endfunction

  function automatic void push_ack();
    longint unsigned due = cycle + longint'(random_range(random_state, ack_delay_min, ack_delay_max));
    int              at  = 0;
    if (ack_hold_pct > 0 && random_percent(random_state, ack_hold_pct)) due += longint'(random_range(random_state, 100, 300));
    while (at < ack_due.size() && ack_due[at] <= due) at++;
    ack_due.insert(at, due);
  endfunction

  // ------------------------------------------------------------
  // Throughput figure
  // ------------------------------------------------------------
  // Keys merged per 1,000 cycles between the writes that carry the starts of
  // two blocks well inside the job (a tenth of the blocks in from each end).
  // A block start is written once its 128 keys have been merged, so the
  // fixed latency of fetch, tree and packer cancels out. Jobs of fewer than
  // four blocks fall back to keys over cycles from output descriptor to
  // result.
  function automatic void report_figure(engine_job job);
    longint unsigned starts [$];
    longint unsigned keys;
    longint unsigned cycles;
    int              first;
    int              last;

    image_blocks(job, starts);
    first = starts.size() / 10;
    if (first < 1) first = 1;
    last  = starts.size() - 1 - starts.size() / 10;

    if (starts.size() >= 4 && last > first) begin
      keys   = longint'(BLOCK_KEYS) * (last - first);
      cycles = unit_cycle[starts[last] / 8] - unit_cycle[starts[first] / 8];
      $display("throughput window: blocks %0d to %0d of %0d, %0d keys in %0d cycles", first, last, starts.size(), keys, cycles);
    end else begin
      keys   = job.expect_keys;
      cycles = cycle - measure_desc_cycle;
      $display("throughput from output descriptor to result: %0d keys in %0d cycles", keys, cycles);
    end

    if (cycles == 0) fail("figure", "empty throughput window");
    else $display("FIGURE keys_per_kcycle %0d", (keys * 1000 + cycles / 2) / cycles);
  endfunction

  // ------------------------------------------------------------
  // Port model
  // ------------------------------------------------------------
  always @(posedge clk) begin
    automatic engine_job       job;
    automatic longint unsigned word;
    automatic longint unsigned expected_addr;
    automatic bit [63:0]       got;

    cycle++;
    if (!seeded) begin
      random_state = seed_state(SALT);
      seeded       = 1'b1;
    end

    if (!rst_n) begin
      out_count     = 0;
      write_job     = 0;
      write_unit    = 0;
      write_beat    = 1'b0;
      units_written = 0;
      units_acked   = 0;
      ack_due.delete();
      ack_showing   = 1'b0;
      presented     = 0;
      taken         = 0;
      result_shown  = 1'b0;
      stretch_left  = 0;
      stretch_low   = 1'b0;
      wr_rsp_valid   <= 1'b0;
      wr_req_ready   <= next_random(random_state) < 32'h8000_0000;
      ctl_done_ready <= next_random(random_state) < 32'h8000_0000;
    end else begin
      // output descriptors
      if (desc_valid && desc_ready && desc_last) begin
        if (out_count < job_order.size() && job_order[out_count] == measure_job) measure_desc_cycle = cycle;
        out_count++;
      end

      // Results are checked before this edge's writes and acknowledgements,
      // because a result may not appear in the cycle that they complete in.
      if (ctl_done_valid) begin
        if (!result_shown) begin
          if (presented >= out_count) begin
            fail("result", $sformatf("result (tag %h) presented with no job held", ctl_done_tag));
          end else begin
            if (units_written < units_through(presented))
              fail("result", $sformatf("result of job %0d presented before its last unit was written", job_order[presented]));
            if (units_acked < units_through(presented))
              fail("result", $sformatf("result of job %0d presented with %0d of its units unacknowledged", job_order[presented], units_through(presented) - units_acked));
          end
          presented++;
          result_shown = 1'b1;
        end
        if (ctl_done_ready) begin
          if (taken < out_count) begin
            job = out_job(taken);
            if (ctl_done_tag != job.expect_tag || ctl_done_len != job.expect_len || ctl_done_keys != job.expect_keys)
              fail("result", $sformatf("job %0d: tag %h length %0d keys %0d, expected tag %h length %0d keys %0d",
                                       job.index, ctl_done_tag, ctl_done_len, ctl_done_keys, job.expect_tag, job.expect_len, job.expect_keys));
            if (job.index == measure_job) report_figure(job);
          end
          taken++;
          result_shown = 1'b0;
        end
      end

      // write beats
      if (wr_req_valid && wr_req_ready) begin
        while (write_job < out_count && write_unit >= out_job(write_job).expect_len) begin
          write_job++;
          write_unit = 0;
        end
        if (write_job >= out_count) begin
          fail("write", $sformatf("write to unit %h with no job expecting output", wr_req_addr));
        end else begin
          job           = out_job(write_job);
          expected_addr = job.out_start + write_unit;
          if (wr_req_addr != expected_addr)
            fail("write", $sformatf("job %0d unit %0d: address %h, expected %h", job.index, write_unit, wr_req_addr, expected_addr));
          if (wr_req_last != write_beat)
            fail("write", $sformatf("job %0d unit %0d: last flag %0d on beat %0d", job.index, write_unit, wr_req_last, write_beat));
          for (int k = 0; k < 4; k++) begin
            word = write_unit * 8 + (write_beat ? 4 : 0) + k;
            got  = wr_req_data[64 * k +: 64];
            if (got != job.image[word]) begin
              fail("write", $sformatf("job %0d word %0d (unit %0d beat %0d): %h, expected %h", job.index, word, write_unit, write_beat, got, job.image[word]));
              break;
            end
          end
          if (job.index == measure_job && !write_beat) unit_cycle.push_back(cycle);
          if (write_beat) begin
            write_unit++;
            units_written++;
            push_ack();
          end
          write_beat = !write_beat;
        end
      end

      // acknowledgements
      if (ack_showing && wr_rsp_ready) begin
        void'(ack_due.pop_front());
        units_acked++;
        ack_showing = 1'b0;
      end
      if (!ack_showing && ack_due.size() > 0 && ack_due[0] <= cycle + 1) ack_showing = 1'b1;
      wr_rsp_valid <= ack_showing;

      // back-pressure
      wr_req_ready <= !write_hold && ((wr_req_stall_pct == 0) || !random_percent(random_state, wr_req_stall_pct));
      if (done_hold) begin
        ctl_done_ready <= 1'b0;
      end else if (done_stretches) begin
        if (stretch_left == 0) begin
          stretch_low  = !stretch_low;
          stretch_left = stretch_low ? random_range(random_state, 200, 1500) : random_range(random_state, 20, 200);
        end
        stretch_left--;
        ctl_done_ready <= !stretch_low;
      end else begin
        ctl_done_ready <= (done_stall_pct == 0) || !random_percent(random_state, done_stall_pct);
      end
    end

    results_taken <= taken;
  end

endmodule
