// Refill unpacker that turns the read beats of a slot back into quad records.
module prs_unpack (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         rf_start,
  input  logic         rf_abort,

  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [255:0] rb_data,

  output logic         hdr_valid,
  output logic [9:0]   hdr_beats,

  output logic         urec_valid,
  input  logic         urec_ready,
  output logic [3:0][1:0] urec_class,   // one copy per position
  output logic [543:0] urec_words,
  output logic         urec_last
);

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_HEAD0 = 2'd1;
  localparam logic [1:0] PHASE_HEAD1 = 2'd2;
  localparam logic [1:0] PHASE_DATA  = 2'd3;

  logic [1:0]   phase;
  logic [255:0] header_low;        // class codes of steps 0 to 127
  logic [255:0] header_high;       // steps 128 to 255
  logic [511:0] header;
  logic [1023:0] buffer;           // 32 words, four beat groups
  logic [5:0]   count;             // words held
  logic [4:0]   read_pointer;
  logic [4:0]   read_pointer_inverse;
  logic [4:0]   record_pointer;    // copies of read_pointer on the record clock
  logic [4:0]   record_pointer_inverse;
  logic [1:0]   write_group;
  logic [2:0]   queue_in;          // queue entry of the next data beat
  logic [2:0]   queue_out;         // entry of the next beat for the buffer
  logic [2:0]   queue_count;       // beats queued, 0 to 6
  logic [7:0]   step;
  logic [7:0]   lookahead;         // step of the class after class_current
  logic [1:0]   class_current;

  // BEAT INTAKE
  logic beat_take;
  logic head0_take;
  logic head1_take;
  logic data_take;

  assign beat_take = rb_valid && rb_ready && !rf_start;
  assign head0_take = beat_take && (phase == PHASE_HEAD0);
  assign head1_take = beat_take && (phase == PHASE_HEAD1);
  assign data_take = beat_take && (phase == PHASE_DATA);

  // RECORD EMIT
  logic       room;
  logic       enough;
  logic       emit;
  logic [4:0] length;

  always_comb begin
    case (class_current)
      2'd0: length = 5'd2;
      2'd1: length = 5'd5;
      2'd2: length = 5'd10;
      default: length = 5'd17;
    endcase
  end

  always_comb begin
    case (class_current)
      2'd0: enough = (count >= 6'd2);
      2'd1: enough = (count >= 6'd5);
      2'd2: enough = (count >= 6'd10);
      default: enough = (count >= 6'd17);
    endcase
  end

  assign room = !urec_valid || urec_ready;
  assign emit = (phase == PHASE_DATA) && enough && room && !rf_start && !rf_abort;

  // BEAT QUEUE
  // Data beats wait in a queue of six in front of the word buffer, and up to
  // two of them move into the buffer a cycle. During a run of short records
  // the queue takes the beats that the buffer has no room for, and the next
  // run of long records drains it at 16 words a cycle, so rb_ready stays high
  // and no record waits for words that arrived earlier. The buffer room counts
  // the record that leaves in the same cycle.
  logic [5:0] count_after_emit;
  logic [5:0] count_left;
  logic       room_one_emit;
  logic       room_two_emit;
  logic       room_one;
  logic [2:0] queue_avail;
  logic [1:0] move;
  logic       queue_store;
  logic       queue_full_next;
  logic [2:0] queue_count_next;
  logic [2:0] queue_out_next;
  logic [5:0] count_next;

  always_comb begin
    case (class_current)
      2'd0: count_after_emit = count - 6'd2;
      2'd1: count_after_emit = count - 6'd5;
      2'd2: count_after_emit = count - 6'd10;
      default: count_after_emit = count - 6'd17;
    endcase
  end

  // Room for one or two beats after an emit, by class
  always_comb begin
    case (class_current)
      2'd0: begin
        room_one_emit = (count <= 6'd26);
        room_two_emit = (count <= 6'd18);
      end
      2'd1: begin
        room_one_emit = (count <= 6'd29);
        room_two_emit = (count <= 6'd21);
      end
      2'd2: begin
        room_one_emit = (count <= 6'd34);
        room_two_emit = (count <= 6'd26);
      end
      default: begin
        room_one_emit = (count <= 6'd41);
        room_two_emit = (count <= 6'd33);
      end
    endcase
  end

  assign queue_avail = queue_count + {2'd0, data_take};

  function automatic logic [1:0] moves(input logic fits_one, input logic fits_two, input logic [2:0] avail);
    if (fits_two && avail >= 3'd2) begin
      return 2'd2;
    end else if (fits_one && avail != 3'd0) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  // Both outcomes of emit are formed in parallel, so emit only drives the selects
  logic [1:0] move_emit;
  logic [1:0] move_hold;

  assign move_emit = moves(room_one_emit, room_two_emit, queue_avail);
  assign move_hold = moves(count <= 6'd24, count <= 6'd16, queue_avail);
  assign move = emit ? move_emit : move_hold;
  assign room_one = emit ? room_one_emit : (count <= 6'd24);
  assign count_left = emit ? count_after_emit : count;
  assign count_next = count_left + {1'b0, move, 3'd0};
  assign queue_count_next = queue_avail - {1'b0, move};
  assign queue_out_next = (queue_out + {1'b0, move} >= 3'd6) ? queue_out + {1'b0, move} - 3'd6 : queue_out + {1'b0, move};

  // A beat is written to the queue unless it surely goes straight into the
  // buffer. Writing one that moves anyway is harmless, and keeps the emit
  // decision off the queue's clock gates.
  logic bypass;

  assign bypass = (queue_count == 3'd0 && count <= 6'd24) || (queue_count == 3'd1 && count <= 6'd16);
  assign queue_store = data_take && !bypass;

  // Six beats remain only if five or six are held and none can move
  assign queue_full_next = (queue_count == 3'd6 || (queue_count == 3'd5 && data_take)) && !room_one;

  // CONTROL
  logic walk_end;

  assign walk_end = emit && (step == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      rb_ready <= 1'b0;
      count <= '0;
      read_pointer <= '0;
      read_pointer_inverse <= '1;
      write_group <= '0;
      queue_in <= '0;
      step <= '0;
      lookahead <= '0;
      urec_valid <= 1'b0;
    end else if (rf_start) begin
      phase <= PHASE_HEAD0;
      rb_ready <= 1'b1;
      count <= '0;
      read_pointer <= '0;
      read_pointer_inverse <= '1;
      write_group <= '0;
      queue_in <= '0;
      step <= '0;
      lookahead <= 8'd1;
      urec_valid <= 1'b0;
    end else if (rf_abort) begin
      phase <= PHASE_IDLE;
      rb_ready <= 1'b1;
      urec_valid <= 1'b0;
    end else begin
      if (head0_take) begin
        phase <= PHASE_HEAD1;
      end
      if (head1_take) begin
        phase <= PHASE_DATA;
      end
      if (walk_end) begin
        phase <= PHASE_IDLE;
      end

      // Ready is registered, so it must leave room for a beat taken while it is high
      if (phase == PHASE_DATA && !walk_end) begin
        rb_ready <= !queue_full_next;
      end else begin
        rb_ready <= 1'b1;
      end

      count <= count_next;
      write_group <= write_group + move;
      if (data_take) begin
        queue_in <= (queue_in == 3'd5) ? 3'd0 : queue_in + 3'd1;
      end
      if (emit) begin
        read_pointer <= read_pointer + length;
        read_pointer_inverse <= ~(read_pointer + length);
        step <= step + 8'd1;
        lookahead <= lookahead + 8'd1;
      end

      if (emit) begin
        urec_valid <= 1'b1;
      end else if (urec_ready) begin
        urec_valid <= 1'b0;
      end
    end
  end

  // The queue's read entry and count feed the control logic above. They are
  // kept apart from their copies in the banks below, into which synthesis
  // would otherwise merge them.
  (* keep *) always_ff @(posedge clk) begin
    if (reset || rf_start) begin
      queue_out <= '0;
      queue_count <= '0;
    end else if (!rf_abort) begin
      queue_out <= queue_out_next;
      queue_count <= queue_count_next;
    end
  end

  // CLASS LOOKUP
  // The codes of the lookahead's group of 16 steps and of the group after it
  // are held in registers, so the class of the next record is a 16:1 select.
  // After each group crossing the following group is fetched through the
  // header select that the length sum also uses. The sum has priority, and it
  // ends before a second crossing can need the fetched group.
  logic [31:0] group_current;
  logic [31:0] group_next;
  logic [3:0]  group_fetch;        // group to load into group_next
  logic        fetch_pending;
  logic        fetch;
  logic        group_cross;
  logic        sum_run;
  logic [3:0]  chunk_index;
  logic [3:0]  select_index;
  logic [31:0] header_select;

  assign group_cross = emit && (lookahead[3:0] == 4'd15);
  assign fetch = fetch_pending && !sum_run;
  assign select_index = sum_run ? chunk_index : group_fetch;
  assign header_select = header[32*select_index +: 32];

  always_ff @(posedge clk) begin
    if (reset || rf_start) begin
      fetch_pending <= 1'b0;
    end else if (group_cross) begin
      fetch_pending <= 1'b1;
    end else if (fetch) begin
      fetch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head0_take) begin
      class_current <= rb_data[1:0];
      group_current <= rb_data[31:0];
      group_next <= rb_data[63:32];
      group_fetch <= 4'd2;
    end else begin
      if (emit) begin
        class_current <= group_current[2*lookahead[3:0] +: 2];
      end
      if (group_cross) begin
        group_current <= group_next;
      end
      if (fetch) begin
        group_next <= header_select;
        group_fetch <= group_fetch + 4'd1;
      end
    end
  end

  // HEADER AND WORD BUFFER
  logic head0_clk;
  logic head1_clk;

  prs_clock_gate u_gate_head0 (
    .clk     (clk),
    .enable  (head0_take),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (head0_clk)
  );

  prs_clock_gate u_gate_head1 (
    .clk     (clk),
    .enable  (head1_take),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (head1_clk)
  );

  always_ff @(posedge head0_clk) begin
    header_low <= rb_data;
  end

  always_ff @(posedge head1_clk) begin
    header_high <= rb_data;
  end

  assign header = {header_high, header_low};

  // Entry e of the queue holds data beats 6k + e, so even beats sit in bank 0
  // and odd beats in bank 1, like the buffer groups that they go to. Each bank
  // offers its oldest beat, or the beat at the input when it has none.
  logic [1535:0] queue_data;
  logic [255:0] bank_data [0:1];
  logic [1:0]   group_second;      // group after write_group

  assign group_second = write_group + 2'd1;

  for (genvar index = 0; index < 6; index++) begin : g_queue
    logic entry_enable;
    logic entry_clk;
    logic [255:0] beat;

    assign entry_enable = queue_store && (queue_in == index);

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= rb_data;
    end

    assign queue_data[256*index +: 256] = beat;
  end

  // Each bank selects with its own copies of queue_out and queue_count, which
  // halves the load on each. The keep attribute must sit on the always_ff,
  // because synthesis drops it from the declaration and merges the copies.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0] queue_out_copy;
    logic [2:0] queue_count_copy;
    logic [2:0] queue_second;      // entry after queue_out_copy
    logic       first;             // the bank holds the next beat for the buffer
    logic       queued;
    logic [1:0] slot;
    logic [3:0] select;            // one-hot: input, slot 0, slot 1, slot 2

    (* keep *) always_ff @(posedge clk) begin
      if (reset || rf_start) begin
        queue_out_copy <= '0;
        queue_count_copy <= '0;
      end else if (!rf_abort) begin
        queue_out_copy <= queue_out_next;
        queue_count_copy <= queue_count_next;
      end
    end

    assign queue_second = (queue_out_copy == 3'd5) ? 3'd0 : queue_out_copy + 3'd1;
    assign first = (queue_out_copy[0] == bank);
    assign queued = first ? (queue_count_copy != 3'd0) : (queue_count_copy >= 3'd2);
    assign slot = first ? queue_out_copy[2:1] : queue_second[2:1];
    assign select[0] = !queued;
    assign select[1] = queued && (slot == 2'd0);
    assign select[2] = queued && (slot == 2'd1);
    assign select[3] = queued && (slot == 2'd2);

    assign bank_data[bank] = ({256{select[0]}} & rb_data)
                           | ({256{select[1]}} & queue_data[256*bank +: 256])
                           | ({256{select[2]}} & queue_data[256*(bank+2) +: 256])
                           | ({256{select[3]}} & queue_data[256*(bank+4) +: 256]);
  end

  for (genvar index = 0; index < 4; index++) begin : g_group
    logic beat_enable;
    logic beat_clk;
    logic [255:0] beat;

    assign beat_enable = (move != 2'd0 && write_group == index) || (move == 2'd2 && group_second == index);

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (beat_enable),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= bank_data[index % 2];
    end

    assign buffer[256*index +: 256] = beat;
  end

  // WORD ROTATOR
  // Word j of the record is buffer word read_pointer + j, modulo 32. The
  // largest shift goes first, so each later level needs fewer words and only
  // 17 leave the last one. The pointer is held four times, in both polarities
  // on the free-running and on the record clock, and each copy selects a
  // quarter of each level's words to cut the select load. Synthesis would
  // merge two copies of one polarity on one clock.
  logic [1023:0] rotate [0:5];

  assign rotate[0] = buffer;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 512 >> level;
    localparam int USED = 16 + (16 >> level);    // words that later levels read
    localparam int QUARTER1 = 32 * (USED / 4);
    localparam int QUARTER2 = 32 * (USED / 2);
    localparam int QUARTER3 = 32 * (3 * USED / 4);
    logic [1023:0] shifted;

    assign shifted = {rotate[level][SHIFT-1:0], rotate[level][1023:SHIFT]};
    assign rotate[level+1][QUARTER1-1:0] = read_pointer[4-level] ? shifted[QUARTER1-1:0] : rotate[level][QUARTER1-1:0];
    assign rotate[level+1][QUARTER2-1:QUARTER1] = read_pointer_inverse[4-level] ? rotate[level][QUARTER2-1:QUARTER1] : shifted[QUARTER2-1:QUARTER1];
    assign rotate[level+1][QUARTER3-1:QUARTER2] = record_pointer[4-level] ? shifted[QUARTER3-1:QUARTER2] : rotate[level][QUARTER3-1:QUARTER2];
    assign rotate[level+1][1023:QUARTER3] = record_pointer_inverse[4-level] ? rotate[level][1023:QUARTER3] : shifted[1023:QUARTER3];
  end

  // RECORD REGISTER
  logic record_clk;

  // Also opened by rf_start to clear the pointer copies
  prs_clock_gate u_gate_record (
    .clk     (clk),
    .enable  (emit || rf_start),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (reset || rf_start) begin
      record_pointer <= '0;
      record_pointer_inverse <= '1;
    end else begin
      record_pointer <= read_pointer + length;
      record_pointer_inverse <= ~(read_pointer + length);
    end
  end

  always_ff @(posedge record_clk) begin
    urec_words <= rotate[5][543:0];
    urec_last <= (step == 8'd255);
  end

  // The class selects the expansion of every word in the decompressor, so it
  // is held once for each position that it expands there.
  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [1:0] class_code;

    (* keep *) always_ff @(posedge record_clk) begin
      class_code <= class_current;
    end

    assign urec_class[position] = class_code;
  end

  // HEADER LENGTH
  // Words above the two of a uniform record are 0, 3, 8 or 15 for codes 0 to 3,
  // which is 3 * code[0] + 4 * (code[0] & code[1]) + 8 * code[1]. Sixteen codes
  // are summed a cycle, so the length is known about 21 cycles after beat 1.
  logic       chunk_valid;
  logic       chunk_last;
  logic [31:0] chunk;
  logic       count_valid;
  logic       count_last;
  logic [4:0] ones_low;
  logic [4:0] ones_both;
  logic [4:0] ones_high;
  logic       part_valid;
  logic       part_last;
  logic [7:0] part_sum;
  logic       total_last;
  logic [11:0] total;

  always_ff @(posedge clk) begin
    if (reset || rf_start || rf_abort) begin
      sum_run <= 1'b0;
      chunk_index <= '0;
      chunk_valid <= 1'b0;
      chunk_last <= 1'b0;
      count_valid <= 1'b0;
      count_last <= 1'b0;
      part_valid <= 1'b0;
      part_last <= 1'b0;
      total_last <= 1'b0;
      total <= '0;
      hdr_valid <= 1'b0;
    end else begin
      if (head1_take) begin
        sum_run <= 1'b1;
      end else if (chunk_index == 4'd15) begin
        sum_run <= 1'b0;
      end
      if (sum_run) begin
        chunk_index <= chunk_index + 4'd1;
      end
      chunk_valid <= sum_run;
      chunk_last <= sum_run && (chunk_index == 4'd15);
      count_valid <= chunk_valid;
      count_last <= chunk_last;
      part_valid <= count_valid;
      part_last <= count_last;
      if (part_valid) begin
        total <= total + {4'd0, part_sum};
      end
      total_last <= part_last;
      if (total_last) begin
        hdr_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk <= header_select;
  end

  logic [15:0] code_low;
  logic [15:0] code_high;

  for (genvar code = 0; code < 16; code++) begin : g_code
    assign code_low[code] = chunk[2*code];
    assign code_high[code] = chunk[2*code+1];
  end

  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [1:0] pair [0:7];
    logic [2:0] quad [0:3];
    logic [3:0] octet [0:1];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  always_ff @(posedge clk) begin
    ones_low <= ones16(code_low);
    ones_both <= ones16(code_low & code_high);
    ones_high <= ones16(code_high);
    part_sum <= {2'b00, ones_low, 1'b0} + {3'b000, ones_low} + {1'b0, ones_both, 2'b00} + {ones_high, 3'b000};
  end

  // Record length is 2 header beats, 64 beats of the uniform minimum and the rest rounded up
  logic [8:0] extra_beats;

  assign extra_beats = 9'((total + 12'd7) >> 3);

  always_ff @(posedge clk) begin
    if (total_last) begin
      hdr_beats <= 10'd66 + {1'b0, extra_beats};
    end
  end

endmodule
