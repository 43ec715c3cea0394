// Spill packer that streams quad records into 256-bit write beats and closes each tile with its header.
module prs_pack (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sp_issue,
  output logic         pk_quad_ready,
  input  logic         rec_valid,
  input  logic         rec_last,
  input  logic [1:0]   rec_class,
  input  logic [4:0]   rec_nwords,
  input  logic [543:0] rec_words,
  output logic         rec_stall,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_strb,
  output logic         wb_header,
  output logic         wb_last
);

  // The compressor holds four quads when stalled (east0, east1, check, record). Three more sit in the
  // tile buffer's read and in the ready lag, and the record FIFO takes them.
  localparam int DEPTH = 3;
  localparam int COMP_STAGES = 4;
  localparam int CREDITS = COMP_STAGES + DEPTH;
  localparam int ENTRY = 547;
  localparam int RING_BEATS = 6;  // banks long records so that runs of short ones keep W busy
  localparam int RING_WORDS = 8 * RING_BEATS;

  localparam logic [1:0] STATE_DATA = 2'd0;
  localparam logic [1:0] STATE_DRAIN = 2'd1;
  localparam logic [1:0] STATE_HEADER = 2'd2;

  logic control_clk;
  logic header_clk;

  logic [2:0] credit_count;
  logic [2:0] credit_next;

  logic accept;
  logic [2:0] input_offset;
  logic [2:0] input_offset_next;
  logic [1:0][255:0] input_rows;
  logic [ENTRY-1:0] input_entry;

  logic [DEPTH-1:0][ENTRY-1:0] fifo_data;
  logic [DEPTH-1:0] fifo_write_ptr;  // one-hot
  logic [DEPTH-1:0] fifo_read_ptr;   // one-hot
  logic [DEPTH-1:0] fifo_read_next;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic fifo_empty;
  logic fifo_write;
  logic fifo_read;
  logic [1:0] fifo_head_class;
  logic fifo_head_last;
  logic [1:0] head_class_next;
  logic head_last_next;

  logic [255:0] head_row0;
  logic [255:0] head_row1;
  logic [31:0] head_word16;
  logic head_valid;
  logic [1:0] head_class;
  logic head_last;
  logic pop;

  logic [2:0] ring_base;
  logic [2:0] ring_shift;
  logic [2:0] ring_base_next;
  logic [2:0] ring_shift_next;
  logic [RING_BEATS-1:0] ring_read_ptr;  // one-hot
  logic [5:0] ring_count;
  logic [3:0] ring_fits;
  logic [3:0][1:0] ring_beats_class;
  logic [3:0][5:0] ring_count_class;
  logic [3:0][2:0] ring_base_class;
  logic [3:0][2:0] ring_shift_class;
  logic [5:0] ring_count_popped;
  logic [1:0] ring_beats;
  logic [RING_WORDS-1:0] ring_write;
  logic [RING_WORDS-1:0] ring_word_clk;
  logic [RING_BEATS-1:0][255:0] ring_data;
  logic ring_full_beat;

  logic [1:0] state;
  logic [511:0] header;
  logic header_first;
  logic header_second;
  logic beat_partial;
  logic [7:0] partial_words;
  logic fire;
  logic load_data;
  logic load_partial;
  logic load_header0;
  logic load_header1;

  // CLOCK GATES

  prs_clock_gate u_gate_control (
    .clk     (clk),
    .enable  (sp_issue | rec_valid | (credit_count != 3'd0) | (ring_count != 6'd0) | (state != STATE_DATA) | !pk_quad_ready),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (control_clk)
  );

  prs_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (header_clk)
  );

  // RECORD SIZES

  function automatic logic [4:0] class_words(input logic [1:0] code);
    case (code)
      2'd0: class_words = 5'd2;
      2'd1: class_words = 5'd5;
      2'd2: class_words = 5'd10;
      default: class_words = 5'd17;
    endcase
  endfunction

  // QUAD CREDITS

  // A quad holds a credit from issue until its record leaves the FIFO. With every credit out, the
  // compressor stages and the FIFO can hold every quad in flight while the W channel is stalled.
  assign credit_next = credit_count + {2'd0, sp_issue} - {2'd0, pop};

  always_ff @(posedge control_clk) begin
    if (reset) begin
      credit_count <= 3'd0;
      pk_quad_ready <= 1'b0;
    end else begin
      credit_count <= credit_next;
      pk_quad_ready <= credit_next < 3'(CREDITS);
    end
  end

  // INPUT ROTATION

  function automatic logic [255:0] rotate_words(input logic [255:0] row, input int offset);
    rotate_words = (row << (32 * offset)) | (row >> (256 - 32 * offset));
  endfunction

  assign accept = rec_valid & !rec_stall;

  // Words 0 to 15 are rotated by the record's offset within its first beat, so no ring write
  // moves a word across lanes. Word 16 stays whole and lands in the lane of the offset.
  assign input_offset_next = rec_last ? 3'd0 : 3'({2'd0, input_offset} + rec_nwords);

  // The originals of the copied selects below keep their own flops, or synthesis merges each into
  // one of its copies, which then carries the control logic as well.
  (* keep *) always_ff @(posedge control_clk) begin
    if (reset) begin
      input_offset <= 3'd0;
    end else if (accept) begin
      input_offset <= input_offset_next;
    end
  end

  // Each row is rotated by its own copy of the offset, to halve the load on the selects. The
  // keep attribute must sit on the always_ff, or synthesis merges the copies.
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [2:0] offset;
    logic [7:0] offset_select;
    logic [255:0] rotated;

    (* keep *) always_ff @(posedge control_clk) begin
      if (reset) begin
        offset <= 3'd0;
      end else if (accept) begin
        offset <= input_offset_next;
      end
    end

    assign offset_select = 8'd1 << offset;

    always_comb begin
      rotated = '0;
      for (int shift = 0; shift < 8; shift++) begin
        rotated = rotated | ({256{offset_select[shift]}} & rotate_words(rec_words[256*row +: 256], shift));
      end
    end

    assign input_rows[row] = rotated;
  end

  assign input_entry = {rec_last, rec_class, rec_words[543:512], input_rows};

  // RECORD FIFO

  // The stall is registered, so it is raised for a full FIFO before a record can arrive for it
  always_ff @(posedge control_clk) begin
    if (reset) begin
      rec_stall <= 1'b0;
    end else begin
      rec_stall <= fifo_count_next == 2'(DEPTH);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [ENTRY-1:0] data;

    prs_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (fifo_write & fifo_write_ptr[entry]),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= input_entry;
    end

    assign fifo_data[entry] = data;
  end

  // An empty FIFO passes the incoming record straight to the ring
  assign fifo_empty = fifo_count == 2'd0;
  assign head_valid = !fifo_empty | accept;
  assign head_class = fifo_empty ? rec_class : fifo_head_class;
  assign head_last = fifo_empty ? rec_last : fifo_head_last;

  always_comb begin
    head_word16 = fifo_empty ? input_entry[543:512] : '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word16 = head_word16 | ((!fifo_empty && fifo_read_ptr[entry]) ? 32'(fifo_data[entry] >> 512) : '0);
    end
  end

  // The two rows of the head are selected with their own copies of the count and read pointer
  logic [1:0][255:0] head_rows;

  for (genvar row = 0; row < 2; row++) begin : g_head_row
    logic [1:0] count;
    logic [DEPTH-1:0] read_ptr;
    logic empty;
    logic [255:0] words;

    (* keep *) always_ff @(posedge control_clk) begin
      if (reset) begin
        count <= 2'd0;
        read_ptr <= DEPTH'(1);
      end else begin
        count <= fifo_count_next;
        read_ptr <= fifo_read_next;
      end
    end

    assign empty = count == 2'd0;

    always_comb begin
      words = empty ? input_entry[256*row +: 256] : '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        words = words | ((!empty && read_ptr[entry]) ? 256'(fifo_data[entry] >> (256*row)) : '0);
      end
    end

    assign head_rows[row] = words;
  end

  assign head_row0 = head_rows[0];
  assign head_row1 = head_rows[1];

  assign pop = head_valid & (state == STATE_DATA) & ring_fits[head_class];
  assign fifo_read = pop & !fifo_empty;
  assign fifo_write = accept & !(pop & fifo_empty);

  assign fifo_read_next = fifo_read ? {fifo_read_ptr[DEPTH-2:0], fifo_read_ptr[DEPTH-1]} : fifo_read_ptr;
  assign fifo_count_next = fifo_count + {1'b0, fifo_write} - {1'b0, fifo_read};

  always_ff @(posedge control_clk) begin
    if (reset) begin
      fifo_write_ptr <= DEPTH'(1);
    end else if (fifo_write) begin
      fifo_write_ptr <= {fifo_write_ptr[DEPTH-2:0], fifo_write_ptr[DEPTH-1]};
    end
  end

  (* keep *) always_ff @(posedge control_clk) begin
    if (reset) begin
      fifo_read_ptr <= DEPTH'(1);
      fifo_count <= 2'd0;
    end else begin
      fifo_read_ptr <= fifo_read_next;
      fifo_count <= fifo_count_next;
    end
  end

  // Class and last flag of the FIFO head are kept in flops to shorten the pop decision
  always_comb begin
    head_class_next = '0;
    head_last_next = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fifo_read_next[entry]) begin
        head_class_next = 2'(fifo_data[entry] >> 544);
        head_last_next = 1'(fifo_data[entry] >> 546);
      end
    end
    if (fifo_write && fifo_write_ptr == fifo_read_next) begin
      head_class_next = rec_class;
      head_last_next = rec_last;
    end
  end

  always_ff @(posedge control_clk) begin
    fifo_head_class <= head_class_next;
    fifo_head_last <= head_last_next;
  end

  // WORD RING

  // Six beats of eight words. A record fills from the write pointer to the end of its last
  // beat, and the words past the record are zero, which pads the last data beat of a tile.
  assign ring_full_beat = ring_count >= 6'd8;

  // Fit checks and pointer updates per class keep the record length off the pop path. A record may
  // take the words of the beat that leaves in the same cycle.
  for (genvar code = 0; code < 4; code++) begin : g_class
    localparam logic [4:0] WORDS = class_words(2'(code));

    logic [4:0] ring_end;
    logic [3:0] base_sum;

    assign ring_fits[code] = ring_count <= (load_data ? 6'(RING_WORDS + 8 - WORDS) : 6'(RING_WORDS - WORDS));
    assign ring_end = {2'd0, ring_shift} + WORDS;
    assign ring_beats_class[code] = 2'((ring_end + 5'd7) >> 3);
    assign ring_count_class[code] = ring_count + 6'(WORDS);
    assign ring_shift_class[code] = ring_end[2:0];
    assign base_sum = {1'b0, ring_base} + {2'd0, ring_end[4:3]};
    assign ring_base_class[code] = (base_sum >= 4'(RING_BEATS)) ? 3'(base_sum - 4'(RING_BEATS)) : base_sum[2:0];
  end

  assign ring_beats = ring_beats_class[head_class];
  assign ring_count_popped = pop ? ring_count_class[head_class] : ring_count;

  always_comb begin
    ring_base_next = ring_base;
    ring_shift_next = ring_shift;
    if (load_partial) begin
      ring_base_next = 3'd0;
      ring_shift_next = 3'd0;
    end else if (pop) begin
      ring_base_next = ring_base_class[head_class];
      ring_shift_next = ring_shift_class[head_class];
    end
  end

  (* keep *) always_ff @(posedge control_clk) begin
    if (reset) begin
      ring_base <= 3'd0;
      ring_shift <= 3'd0;
    end else begin
      ring_base <= ring_base_next;
      ring_shift <= ring_shift_next;
    end
  end

  // A word takes row 0 in the record's first beat, row 0 or row 1 in its second and row 1 or
  // word 16 in its third, by its lane against the shift. Each beat has its own copies of the
  // base and shift, which are the selects of its 256 word inputs.
  for (genvar beat = 0; beat < RING_BEATS; beat++) begin : g_beat
    logic [2:0] base;
    logic [2:0] shift;
    logic [7:0] lane_before_shift;
    logic [7:0] lane_at_shift;
    logic [2:0] distance;
    logic first;
    logic second;
    logic third;

    (* keep *) always_ff @(posedge control_clk) begin
      if (reset) begin
        base <= 3'd0;
        shift <= 3'd0;
      end else begin
        base <= ring_base_next;
        shift <= ring_shift_next;
      end
    end

    assign lane_before_shift = ~(8'hff << shift);
    assign lane_at_shift = 8'd1 << shift;
    assign distance = (3'(beat) >= base) ? 3'(beat) - base : 3'(beat + RING_BEATS) - base;
    assign first = distance == 3'd0;
    assign second = distance == 3'd1;
    assign third = distance == 3'd2;

    for (genvar lane = 0; lane < 8; lane++) begin : g_word
      logic take_row0;
      logic take_row1;
      logic take_word16;
      logic [31:0] word;

      assign ring_write[8*beat+lane] = pop & (first ? !lane_before_shift[lane] : {1'b0, ring_beats} > distance);
      assign take_row0 = first | (second & lane_before_shift[lane]);
      assign take_row1 = (second & !lane_before_shift[lane]) | (third & lane_before_shift[lane]);
      assign take_word16 = third & lane_at_shift[lane];

      prs_clock_gate u_gate_word (
        .clk     (clk),
        .enable  (ring_write[8*beat+lane]),
        .scan_en (scan_en),
        .reset   (reset),
        .gclk    (ring_word_clk[8*beat+lane])
      );

      always_ff @(posedge ring_word_clk[8*beat+lane]) begin
        word <= ({32{take_row0}} & head_row0[32*lane +: 32])
              | ({32{take_row1}} & head_row1[32*lane +: 32])
              | ({32{take_word16}} & head_word16);
      end

      assign ring_data[beat][32*lane +: 32] = word;
    end
  end

  // HEADER

  // Codes shift in from the top, so step i ends at bits 2i+1:2i after the tile's last record
  always_ff @(posedge header_clk) begin
    header <= {head_class, header[511:2]};
  end

  // BEAT OUTPUT

  // The beat is driven from the ring and header flops, which hold still until it is taken
  assign header_first = (state == STATE_DRAIN) & (ring_count == 6'd0);
  assign header_second = state == STATE_HEADER;
  assign beat_partial = (state == STATE_DRAIN) & !ring_full_beat & (ring_count != 6'd0);
  assign partial_words = ~(8'hff << ring_count[2:0]);

  assign wb_valid = ring_full_beat | (state != STATE_DATA);
  assign wb_header = header_first | header_second;
  assign wb_last = header_second;

  always_comb begin
    wb_data = ({256{header_first}} & header[255:0]) | ({256{header_second}} & header[511:256]);
    for (int beat = 0; beat < RING_BEATS; beat++) begin
      wb_data = wb_data | ({256{ring_read_ptr[beat] & !wb_header}} & ring_data[beat]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      wb_strb[4*lane +: 4] = {4{partial_words[lane] | !beat_partial}};
    end
  end

  assign fire = wb_valid & wb_ready;
  assign load_data = fire & ring_full_beat;
  assign load_partial = fire & beat_partial;
  assign load_header0 = fire & header_first;
  assign load_header1 = fire & header_second;

  // CONTROL

  always_ff @(posedge control_clk) begin
    if (reset) begin
      state <= STATE_DATA;
      ring_read_ptr <= RING_BEATS'(1);
      ring_count <= 6'd0;
    end else begin
      // The partial beat empties the ring, and the next tile starts at word 0
      if (load_partial) begin
        ring_read_ptr <= RING_BEATS'(1);
        ring_count <= 6'd0;
      end else begin
        if (load_data) begin
          ring_read_ptr <= {ring_read_ptr[RING_BEATS-2:0], ring_read_ptr[RING_BEATS-1]};
        end
        ring_count <= ring_count_popped - (load_data ? 6'd8 : 6'd0);
      end

      case (state)
        STATE_DATA: begin
          if (pop && head_last) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (load_header0) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          if (load_header1) begin
            state <= STATE_DATA;
          end
        end
      endcase
    end
  end

endmodule
