// ============================================================
// engine_memory.sv
// Read-port memory model and read request checks
// ============================================================

module engine_memory
  import engine_case_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic         desc_ready,
  input  logic         desc_last,
  input  logic [45:0]  desc_data,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [33:0]  rd_req_addr,
  input  logic [7:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [255:0] rd_rsp_data,
  output logic [7:0]   rd_rsp_tag,
  output logic         rd_rsp_beat,

  output int           start_bound [FAN_IN],
  output int           start_seen  [FAN_IN],
  output int           beats_open
);

  localparam int SALT         = 17;
  localparam int RELEASE_WAIT = 48;
  localparam int FIRST_SPREAD = 24;
  localparam int SPLIT_IDLE   = 64;
  localparam int SPLIT_WAIT   = 600;
  localparam int FILL_POOL    = 32;
  localparam int FILL_IDLE    = 16;
  localparam int FILL_WAIT    = 16;

  longint unsigned cycle        = 0;
  longint unsigned random_state = 1;
  bit              seeded       = 1'b0;

  // ------------------------------------------------------------
  // Outstanding requests, by tag
  // ------------------------------------------------------------
  bit              open_request [256];
  bit [1:0]        open_beats   [256];
  longint unsigned open_addr    [256];
  int              beat_count    = 0;
  int              request_count = 0;
  bit              beats_over    = 1'b0;
  bit              requests_over = 1'b0;

  // ------------------------------------------------------------
  // Response schedule: {beat, tag} and the edge at which it is due
  // ------------------------------------------------------------
  bit [8:0]        due_beat  [$];
  longint unsigned due_cycle [$];
  bit              slot_used [longint unsigned];
  bit              showing   = 1'b0;
  bit [8:0]        shown     = '0;
  bit              releasing = 1'b0;

  // Second beats held back, and when each was due
  bit [8:0]        held_beat  [$];
  longint unsigned held_since [$];
  longint unsigned last_request = 0;

  // Lane sequence: the count of beats taken since reset picks the lane.
  // Answers start once FILL_POOL beats are due or the engine has stopped
  // asking for FILL_IDLE cycles.
  longint unsigned beats_sent = 0;
  bit              filling    = 1'b0;
  int              fill_stall = 0;

  // ------------------------------------------------------------
  // Lane read tracking
  // ------------------------------------------------------------
  // lane_taken counts the lane's descriptors since reset, lane_run is the
  // position in job_order of the run being read (-1 before the first).
  int              lane_taken [FAN_IN];
  int              lane_run   [FAN_IN];
  longint unsigned lane_next  [FAN_IN];
  int              lane_open  [FAN_IN];

  initial begin
    rd_req_ready = 1'b1;
    rd_rsp_valid = 1'b0;
    rd_rsp_data  = '0;
    rd_rsp_tag   = '0;
    rd_rsp_beat  = 1'b0;
    beats_open   = 0;
    for (int i = 0; i < 256; i++) begin
      open_request[i] = 1'b0;
      open_beats[i]   = 2'b00;
      open_addr[i]    = 0;
    end
    for (int lane = 0; lane < FAN_IN; lane++) begin
      lane_taken[lane]  = 0;
      lane_run[lane]    = -1;
      lane_next[lane]   = 0;
      lane_open[lane]   = 0;
      start_bound[lane] = 0;
      start_seen[lane]  = 0;
    end
  end

  function automatic bit random_bit();
    int unsigned value = next_random(random_state);
    return value[0];
  endfunction

  function automatic engine_job run_job(int position);
    return jobs[job_order[position]];
  endfunction

  // ------------------------------------------------------------
  // Slot allocation
  // ------------------------------------------------------------
  // Nearest free edge at or below want and not before earliest, else the
  // first free one above want.
  function automatic longint unsigned claim_slot(longint unsigned want, longint unsigned earliest);
    longint unsigned slot = want;
    while (slot >= earliest) begin
      if (!slot_used.exists(slot)) begin
        slot_used[slot] = 1'b1;
        return slot;
      end
      slot--;
    end
    slot = want + 1;
    while (slot_used.exists(slot)) slot++;
    slot_used[slot] = 1'b1;
    return slot;
  endfunction

  function automatic void schedule(bit [7:0] tag);
    int              latency   = random_range(random_state, latency_min, latency_max);
    bit              last_beat = beat_shuffle ? random_bit() : 1'b1;
    int              spread    = (beat_shuffle && latency > 3) ? random_range(random_state, 0, (latency - 3 < FIRST_SPREAD) ? latency - 3 : FIRST_SPREAD) : 0;
    longint unsigned last_slot;
    longint unsigned first_slot;

    last_slot  = claim_slot(cycle + latency, cycle + 2);
    if (latency_min == latency_max && last_slot != cycle + latency) fail("memory", "fixed read latency not kept");
    first_slot = claim_slot(last_slot - 1 - spread, cycle + 1);
    if (first_slot > last_slot) begin
      longint unsigned swap = first_slot;
      first_slot = last_slot;
      last_slot  = swap;
    end
    due_beat.push_back({~last_beat, tag});
    due_cycle.push_back(first_slot);
    if (split_hold) begin
      slot_used.delete(last_slot);
      held_beat.push_back({last_beat, tag});
      held_since.push_back(last_slot);
    end else begin
      due_beat.push_back({last_beat, tag});
      due_cycle.push_back(last_slot);
    end
  endfunction

  // Held second beats go out together once the engine has stopped asking
  // for SPLIT_IDLE cycles or the oldest has waited SPLIT_WAIT cycles. The
  // port's request count is left to the engine, so a design that opens too
  // many requests shows it here.
  function automatic void release_held();
    if (held_beat.size() == 0) return;
    if (cycle - last_request < SPLIT_IDLE && cycle < held_since[0] + SPLIT_WAIT) return;
    foreach (held_beat[i]) begin
      due_beat.push_back(held_beat[i]);
      due_cycle.push_back(claim_slot(cycle + 1, cycle + 1));
    end
    held_beat.delete();
    held_since.delete();
  endfunction

  // ------------------------------------------------------------
  // Read address rules
  // ------------------------------------------------------------
  // A lane reads consecutive units of its run, up to 16 units past the padded
  // end. It moves to the start of its next non-empty run only after reading
  // its run to the end and with every request of that run answered.
  function automatic void check_address(int lane, longint unsigned address);
    int position;

    if (lane_run[lane] >= 0) begin
      engine_job job = run_job(lane_run[lane]);
      if (address == lane_next[lane] && address < job.run_end[lane] + OVER_READ_UNITS) begin
        lane_next[lane]++;
        return;
      end
      if (address == lane_next[lane] && (lane_run[lane] + 1 >= lane_taken[lane] || address != run_job(lane_run[lane] + 1).run_start[lane])) begin
        fail("read", $sformatf("lane %0d reads unit %h, past the 1 KB over-read of its run (padded end %h)", lane, address, job.run_end[lane]));
        lane_next[lane]++;
        return;
      end
    end

    position = lane_run[lane] + 1;
    while (position < lane_taken[lane] && run_job(position).run_empty[lane]) position++;
    if (position >= lane_taken[lane]) begin
      fail("read", $sformatf("lane %0d reads unit %h outside its runs (next unit %h)", lane, address, lane_next[lane]));
      return;
    end

    if (address != run_job(position).run_start[lane]) begin
      fail("read", $sformatf("lane %0d reads unit %h, expected unit %h or the next run at %h", lane, address, lane_next[lane], run_job(position).run_start[lane]));
      return;
    end
    if (lane_run[lane] >= 0 && lane_next[lane] < run_job(lane_run[lane]).run_end[lane]) begin
      fail("read", $sformatf("lane %0d starts its next run at %h before reading its run to unit %h", lane, address, run_job(lane_run[lane]).run_end[lane]));
    end
    if (lane_open[lane] != 0) begin
      fail("read", $sformatf("lane %0d starts its next run at %h with %0d requests unanswered", lane, address, lane_open[lane]));
    end

    lane_run[lane]  = position;
    lane_next[lane] = address + 1;
  endfunction

  // Runs of the lane that may have started: the first at once, each later one
  // once the run before it is empty or read to the end and answered.
  function automatic int started_bound(int lane);
    int bound = 0;
    for (int position = 0; position < lane_taken[lane]; position++) begin
      if (position == 0) begin
        bound = 1;
      end else if (run_job(position - 1).run_empty[lane] || lane_run[lane] > position - 1) begin
        bound = position + 1;
      end else if (lane_run[lane] == position - 1 && lane_next[lane] >= run_job(position - 1).run_end[lane] && lane_open[lane] == 0) begin
        bound = position + 1;
      end else begin
        break;
      end
    end
    return bound;
  endfunction

  // ------------------------------------------------------------
  // Port model
  // ------------------------------------------------------------
  always @(posedge clk) begin
    automatic int              lane;
    automatic int              ready_count;
    automatic int              pick;
    automatic int              choice;
    automatic int              found;
    automatic longint unsigned oldest;
    automatic longint unsigned base;
    automatic bit [7:0]        tag;
    automatic bit              beat;

    cycle++;
    if (!seeded) begin
      random_state = seed_state(SALT);
      seeded       = 1'b1;
    end

    if (!rst_n) begin
      // reset: outstanding reads are dropped, as the channel controllers are
      for (int i = 0; i < 256; i++) begin
        open_request[i] = 1'b0;
        open_beats[i]   = 2'b00;
      end
      due_beat.delete();
      due_cycle.delete();
      slot_used.delete();
      held_beat.delete();
      held_since.delete();
      beat_count    = 0;
      request_count = 0;
      showing       = 1'b0;
      releasing     = 1'b0;
      beats_sent    = 0;
      filling       = 1'b0;
      fill_stall    = 0;
      for (int lane = 0; lane < FAN_IN; lane++) begin
        lane_taken[lane] = 0;
        lane_run[lane]   = -1;
        lane_next[lane]  = 0;
        lane_open[lane]  = 0;
      end
      rd_rsp_valid <= 1'b0;
      rd_rsp_data  <= {8{next_random(random_state)}};
      rd_req_ready <= random_bit();
    end else begin
      // descriptors
      if (desc_valid && desc_ready && !desc_last && int'(desc_data[38:35]) < FAN_IN) begin
        lane_taken[desc_data[38:35]]++;
      end

      // requests
      if (rd_req_valid && rd_req_ready) begin
        lane = int'(rd_req_tag[7:4]);
        if (lane >= FAN_IN) begin
          fail("read", $sformatf("request tag %h names lane %0d", rd_req_tag, lane));
        end else if (open_request[rd_req_tag]) begin
          fail("read", $sformatf("request tag %h reused while outstanding (unit %h)", rd_req_tag, rd_req_addr));
        end else begin
          check_address(lane, rd_req_addr);
          open_request[rd_req_tag] = 1'b1;
          open_beats[rd_req_tag]   = 2'b11;
          open_addr[rd_req_tag]    = rd_req_addr;
          lane_open[lane]++;
          beat_count += 2;
          request_count++;
          last_request = cycle;
          schedule(rd_req_tag);
        end
      end

      // beat taken
      if (showing && rd_rsp_ready) begin
        tag   = shown[7:0];
        beat  = shown[8];
        found = -1;
        foreach (due_beat[i]) begin
          if (found < 0 && due_beat[i] == shown) found = i;
        end
        if (found >= 0) begin
          slot_used.delete(due_cycle[found]);
          due_beat.delete(found);
          due_cycle.delete(found);
        end
        open_beats[tag][beat] = 1'b0;
        beat_count--;
        beats_sent++;
        if (open_beats[tag] == 2'b00) begin
          open_request[tag] = 1'b0;
          lane_open[tag[7:4]]--;
          request_count--;
        end
        showing = 1'b0;
      end

      // Port bounds, counted after this edge's transfers: a beat from the
      // edge that takes its request to the edge that takes the beat, a
      // request until the edge that takes its second beat
      if (beat_count > beat_peak)            beat_peak         = beat_count;
      if (request_count > request_peak)      request_peak      = request_count;
      if (beat_count > pass_beat_peak)       pass_beat_peak    = beat_count;
      if (request_count > pass_request_peak) pass_request_peak = request_count;
      // Each bound is reported once a run, and the peak line at the end
      // gives how far it went.
      if (beat_count > MAX_BEATS && !beats_over)
        fail("read", $sformatf("read port bound exceeded: %0d beats requested and not taken, at most %0d", beat_count, MAX_BEATS));
      if (request_count > MAX_REQUESTS && !requests_over)
        fail("read", $sformatf("read port bound exceeded: %0d requests open, at most %0d", request_count, MAX_REQUESTS));
      if (beat_count > MAX_BEATS)       beats_over    = 1'b1;
      if (request_count > MAX_REQUESTS) requests_over = 1'b1;

      release_held();

      // next beat
      if (!showing) begin
        ready_count = 0;
        pick        = -1;
        oldest      = '1;
        foreach (due_cycle[i]) begin
          if (due_cycle[i] <= cycle + 1) begin
            ready_count++;
            if (due_cycle[i] < oldest) begin
              oldest = due_cycle[i];
              pick   = i;
            end
          end
        end

        // Bunched responses are held until 32 beats are due or the oldest
        // has waited RELEASE_WAIT cycles, then sent back to back.
        if (bunch) begin
          if (ready_count == 0) releasing = 1'b0;
          else if (ready_count >= MAX_BEATS || cycle + 1 - oldest >= RELEASE_WAIT) releasing = 1'b1;
          if (!releasing) pick = -1;
          else if (pick >= 0) begin
            choice = random_range(random_state, 0, ready_count - 1);
            foreach (due_cycle[i]) begin
              if (due_cycle[i] <= cycle + 1) begin
                if (choice == 0) pick = i;
                choice--;
              end
            end
          end
        end

        // Held answers: most cycles stay idle, and the beat sent is any
        // of those due
        if (rsp_hold_pct > 0 && pick >= 0) begin
          if (random_percent(random_state, rsp_hold_pct)) begin
            pick = -1;
          end else begin
            choice = random_range(random_state, 0, ready_count - 1);
            foreach (due_cycle[i]) begin
              if (due_cycle[i] <= cycle + 1) begin
                if (choice == 0) pick = i;
                choice--;
              end
            end
          end
        end

        // Lane sequence: the oldest due beat of the lane that the sequence
        // names next, or of any lane once that lane has kept it waiting
        // FILL_WAIT cycles
        if (fill_lanes.size() > 0) begin
          if (ready_count == 0) filling = 1'b0;
          else if (ready_count >= FILL_POOL || cycle - last_request >= FILL_IDLE) filling = 1'b1;
          if (!filling) begin
            pick = -1;
          end else begin
            lane   = fill_lanes[beats_sent % fill_lanes.size()];
            found  = -1;
            oldest = '1;
            foreach (due_cycle[i]) begin
              if (due_cycle[i] <= cycle + 1 && int'(due_beat[i][7:4]) == lane && due_cycle[i] < oldest) begin
                oldest = due_cycle[i];
                found  = i;
              end
            end
            if (found >= 0 || fill_stall >= FILL_WAIT) begin
              if (found >= 0) pick = found;
              fill_stall = 0;
            end else begin
              pick = -1;
              fill_stall++;
            end
          end
        end

        if (pick >= 0) begin
          shown   = due_beat[pick];
          showing = 1'b1;
        end
      end

      if (showing) begin
        tag  = shown[7:0];
        base = open_addr[tag] * 8 + (shown[8] ? 4 : 0);
        rd_rsp_valid <= 1'b1;
        rd_rsp_tag   <= tag;
        rd_rsp_beat  <= shown[8];
        for (int k = 0; k < 4; k++) rd_rsp_data[64 * k +: 64] <= word_at(base + k);
      end else begin
        rd_rsp_valid <= 1'b0;
        rd_rsp_tag   <= 8'(next_random(random_state));
        rd_rsp_beat  <= random_bit();
        rd_rsp_data  <= {8{next_random(random_state)}};
      end

      rd_req_ready <= (rd_req_stall_pct == 0) || !random_percent(random_state, rd_req_stall_pct);
    end

    for (int lane = 0; lane < FAN_IN; lane++) begin
      start_bound[lane] <= started_bound(lane);
      start_seen[lane]  <= lane_run[lane] + 1;
    end
    beats_open <= beat_count;
  end

endmodule
