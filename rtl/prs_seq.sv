// Tile command sequencer with its engines, buffer ownership and responses.
module prs_seq #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         tl_cmd_valid,
  output logic         tl_cmd_ready,
  input  logic [1:0]   tl_cmd_op,
  input  logic [15:0]  tl_cmd_tile,
  input  logic         tl_cmd_buf,
  input  logic [9:0]   tl_cmd_beats,
  output logic         tl_rsp_valid,
  input  logic         tl_rsp_ready,
  output logic [1:0]   tl_rsp_op,
  output logic [15:0]  tl_rsp_tile,
  output logic         tl_rsp_buf,
  output logic [1:0]   tl_rsp_status,
  output logic [9:0]   tl_rsp_beats,

  input  logic         cfg_loaded,
  input  logic         cfg_enable,
  input  logic [39:12] cfg_base,
  input  logic [14:0]  cfg_attr,

  output logic [1:0]   own_blend,
  output logic [1:0]   release_req,
  input  logic [1:0]   release_done,

  output logic         sp_rd_valid,
  output logic         sp_rd_buf,
  output logic [7:0]   sp_rd_addr,
  output logic         sp_rd_last,
  input  logic         pk_quad_ready,

  output logic         wr_start,
  output logic [39:0]  wr_slot,
  output logic [6:0]   wr_attr,
  output logic         wr_aw_enable,
  input  logic         aw_fire,
  input  logic         aw_header,
  input  logic [7:0]   aw_len,
  input  logic         b_fire,
  input  logic         b_err,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [39:0]  rd_addr,
  output logic [7:0]   rd_len,
  output logic [6:0]   rd_attr,
  input  logic         r_fire,
  input  logic         r_err,

  output logic         rf_start,
  output logic         rf_buf,
  output logic         rf_abort,
  input  logic         hdr_valid,
  input  logic [9:0]   hdr_beats,
  input  logic         rf_done,

  output logic         cl_wr_valid,
  output logic         cl_wr_buf,
  output logic [7:0]   cl_wr_addr,

  output logic [1:0]   st_own_blend,
  output logic [1:0]   st_own_engine,
  output logic         st_pending,
  output logic         ev_err_valid,
  output logic [3:0]   ev_err_bits,
  output logic [15:0]  ev_err_tile,
  output logic [1:0]   ev_err_op,
  output logic         ev_done
);

  localparam int CYCLES = (4 + LANES - 1) / LANES;
  localparam int DEPTH = 4;

  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_SPILL = 2'd1;
  localparam logic [1:0] OP_REFILL = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_AXI = 2'd1;
  localparam logic [1:0] STATUS_FORMAT = 2'd2;
  localparam logic [1:0] STATUS_BAD = 2'd3;

  // COMMAND INPUT REGISTERS
  logic cmd_valid_q;
  logic cmd_ready_d;
  logic [1:0] cmd_op_q;
  logic [15:0] cmd_tile_q;
  logic cmd_buf_q;
  logic [9:0] cmd_beats_q;
  logic accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      cmd_ready_d <= 1'b0;
    end else begin
      cmd_valid_q <= tl_cmd_valid;
      cmd_ready_d <= tl_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tl_cmd_ready) begin
      cmd_op_q <= tl_cmd_op;
      cmd_tile_q <= tl_cmd_tile;
      cmd_buf_q <= tl_cmd_buf;
      cmd_beats_q <= tl_cmd_beats;
    end
  end

  assign accept = cmd_valid_q & cmd_ready_d;

  // COMMAND QUEUE
  // The in-flight spill table lives in the queue entries. A spill keeps its entry until its response, which follows its last B.
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_started;
  logic [DEPTH-1:0] entry_done;
  logic [1:0] entry_op [DEPTH];
  logic [15:0] entry_tile [DEPTH];
  logic [DEPTH-1:0] entry_buf;
  logic [9:0] entry_beats [DEPTH];     // command beats, then record beats for the response
  logic [1:0] entry_status [DEPTH];
  logic [DEPTH-1:0] entry_older [DEPTH];   // older entries that hold this one back
  logic [DEPTH-1:0] in_flight;         // spill from acceptance to its last B
  logic [DEPTH-1:0] header_sent;       // header burst address issued
  logic [7:0] bursts [DEPTH];          // bursts without a B
  logic [DEPTH-1:0] write_error;
  logic [DEPTH-1:0] reads_done;        // refill has every read beat it will get

  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] start_ptr;
  logic [2:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      valid_count = valid_count + {2'b00, entry_valid[e]};
    end
  end

  // IN-FLIGHT SPILLS
  // Spills issue bursts in acceptance order and B responses return in burst order. The list of in-flight
  // entries gives the B target at its head and the AW target behind the spills whose header has gone.
  logic [1:0] spill_list [DEPTH];
  logic [2:0] spill_head;
  logic [2:0] spill_tail;
  logic [2:0] spill_aw;
  logic aw_valid;
  logic b_valid;
  logic [1:0] aw_entry;
  logic [1:0] b_entry;
  logic [DEPTH-1:0] aw_hit;
  logic [DEPTH-1:0] b_hit;
  logic [DEPTH-1:0] freeing;           // B that frees the entry this cycle
  logic spill_accept;

  assign spill_accept = accept & (cmd_op_q == OP_SPILL);
  assign aw_valid = spill_aw != spill_tail;
  assign b_valid = spill_head != spill_tail;
  assign aw_entry = spill_list[spill_aw[1:0]];
  assign b_entry = spill_list[spill_head[1:0]];

  // A B in the cycle of the header address keeps the entry, because the header bit is used as registered
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      aw_hit[e] = aw_fire & aw_valid & (aw_entry == 2'(e));
      b_hit[e] = b_fire & b_valid & (b_entry == 2'(e));
      freeing[e] = b_hit[e] & !aw_hit[e] & header_sent[e] & (bursts[e] == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_head <= 3'd0;
      spill_tail <= 3'd0;
      spill_aw <= 3'd0;
    end else begin
      if (spill_accept) begin
        spill_tail <= spill_tail + 3'd1;
      end
      if (freeing != '0) begin
        spill_head <= spill_head + 3'd1;
      end
      if (aw_fire && aw_header && aw_valid) begin
        spill_aw <= spill_aw + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_accept) begin
      spill_list[spill_tail[1:0]] <= tail;
    end
  end

  // Record length of the spill
  logic [9:0] spill_beats;
  logic [9:0] spill_beats_next;
  logic record_write;
  logic [1:0] record_entry;
  logic [9:0] record_beats;

  assign spill_beats_next = spill_beats + {2'b00, aw_len} + 10'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_beats <= 10'd0;
      record_write <= 1'b0;
    end else begin
      if (aw_fire) begin
        spill_beats <= aw_header ? 10'd0 : spill_beats_next;
      end
      record_write <= aw_fire & aw_header & aw_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_entry <= aw_entry;
    record_beats <= spill_beats_next;
  end

  // HOLDS
  // Holds on one tile
  logic [DEPTH-1:0] blocking;
  logic [DEPTH-1:0] blocking_next;
  logic [DEPTH-1:0] reads_finishing;
  logic [DEPTH-1:0] older_marks;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      blocking[e] = entry_valid[e] & ((entry_op[e] == OP_SPILL & in_flight[e]) | (entry_op[e] == OP_REFILL & !reads_done[e]));
      blocking_next[e] = blocking[e] & !freeing[e] & !reads_finishing[e];
      older_marks[e] = blocking_next[e] & (entry_tile[e] == cmd_tile_q) & (cmd_op_q == OP_SPILL | entry_op[e] == OP_SPILL);
    end
  end

  // START
  // Slot address, formed over three cycles
  logic candidate;
  logic [1:0] candidate_op;
  logic candidate_buf;
  logic [1:0] prepare;
  logic [15:0] tile_selected;
  logic [18:0] tile_times_five;
  logic [39:12] slot;
  logic spill_busy;
  logic refill_busy;
  logic clear_busy;
  logic engine_free;
  logic [1:0] blend_owned;
  logic [1:0] engine_owned;
  logic buffer_ready;
  logic start_ok;
  logic start;
  logic start_spill;
  logic start_refill;
  logic start_clear;

  assign candidate = entry_valid[start_ptr] & !entry_started[start_ptr];
  assign candidate_op = entry_op[start_ptr];
  assign candidate_buf = entry_buf[start_ptr];

  always_comb begin
    case (candidate_op)
      OP_SPILL: engine_free = !spill_busy;
      OP_REFILL: engine_free = !refill_busy;
      OP_CLEAR: engine_free = !clear_busy;
      default: engine_free = 1'b1;
    endcase
  end

  assign buffer_ready = !engine_owned[candidate_buf] & (!blend_owned[candidate_buf] | (release_req[candidate_buf] & release_done[candidate_buf]));
  // Every start condition holds until the start itself, which lets the decision be registered.
  assign start_ok = candidate & prepare[1] & engine_free & (buffer_ready | candidate_op == OP_RESERVED);

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= start_ok & !start;
    end
  end

  assign start_spill = start & (candidate_op == OP_SPILL);
  assign start_refill = start & (candidate_op == OP_REFILL);
  assign start_clear = start & (candidate_op == OP_CLEAR);

  always_ff @(posedge clk) begin
    if (reset || start || !candidate) begin
      prepare <= 2'd0;
    end else if (prepare != 2'd3) begin
      prepare <= prepare + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    tile_selected <= entry_tile[start_ptr];
    tile_times_five <= {3'b000, tile_selected} + {1'b0, tile_selected, 2'b00};
    slot <= cfg_base + {9'd0, tile_times_five};
  end

  // Buffer release
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        release_req[b] <= 1'b0;
      end else begin
        release_req[b] <= candidate & engine_free & (candidate_op != OP_RESERVED) & (candidate_buf == 1'(b)) & blend_owned[b] & !start;
      end
    end
  end

  // SPILL WALK
  logic walk_active;
  logic walk_go;
  logic [7:0] walk_step;
  logic [1:0] walk_pace;
  logic [1:0] walk_pace_next;
  logic walk_issue;
  logic walk_end;
  logic walk_active_next;

  assign walk_issue = walk_go & pk_quad_ready;
  assign walk_end = walk_issue & (walk_step == 8'd255);
  assign walk_pace_next = walk_issue ? 2'(CYCLES - 1) : (walk_pace != 2'd0) ? walk_pace - 2'd1 : 2'd0;
  assign walk_active_next = start_spill | (walk_active & !walk_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_go <= 1'b0;
      walk_pace <= 2'd0;
      walk_step <= 8'd0;
    end else begin
      walk_active <= walk_active_next;
      walk_go <= walk_active_next & (walk_pace_next == 2'd0);
      walk_pace <= walk_pace_next;
      if (start_spill) begin
        walk_step <= 8'd0;
      end else if (walk_issue) begin
        walk_step <= walk_step + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_spill) begin
      sp_rd_buf <= candidate_buf;
    end
  end

  assign sp_rd_valid = walk_issue;
  assign sp_rd_last = walk_step == 8'd255;

  for (genvar i = 0; i < 8; i++) begin : g_bitrev
    assign sp_rd_addr[i] = walk_step[7-i];
  end

  // The spill engine stays busy until its header address is issued, which keeps the bursts of each spill together.
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_busy <= 1'b0;
      wr_start <= 1'b0;
    end else begin
      if (start_spill) begin
        spill_busy <= 1'b1;
      end else if (aw_fire && aw_header) begin
        spill_busy <= 1'b0;
      end
      wr_start <= start_spill;
    end
  end

  always_ff @(posedge clk) begin
    if (start_spill) begin
      wr_slot <= {slot, 12'h000};
      wr_attr <= cfg_attr[6:0];
    end
  end

  // Hold of the first write address
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_aw_enable <= 1'b0;
    end else begin
      wr_aw_enable <= aw_valid & (entry_older[aw_entry] == '0);
    end
  end

  // CLEAR ENGINE
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b0;
      cl_wr_valid <= 1'b0;
      cl_wr_addr <= 8'd0;
    end else if (start_clear) begin
      clear_busy <= 1'b1;
      cl_wr_valid <= 1'b1;
      cl_wr_addr <= 8'd0;
    end else if (cl_wr_valid) begin
      cl_wr_addr <= cl_wr_addr + 8'd1;
      if (cl_wr_addr == 8'd255) begin
        cl_wr_valid <= 1'b0;
        clear_busy <= 1'b0;
      end
    end
  end

  logic [1:0] clear_entry;
  logic clear_end;

  assign clear_end = cl_wr_valid & (cl_wr_addr == 8'd255);

  always_ff @(posedge clk) begin
    if (start_clear) begin
      clear_entry <= start_ptr;
      cl_wr_buf <= candidate_buf;
    end
  end

  // REFILL ENGINE
  logic [1:0] refill_entry;
  logic [9:0] refill_cmd_beats;
  logic [9:0] next_beat;
  logic [9:0] end_beat;
  logic [9:0] outstanding;
  logic [39:12] refill_page;
  logic [39:12] refill_page_next;
  logic header_armed;
  logic header_taken;
  logic read_error;
  logic format_error;
  logic refill_error;
  logic abort_sent;
  logic [3:0] drain;
  logic refill_hold;
  logic [4:0] to_boundary;
  logic [9:0] remaining;
  logic [4:0] burst_beats;
  logic [9:0] next_beat_after;
  logic read_accept;
  logic header_now;
  logic format_bad;
  logic reads_complete;
  logic refill_fail;
  logic refill_finish;

  assign refill_error = read_error | format_error;
  assign refill_hold = entry_older[refill_entry] != '0;
  assign to_boundary = 5'd16 - {1'b0, next_beat[3:0]};
  assign remaining = end_beat - next_beat;
  assign burst_beats = (remaining < {5'd0, to_boundary}) ? remaining[4:0] : to_boundary;
  assign read_accept = rd_valid & rd_ready;
  assign next_beat_after = next_beat + {2'b00, rd_len} + 10'd1;
  // hdr_valid of the refill before stays up until the unpacker sees rf_start, so it is taken only after a beat has come
  assign header_now = refill_busy & header_armed & hdr_valid & !header_taken;
  assign format_bad = (refill_cmd_beats != 10'd0) & (refill_cmd_beats != hdr_beats);
  assign reads_complete = refill_busy & !rd_valid & (outstanding == 10'd0) & (refill_error ? abort_sent : (header_taken & next_beat == end_beat));
  assign refill_fail = refill_busy & refill_error & reads_done[refill_entry] & (drain == 4'd0);
  assign refill_finish = refill_busy & !refill_error & rf_done;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      reads_finishing[e] = reads_complete & !reads_done[e] & (refill_entry == 2'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_busy <= 1'b0;
      rf_start <= 1'b0;
      rf_abort <= 1'b0;
      rd_valid <= 1'b0;
      outstanding <= 10'd0;
      header_armed <= 1'b0;
      header_taken <= 1'b0;
      read_error <= 1'b0;
      format_error <= 1'b0;
      abort_sent <= 1'b0;
      drain <= 4'd0;
    end else begin
      rf_start <= start_refill;
      rf_abort <= 1'b0;

      if (start_refill) begin
        refill_busy <= 1'b1;
        header_armed <= 1'b0;
        header_taken <= 1'b0;
        read_error <= 1'b0;
        format_error <= 1'b0;
        abort_sent <= 1'b0;
        drain <= 4'd8;
      end else if (refill_fail || refill_finish) begin
        refill_busy <= 1'b0;
      end

      // Read requests
      if (read_accept || (rd_valid && refill_error)) begin
        rd_valid <= 1'b0;
      end else if (refill_busy && !rd_valid && !refill_error && !(r_fire && r_err) && !refill_hold && next_beat != end_beat) begin
        rd_valid <= 1'b1;
      end

      outstanding <= outstanding + (read_accept ? {2'b00, rd_len} + 10'd1 : 10'd0) - {9'd0, r_fire};

      if (refill_busy && r_fire) begin
        header_armed <= 1'b1;
      end
      if (refill_busy && r_fire && r_err) begin
        read_error <= 1'b1;
      end
      if (header_now) begin
        header_taken <= 1'b1;
        format_error <= format_bad;
      end

      // One abort at the first error
      if (refill_busy && refill_error && !abort_sent) begin
        rf_abort <= 1'b1;
        abort_sent <= 1'b1;
      end

      // After an abort the buffer is kept a few more cycles, to let the read buffer and the decompressor run empty
      if (refill_busy && refill_error && reads_done[refill_entry] && drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_refill) begin
      refill_entry <= start_ptr;
      refill_cmd_beats <= entry_beats[start_ptr];
      rf_buf <= candidate_buf;
      rd_attr <= {cfg_attr[14:12], cfg_attr[11:8]};
      refill_page <= slot;
      next_beat <= 10'd0;
      end_beat <= 10'd66;
    end else begin
      if (read_accept) begin
        next_beat <= next_beat_after;
        if (next_beat_after[9:7] != next_beat[9:7]) begin
          refill_page <= refill_page_next;
        end
      end
      if (header_now && !format_bad && !refill_error) begin
        end_beat <= hdr_beats;
      end
    end
    refill_page_next <= refill_page + 28'd1;
  end

  always_ff @(posedge clk) begin
    if (!rd_valid) begin
      rd_addr <= {refill_page, next_beat[6:0], 5'b00000};
      rd_len <= {3'b000, burst_beats - 5'd1};
    end
  end

  // OWNERSHIP
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        blend_owned[b] <= 1'b0;
        engine_owned[b] <= 1'b0;
      end else begin
        if (start && candidate_op != OP_RESERVED && candidate_buf == 1'(b)) begin
          blend_owned[b] <= 1'b0;
          engine_owned[b] <= 1'b1;
        end
        if (walk_end && sp_rd_buf == 1'(b)) begin
          engine_owned[b] <= 1'b0;
        end
        if (refill_fail && rf_buf == 1'(b)) begin
          engine_owned[b] <= 1'b0;
        end
        if ((refill_finish && rf_buf == 1'(b)) || (clear_end && cl_wr_buf == 1'(b))) begin
          engine_owned[b] <= 1'b0;
          blend_owned[b] <= 1'b1;
        end
      end
    end
  end

  assign own_blend = blend_owned;

  // QUEUE UPDATE
  logic response_load;
  logic head_ready;

  assign head_ready = entry_valid[head] & entry_done[head];
  assign response_load = !tl_rsp_valid | tl_rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head <= 2'd0;
      tail <= 2'd0;
      start_ptr <= 2'd0;
    end else begin
      if (accept) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (start) begin
        start_ptr <= start_ptr + 2'd1;
      end
      // tl_rsp_ready only selects whether the response register and the head take their next entry
      if (response_load && head_ready) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (accept && tail == 2'(e)) begin
        entry_started[e] <= 1'b0;
        entry_done[e] <= 1'b0;
        entry_op[e] <= cmd_op_q;
        entry_tile[e] <= cmd_tile_q;
        entry_buf[e] <= cmd_buf_q;
        entry_beats[e] <= (cmd_op_q == OP_REFILL) ? cmd_beats_q : 10'd0;
        entry_status[e] <= STATUS_OKAY;
        entry_older[e] <= (cmd_op_q == OP_SPILL || cmd_op_q == OP_REFILL) ? older_marks : '0;
        in_flight[e] <= cmd_op_q == OP_SPILL;
        header_sent[e] <= 1'b0;
        bursts[e] <= 8'd0;
        write_error[e] <= 1'b0;
        reads_done[e] <= cmd_op_q != OP_REFILL;
      end else begin
        // A mark falls when its entry stops blocking, and a reused entry is never taken as older
        entry_older[e] <= entry_older[e] & blocking_next;

        if (start && start_ptr == 2'(e)) begin
          entry_started[e] <= 1'b1;
          if (candidate_op == OP_RESERVED) begin
            entry_done[e] <= 1'b1;
            entry_status[e] <= STATUS_BAD;
          end
          if (candidate_op == OP_REFILL) begin
            entry_beats[e] <= 10'd0;
          end
        end

        // Spill bursts and B responses
        if (aw_hit[e] && !b_hit[e]) begin
          bursts[e] <= bursts[e] + 8'd1;
        end else if (b_hit[e] && !aw_hit[e]) begin
          bursts[e] <= bursts[e] - 8'd1;
        end
        if (aw_hit[e] && aw_header) begin
          header_sent[e] <= 1'b1;
        end
        if (record_write && record_entry == 2'(e)) begin
          entry_beats[e] <= record_beats;
        end
        if (b_hit[e] && b_err) begin
          write_error[e] <= 1'b1;
        end
        if (freeing[e]) begin
          in_flight[e] <= 1'b0;
          entry_done[e] <= 1'b1;
          entry_status[e] <= (write_error[e] | b_err) ? STATUS_AXI : STATUS_OKAY;
        end

        // Refill
        if (refill_entry == 2'(e)) begin
          if (header_now) begin
            entry_beats[e] <= hdr_beats;
          end
          if (reads_finishing[e]) begin
            reads_done[e] <= 1'b1;
          end
          if (refill_finish) begin
            entry_done[e] <= 1'b1;
          end
          if (refill_fail) begin
            entry_done[e] <= 1'b1;
            entry_status[e] <= read_error ? STATUS_AXI : STATUS_FORMAT;
          end
        end

        if (clear_end && clear_entry == 2'(e)) begin
          entry_done[e] <= 1'b1;
        end
      end
    end
  end

  // COMMAND READY
  // Ready is registered, so it also counts the command that may be taken in this cycle.
  logic [2:0] committed;

  logic       cmd_ready_q;

  assign committed = valid_count + {2'b00, accept} + {2'b00, tl_cmd_ready};

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready_q <= 1'b0;
    end else begin
      cmd_ready_q <= cfg_loaded & cfg_enable & (committed < 3'(DEPTH));
    end
  end

  // The register still holds 1 in the first cycle of a reset, so the reset masks it.
  assign tl_cmd_ready = cmd_ready_q & !reset;

  // RESPONSES
  always_ff @(posedge clk) begin
    if (reset) begin
      tl_rsp_valid <= 1'b0;
    end else if (response_load) begin
      tl_rsp_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load && head_ready) begin
      tl_rsp_op <= entry_op[head];
      tl_rsp_tile <= entry_tile[head];
      tl_rsp_buf <= entry_buf[head];
      tl_rsp_status <= entry_status[head];
      tl_rsp_beats <= entry_beats[head];
    end
  end

  // STATUS AND EVENTS
  // Events one cycle after the response transfer. The copies have no reset,
  // so a transfer at the edge that starts a core reset still counts.
  logic rsp_valid_d;
  logic rsp_ready_q;
  logic [1:0] rsp_op_d;
  logic [15:0] rsp_tile_d;
  logic [1:0] rsp_status_d;

  always_ff @(posedge clk) begin
    rsp_valid_d <= tl_rsp_valid;
    rsp_ready_q <= tl_rsp_ready;
    rsp_op_d <= tl_rsp_op;
    rsp_tile_d <= tl_rsp_tile;
    rsp_status_d <= tl_rsp_status;
  end

  assign ev_done = rsp_valid_d & rsp_ready_q;
  assign ev_err_valid = ev_done & (rsp_status_d != STATUS_OKAY);
  assign ev_err_tile = rsp_tile_d;
  assign ev_err_op = rsp_op_d;

  always_comb begin
    case (rsp_status_d)
      STATUS_AXI: ev_err_bits = (rsp_op_d == OP_SPILL) ? 4'b0001 : 4'b0010;
      STATUS_FORMAT: ev_err_bits = 4'b0100;
      STATUS_BAD: ev_err_bits = 4'b1000;
      default: ev_err_bits = 4'b0000;
    endcase
  end

  assign st_own_blend = blend_owned;
  assign st_own_engine = engine_owned;
  assign st_pending = (entry_valid != '0) | tl_rsp_valid;

endmodule
