// ============================================================
// top_channel.sv
// Channel controller model with out-of-order answers
// ============================================================

`timescale 1ns/1ps

module top_channel #(
  parameter int INDEX = 0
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

  // Outputs must be low from the fourth cycle after rst_n is first
  // sampled low, which is the fifth edge.
  localparam int RESET_GRACE = 5;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint      due;
    longint      accepted;
    logic [33:0] addr;
    logic [10:0] tag;
    logic        beat;
  } read_beat_t;

  typedef struct {
    longint     due;
    logic [2:0] tag;
  } ack_t;

  // ==========================================================
  // Settings
  // ==========================================================

  // The testbench changes these between phases of a run.
  int latency             = 96;
  int jitter              = 16;
  int ack_latency         = 12;
  int ack_jitter          = 24;
  int stall_percent       = 0;
  int write_stall_percent = 0;
  int capacity            = 128;

  // With hold_second set, the second beat of a request is answered that
  // many cycles after its first, so each request stays open on one beat.
  int hold_second         = 0;

  // With write_closed set, write slots are refused for write_closed
  // cycles out of every write_closed + write_open, so a writer's queues
  // fill and drain at a fixed rhythm.
  int write_closed        = 0;
  int write_open          = 0;

  // Acknowledgements of a held engine pass only while its pass count
  // lasts.
  bit hold_engine [8];
  int pass_count [8];

  // With directed set, the testbench picks each read answer: the model
  // answers the entry at directed_index and nothing while it is negative.
  bit directed            = 1'b0;
  int directed_index      = -1;
  int directed_sent       = 0;

  // ==========================================================
  // State
  // ==========================================================

  logic [511:0] memory [logic [33:0]];
  read_beat_t   reads [$];
  ack_t         acks [$];

  longint       cycle        = 0;
  int           errors       = 0;
  int           requests     = 0;
  int           units_taken  = 0;
  longint       max_latency  = 0;

  int           reset_edges  = 0;
  bit           armed        = 1'b0;
  bit           read_turn    = 1'b0;
  longint       beat_accepted = 0;

  bit           rd_held      = 1'b0;
  logic [33:0]  rd_held_addr;
  logic [10:0]  rd_held_tag;

  bit           wr_held      = 1'b0;
  logic [33:0]  wr_held_addr;
  logic         wr_held_last;
  logic [255:0] wr_held_data;
  logic [2:0]   wr_held_tag;

  bit           wr_second    = 1'b0;
  logic [33:0]  wr_first_addr;
  logic [2:0]   wr_first_tag;
  logic [255:0] wr_first_data;

  initial begin
    foreach (hold_engine[i]) begin
      hold_engine[i] = 1'b0;
      pass_count[i]  = 0;
    end
    rd_req_ready = 1'b0;
    rd_rsp_valid = 1'b0;
    rd_rsp_data  = '0;
    rd_rsp_tag   = '0;
    rd_rsp_beat  = 1'b0;
    wr_req_ready = 1'b0;
    wr_rsp_valid = 1'b0;
    wr_rsp_tag   = '0;
  end

  // ==========================================================
  // Sampling and driving
  // ==========================================================

  // Design outputs are sampled on the falling edge before each rising
  // edge, and the model's outputs change on the falling edge after it,
  // so that the order in which the simulator evaluates clock buffers
  // inside the design cannot matter.

  logic         rd_req_valid_q = 1'b0;
  logic [33:0]  rd_req_addr_q  = '0;
  logic [10:0]  rd_req_tag_q   = '0;
  logic         rd_rsp_ready_q = 1'b0;
  logic         wr_req_valid_q = 1'b0;
  logic [33:0]  wr_req_addr_q  = '0;
  logic         wr_req_last_q  = 1'b0;
  logic [255:0] wr_req_data_q  = '0;
  logic [2:0]   wr_req_tag_q   = '0;
  logic         wr_rsp_ready_q = 1'b0;

  logic         rd_req_ready_d = 1'b0;
  logic         rd_rsp_valid_d = 1'b0;
  logic [255:0] rd_rsp_data_d  = '0;
  logic [10:0]  rd_rsp_tag_d   = '0;
  logic         rd_rsp_beat_d  = 1'b0;
  logic         wr_req_ready_d = 1'b0;
  logic         wr_rsp_valid_d = 1'b0;
  logic [2:0]   wr_rsp_tag_d   = '0;

  always @(negedge clk) begin
    rd_req_valid_q <= rd_req_valid;
    rd_req_addr_q  <= rd_req_addr;
    rd_req_tag_q   <= rd_req_tag;
    rd_rsp_ready_q <= rd_rsp_ready;
    wr_req_valid_q <= wr_req_valid;
    wr_req_addr_q  <= wr_req_addr;
    wr_req_last_q  <= wr_req_last;
    wr_req_data_q  <= wr_req_data;
    wr_req_tag_q   <= wr_req_tag;
    wr_rsp_ready_q <= wr_rsp_ready;
    rd_req_ready   <= rd_req_ready_d;
    rd_rsp_valid   <= rd_rsp_valid_d;
    rd_rsp_data    <= rd_rsp_data_d;
    rd_rsp_tag     <= rd_rsp_tag_d;
    rd_rsp_beat    <= rd_rsp_beat_d;
    wr_req_ready   <= wr_req_ready_d;
    wr_rsp_valid   <= wr_rsp_valid_d;
    wr_rsp_tag     <= wr_rsp_tag_d;
  end

  // ==========================================================
  // Memory access
  // ==========================================================

  function automatic void load_word(logic [36:0] word_address, logic [63:0] value);
    logic [33:0]  unit;
    logic [511:0] data;
    unit = word_address[36:3];
    data = memory.exists(unit) ? memory[unit] : '0;
    data[word_address[2:0] * 64 +: 64] = value;
    memory[unit] = data;
  endfunction

  function automatic logic [511:0] unit_data(logic [33:0] unit);
    return memory.exists(unit) ? memory[unit] : '0;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("%0t ERROR channel %0d: %s", $time, INDEX, message);
  endfunction

  function automatic int first_due_read();
    foreach (reads[i])
      if (reads[i].due <= cycle)
        return i;
    return -1;
  endfunction

  function automatic void release_second(logic [10:0] tag);
    foreach (reads[i])
      if (reads[i].tag == tag && reads[i].due == NEVER)
        reads[i].due = cycle + longint'(hold_second);
  endfunction

  function automatic int first_due_ack();
    foreach (acks[i])
      if (acks[i].due <= cycle && !(hold_engine[acks[i].tag] && pass_count[acks[i].tag] <= 0))
        return i;
    return -1;
  endfunction

  // ==========================================================
  // Port checks and service
  // ==========================================================

  always @(posedge clk) begin
    int           index;
    bit           stall;
    bit           write_waiting;
    logic [511:0] data;
    read_beat_t   entry;

    cycle++;

    // reset: drop every queued answer
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= RESET_GRACE) begin
        armed = 1'b1;
        if (rd_req_valid_q !== 1'b0)
          report("rd_req_valid_q high in reset");
        if (wr_req_valid_q !== 1'b0)
          report("wr_req_valid_q high in reset");
        if (rd_rsp_ready_q !== 1'b0)
          report("rd_rsp_ready_q high in reset");
        if (wr_rsp_ready_q !== 1'b0)
          report("wr_rsp_ready_q high in reset");
      end
      reads.delete();
      acks.delete();
      rd_held   = 1'b0;
      wr_held   = 1'b0;
      wr_second = 1'b0;
      rd_req_ready_d = 1'b0;
      rd_rsp_valid_d = 1'b0;
      wr_req_ready_d = 1'b0;
      wr_rsp_valid_d = 1'b0;
    end else begin
      reset_edges = 0;
    end

    if (rst_n && armed) begin

      // read request rules
      if (rd_held) begin
        if (rd_req_valid_q !== 1'b1)
          report("rd_req_valid_q withdrawn before the transfer");
        else if (rd_req_addr_q !== rd_held_addr || rd_req_tag_q !== rd_held_tag)
          report($sformatf("rd_req payload changed while waiting (%h/%h to %h/%h)",
                           rd_held_addr, rd_held_tag, rd_req_addr_q, rd_req_tag_q));
      end
      rd_held      = (rd_req_valid_q === 1'b1) && !rd_req_ready;
      rd_held_addr = rd_req_addr_q;
      rd_held_tag  = rd_req_tag_q;
      if (rd_req_valid_q === 1'b1) begin
        if (rd_req_addr_q[2] !== INDEX[0])
          report($sformatf("read of unit %h on the wrong channel", rd_req_addr_q));
        if (rd_req_tag_q[10:8] > 3'd5)
          report($sformatf("read tag %h names no engine", rd_req_tag_q));
      end

      // read request taken
      if (rd_req_valid_q && rd_req_ready) begin
        requests++;
        for (int beat = 0; beat < 2; beat++) begin
          entry.due      = cycle + longint'(latency) + longint'($urandom_range(jitter, 0));
          if (beat == 1 && hold_second > 0)
            entry.due = NEVER;
          entry.accepted = cycle;
          entry.addr     = rd_req_addr_q;
          entry.tag      = rd_req_tag_q;
          entry.beat     = beat[0];
          reads.push_back(entry);
        end
      end

      // write request rules
      if (wr_held) begin
        if (wr_req_valid_q !== 1'b1)
          report("wr_req_valid_q withdrawn before the transfer");
        else if (wr_req_addr_q !== wr_held_addr || wr_req_last_q !== wr_held_last ||
                 wr_req_data_q !== wr_held_data || wr_req_tag_q !== wr_held_tag)
          report($sformatf("wr_req payload changed while waiting (unit %h)", wr_held_addr));
      end
      wr_held      = (wr_req_valid_q === 1'b1) && !wr_req_ready;
      wr_held_addr = wr_req_addr_q;
      wr_held_last = wr_req_last_q;
      wr_held_data = wr_req_data_q;
      wr_held_tag  = wr_req_tag_q;
      if (wr_req_valid_q === 1'b1) begin
        if (wr_req_addr_q[2] !== INDEX[0])
          report($sformatf("write of unit %h on the wrong channel", wr_req_addr_q));
        if (wr_req_tag_q > 3'd5)
          report($sformatf("write tag %0d names no engine", wr_req_tag_q));
      end

      // write beat taken
      if (wr_req_valid_q && wr_req_ready) begin
        if (!wr_second) begin
          if (wr_req_last_q)
            report($sformatf("write of unit %h starts with wr_req_last_q set", wr_req_addr_q));
          wr_second     = 1'b1;
          wr_first_addr = wr_req_addr_q;
          wr_first_tag  = wr_req_tag_q;
          wr_first_data = wr_req_data_q;
        end else begin
          if (!wr_req_last_q)
            report($sformatf("second beat of unit %h has wr_req_last_q low", wr_first_addr));
          if (wr_req_addr_q !== wr_first_addr || wr_req_tag_q !== wr_first_tag)
            report($sformatf("beats of unit %h (engine %0d) split by unit %h (engine %0d)",
                             wr_first_addr, wr_first_tag, wr_req_addr_q, wr_req_tag_q));
          wr_second = 1'b0;
          memory[wr_first_addr] = {wr_req_data_q, wr_first_data};
          units_taken++;
          acks.push_back('{due: cycle + longint'(ack_latency) + longint'($urandom_range(ack_jitter, 0)),
                           tag: wr_first_tag});
        end
      end

      // answers taken
      if (rd_rsp_valid && rd_rsp_ready_q && cycle - beat_accepted > max_latency)
        max_latency = cycle - beat_accepted;

      // next data beat: a read answer or a write slot, never both
      if (rd_rsp_valid && !rd_rsp_ready_q) begin
        wr_req_ready_d = 1'b0;
      end else begin
        stall         = stall_percent > 0 && $urandom_range(99, 0) < stall_percent;
        write_waiting = wr_req_valid_q === 1'b1;
        index         = directed ? directed_index : first_due_read();
        if (stall) begin
          rd_rsp_valid_d = 1'b0;
          wr_req_ready_d = 1'b0;
        end else if (index >= 0 && (!write_waiting || read_turn)) begin
          data          = unit_data(reads[index].addr);
          beat_accepted = reads[index].accepted;
          rd_rsp_valid_d = 1'b1;
          rd_rsp_tag_d   = reads[index].tag;
          rd_rsp_beat_d  = reads[index].beat;
          rd_rsp_data_d  = reads[index].beat ? data[511:256] : data[255:0];
          wr_req_ready_d = 1'b0;
          release_second(reads[index].tag);
          reads.delete(index);
          read_turn = 1'b0;
          if (directed) begin
            directed_index = -1;
            directed_sent++;
          end
        end else begin
          rd_rsp_valid_d = 1'b0;
          wr_req_ready_d = !(write_stall_percent > 0 && $urandom_range(99, 0) < write_stall_percent) &&
                           !(write_closed > 0 && cycle % longint'(write_closed + write_open) < longint'(write_closed));
          if (index >= 0)
            read_turn = 1'b1;
        end
      end

      // next write acknowledgement
      if (!(wr_rsp_valid && !wr_rsp_ready_q)) begin
        index = first_due_ack();
        if (index >= 0) begin
          if (hold_engine[acks[index].tag])
            pass_count[acks[index].tag]--;
          wr_rsp_valid_d = 1'b1;
          wr_rsp_tag_d   = acks[index].tag;
          acks.delete(index);
        end else begin
          wr_rsp_valid_d = 1'b0;
        end
      end

      // request acceptance
      stall = stall_percent > 0 && $urandom_range(99, 0) < stall_percent;
      rd_req_ready_d = !stall && (reads.size() / 2 < capacity);
    end
  end

endmodule
