// ============================================================
// unit_pkg.sv
// Shared state of the top-level unit testbench
// ============================================================

package unit_pkg;

  localparam int ENGINES = 6;
  localparam int LOG     = 256;

  // ------------------------------------------------------------
  // Engine stand-in
  // ------------------------------------------------------------

  // descriptor beats taken
  int          desc_count     [ENGINES];
  logic [45:0] desc_log       [ENGINES][LOG];
  logic        desc_last_log  [ENGINES][LOG];
  bit          desc_hold      [ENGINES];

  // results to report
  int          done_head      [ENGINES];
  int          done_tail      [ENGINES];
  logic [80:0] done_queue     [ENGINES][LOG];
  int          jobs_held      [ENGINES];

  // self-test
  int          bist_starts    [ENGINES];
  bit          bist_pass_set  [ENGINES];
  logic [3:0]  bist_fail_set  [ENGINES];
  int          bist_cycles    = 30;

  // reads to issue and beats received
  int          read_head      [ENGINES];
  int          read_tail      [ENGINES];
  logic [33:0] read_addr      [ENGINES][LOG];
  logic [7:0]  read_tag       [ENGINES][LOG];
  logic [33:0] tag_addr       [ENGINES][256];
  int          beats_in       [ENGINES];
  int          beat_errors    [ENGINES];
  logic [33:0] beat_addr_log  [ENGINES][LOG];
  longint      beat_cycle_log [ENGINES][LOG];

  // writes to issue and acknowledgements received
  int          write_head     [ENGINES];
  int          write_tail     [ENGINES];
  logic [33:0] write_addr     [ENGINES][LOG];
  int          acks_in        [ENGINES];

  // ------------------------------------------------------------
  // Channel models
  // ------------------------------------------------------------

  int          channel_latency [2] = '{12, 12};
  bit          channel_hold    [2];
  int          req_count       [2];
  logic [33:0] req_addr_log    [2][LOG];
  logic [10:0] req_tag_log     [2][LOG];
  int          wr_beats        [2];
  logic [33:0] wr_addr_log     [2][LOG];
  logic [2:0]  wr_tag_log      [2][LOG];
  logic        wr_last_log     [2][LOG];
  int          wr_order_errors [2];

  longint      cycle;

  function automatic void clear_all();
    cycle = 0;
    for (int e = 0; e < ENGINES; e++) begin
      desc_count[e]  = 0;
      desc_hold[e]   = 0;
      done_head[e]   = 0;
      done_tail[e]   = 0;
      jobs_held[e]   = 0;
      bist_starts[e] = 0;
      bist_pass_set[e] = 1;
      bist_fail_set[e] = 4'hF;
      read_head[e]   = 0;
      read_tail[e]   = 0;
      beats_in[e]    = 0;
      beat_errors[e] = 0;
      write_head[e]  = 0;
      write_tail[e]  = 0;
      acks_in[e]     = 0;
    end
    for (int c = 0; c < 2; c++) begin
      channel_hold[c]    = 0;
      req_count[c]       = 0;
      wr_beats[c]        = 0;
      wr_order_errors[c] = 0;
    end
  endfunction

  function automatic void push_done(int engine, logic [6:0] tag, logic [33:0] len, logic [39:0] keys);
    done_queue[engine][done_tail[engine] % LOG] = {tag, len, keys};
    done_tail[engine]++;
  endfunction

  function automatic void push_read(int engine, logic [33:0] addr, logic [7:0] tag);
    read_addr[engine][read_tail[engine] % LOG] = addr;
    read_tag[engine][read_tail[engine] % LOG]  = tag;
    read_tail[engine]++;
  endfunction

  function automatic void push_write(int engine, logic [33:0] addr);
    write_addr[engine][write_tail[engine] % LOG] = addr;
    write_tail[engine]++;
  endfunction

  // beat payload as the channel models return it
  function automatic logic [255:0] beat_data(logic [33:0] addr, logic beat, logic [10:0] tag);
    return {{6{addr[31:0] ^ 32'hA5A5_0000}}, 18'd0, tag, beat, addr};
  endfunction

endpackage
