// Unit testbench for the sequencer against models of the units and the L2 around it.
`timescale 1ns/1ps

module prs_seq_tb;

  parameter int LANES = 4;

  localparam int CYCLES = (4 + LANES - 1) / LANES;
  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_SPILL = 2'd1;
  localparam logic [1:0] OP_REFILL = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  logic         tl_cmd_valid;
  logic         tl_cmd_ready;
  logic [1:0]   tl_cmd_op;
  logic [15:0]  tl_cmd_tile;
  logic         tl_cmd_buf;
  logic [9:0]   tl_cmd_beats;
  logic         tl_rsp_valid;
  logic         tl_rsp_ready;
  logic [1:0]   tl_rsp_op;
  logic [15:0]  tl_rsp_tile;
  logic         tl_rsp_buf;
  logic [1:0]   tl_rsp_status;
  logic [9:0]   tl_rsp_beats;
  logic         cfg_loaded;
  logic         cfg_enable;
  logic [39:12] cfg_base;
  logic [14:0]  cfg_attr;
  logic [1:0]   own_blend;
  logic [1:0]   release_req;
  logic [1:0]   release_done;
  logic         sp_rd_valid;
  logic         sp_rd_buf;
  logic [7:0]   sp_rd_addr;
  logic         sp_rd_last;
  logic         pk_quad_ready;
  logic         wr_start;
  logic [39:0]  wr_slot;
  logic [6:0]   wr_attr;
  logic         wr_aw_enable;
  logic         aw_fire;
  logic         aw_header;
  logic [7:0]   aw_len;
  logic         b_fire;
  logic         b_err;
  logic         rd_valid;
  logic         rd_ready;
  logic [39:0]  rd_addr;
  logic [7:0]   rd_len;
  logic [6:0]   rd_attr;
  logic         r_fire;
  logic         r_err;
  logic         rf_start;
  logic         rf_buf;
  logic         rf_abort;
  logic         hdr_valid;
  logic [9:0]   hdr_beats;
  logic         rf_done;
  logic         cl_wr_valid;
  logic         cl_wr_buf;
  logic [7:0]   cl_wr_addr;
  logic [1:0]   st_own_blend;
  logic [1:0]   st_own_engine;
  logic         st_pending;
  logic         ev_err_valid;
  logic [3:0]   ev_err_bits;
  logic [15:0]  ev_err_tile;
  logic [1:0]   ev_err_op;
  logic         ev_done;

  prs_seq #(
    .LANES (LANES)
  ) dut (
    .*
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = value[7-i];
    end
  endfunction

  function automatic logic [39:0] slot_of(input logic [15:0] tile);
    return {cfg_base, 12'h000} + 40'(tile) * 40'h5000;
  endfunction

  // KNOBS
  int cmd_gap_pct = 30;
  int rsp_ready_pct = 100;
  int quad_ready_pct = 100;
  int release_delay_max = 6;
  int aw_gap_pct = 0;
  int b_delay_max = 6;
  int b_err_pct = 0;
  int rd_ready_pct = 100;
  int r_gap_pct = 0;
  int r_err_pct = 0;
  int r_latency = 8;
  int bad_beats_pct = 0;
  int zero_beats_pct = 0;
  int reserved_pct = 0;
  int spill_beats_fixed = 0;
  int aw_stall_after_first = 0;
  int aw_blocked_until = 0;
  int b_delay_min = 2;
  int header_form_cycle = -1;
  int first_ar_cycle = -1;

  // COMMAND RECORDS
  typedef struct {
    logic [1:0] op;
    logic [15:0] tile;
    logic buffer;
    logic [9:0] cmd_beats;
    int data_beats;
    int record_beats;
    int beats_requested;
    int beats_received;
    int bursts_open;
    logic header_done;
    logic write_error;
    logic read_error;
    logic format_error;
    logic aborted;
    logic reads_complete;
    logic spill_complete;
    logic done_walk;
    int first_write_cycle;
    int last_b_cycle;
    int error_cycle;
    int accept_cycle;
    int start_cycle;
    int last_r_cycle;
  } command_t;

  command_t commands [$];
  int spill_order [$];
  int refill_order [$];
  int clear_order [$];
  int response_next = 0;

  // Record length in memory, by tile, as left by the last spill whose header B came back
  int memory_beats [int];

  function automatic int stored_beats(input logic [15:0] tile);
    if (memory_beats.exists(int'(tile))) begin
      return memory_beats[int'(tile)];
    end
    return 66 + int'(tile % 40);
  endfunction

  // The newest older spill of a tile gives what a refill must read
  function automatic int expected_beats(input int id);
    for (int j = id - 1; j >= 0; j--) begin
      if (commands[j].op == OP_SPILL && commands[j].tile == commands[id].tile) begin
        return commands[j].data_beats + 2;
      end
    end
    return -1;
  endfunction

  // TILER LINK
  command_t pending_commands [$];

  always @(posedge clk) begin
    if (reset) begin
      tl_cmd_valid <= 1'b0;
      tl_rsp_ready <= 1'b0;
    end else begin
      logic present;
      present = tl_cmd_valid;
      if (tl_cmd_valid && tl_cmd_ready) begin
        command_t entry;
        entry = pending_commands.pop_front();
        if (entry.op == OP_SPILL) begin
          spill_order.push_back(commands.size());
        end else if (entry.op == OP_REFILL) begin
          refill_order.push_back(commands.size());
        end else if (entry.op == OP_CLEAR) begin
          clear_order.push_back(commands.size());
        end
        entry.accept_cycle = cycle;
        commands.push_back(entry);
        present = 1'b0;
        tl_cmd_valid <= 1'b0;
      end
      if (!present && pending_commands.size() > 0 && $urandom_range(0, 99) >= cmd_gap_pct) begin
        tl_cmd_valid <= 1'b1;
        tl_cmd_op <= pending_commands[0].op;
        tl_cmd_tile <= pending_commands[0].tile;
        tl_cmd_buf <= pending_commands[0].buffer;
        tl_cmd_beats <= pending_commands[0].cmd_beats;
      end
      tl_rsp_ready <= ($urandom_range(0, 99) < rsp_ready_pct);
    end
  end

  task automatic send(input logic [1:0] op, input int tile, input int buffer);
    command_t entry;
    entry = '{default: 0};
    entry.op = op;
    entry.tile = 16'(tile);
    entry.buffer = 1'(buffer);
    entry.first_write_cycle = -1;
    entry.last_b_cycle = -1;
    entry.error_cycle = -1;
    pending_commands.push_back(entry);
  endtask

  // RESPONSES
  int responses = 0;
  int error_events = 0;
  logic [3:0] error_bits_expected [$];
  logic [17:0] error_ids_expected [$];

  always @(posedge clk) begin
    if (!reset && tl_rsp_valid && tl_rsp_ready) begin
      if (response_next >= commands.size()) begin
        fail("response without a command");
      end else begin
        command_t entry;
        logic [1:0] status;
        int beats;
        entry = commands[response_next];
        status = 2'd0;
        beats = 0;
        if (entry.op == OP_RESERVED) begin
          status = 2'd3;
        end else if (entry.op == OP_SPILL) begin
          status = entry.write_error ? 2'd1 : 2'd0;
          beats = entry.data_beats + 2;
          if (!entry.spill_complete) begin
            fail($sformatf("spill %0d answered before its last B", response_next));
          end
        end else if (entry.op == OP_REFILL) begin
          status = entry.read_error ? 2'd1 : entry.format_error ? 2'd2 : 2'd0;
          beats = entry.record_beats;
        end
        if (tl_rsp_op != entry.op || tl_rsp_tile != entry.tile || tl_rsp_buf != entry.buffer) begin
          fail($sformatf("response %0d is for op %0d tile %0d, expected op %0d tile %0d", response_next, tl_rsp_op, tl_rsp_tile, entry.op, entry.tile));
        end
        if (tl_rsp_status != status) begin
          fail($sformatf("response %0d (op %0d tile %0d) status %0d, expected %0d", response_next, entry.op, entry.tile, tl_rsp_status, status));
        end
        if (int'(tl_rsp_beats) != beats) begin
          fail($sformatf("response %0d (op %0d) beats %0d, expected %0d", response_next, entry.op, tl_rsp_beats, beats));
        end
        if (status != 2'd0) begin
          logic [3:0] bits;
          bits = '0;
          case (status)
            2'd1: bits = (entry.op == OP_SPILL) ? 4'b0001 : 4'b0010;
            2'd2: bits = 4'b0100;
            default: bits = 4'b1000;
          endcase
          error_bits_expected.push_back(bits);
          error_ids_expected.push_back({entry.op, entry.tile});
        end
        response_next++;
        responses++;
      end
    end
  end

  // Events toward the APB side
  int done_events = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (ev_done) begin
        done_events++;
      end
      if (ev_err_valid) begin
        error_events++;
        if (error_bits_expected.size() == 0) begin
          fail("error event without an error response");
        end else begin
          logic [3:0] bits;
          logic [17:0] id;
          bits = error_bits_expected.pop_front();
          id = error_ids_expected.pop_front();
          if (ev_err_bits != bits || {ev_err_op, ev_err_tile} != id) begin
            fail($sformatf("error event bits %b op %0d tile %0d, expected %b op %0d tile %0d", ev_err_bits, ev_err_op, ev_err_tile, bits, id[17:16], id[15:0]));
          end
        end
      end
    end
  end

  // BANK ARBITER
  int release_timer [2];

  always @(posedge clk) begin
    if (reset) begin
      release_done <= '0;
      release_timer[0] = 0;
      release_timer[1] = 0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_req[b] && !own_blend[b]) begin
          fail($sformatf("release of buffer %0d that the blend port does not own", b));
        end
        if (!release_req[b]) begin
          release_done[b] <= 1'b0;
          release_timer[b] = $urandom_range(0, release_delay_max);
        end else if (release_timer[b] > 0) begin
          release_timer[b]--;
        end else begin
          release_done[b] <= 1'b1;
        end
      end
    end
  end

  // Every cycle at most one user per buffer
  logic [1:0] walk_busy;
  logic [1:0] clear_busy;
  logic [1:0] refill_busy;

  always @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 2; b++) begin
        int users;
        users = int'(own_blend[b]) + int'(walk_busy[b]) + int'(clear_busy[b]) + int'(refill_busy[b]);
        if (users > 1) begin
          fail($sformatf("buffer %0d has %0d owners (blend %b walk %b clear %b refill %b)", b, users, own_blend[b], walk_busy[b], clear_busy[b], refill_busy[b]));
        end
        if (st_own_blend[b] != own_blend[b]) begin
          fail("st_own_blend");
        end
        if (own_blend[b] && st_own_engine[b]) begin
          fail("st_own_engine while owned by the blend port");
        end
      end
    end
  end

  // SPILL WALK AND PACKER
  int walk_id = -1;
  int walk_step = 0;
  int walk_last_issue = -100;
  int walk_start_cycle = 0;
  int walk_cycles_max = 0;
  int walk_ids [$];

  always @(posedge clk) begin
    if (reset) begin
      pk_quad_ready <= 1'b0;
      walk_busy <= '0;
      walk_id = -1;
    end else begin
      if (wr_start) begin
        int id;
        if (walk_id >= 0) begin
          fail("spill start during a walk");
        end
        if (spill_order.size() == 0) begin
          fail("spill start without a spill");
        end else begin
          id = spill_order.pop_front();
          walk_id = id;
          commands[id].start_cycle = cycle;
          walk_step = 0;
          walk_start_cycle = cycle;
          walk_busy[commands[id].buffer] <= 1'b1;
          commands[id].data_beats = (spill_beats_fixed > 0) ? spill_beats_fixed : (commands[id].tile % 5 == 0) ? 544 : $urandom_range(64, 544);
          walk_ids.push_back(id);
          if (wr_slot != slot_of(commands[id].tile)) begin
            fail($sformatf("spill slot %h for tile %0d", wr_slot, commands[id].tile));
          end
          if (wr_attr != cfg_attr[6:0]) begin
            fail("spill attributes");
          end
          if (own_blend[commands[id].buffer]) begin
            fail("spill starts on a buffer owned by the blend port");
          end
        end
      end
      if (sp_rd_valid) begin
        if (!pk_quad_ready) begin
          fail("quad read while the packer is not ready");
        end
        if (walk_id < 0) begin
          fail("quad read outside a spill");
        end else begin
          if (sp_rd_addr != bitrev8(8'(walk_step)) || sp_rd_buf != commands[walk_id].buffer || sp_rd_last != (walk_step == 255)) begin
            fail($sformatf("quad read step %0d addr %0d buf %0d last %b", walk_step, sp_rd_addr, sp_rd_buf, sp_rd_last));
          end
          if (cycle - walk_last_issue < CYCLES) begin
            fail("quad reads faster than the lanes allow");
          end
          walk_last_issue = cycle;
          walk_step++;
          if (walk_step == 256) begin
            walk_cycles_max = (cycle - walk_start_cycle > walk_cycles_max) ? cycle - walk_start_cycle : walk_cycles_max;
            commands[walk_id].done_walk = 1'b1;
            walk_busy[commands[walk_id].buffer] <= 1'b0;
            walk_id = -1;
          end
        end
      end
      pk_quad_ready <= ($urandom_range(0, 99) < quad_ready_pct);
    end
  end

  // AXI WRITE SIDE
  // Bursts leave in spill order, data first, each only while wr_aw_enable is high.
  // After a header report the next spill waits two cycles, as the AXI manager does.
  int aw_spill = -1;
  int aw_data_left = 0;
  int aw_offset = 2;
  int aw_header_cycle = -100;
  int aw_delay [$];
  logic [7:0] aw_len_queue [$];
  logic aw_header_queue [$];
  int b_delay [$];
  int b_ids [$];
  int aw_ids [$];

  always @(posedge clk) begin
    if (reset) begin
      aw_fire <= 1'b0;
      b_fire <= 1'b0;
      aw_spill = -1;
    end else begin
      aw_fire <= 1'b0;
      b_fire <= 1'b0;

      if (aw_spill < 0 && walk_ids.size() > 0 && cycle >= aw_header_cycle + 2) begin
        aw_spill = walk_ids.pop_front();
        aw_data_left = commands[aw_spill].data_beats;
        aw_offset = 2;
      end

      // Form one burst
      if (aw_spill >= 0 && wr_aw_enable && cycle >= aw_header_cycle + 2 && $urandom_range(0, 99) >= aw_gap_pct && aw_delay.size() < 4) begin
        int beats;
        logic header;
        header = 1'b0;
        beats = 0;
        if (aw_data_left > 0) begin
          beats = 4 - (aw_offset % 4);
          if (beats > aw_data_left) begin
            beats = aw_data_left;
          end
          aw_data_left -= beats;
          aw_offset += beats;
        end else if (commands[aw_spill].done_walk) begin
          beats = 2;
          header = 1'b1;
        end
        if (beats > 0) begin
          check_write_order(aw_spill);
          aw_delay.push_back(1 + $urandom_range(0, 2));
          aw_len_queue.push_back(8'(beats - 1));
          aw_header_queue.push_back(header);
          aw_ids.push_back(aw_spill);
          if (header) begin
            header_form_cycle = cycle;
            aw_spill = -1;
            aw_header_cycle = cycle + 100000;
          end
        end
      end

      // Report an address some cycles after it was formed
      for (int i = 0; i < aw_delay.size(); i++) begin
        if (aw_delay[i] > 0) begin
          aw_delay[i]--;
        end
      end
      if (aw_delay.size() > 0 && aw_delay[0] == 0 && cycle >= aw_blocked_until) begin
        int id;
        id = aw_ids.pop_front();
        void'(aw_delay.pop_front());
        aw_fire <= 1'b1;
        aw_len <= aw_len_queue.pop_front();
        aw_header <= aw_header_queue[0];
        if (aw_header_queue.pop_front()) begin
          aw_header_cycle = cycle + 1;
          commands[id].header_done = 1'b1;
        end
        commands[id].bursts_open++;
        b_delay.push_back(b_delay_min + $urandom_range(0, b_delay_max));
        if (commands[id].bursts_open == 1 && !commands[id].header_done && aw_stall_after_first > 0 && commands[id].data_beats + 2 > 0) begin
          aw_blocked_until = cycle + aw_stall_after_first;
        end

        b_ids.push_back(id);
      end

      // B responses in order
      for (int i = 0; i < b_delay.size(); i++) begin
        if (b_delay[i] > 0) begin
          b_delay[i]--;
        end
      end
      if (b_delay.size() > 0 && b_delay[0] == 0) begin
        int id;
        logic bad;
        id = b_ids.pop_front();
        void'(b_delay.pop_front());
        bad = ($urandom_range(0, 99) < b_err_pct);
        b_fire <= 1'b1;
        b_err <= bad;
        commands[id].write_error |= bad;
        commands[id].bursts_open--;
        commands[id].last_b_cycle = cycle + 1;
        if (commands[id].bursts_open == 0 && commands[id].header_done) begin
          commands[id].spill_complete = 1'b1;
          memory_beats[int'(commands[id].tile)] = commands[id].data_beats + 2;
        end
      end
    end
  end

  // Ordering of writes against older commands on the same tile
  task automatic check_write_order(input int id);
    if (commands[id].first_write_cycle >= 0) begin
      return;
    end
    commands[id].first_write_cycle = cycle;
    for (int j = 0; j < id; j++) begin
      if (commands[j].tile == commands[id].tile) begin
        if (commands[j].op == OP_SPILL && !commands[j].spill_complete) begin
          fail($sformatf("spill %0d writes tile %0d before older spill %0d has its B responses", id, commands[id].tile, j));
        end
        if (commands[j].op == OP_REFILL && !commands[j].reads_complete) begin
          fail($sformatf("spill %0d writes tile %0d before older refill %0d has its read data", id, commands[id].tile, j));
        end
      end
    end
  endtask

  // AXI READ SIDE AND UNPACKER
  int refill_id = -1;
  int read_next_beat = 0;
  int r_queue_left = 0;
  int r_wait = 0;
  int r_bursts [$];
  int header_timer = -1;
  int refill_first_ar = 0;
  int refill_last_r = 0;
  int refill_span_max = 0;
  int refill_span_beats = 0;
  int done_timer = -1;
  logic read_pending_at_error = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      rd_ready <= 1'b0;
      r_fire <= 1'b0;
      hdr_valid <= 1'b0;
      rf_done <= 1'b0;
      refill_busy <= '0;
      refill_id = -1;
    end else begin
      r_fire <= 1'b0;
      rf_done <= 1'b0;

      if (rf_start) begin
        if (refill_order.size() == 0) begin
          fail("refill start without a refill");
        end else begin
          refill_id = refill_order.pop_front();
          if (rf_buf != commands[refill_id].buffer) begin
            fail("refill buffer");
          end
          if (own_blend[rf_buf]) begin
            fail("refill starts on a buffer owned by the blend port");
          end
          refill_busy[rf_buf] <= 1'b1;
          read_next_beat = 0;
          hdr_valid <= 1'b0;
          header_timer = -1;
          done_timer = -1;
          commands[refill_id].record_beats = 0;
        end
      end

      if (rf_abort) begin
        if (refill_id < 0) begin
          fail("abort outside a refill");
        end else begin
          commands[refill_id].aborted = 1'b1;
          hdr_valid <= 1'b0;
          header_timer = -1;
          done_timer = -1;
        end
      end

      // The request that the sequencer holds in the cycle in which it first sees the error
      if (refill_id >= 0 && commands[refill_id].error_cycle == cycle) begin
        read_pending_at_error = rd_valid;
      end

      if (rd_valid && rd_ready) begin
        int offset;
        int beats;
        if (refill_id < 0) begin
          fail("read outside a refill");
        end else begin
          offset = int'(rd_addr - slot_of(commands[refill_id].tile)) / 32;
          beats = int'(rd_len) + 1;
          if (rd_addr[4:0] != 0 || offset != read_next_beat) begin
            fail($sformatf("refill %0d reads beat %0d, expected %0d", refill_id, offset, read_next_beat));
          end
          if (beats > 16 || (offset / 16) != ((offset + beats - 1) / 16)) begin
            fail($sformatf("read burst of %0d beats at beat %0d crosses 512 bytes", beats, offset));
          end
          if (offset + beats > 66 && !hdr_valid) begin
            fail("read beyond beat 65 before the header");
          end
          if (offset + beats > 66 && offset + beats > int'(hdr_beats)) begin
            fail($sformatf("read to beat %0d beyond a record of %0d", offset + beats, hdr_beats));
          end
          if (rd_attr != {cfg_attr[14:12], cfg_attr[11:8]}) begin
            fail("read attributes");
          end
          // A request already waiting when the sequencer saw the error may still be taken
          if (commands[refill_id].aborted || commands[refill_id].read_error || commands[refill_id].format_error) begin
            if (read_pending_at_error) begin
              read_pending_at_error = 1'b0;
            end else begin
              fail("read after an error");
            end
          end
          for (int j = 0; j < refill_id; j++) begin
            if (commands[j].op == OP_SPILL && commands[j].tile == commands[refill_id].tile && !commands[j].spill_complete) begin
              fail($sformatf("refill %0d reads tile %0d before older spill %0d has its B responses", refill_id, commands[j].tile, j));
            end
          end
          if (offset == 0) begin
            refill_first_ar = cycle;
            first_ar_cycle = cycle;
          end
          read_next_beat = offset + beats;
          commands[refill_id].beats_requested += beats;
          r_bursts.push_back(beats);
          if (r_queue_left == 0 && r_bursts.size() == 1) begin
            r_wait = r_latency;
          end
        end
      end
      rd_ready <= ($urandom_range(0, 99) < rd_ready_pct);

      // R beats
      if (r_wait > 0) begin
        r_wait--;
      end
      if (r_queue_left == 0 && r_bursts.size() > 0) begin
        r_queue_left = r_bursts.pop_front();
      end
      if (r_queue_left > 0 && r_wait == 0 && $urandom_range(0, 99) >= r_gap_pct) begin
        logic bad;
        bad = ($urandom_range(0, 99) < r_err_pct);
        r_fire <= 1'b1;
        r_err <= bad;
        r_queue_left--;
        if (bad && !commands[refill_id].read_error && !commands[refill_id].format_error) begin
          commands[refill_id].error_cycle = cycle + 1;
        end
        commands[refill_id].read_error |= bad;
        commands[refill_id].beats_received++;
        commands[refill_id].last_r_cycle = cycle + 1;
        refill_last_r = cycle + 1;
        if (commands[refill_id].beats_received == 2 && !commands[refill_id].aborted) begin
          header_timer = 20;
        end
        if (commands[refill_id].beats_received == commands[refill_id].beats_requested && read_next_beat >= 66 && read_next_beat == commands[refill_id].record_beats) begin
          commands[refill_id].reads_complete = 1'b1;
          if (!commands[refill_id].aborted) begin
            done_timer = 4;
          end
          if (refill_last_r - refill_first_ar > refill_span_max) begin
            refill_span_max = refill_last_r - refill_first_ar;
            refill_span_beats = read_next_beat;
          end
        end
      end
      if (refill_id >= 0 && commands[refill_id].aborted && commands[refill_id].beats_received == commands[refill_id].beats_requested && r_queue_left == 0 && r_bursts.size() == 0) begin
        commands[refill_id].reads_complete = 1'b1;
      end

      // Header length from memory, as the unpacker finds it
      if (header_timer > 0) begin
        header_timer--;
      end else if (header_timer == 0) begin
        int beats;
        int expected;
        header_timer = -1;
        beats = stored_beats(commands[refill_id].tile);
        expected = expected_beats(refill_id);
        if (expected >= 0 && beats != expected) begin
          fail($sformatf("refill %0d of tile %0d reads a record of %0d beats, the older spill wrote %0d", refill_id, commands[refill_id].tile, beats, expected));
        end
        hdr_valid <= 1'b1;
        hdr_beats <= 10'(beats);
        commands[refill_id].record_beats = beats;
        if (commands[refill_id].cmd_beats != 0 && commands[refill_id].cmd_beats != 10'(beats)) begin
          if (!commands[refill_id].read_error) begin
            commands[refill_id].error_cycle = cycle + 1;
          end
          commands[refill_id].format_error = 1'b1;
        end
      end

      // Last quad written
      if (done_timer > 0) begin
        done_timer--;
      end else if (done_timer == 0) begin
        done_timer = -1;
        if (!commands[refill_id].read_error && !commands[refill_id].format_error) begin
          rf_done <= 1'b1;
        end
      end
    end
  end

  // The refill holds its buffer until its last quad, or a few cycles after an abort once its reads are in
  int abort_timer = -1;

  always @(posedge clk) begin
    if (!reset && refill_id >= 0) begin
      if (rf_done) begin
        refill_busy[commands[refill_id].buffer] <= 1'b0;
      end
      if (commands[refill_id].aborted && commands[refill_id].reads_complete && refill_busy[commands[refill_id].buffer]) begin
        if (abort_timer < 0) begin
          abort_timer = 4;
        end else if (abort_timer > 0) begin
          abort_timer--;
        end else begin
          abort_timer = -1;
          refill_busy[commands[refill_id].buffer] <= 1'b0;
        end
      end
    end
  end

  // CLEAR ENGINE
  logic [255:0] clear_seen [2];
  int clear_id [2] = '{-1, -1};

  always @(posedge clk) begin
    if (reset) begin
      clear_busy <= '0;
      clear_id[0] = -1;
      clear_id[1] = -1;
    end else if (cl_wr_valid) begin
      int b;
      b = int'(cl_wr_buf);
      if (clear_id[b] < 0) begin
        if (clear_order.size() == 0) begin
          fail("clear write without a clear");
        end else begin
          clear_id[b] = clear_order.pop_front();
          clear_seen[b] = '0;
          clear_busy[b] <= 1'b1;
          if (commands[clear_id[b]].buffer != cl_wr_buf) begin
            fail("clear buffer");
          end
        end
      end
      if (clear_seen[b][cl_wr_addr]) begin
        fail("clear writes a quad twice");
      end
      clear_seen[b][cl_wr_addr] = 1'b1;
      if (&clear_seen[b]) begin
        clear_id[b] = -1;
        clear_busy[b] <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  initial begin
    cfg_loaded = 1'b0;
    cfg_enable = 1'b1;
    cfg_base = 28'h0ABC_123;
    cfg_attr = 15'h5A7E;
    tl_cmd_op = '0;
    tl_cmd_tile = '0;
    tl_cmd_buf = '0;
    tl_cmd_beats = '0;
    aw_len = '0;
    aw_header = 1'b0;
    b_err = 1'b0;
    r_err = 1'b0;
    hdr_beats = '0;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (pending_commands.size() > 0 || response_next < commands.size() || tl_cmd_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (cycle > 2000000) begin
        fail("time-out waiting for the sequencer to finish");
        break;
      end
    end
  endtask

  // The refill commands carry the length that the bench expects, or 0, or a wrong one
  task automatic send_refill(input int tile, input int buffer, input int beats);
    send(OP_REFILL, tile, buffer);
    pending_commands[pending_commands.size() - 1].cmd_beats = 10'(beats);
  endtask

  function automatic int pick_refill_beats(input int tile);
    int beats;
    beats = -1;
    for (int j = commands.size() - 1; j >= 0; j--) begin
      if (commands[j].op == OP_SPILL && commands[j].tile == 16'(tile)) begin
        beats = (commands[j].data_beats > 0) ? commands[j].data_beats + 2 : -1;
        break;
      end
    end
    return (beats < 0) ? 0 : beats;
  endfunction

  // Offsets reached by a sweep: refill acceptance against the header B (kind 1), or spill start against the last R (kind 2)
  int sweep_first = 0;

  task automatic report_sweep(input int first, input int kind);
    string offsets;
    offsets = "";
    for (int j = first; j + 1 < commands.size(); j++) begin
      if (kind == 1 && commands[j].op == OP_SPILL && commands[j + 1].op == OP_REFILL) begin
        offsets = {offsets, $sformatf(" %0d", commands[j + 1].accept_cycle - commands[j].last_b_cycle)};
      end
      if (kind == 2 && commands[j].op == OP_REFILL && commands[j + 1].op == OP_SPILL) begin
        offsets = {offsets, $sformatf(" %0d", commands[j + 1].start_cycle - commands[j].last_r_cycle)};
      end
    end
    $display("sweep %0d offsets:%s", kind, offsets);
  endtask

  // TESTS

  initial begin
    int ready_seen;
    wait_cycles(6);
    reset = 1'b0;

    // Not ready before the configuration is loaded
    send(OP_CLEAR, 0, 0);
    ready_seen = 0;
    repeat (20) begin
      @(negedge clk);
      ready_seen += int'(tl_cmd_ready);
    end
    if (ready_seen != 0 || commands.size() != 0) begin
      fail("command ready before the configuration was loaded");
    end
    cfg_loaded = 1'b1;
    send(OP_CLEAR, 0, 1);
    wait_idle();
    if (own_blend != 2'b11) begin
      fail("buffers not with the blend port after two clears");
    end

    // A normal frame: spill one buffer while refilling the other tile into it afterwards
    send(OP_SPILL, 10, 0);
    send_refill(11, 0, 0);
    send(OP_SPILL, 12, 1);
    send_refill(10, 1, 0);
    wait_idle();
    $display("FIGURE seq_walk_cycles %0d (256 quads at %0d lanes)", walk_cycles_max, LANES);
    if (walk_cycles_max > 256 * CYCLES + 2) begin
      fail("spill walk below one quad a cycle");
    end
    $display("FIGURE seq_refill_read_span %0d cycles for %0d beats", refill_span_max, refill_span_beats);
    if (refill_span_max > refill_span_beats + r_latency + 8) begin
      fail("refill leaves the R channel idle");
    end

    // Reserved op, a command while disabled
    send(OP_RESERVED, 77, 0);
    wait_idle();
    cfg_enable = 1'b0;
    send(OP_CLEAR, 0, 0);
    repeat (30) @(negedge clk);
    if (response_next != commands.size() || pending_commands.size() != 1) begin
      fail("command accepted while disabled");
    end
    cfg_enable = 1'b1;
    wait_idle();

    // Queue full with the responses held back
    rsp_ready_pct = 0;
    repeat (6) send(OP_RESERVED, 5, 1);
    repeat (40) @(negedge clk);
    if (commands.size() - response_next > 4 + 1) begin
      fail($sformatf("%0d commands accepted beyond the queue", commands.size() - response_next));
    end
    rsp_ready_pct = 100;
    wait_idle();

    // ORDERING CASES ON ONE TILE
    // Commands go out back to back here.
    cmd_gap_pct = 0;

    // Younger spill against an older refill: R data 40 cycles late
    $display("cycle %0d: ordering cases", cycle);
    r_latency = 40;
    send_refill(21, 0, 0);
    send(OP_SPILL, 21, 1);
    wait_idle();
    r_latency = 8;

    // Entry cleared in mid-spill: AW held 40 cycles after the first burst, each B 4 cycles after its burst
    aw_stall_after_first = 40;
    b_delay_min = 4;
    b_delay_max = 0;
    send(OP_SPILL, 22, 0);
    send_refill(22, 1, 0);
    wait_idle();
    aw_stall_after_first = 0;

    // Entry written at acceptance: the second spill still waits for the spill engine when the refill comes
    b_delay_min = 2;
    b_delay_max = 6;
    send(OP_SPILL, 23, 0);
    send(OP_SPILL, 24, 1);
    send_refill(24, 0, 0);
    wait_idle();

    // Two spills of one tile with B held back 40 cycles, then its refill
    b_delay_min = 40;
    b_delay_max = 0;
    send(OP_SPILL, 25, 0);
    send(OP_SPILL, 25, 1);
    send_refill(25, 0, 0);
    wait_idle();

    // A refill accepted in the cycles around the header B of an older spill, another spill behind it
    $display("cycle %0d: sweeps", cycle);
    b_delay_min = 4;
    spill_beats_fixed = 64;
    sweep_first = commands.size();
    for (int shift = 0; shift < 14; shift++) begin
      header_form_cycle = -1;
      send(OP_SPILL, 26, 0);
      while (header_form_cycle < 0) begin
        @(negedge clk);
      end
      wait_cycles(shift);
      send_refill(26, 1, 0);
      send(OP_SPILL, 26, 0);
      wait_idle();
    end

    report_sweep(sweep_first, 1);

    // A spill started in the cycles around the last R beat of an older refill of its tile (66 beats, first beat 8 cycles after its address)
    sweep_first = commands.size();
    for (int shift = 60; shift < 84; shift++) begin
      first_ar_cycle = -1;
      send_refill(26, 1, 0);
      while (first_ar_cycle < 0) begin
        @(negedge clk);
      end
      wait_cycles(shift);
      send(OP_SPILL, 26, 0);
      wait_idle();
    end
    report_sweep(sweep_first, 2);
    spill_beats_fixed = 0;
    b_delay_min = 2;
    b_delay_max = 6;
    cmd_gap_pct = 30;

    // ERRORS
    // Wrong length
    send(OP_SPILL, 30, 0);
    wait_idle();
    send_refill(30, 0, pick_refill_beats(30) + 1);
    wait_idle();
    if (own_blend[0]) begin
      fail("buffer given to the blend port after a format error");
    end
    send(OP_CLEAR, 0, 0);
    wait_idle();

    // A clear right behind a failing refill of its buffer starts only after the refill has drained
    cmd_gap_pct = 0;
    send_refill(30, 0, pick_refill_beats(30) + 3);
    send(OP_CLEAR, 0, 0);
    wait_idle();
    cmd_gap_pct = 30;

    // Read and write errors
    r_err_pct = 2;
    b_err_pct = 5;
    for (int n = 0; n < 6; n++) begin
      send(OP_SPILL, 31 + n, n % 2);
      send_refill(40 + n, n % 2, 0);
    end
    wait_idle();
    r_err_pct = 0;
    b_err_pct = 0;

    // RANDOM TRAFFIC ON FOUR TILES
    cmd_gap_pct = 50;
    rsp_ready_pct = 70;
    quad_ready_pct = 70;
    aw_gap_pct = 30;
    b_delay_max = 40;
    rd_ready_pct = 60;
    r_gap_pct = 20;
    r_err_pct = 1;
    b_err_pct = 2;
    for (int n = 0; n < 120; n++) begin
      int pick;
      int tile;
      int buffer;
      pick = $urandom_range(0, 99);
      tile = 50 + $urandom_range(0, 3);
      buffer = $urandom_range(0, 1);
      if (pick < 40) begin
        send(OP_SPILL, tile, buffer);
      end else if (pick < 80) begin
        send_refill(tile, buffer, ($urandom_range(0, 3) == 0) ? pick_refill_beats(tile) : 0);
      end else if (pick < 95) begin
        send(OP_CLEAR, 0, buffer);
      end else begin
        send(OP_RESERVED, tile, buffer);
      end
      if ($urandom_range(0, 9) == 0) begin
        wait_idle();
      end
    end
    wait_idle();

    // CORE RESET
    // Outputs fall while reset is applied, buffers come back free, and ready waits for the configuration.
    reset = 1'b1;
    cfg_loaded = 1'b0;
    wait_cycles(2);
    repeat (6) begin
      @(negedge clk);
      if (tl_cmd_ready || tl_rsp_valid || release_req != 0 || own_blend != 0 || rd_valid || cl_wr_valid || sp_rd_valid || wr_start || rf_start || st_pending) begin
        fail("sequencer output active in reset");
      end
    end
    reset = 1'b0;
    repeat (10) begin
      @(negedge clk);
      if (tl_cmd_ready) begin
        fail("command ready before the configuration was loaded again");
      end
    end
    cfg_loaded = 1'b1;
    send(OP_CLEAR, 0, 1);
    send(OP_SPILL, 60, 0);
    wait_idle();
    if (own_blend != 2'b10) begin
      fail($sformatf("buffers %b after a clear of buffer 1 and a spill of the free buffer 0", own_blend));
    end

    if (done_events != responses) begin
      fail($sformatf("%0d done events for %0d responses", done_events, responses));
    end
    if (error_bits_expected.size() != 0) begin
      fail($sformatf("%0d error events missing", error_bits_expected.size()));
    end

    $display("commands %0d, responses %0d, error events %0d", commands.size(), responses, error_events);
    if (errors == 0) begin
      $display("PASS prs_seq_tb LANES=%0d", LANES);
    end else begin
      $display("FAIL prs_seq_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL prs_seq_tb: time-out");
    $finish;
  end

endmodule
