// ============================================================
// reg_block.sv
// AXI4-Lite register block on the register clock
// ============================================================

module reg_block #(
  parameter int ENGINES   = 6,
  parameter int FAN_IN    = 8,
  parameter int JOB_DEPTH = 4
) (
  input  logic                  clk_reg,

  // AXI4-Lite
  input  logic                  axi_aresetn,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_irq,

  // core side
  output logic                  reg_rst_n,
  output logic [FAN_IN*35-1:0]  job_lanes,
  output logic [33:0]           job_out,
  output logic [6:0]            job_tag,
  output logic [3:0]            submit_engine,
  output logic [31:0]           clear_mask,
  output logic                  submit_toggle,
  output logic [ENGINES-1:0]    pop_toggle,
  output logic [ENGINES-1:0]    bist_toggle,
  output logic                  clear_toggle,
  output logic [7:0]            read_field,
  output logic [ENGINES+1:0]    read_group,
  input  logic [31:0]           read_data,
  input  logic [31:0]           irq_status
);

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = 32'h4D52_4745;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(JOB_DEPTH), 4'(ENGINES), 4'(FAN_IN)};
  localparam logic [31:0] IRQ_BITS     = 32'h0003_3F3F;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CONFIG     = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_JOB_LANE   = 10'h008;
  localparam logic [9:0] WORD_JOB_OUT_LO = 10'h028;
  localparam logic [9:0] WORD_JOB_OUT_HI = 10'h029;
  localparam logic [9:0] WORD_JOB_TAG    = 10'h02A;
  localparam logic [9:0] WORD_JOB_SUBMIT = 10'h02B;
  localparam logic [9:0] WORD_ENGINE     = 10'h040;

  localparam logic [2:0] ENGINE_RES_POP  = 3'd6;
  localparam logic [2:0] ENGINE_BIST     = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_RESPONSE,
    READ_WAIT,
    READ_CAPTURE,
    READ_RESPONSE
  } state_t;

  // ------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------

  logic        block_rst_n;
  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;

  always_ff @(posedge clk_reg) begin
    reg_rst_n <= axi_aresetn;
  end

  // The handshake outputs drop on the first edge that samples the reset pin
  // low, and the block leaves reset one edge after the pin is high again.
  assign block_rst_n = axi_aresetn && reg_rst_n;

  always_ff @(posedge clk_reg) begin
    if (!block_rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q  <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  always_ff @(posedge clk_reg) begin
    awaddr_q <= axi_awaddr;
    wdata_q  <= axi_wdata;
    araddr_q <= axi_araddr;
  end

  // ------------------------------------------------------------
  // Transfer control
  // ------------------------------------------------------------

  state_t state;
  logic   write_fire;
  logic   read_fire;

  // The ready outputs pulse for one cycle after both valids were seen on the
  // pin registers, so the transfer is certain while ready is high. bready and
  // rready feed the valid flops directly, because a registered copy would
  // arrive one cycle after the handshake.
  assign write_fire = (state == IDLE) && axi_awready;
  assign read_fire  = (state == IDLE) && !axi_awready && axi_arready;

  always_ff @(posedge clk_reg) begin
    if (!block_rst_n) begin
      state       <= IDLE;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_fire) begin
            axi_awready <= 1'b0;
            axi_wready  <= 1'b0;
            axi_bvalid  <= 1'b1;
            state       <= WRITE_RESPONSE;
          end else if (read_fire) begin
            axi_arready <= 1'b0;
            state       <= READ_WAIT;
          end else if (awvalid_q && wvalid_q) begin
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
          end else if (arvalid_q) begin
            axi_arready <= 1'b1;
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= IDLE;
          end
        end
        READ_WAIT: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          axi_rvalid <= 1'b1;
          state      <= READ_RESPONSE;
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ------------------------------------------------------------
  // Register writes
  // ------------------------------------------------------------

  logic [9:0]                write_word;
  logic [FAN_IN-1:0][31:0]   lane_low;
  logic [FAN_IN-1:0][2:0]    lane_high;
  logic [31:0]               irq_enable;
  logic                      file_rst_n;
  logic                      apply;
  logic [9:0]                apply_word;
  logic [31:0]               apply_data;

  assign write_word = awaddr_q[11:2];

  // request toggles, in the cycle of the write
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      submit_toggle <= 1'b0;
      pop_toggle    <= '0;
      bist_toggle   <= '0;
      clear_toggle  <= 1'b0;
    end else if (write_fire) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (write_word == WORD_ENGINE + 10'(8 * engine) + 10'(ENGINE_RES_POP)) begin
          pop_toggle[engine] <= !pop_toggle[engine];
        end
        if (write_word == WORD_ENGINE + 10'(8 * engine) + 10'(ENGINE_BIST) && wdata_q[0]) begin
          bist_toggle[engine] <= !bist_toggle[engine];
        end
      end
      case (write_word)
        WORD_IRQ_STATUS: clear_toggle  <= !clear_toggle;
        WORD_JOB_SUBMIT: submit_toggle <= !submit_toggle;
        default: ;
      endcase
    end
  end

  // The job registers and IRQ_ENABLE are written one cycle after the
  // transfer, from registered copies, with their own reset copy. The
  // response and any later access come after that cycle.
  always_ff @(posedge clk_reg) begin
    file_rst_n <= axi_aresetn;
    apply_word <= write_word;
    apply_data <= wdata_q;
  end

  always_ff @(posedge clk_reg) begin
    if (!file_rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= write_fire;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!file_rst_n) begin
      lane_low   <= '0;
      lane_high  <= '0;
      job_out    <= '0;
      job_tag    <= '0;
      irq_enable <= '0;
    end else if (apply) begin
      for (int lane = 0; lane < FAN_IN; lane++) begin
        if (apply_word == WORD_JOB_LANE + 10'(2 * lane)) begin
          lane_low[lane] <= apply_data;
        end
        if (apply_word == WORD_JOB_LANE + 10'(2 * lane + 1)) begin
          lane_high[lane] <= apply_data[2:0];
        end
      end
      case (apply_word)
        WORD_IRQ_ENABLE: irq_enable     <= apply_data & IRQ_BITS;
        WORD_JOB_OUT_LO: job_out[31:0]  <= apply_data;
        WORD_JOB_OUT_HI: job_out[33:32] <= apply_data[1:0];
        WORD_JOB_TAG:    job_tag        <= apply_data[6:0];
        default: ;
      endcase
    end
  end

  // request payloads, held until the next write of the same register
  always_ff @(posedge clk_reg) begin
    if (write_fire && write_word == WORD_IRQ_STATUS) begin
      clear_mask <= wdata_q & IRQ_BITS;
    end
    if (write_fire && write_word == WORD_JOB_SUBMIT) begin
      submit_engine <= wdata_q[3:0];
    end
  end

  for (genvar lane = 0; lane < FAN_IN; lane++) begin : gen_lane
    assign job_lanes[lane*35 +: 35] = {lane_high[lane], lane_low[lane]};
  end

  // ------------------------------------------------------------
  // Register reads
  // ------------------------------------------------------------

  logic [9:0]  read_word;
  logic [9:0]  next_word;
  logic        core_word;
  logic [31:0] local_data;

  // The core takes the selects into its own flops, picks the field in the
  // next core cycle and the group in the one after, and the result is
  // captured here in READ_CAPTURE, four core cycles after read_fire. Both
  // selects are decoded here and registered with the address.
  assign next_word = araddr_q[11:2];

  always_ff @(posedge clk_reg) begin
    if (read_fire) begin
      read_word <= next_word;
      for (int field = 0; field < 8; field++) begin
        read_field[field] <= (next_word[2:0] == 3'(field));
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        read_group[engine] <= (next_word[9:3] == 7'(8 + engine));
      end
      read_group[ENGINES]   <= (next_word == WORD_STATUS);
      read_group[ENGINES+1] <= (next_word == WORD_IRQ_STATUS);
    end
  end

  assign core_word = |read_group;

  always_comb begin
    local_data = '0;
    for (int lane = 0; lane < FAN_IN; lane++) begin
      if (read_word == WORD_JOB_LANE + 10'(2 * lane)) begin
        local_data = lane_low[lane];
      end
      if (read_word == WORD_JOB_LANE + 10'(2 * lane + 1)) begin
        local_data = {29'd0, lane_high[lane]};
      end
    end
    case (read_word)
      WORD_ID:         local_data = ID_VALUE;
      WORD_CONFIG:     local_data = CONFIG_VALUE;
      WORD_IRQ_ENABLE: local_data = irq_enable;
      WORD_JOB_OUT_LO: local_data = job_out[31:0];
      WORD_JOB_OUT_HI: local_data = {30'd0, job_out[33:32]};
      WORD_JOB_TAG:    local_data = {25'd0, job_tag};
      default: ;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (state == READ_CAPTURE) begin
      axi_rdata <= core_word ? read_data : local_data;
    end
  end

  // ------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (!block_rst_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
