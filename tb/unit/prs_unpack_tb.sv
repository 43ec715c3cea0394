// Unit testbench for the refill unpacker.
`timescale 1ns / 1ps

module prs_unpack_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         rf_start = 1'b0;
  logic         rf_abort = 1'b0;
  logic         rb_valid = 1'b0;
  logic         rb_ready;
  logic [255:0] rb_data = '0;
  logic         hdr_valid;
  logic [9:0]   hdr_beats;
  logic         urec_valid;
  logic         urec_ready = 1'b0;
  logic [3:0][1:0] urec_class;     // one copy per position
  logic [543:0] urec_words;
  logic         urec_last;

  always #0.5 clk = !clk;

  prs_unpack dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .rf_start   (rf_start),
    .rf_abort   (rf_abort),
    .rb_valid   (rb_valid),
    .rb_ready   (rb_ready),
    .rb_data    (rb_data),
    .hdr_valid  (hdr_valid),
    .hdr_beats  (hdr_beats),
    .urec_valid (urec_valid),
    .urec_ready (urec_ready),
    .urec_class (urec_class),
    .urec_words (urec_words),
    .urec_last  (urec_last)
  );

  // TILE MODEL
  int unsigned errors = 0;
  logic [1:0]  classes [0:255];
  logic [31:0] words [0:255][0:16];
  logic [255:0] beats [0:547];
  logic [287:0] slot [0:547];
  int          beat_total;
  int          expect_beats;

  function automatic int record_words(input logic [1:0] code);
    case (code)
      2'd0: return 2;
      2'd1: return 5;
      2'd2: return 10;
      default: return 17;
    endcase
  endfunction

  // Beats from the class codes and record words of the model
  task automatic pack_tile;
    int stream;
    logic [511:0] header;
    header = '0;
    for (int i = 0; i < 256; i++) begin
      header[2*i +: 2] = classes[i];
    end
    beats[0] = header[255:0];
    beats[1] = header[511:256];
    stream = 0;
    for (int b = 2; b < 548; b++) begin
      beats[b] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      for (int w = 0; w < record_words(classes[i]); w++) begin
        beats[2 + stream / 8][32 * (stream % 8) +: 32] = words[i][w];
        stream++;
      end
    end
    beat_total = 2 + (stream + 7) / 8;
    expect_beats = beat_total;
  endtask

  // pattern 0 random, 1 raw, 2 uniform, 3 uniform half then raw, 4 2:1 mix,
  // 5 74 raw and 182 sample-resolved quads in random order
  task automatic make_tile(input int pattern);
    int raw_left;
    int quads_left;
    raw_left = 74;
    for (int i = 0; i < 256; i++) begin
      quads_left = 256 - i;
      case (pattern)
        0: classes[i] = 2'($urandom_range(0, 3));
        1: classes[i] = 2'd3;
        2: classes[i] = 2'd0;
        3: classes[i] = (i < 128) ? 2'd0 : 2'd3;
        4: classes[i] = (i % 4 == 0) ? 2'd3 : 2'd1;
        default: classes[i] = ($urandom_range(1, quads_left) <= raw_left) ? 2'd3 : 2'd1;
      endcase
      if (classes[i] == 2'd3) begin
        raw_left--;
      end
      for (int w = 0; w < 17; w++) begin
        words[i][w] = $urandom;
      end
    end
    pack_tile();
  endtask

  // Slot image of a test case: 32 strobe bits above each 256-bit beat
  task automatic load_tile(input string name, input int length);
    int stream;
    for (int b = 0; b < 548; b++) begin
      slot[b] = '0;
    end
    $readmemh({"tests/cases/", name, "_slot.hex"}, slot);
    for (int i = 0; i < 256; i++) begin
      classes[i] = slot[i / 128][2 * (i % 128) +: 2];
    end
    stream = 0;
    for (int i = 0; i < 256; i++) begin
      for (int w = 0; w < record_words(classes[i]); w++) begin
        words[i][w] = slot[2 + stream / 8][32 * (stream % 8) +: 32];
        stream++;
      end
    end
    pack_tile();
    for (int b = 0; b < 548; b++) begin
      if (b < beat_total && beats[b] != slot[b][255:0]) begin
        $display("ERROR case %s beat %0d differs from the bench's packing", name, b);
        errors++;
      end
    end
    if (beat_total != length || slot[0][287:256] != 32'hFFFF_FFFF) begin
      $display("ERROR case %s not read: %0d beats, expected %0d", name, beat_total, length);
      errors++;
    end
  endtask

  // Cycles to the last record with unlimited buffering and one record a cycle:
  // a record leaves one cycle after the beat with its last word, and not
  // before the cycle after the record ahead of it
  function automatic int bound_cycles(input int delay);
    int stream;
    int leave;
    int ready_at;
    stream = 0;
    leave = -1;
    for (int i = 0; i < 256; i++) begin
      stream += record_words(classes[i]);
      ready_at = delay + 2 + (stream - 1) / 8 + 1;
      leave = (ready_at > leave + 1) ? ready_at : leave + 1;
    end
    return leave + 1;
  endfunction

  // STIMULUS AND CHECK
  int valid_percent = 100;
  int ready_percent = 100;
  int source_delay = 0;
  int beat_index;
  int record_index;
  int header_seen;
  int cycle;
  int last_cycle;
  int start_cycle;
  int stall_cycles;
  int source_enable = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A figure counts the edges from the one that takes rf_start to the one that hands over the last record
  task automatic start_tile;
    source_enable = 0;
    @(negedge clk);
    rf_start = 1'b1;
    beat_index = 0;
    record_index = 0;
    header_seen = 0;
    stall_cycles = 0;
    start_cycle = cycle;
    @(negedge clk);
    rf_start = 1'b0;
    source_enable = 1;
  endtask

  task automatic stop_tile;
    source_enable = 0;
    record_index = 300;
    header_seen = 1;
  endtask

  task automatic finish_tile(input string name, input int limit);
    while (record_index < 256 && cycle - start_cycle < 5000) begin
      @(negedge clk);
    end
    if (record_index != 256) begin
      $display("ERROR %s: only %0d records", name, record_index);
      errors++;
    end
    if (beat_index != beat_total) begin
      $display("ERROR %s: %0d of %0d beats taken", name, beat_index, beat_total);
      errors++;
    end
    if (!header_seen) begin
      $display("ERROR %s: no header length", name);
      errors++;
    end
    $display("%s: %0d beats, last record %0d cycles after start, %0d cycles with a beat held off", name, beat_total,
             last_cycle - start_cycle, stall_cycles);
    if (limit > 0 && last_cycle - start_cycle > limit) begin
      $display("ERROR %s: %0d cycles, limit %0d", name, last_cycle - start_cycle, limit);
      errors++;
    end
    source_enable = 0;
  endtask

  task automatic run_tile(input int pattern, input int valid_pct, input int ready_pct, input int limit);
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    source_delay = 0;
    make_tile(pattern);
    start_tile();
    finish_tile($sformatf("pattern %0d", pattern), limit);
  endtask

  // The R source of a refill: first beat 8 cycles after the start, then one in every cycle with ready high
  task automatic run_case(input string name, input int length, input int limit);
    valid_percent = 100;
    ready_percent = 100;
    source_delay = 8;
    load_tile(name, length);
    start_tile();
    finish_tile($sformatf("case %s, bound %0d", name, bound_cycles(8)), limit);
  endtask

  // Random tiles with the refill source are held to 12 cycles over their bound,
  // the most that the six-beat queue was seen to lose on random class orders.
  // A tile whose long records all come last needs more buffering than any
  // design has, so it is held to 256 cycles plus its data beats plus 20.
  task automatic run_refill_tile(input int pattern, input logic long_last);
    int limit;
    valid_percent = 100;
    ready_percent = 100;
    source_delay = 8;
    make_tile(pattern);
    limit = long_last ? 256 + beat_total - 2 + 20 : bound_cycles(8) + 12;
    start_tile();
    finish_tile($sformatf("pattern %0d with the refill source, bound %0d", pattern, bound_cycles(8)), limit);
  endtask

  // Beat source, counted at the rising edge and driven after the falling edge
  logic rb_taken = 1'b0;

  always @(posedge clk) begin
    rb_taken = rb_valid && rb_ready;
    if (rb_taken) begin
      beat_index++;
    end
    if (rb_valid && !rb_ready) begin
      stall_cycles++;
    end
  end

  always @(negedge clk) begin
    if (!source_enable || cycle - start_cycle < source_delay) begin
      rb_valid = 1'b0;
    end else if (!rb_valid || rb_taken) begin
      rb_valid = (beat_index < beat_total) && ($urandom_range(1, 100) <= valid_percent);
      rb_data = beats[beat_index];
    end
    urec_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  // Record and header checks at the rising edge
  always @(posedge clk) begin
    if (!reset && hdr_valid && !header_seen && !rf_start) begin
      header_seen = 1;
      if (hdr_beats != 10'(expect_beats)) begin
        $display("ERROR header length %0d, expected %0d", hdr_beats, expect_beats);
        errors++;
      end
      if (beat_index > 45) begin
        $display("ERROR header length late, at beat %0d", beat_index);
        errors++;
      end
    end
    if (!reset && urec_valid && urec_ready) begin
      if (record_index > 255) begin
        $display("ERROR extra record");
        errors++;
      end else begin
        for (int position = 0; position < 4; position++) begin
          if (urec_class[position] != classes[record_index]) begin
            $display("ERROR record %0d class %0d at position %0d, expected %0d", record_index, urec_class[position], position,
                     classes[record_index]);
            errors++;
          end
        end
        for (int w = 0; w < record_words(classes[record_index]); w++) begin
          if (urec_words[32*w +: 32] != words[record_index][w]) begin
            $display("ERROR record %0d word %0d %h, expected %h", record_index, w, urec_words[32*w +: 32], words[record_index][w]);
            errors++;
          end
        end
        if (urec_last != (record_index == 255)) begin
          $display("ERROR record %0d last flag %0d", record_index, urec_last);
          errors++;
        end
      end
      record_index = record_index + 1;
      last_cycle = cycle;
    end
  end

  // SEQUENCE
  initial begin
    cycle = 0;
    beat_total = 0;
    beat_index = 0;
    record_index = 300;
    header_seen = 1;
    repeat (4) @(negedge clk);
    if (rb_ready !== 1'b0 || urec_valid !== 1'b0 || hdr_valid !== 1'b0) begin
      $display("ERROR outputs not idle in reset");
      errors++;
    end
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // Refill rate of the workload tiles
    run_case("mixed", 272, 285);
    run_case("half", 273, 285);
    run_case("raw", 546, 570);
    for (int trial = 0; trial < 6; trial++) begin
      run_refill_tile(5, 1'b0);
    end
    run_refill_tile(0, 1'b0);
    run_refill_tile(2, 1'b0);
    run_refill_tile(3, 1'b1);
    run_refill_tile(4, 1'b0);

    // Streaming rate at full speed
    run_tile(1, 100, 100, 544 + 13);
    run_tile(2, 100, 100, 256 + 13);
    run_tile(3, 100, 100, 128 + 272 + 13);
    run_tile(4, 100, 100, 256 + 13);
    run_tile(0, 100, 100, 0);

    // Stalls on both sides
    for (int trial = 0; trial < 12; trial++) begin
      run_tile(trial % 6, 60, 70, 0);
    end
    run_tile(0, 30, 100, 0);
    run_tile(1, 100, 20, 0);
    run_tile(5, 100, 50, 0);
    run_tile(3, 90, 100, 0);

    // Abort in mid-tile; the remaining beats must drain and the next refill start clean
    for (int trial = 0; trial < 3; trial++) begin
      valid_percent = 100;
      ready_percent = 100 - 30 * trial;
      make_tile(trial == 0 ? 0 : 5);
      start_tile();
      repeat (40 + 17 * trial) @(negedge clk);
      rf_abort = 1'b1;
      @(negedge clk);
      rf_abort = 1'b0;
      record_index = 300;
      header_seen = 1;
      repeat (2) @(negedge clk);
      for (int i = 0; i < 30; i++) begin
        if (urec_valid || !rb_ready) begin
          $display("ERROR after abort: urec_valid %0d rb_ready %0d", urec_valid, rb_ready);
          errors++;
        end
        @(negedge clk);
      end
      stop_tile();
      run_tile(0, 80, 80, 0);
    end

    // Reset in mid-tile
    make_tile(1);
    start_tile();
    repeat (50) @(negedge clk);
    reset = 1'b1;
    stop_tile();
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    run_tile(4, 100, 100, 256 + 13);

    if (errors == 0) begin
      $display("PASS prs_unpack_tb");
    end else begin
      $display("FAIL prs_unpack_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
