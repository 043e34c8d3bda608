// ============================================================
// merge_top.sv
// Top level of the merge engine cluster
// ============================================================

module merge_top (
  input  logic         clk,
  input  logic         rst_n,
  output logic         clk_reg_out,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq,
  output logic         ch0_rd_req_valid,
  input  logic         ch0_rd_req_ready,
  output logic [33:0]  ch0_rd_req_addr,
  output logic [10:0]  ch0_rd_req_tag,
  input  logic         ch0_rd_rsp_valid,
  output logic         ch0_rd_rsp_ready,
  input  logic [255:0] ch0_rd_rsp_data,
  input  logic [10:0]  ch0_rd_rsp_tag,
  input  logic         ch0_rd_rsp_beat,
  output logic         ch0_wr_req_valid,
  input  logic         ch0_wr_req_ready,
  output logic [33:0]  ch0_wr_req_addr,
  output logic         ch0_wr_req_last,
  output logic [255:0] ch0_wr_req_data,
  output logic [2:0]   ch0_wr_req_tag,
  input  logic         ch0_wr_rsp_valid,
  output logic         ch0_wr_rsp_ready,
  input  logic [2:0]   ch0_wr_rsp_tag,
  output logic         ch1_rd_req_valid,
  input  logic         ch1_rd_req_ready,
  output logic [33:0]  ch1_rd_req_addr,
  output logic [10:0]  ch1_rd_req_tag,
  input  logic         ch1_rd_rsp_valid,
  output logic         ch1_rd_rsp_ready,
  input  logic [255:0] ch1_rd_rsp_data,
  input  logic [10:0]  ch1_rd_rsp_tag,
  input  logic         ch1_rd_rsp_beat,
  output logic         ch1_wr_req_valid,
  input  logic         ch1_wr_req_ready,
  output logic [33:0]  ch1_wr_req_addr,
  output logic         ch1_wr_req_last,
  output logic [255:0] ch1_wr_req_data,
  output logic [2:0]   ch1_wr_req_tag,
  input  logic         ch1_wr_rsp_valid,
  output logic         ch1_wr_rsp_ready,
  input  logic [2:0]   ch1_wr_rsp_tag,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ENGINES   = 6;
  localparam int FAN_IN    = 4;
  localparam int JOB_DEPTH = (32 / FAN_IN > 4) ? 4 : 32 / FAN_IN;

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------

  localparam int UNIT_CORE  = 0;
  localparam int UNIT_DESC  = 1;
  localparam int UNIT_READ  = 2;
  localparam int UNIT_WRITE = 3;

  logic       divider_rst_n;
  logic       core_rst_n;
  logic [3:0] unit_rst_n;
  logic       clk_reg;

  reset_pipe #(
    .UNITS (4)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .divider_rst_n (divider_rst_n),
    .core_rst_n    (core_rst_n),
    .unit_rst_n    (unit_rst_n)
  );

  clock_divider u_divider (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (divider_rst_n),
    .scan_en   (scan_en),
    .clk_reg   (clk_reg)
  );

  clock_buffer u_clk_reg_out (
    .in  (clk_reg),
    .out (clk_reg_out)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // ------------------------------------------------------------
  // Register block and requests
  // ------------------------------------------------------------

  logic                  reg_rst_n;
  logic [FAN_IN*35-1:0]  job_lanes;
  logic [33:0]           job_out;
  logic [6:0]            job_tag;
  logic [3:0]            submit_engine;
  logic [31:0]           clear_mask;
  logic                  submit_toggle;
  logic [ENGINES-1:0]    pop_toggle;
  logic [ENGINES-1:0]    bist_toggle;
  logic                  clear_toggle;
  logic [7:0]            read_field;
  logic [ENGINES+1:0]    read_group;
  logic [31:0]           read_data;
  logic [31:0]           irq_status;
  logic                  submit_pulse;
  logic [ENGINES-1:0]    pop_pulse;
  logic [ENGINES-1:0]    bist_pulse;
  logic                  clear_pulse;

  reg_block #(
    .ENGINES   (ENGINES),
    .FAN_IN    (FAN_IN),
    .JOB_DEPTH (JOB_DEPTH)
  ) u_reg_block (
    .clk_reg       (clk_reg),
    .axi_aresetn   (axi_aresetn),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq),
    .reg_rst_n     (reg_rst_n),
    .job_lanes     (job_lanes),
    .job_out       (job_out),
    .job_tag       (job_tag),
    .submit_engine (submit_engine),
    .clear_mask    (clear_mask),
    .submit_toggle (submit_toggle),
    .pop_toggle    (pop_toggle),
    .bist_toggle   (bist_toggle),
    .clear_toggle  (clear_toggle),
    .read_field    (read_field),
    .read_group    (read_group),
    .read_data     (read_data),
    .irq_status    (irq_status)
  );

  request_bridge #(
    .REQUESTS (2 * ENGINES + 2)
  ) u_bridge (
    .clk       (clk),
    .rst_n     (unit_rst_n[UNIT_CORE]),
    .reg_rst_n (reg_rst_n),
    .toggle    ({clear_toggle, bist_toggle, pop_toggle, submit_toggle}),
    .pulse     ({clear_pulse, bist_pulse, pop_pulse, submit_pulse})
  );

  // ------------------------------------------------------------
  // Core state and dispatcher
  // ------------------------------------------------------------

  logic                  pending;
  logic [3:0]            pending_engine;
  logic [FAN_IN*35-1:0]  pending_lanes;
  logic [33:0]           pending_out;
  logic [6:0]            pending_tag;
  logic [ENGINES*3-1:0]  outstanding;
  logic [ENGINES-1:0]    engine_blocked;
  logic                  bist_taking;
  logic                  dispatch_fire;
  logic [2:0]            dispatch_engine;
  logic [ENGINES-1:0]    dispatch_valid;
  logic [ENGINES-1:0]    dispatch_ready;
  logic                  dispatch_last;
  logic [45:0]           dispatch_data;

  logic [ENGINES-1:0]    ctl_done_valid;
  logic [ENGINES-1:0]    ctl_done_ready;
  logic [ENGINES*7-1:0]  ctl_done_tag;
  logic [ENGINES*34-1:0] ctl_done_len;
  logic [ENGINES*40-1:0] ctl_done_keys;
  logic [ENGINES-1:0]    ctl_busy;
  logic [ENGINES-1:0]    bist_start;
  logic [ENGINES-1:0]    bist_busy;
  logic [ENGINES-1:0]    bist_done;
  logic [ENGINES-1:0]    bist_pass;
  logic [ENGINES*4-1:0]  bist_fail_macro;

  core_status #(
    .ENGINES   (ENGINES),
    .FAN_IN    (FAN_IN),
    .JOB_DEPTH (JOB_DEPTH)
  ) u_core_status (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_CORE]),
    .submit_pulse    (submit_pulse),
    .pop_pulse       (pop_pulse),
    .bist_pulse      (bist_pulse),
    .clear_pulse     (clear_pulse),
    .submit_engine   (submit_engine),
    .job_lanes       (job_lanes),
    .job_out         (job_out),
    .job_tag         (job_tag),
    .clear_mask      (clear_mask),
    .read_field      (read_field),
    .read_group      (read_group),
    .read_data       (read_data),
    .irq_status      (irq_status),
    .pending         (pending),
    .pending_engine  (pending_engine),
    .pending_lanes   (pending_lanes),
    .pending_out     (pending_out),
    .pending_tag     (pending_tag),
    .outstanding     (outstanding),
    .engine_blocked  (engine_blocked),
    .bist_taking     (bist_taking),
    .dispatch_fire   (dispatch_fire),
    .dispatch_engine (dispatch_engine),
    .ctl_done_valid  (ctl_done_valid),
    .ctl_done_ready  (ctl_done_ready),
    .ctl_done_tag    (ctl_done_tag),
    .ctl_done_len    (ctl_done_len),
    .ctl_done_keys   (ctl_done_keys),
    .ctl_busy        (ctl_busy),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_macro (bist_fail_macro)
  );

  job_dispatcher #(
    .ENGINES   (ENGINES),
    .FAN_IN    (FAN_IN),
    .JOB_DEPTH (JOB_DEPTH)
  ) u_dispatcher (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_CORE]),
    .pending         (pending),
    .pending_engine  (pending_engine),
    .pending_lanes   (pending_lanes),
    .pending_out     (pending_out),
    .pending_tag     (pending_tag),
    .outstanding     (outstanding),
    .engine_blocked  (engine_blocked),
    .bist_taking     (bist_taking),
    .dispatch_fire   (dispatch_fire),
    .dispatch_engine (dispatch_engine),
    .desc_valid      (dispatch_valid),
    .desc_ready      (dispatch_ready),
    .desc_last       (dispatch_last),
    .desc_data       (dispatch_data)
  );

  // ------------------------------------------------------------
  // Descriptor stages
  // ------------------------------------------------------------

  logic [ENGINES-1:0]    desc_valid;
  logic [ENGINES-1:0]    desc_ready;
  logic [ENGINES-1:0]    desc_last;
  logic [ENGINES*46-1:0] desc_data;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_desc
    localparam int STAGES = (engine == 2 || engine == 3) ? 1 : 2;

    pipe_stages #(
      .WIDTH  (47),
      .STAGES (STAGES)
    ) u_stages (
      .clk       (clk),
      .rst_n     (unit_rst_n[UNIT_DESC]),
      .in_valid  (dispatch_valid[engine]),
      .in_ready  (dispatch_ready[engine]),
      .in_data   ({dispatch_last, dispatch_data}),
      .out_valid (desc_valid[engine]),
      .out_ready (desc_ready[engine]),
      .out_data  ({desc_last[engine], desc_data[engine*46 +: 46]})
    );
  end

  // ------------------------------------------------------------
  // Crossbar
  // ------------------------------------------------------------

  logic [ENGINES-1:0]     rd_req_valid;
  logic [ENGINES-1:0]     rd_req_ready;
  logic [ENGINES*34-1:0]  rd_req_addr;
  logic [ENGINES*8-1:0]   rd_req_tag;
  logic [ENGINES-1:0]     rd_rsp_valid;
  logic [ENGINES-1:0]     rd_rsp_ready;
  logic [ENGINES*256-1:0] rd_rsp_data;
  logic [ENGINES*8-1:0]   rd_rsp_tag;
  logic [ENGINES-1:0]     rd_rsp_beat;
  logic [ENGINES-1:0]     wr_req_valid;
  logic [ENGINES-1:0]     wr_req_ready;
  logic [ENGINES*34-1:0]  wr_req_addr;
  logic [ENGINES-1:0]     wr_req_last;
  logic [ENGINES*256-1:0] wr_req_data;
  logic [ENGINES-1:0]     wr_rsp_valid;
  logic [ENGINES-1:0]     wr_rsp_ready;

  read_crossbar #(
    .ENGINES (ENGINES)
  ) u_read_crossbar (
    .clk               (clk),
    .rst_n             (unit_rst_n[UNIT_READ]),
    .engine_req_valid  (rd_req_valid),
    .engine_req_ready  (rd_req_ready),
    .engine_req_addr   (rd_req_addr),
    .engine_req_tag    (rd_req_tag),
    .engine_rsp_valid  (rd_rsp_valid),
    .engine_rsp_ready  (rd_rsp_ready),
    .engine_rsp_data   (rd_rsp_data),
    .engine_rsp_tag    (rd_rsp_tag),
    .engine_rsp_beat   (rd_rsp_beat),
    .channel_req_valid ({ch1_rd_req_valid, ch0_rd_req_valid}),
    .channel_req_ready ({ch1_rd_req_ready, ch0_rd_req_ready}),
    .channel_req_addr  ({ch1_rd_req_addr, ch0_rd_req_addr}),
    .channel_req_tag   ({ch1_rd_req_tag, ch0_rd_req_tag}),
    .channel_rsp_valid ({ch1_rd_rsp_valid, ch0_rd_rsp_valid}),
    .channel_rsp_ready ({ch1_rd_rsp_ready, ch0_rd_rsp_ready}),
    .channel_rsp_data  ({ch1_rd_rsp_data, ch0_rd_rsp_data}),
    .channel_rsp_tag   ({ch1_rd_rsp_tag, ch0_rd_rsp_tag}),
    .channel_rsp_beat  ({ch1_rd_rsp_beat, ch0_rd_rsp_beat})
  );

  write_crossbar #(
    .ENGINES (ENGINES)
  ) u_write_crossbar (
    .clk               (clk),
    .rst_n             (unit_rst_n[UNIT_WRITE]),
    .engine_req_valid  (wr_req_valid),
    .engine_req_ready  (wr_req_ready),
    .engine_req_addr   (wr_req_addr),
    .engine_req_last   (wr_req_last),
    .engine_req_data   (wr_req_data),
    .engine_rsp_valid  (wr_rsp_valid),
    .engine_rsp_ready  (wr_rsp_ready),
    .channel_req_valid ({ch1_wr_req_valid, ch0_wr_req_valid}),
    .channel_req_ready ({ch1_wr_req_ready, ch0_wr_req_ready}),
    .channel_req_addr  ({ch1_wr_req_addr, ch0_wr_req_addr}),
    .channel_req_last  ({ch1_wr_req_last, ch0_wr_req_last}),
    .channel_req_data  ({ch1_wr_req_data, ch0_wr_req_data}),
    .channel_req_tag   ({ch1_wr_req_tag, ch0_wr_req_tag}),
    .channel_rsp_valid ({ch1_wr_rsp_valid, ch0_wr_rsp_valid}),
    .channel_rsp_ready ({ch1_wr_rsp_ready, ch0_wr_rsp_ready}),
    .channel_rsp_tag   ({ch1_wr_rsp_tag, ch0_wr_rsp_tag})
  );

  // ------------------------------------------------------------
  // Engines
  // ------------------------------------------------------------

  merge_engine u_engine0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[0]),
    .desc_ready      (desc_ready[0]),
    .desc_last       (desc_last[0]),
    .desc_data       (desc_data[0*46 +: 46]),
    .rd_req_valid    (rd_req_valid[0]),
    .rd_req_ready    (rd_req_ready[0]),
    .rd_req_addr     (rd_req_addr[0*34 +: 34]),
    .rd_req_tag      (rd_req_tag[0*8 +: 8]),
    .rd_rsp_valid    (rd_rsp_valid[0]),
    .rd_rsp_ready    (rd_rsp_ready[0]),
    .rd_rsp_data     (rd_rsp_data[0*256 +: 256]),
    .rd_rsp_tag      (rd_rsp_tag[0*8 +: 8]),
    .rd_rsp_beat     (rd_rsp_beat[0]),
    .wr_req_valid    (wr_req_valid[0]),
    .wr_req_ready    (wr_req_ready[0]),
    .wr_req_addr     (wr_req_addr[0*34 +: 34]),
    .wr_req_last     (wr_req_last[0]),
    .wr_req_data     (wr_req_data[0*256 +: 256]),
    .wr_rsp_valid    (wr_rsp_valid[0]),
    .wr_rsp_ready    (wr_rsp_ready[0]),
    .ctl_done_valid  (ctl_done_valid[0]),
    .ctl_done_ready  (ctl_done_ready[0]),
    .ctl_done_tag    (ctl_done_tag[0*7 +: 7]),
    .ctl_done_len    (ctl_done_len[0*34 +: 34]),
    .ctl_done_keys   (ctl_done_keys[0*40 +: 40]),
    .ctl_busy        (ctl_busy[0]),
    .bist_start      (bist_start[0]),
    .bist_busy       (bist_busy[0]),
    .bist_done       (bist_done[0]),
    .bist_pass       (bist_pass[0]),
    .bist_fail_macro (bist_fail_macro[0*4 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  merge_engine u_engine1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[1]),
    .desc_ready      (desc_ready[1]),
    .desc_last       (desc_last[1]),
    .desc_data       (desc_data[1*46 +: 46]),
    .rd_req_valid    (rd_req_valid[1]),
    .rd_req_ready    (rd_req_ready[1]),
    .rd_req_addr     (rd_req_addr[1*34 +: 34]),
    .rd_req_tag      (rd_req_tag[1*8 +: 8]),
    .rd_rsp_valid    (rd_rsp_valid[1]),
    .rd_rsp_ready    (rd_rsp_ready[1]),
    .rd_rsp_data     (rd_rsp_data[1*256 +: 256]),
    .rd_rsp_tag      (rd_rsp_tag[1*8 +: 8]),
    .rd_rsp_beat     (rd_rsp_beat[1]),
    .wr_req_valid    (wr_req_valid[1]),
    .wr_req_ready    (wr_req_ready[1]),
    .wr_req_addr     (wr_req_addr[1*34 +: 34]),
    .wr_req_last     (wr_req_last[1]),
    .wr_req_data     (wr_req_data[1*256 +: 256]),
    .wr_rsp_valid    (wr_rsp_valid[1]),
    .wr_rsp_ready    (wr_rsp_ready[1]),
    .ctl_done_valid  (ctl_done_valid[1]),
    .ctl_done_ready  (ctl_done_ready[1]),
    .ctl_done_tag    (ctl_done_tag[1*7 +: 7]),
    .ctl_done_len    (ctl_done_len[1*34 +: 34]),
    .ctl_done_keys   (ctl_done_keys[1*40 +: 40]),
    .ctl_busy        (ctl_busy[1]),
    .bist_start      (bist_start[1]),
    .bist_busy       (bist_busy[1]),
    .bist_done       (bist_done[1]),
    .bist_pass       (bist_pass[1]),
    .bist_fail_macro (bist_fail_macro[1*4 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  merge_engine u_engine2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[2]),
    .desc_ready      (desc_ready[2]),
    .desc_last       (desc_last[2]),
    .desc_data       (desc_data[2*46 +: 46]),
    .rd_req_valid    (rd_req_valid[2]),
    .rd_req_ready    (rd_req_ready[2]),
    .rd_req_addr     (rd_req_addr[2*34 +: 34]),
    .rd_req_tag      (rd_req_tag[2*8 +: 8]),
    .rd_rsp_valid    (rd_rsp_valid[2]),
    .rd_rsp_ready    (rd_rsp_ready[2]),
    .rd_rsp_data     (rd_rsp_data[2*256 +: 256]),
    .rd_rsp_tag      (rd_rsp_tag[2*8 +: 8]),
    .rd_rsp_beat     (rd_rsp_beat[2]),
    .wr_req_valid    (wr_req_valid[2]),
    .wr_req_ready    (wr_req_ready[2]),
    .wr_req_addr     (wr_req_addr[2*34 +: 34]),
    .wr_req_last     (wr_req_last[2]),
    .wr_req_data     (wr_req_data[2*256 +: 256]),
    .wr_rsp_valid    (wr_rsp_valid[2]),
    .wr_rsp_ready    (wr_rsp_ready[2]),
    .ctl_done_valid  (ctl_done_valid[2]),
    .ctl_done_ready  (ctl_done_ready[2]),
    .ctl_done_tag    (ctl_done_tag[2*7 +: 7]),
    .ctl_done_len    (ctl_done_len[2*34 +: 34]),
    .ctl_done_keys   (ctl_done_keys[2*40 +: 40]),
    .ctl_busy        (ctl_busy[2]),
    .bist_start      (bist_start[2]),
    .bist_busy       (bist_busy[2]),
    .bist_done       (bist_done[2]),
    .bist_pass       (bist_pass[2]),
    .bist_fail_macro (bist_fail_macro[2*4 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  merge_engine u_engine3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[3]),
    .desc_ready      (desc_ready[3]),
    .desc_last       (desc_last[3]),
    .desc_data       (desc_data[3*46 +: 46]),
    .rd_req_valid    (rd_req_valid[3]),
    .rd_req_ready    (rd_req_ready[3]),
    .rd_req_addr     (rd_req_addr[3*34 +: 34]),
    .rd_req_tag      (rd_req_tag[3*8 +: 8]),
    .rd_rsp_valid    (rd_rsp_valid[3]),
    .rd_rsp_ready    (rd_rsp_ready[3]),
    .rd_rsp_data     (rd_rsp_data[3*256 +: 256]),
    .rd_rsp_tag      (rd_rsp_tag[3*8 +: 8]),
    .rd_rsp_beat     (rd_rsp_beat[3]),
    .wr_req_valid    (wr_req_valid[3]),
    .wr_req_ready    (wr_req_ready[3]),
    .wr_req_addr     (wr_req_addr[3*34 +: 34]),
    .wr_req_last     (wr_req_last[3]),
    .wr_req_data     (wr_req_data[3*256 +: 256]),
    .wr_rsp_valid    (wr_rsp_valid[3]),
    .wr_rsp_ready    (wr_rsp_ready[3]),
    .ctl_done_valid  (ctl_done_valid[3]),
    .ctl_done_ready  (ctl_done_ready[3]),
    .ctl_done_tag    (ctl_done_tag[3*7 +: 7]),
    .ctl_done_len    (ctl_done_len[3*34 +: 34]),
    .ctl_done_keys   (ctl_done_keys[3*40 +: 40]),
    .ctl_busy        (ctl_busy[3]),
    .bist_start      (bist_start[3]),
    .bist_busy       (bist_busy[3]),
    .bist_done       (bist_done[3]),
    .bist_pass       (bist_pass[3]),
    .bist_fail_macro (bist_fail_macro[3*4 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  merge_engine u_engine4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[4]),
    .desc_ready      (desc_ready[4]),
    .desc_last       (desc_last[4]),
    .desc_data       (desc_data[4*46 +: 46]),
    .rd_req_valid    (rd_req_valid[4]),
    .rd_req_ready    (rd_req_ready[4]),
    .rd_req_addr     (rd_req_addr[4*34 +: 34]),
    .rd_req_tag      (rd_req_tag[4*8 +: 8]),
    .rd_rsp_valid    (rd_rsp_valid[4]),
    .rd_rsp_ready    (rd_rsp_ready[4]),
    .rd_rsp_data     (rd_rsp_data[4*256 +: 256]),
    .rd_rsp_tag      (rd_rsp_tag[4*8 +: 8]),
    .rd_rsp_beat     (rd_rsp_beat[4]),
    .wr_req_valid    (wr_req_valid[4]),
    .wr_req_ready    (wr_req_ready[4]),
    .wr_req_addr     (wr_req_addr[4*34 +: 34]),
    .wr_req_last     (wr_req_last[4]),
    .wr_req_data     (wr_req_data[4*256 +: 256]),
    .wr_rsp_valid    (wr_rsp_valid[4]),
    .wr_rsp_ready    (wr_rsp_ready[4]),
    .ctl_done_valid  (ctl_done_valid[4]),
    .ctl_done_ready  (ctl_done_ready[4]),
    .ctl_done_tag    (ctl_done_tag[4*7 +: 7]),
    .ctl_done_len    (ctl_done_len[4*34 +: 34]),
    .ctl_done_keys   (ctl_done_keys[4*40 +: 40]),
    .ctl_busy        (ctl_busy[4]),
    .bist_start      (bist_start[4]),
    .bist_busy       (bist_busy[4]),
    .bist_done       (bist_done[4]),
    .bist_pass       (bist_pass[4]),
    .bist_fail_macro (bist_fail_macro[4*4 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  merge_engine u_engine5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .desc_valid      (desc_valid[5]),
    .desc_ready      (desc_ready[5]),
    .desc_last       (desc_last[5]),
    .desc_data       (desc_data[5*46 +: 46]),
    .rd_req_valid    (rd_req_valid[5]),
    .rd_req_ready    (rd_req_ready[5]),
    .rd_req_addr     (rd_req_addr[5*34 +: 34]),
    .rd_req_tag      (rd_req_tag[5*8 +: 8]),
    .rd_rsp_valid    (rd_rsp_valid[5]),
    .rd_rsp_ready    (rd_rsp_ready[5]),
    .rd_rsp_data     (rd_rsp_data[5*256 +: 256]),
    .rd_rsp_tag      (rd_rsp_tag[5*8 +: 8]),
    .rd_rsp_beat     (rd_rsp_beat[5]),
    .wr_req_valid    (wr_req_valid[5]),
    .wr_req_ready    (wr_req_ready[5]),
    .wr_req_addr     (wr_req_addr[5*34 +: 34]),
    .wr_req_last     (wr_req_last[5]),
    .wr_req_data     (wr_req_data[5*256 +: 256]),
    .wr_rsp_valid    (wr_rsp_valid[5]),
    .wr_rsp_ready    (wr_rsp_ready[5]),
    .ctl_done_valid  (ctl_done_valid[5]),
    .ctl_done_ready  (ctl_done_ready[5]),
    .ctl_done_tag    (ctl_done_tag[5*7 +: 7]),
    .ctl_done_len    (ctl_done_len[5*34 +: 34]),
    .ctl_done_keys   (ctl_done_keys[5*40 +: 40]),
    .ctl_busy        (ctl_busy[5]),
    .bist_start      (bist_start[5]),
    .bist_busy       (bist_busy[5]),
    .bist_done       (bist_done[5]),
    .bist_pass       (bist_pass[5]),
    .bist_fail_macro (bist_fail_macro[5*4 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        ()
  );

endmodule
