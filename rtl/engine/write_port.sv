// ============================================================
// write_port.sv
// Write buffer drain, write beats and job results
// ============================================================

module write_port (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          wb_wen,
  input  logic [5:0]    wb_waddr,
  output logic          wb_ren,
  output logic [5:0]    wb_raddr,
  input  logic [63:0]   wb_rdata,
  output logic          unit_free,

  input  logic          rec_alloc,
  input  logic          rec_alloc_empty,
  input  logic [33:0]   rec_start,
  input  logic [6:0]    rec_tag,
  input  logic          rec_complete,
  input  logic [5:0]    rec_end_unit,
  input  logic [39:0]   rec_keys,
  output logic          rec_space,

  output logic          wr_req_valid,
  input  logic          wr_req_ready,
  output logic [33:0]   wr_req_addr,
  output logic          wr_req_last,
  output logic [255:0]  wr_req_data,

  input  logic          wr_rsp_valid,
  output logic          wr_rsp_ready,

  output logic          done_valid,
  input  logic          done_ready,
  output logic [6:0]    done_tag,
  output logic [33:0]   done_len,
  output logic [39:0]   done_keys
);

  // ============================================================
  // Job records
  // ============================================================
  logic [1:0]       record_count;
  logic             record_write;
  logic             record_read;
  logic [1:0][33:0] record_start;
  logic [1:0][6:0]  record_tag;
  logic [1:0]       record_done;
  logic [1:0]       record_empty;
  logic [1:0][5:0]  record_end_unit;
  logic [1:0][39:0] record_keys;

  logic             record_pop;
  logic             record_open;

  assign record_open = record_write - 1'b1;
  assign rec_space   = (record_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 2'd0;
      record_write <= 1'b0;
      record_read  <= 1'b0;
      record_done  <= 2'b00;
      record_empty <= 2'b00;
    end else begin
      record_count <= record_count + 2'(rec_alloc) - 2'(record_pop);
      if (rec_alloc) record_write <= ~record_write;
      if (record_pop) record_read <= ~record_read;
      if (rec_complete) begin
        record_done[record_open] <= 1'b1;
      end
      if (rec_alloc) begin
        record_done[record_write]  <= rec_alloc_empty;
        record_empty[record_write] <= rec_alloc_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_complete) begin
      record_end_unit[record_open] <= rec_end_unit;
      record_keys[record_open]     <= rec_keys;
    end
    if (rec_alloc) begin
      record_start[record_write] <= rec_start;
      record_tag[record_write]   <= rec_tag;
      if (rec_alloc_empty) record_keys[record_write] <= 40'd0;
    end
  end

  // ------------------------------------------------------------
  // Head job
  // ------------------------------------------------------------
  logic        head_valid;
  logic        head_done;
  logic        head_empty;
  logic [5:0]  head_end_unit;

  assign head_valid    = (record_count != 2'd0);
  assign head_done     = record_done[record_read];
  assign head_empty    = record_empty[record_read];
  assign head_end_unit = record_end_unit[record_read];

  // ============================================================
  // Buffer read
  // ============================================================
  logic [7:0][3:0] unit_words;
  logic            job_loaded;
  logic [33:0]     units_sent;
  logic            read_busy;
  logic [5:0]      read_unit;
  logic [2:0]      read_word;
  logic [1:0]      beats_pending;

  logic            job_sent;
  logic            beat_start;
  logic            beat_room;
  logic            unit_start;
  logic            read_go;
  logic            beat_accept;

  // The head job has sent every unit once the next unit to read lies past its
  // last one. The last unit can be read before the job's end is known, so the
  // check compares unit numbers instead of marking the unit at its start.
  assign job_sent    = head_empty | (head_done & (read_unit == head_end_unit + 6'd1) & !read_busy);
  assign beat_start  = (read_word[1:0] == 2'd0);
  assign beat_room   = (beats_pending != 2'd2);
  assign unit_start  = !read_busy & job_loaded & !job_sent & (unit_words[read_unit[2:0]] == 4'd8) & beat_room;
  assign read_go     = read_busy ? (!beat_start | beat_room) : unit_start;
  assign beat_accept = wr_req_valid & wr_req_ready;

  assign wb_ren    = read_go;
  assign wb_raddr  = {read_unit[2:0], read_word};
  assign unit_free = read_go & (read_word == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_words    <= '0;
      read_busy     <= 1'b0;
      read_unit     <= 6'd0;
      read_word     <= 3'd0;
      beats_pending <= 2'd0;
      units_sent    <= 34'd0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (unit_free && read_unit[2:0] == 3'(u)) begin
          unit_words[u] <= 4'd0;
        end else if (wb_wen && wb_waddr[5:3] == 3'(u)) begin
          unit_words[u] <= unit_words[u] + 4'd1;
        end
      end

      if (read_go) begin
        read_word <= read_word + 3'd1;
        read_busy <= (read_word != 3'd7);
        if (read_word == 3'd7) read_unit <= read_unit + 6'd1;
      end

      beats_pending <= beats_pending + 2'(read_go & beat_start) - 2'(beat_accept);

      if (!job_loaded) begin
        units_sent <= 34'd0;
      end else if (unit_start) begin
        units_sent <= units_sent + 34'd1;
      end
    end
  end

  // ============================================================
  // Beat assembly
  // ============================================================
  logic [1:0]       return_valid;
  logic [1:0][1:0]  return_position;
  logic [3:0][63:0] assembly;
  logic             assembly_full;
  logic [33:0]      beat_addr;
  logic             beat_last;

  logic             word_in;
  logic             beat_complete;
  logic             out_free;
  logic             move_assembly;
  logic             move_direct;
  logic             move;
  logic [255:0]     move_data;

  assign word_in       = return_valid[1];
  assign beat_complete = word_in & (return_position[1] == 2'd3);
  assign out_free      = !wr_req_valid | wr_req_ready;
  assign move_assembly = assembly_full & out_free;
  assign move_direct   = beat_complete & out_free & !assembly_full;
  assign move          = move_assembly | move_direct;
  assign move_data     = move_assembly ? assembly : {wb_rdata, assembly[2], assembly[1], assembly[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid  <= 2'b00;
      assembly_full <= 1'b0;
      wr_req_valid  <= 1'b0;
    end else begin
      return_valid <= {return_valid[0], read_go};
      if (move_assembly) begin
        assembly_full <= 1'b0;
      end else if (beat_complete && !move_direct) begin
        assembly_full <= 1'b1;
      end
      if (move) begin
        wr_req_valid <= 1'b1;
      end else if (wr_req_ready) begin
        wr_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_position <= {return_position[0], read_word[1:0]};
    if (word_in && !move_direct) begin
      assembly[return_position[1]] <= wb_rdata;
    end
    if (move) begin
      wr_req_data <= move_data;
      wr_req_addr <= beat_addr;
      wr_req_last <= beat_last;
    end
  end

  // ------------------------------------------------------------
  // Unit address
  // ------------------------------------------------------------
  logic job_load;

  assign job_load = head_valid & !job_loaded;

  always_ff @(posedge clk) begin
    if (job_load) begin
      beat_addr <= record_start[record_read];
    end else if (move && beat_last) begin
      beat_addr <= beat_addr + 34'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
    end else if (job_load) begin
      beat_last <= 1'b0;
    end else if (move) begin
      beat_last <= ~beat_last;
    end
  end

  // ============================================================
  // Acknowledgements and result
  // ============================================================
  logic [33:0] outstanding;
  logic        result;

  assign result     = job_loaded & job_sent & !read_busy & (beats_pending == 2'd0)
                    & (outstanding == 34'd0) & !done_valid;
  assign record_pop = result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding  <= 34'd0;
      wr_rsp_ready <= 1'b0;
      job_loaded   <= 1'b0;
      done_valid   <= 1'b0;
    end else begin
      outstanding  <= outstanding + 34'(beat_accept & wr_req_last) - 34'(wr_rsp_valid & wr_rsp_ready);
      wr_rsp_ready <= 1'b1;
      if (result) begin
        job_loaded <= 1'b0;
      end else if (job_load) begin
        job_loaded <= 1'b1;
      end
      if (result) begin
        done_valid <= 1'b1;
      end else if (done_ready) begin
        done_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      done_tag  <= record_tag[record_read];
      done_len  <= units_sent;
      done_keys <= record_keys[record_read];
    end
  end

endmodule
