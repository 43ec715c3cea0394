// Unit testbench of the spill datapath, prs_comp and prs_pack, against a model of the slot contents.
`timescale 1ns / 1ps
module prs_pack_tb #(
  parameter int LANES = 4
);

  localparam int STEPS = (4 + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic sp_issue = 1'b0;
  logic pk_quad_ready;
  logic sp_q_valid = 1'b0;
  logic sp_q_last = 1'b0;
  logic [511:0] sp_q_color = '0;
  logic [31:0] sp_q_mask = '0;
  logic rec_valid;
  logic rec_last;
  logic [1:0] rec_class;
  logic [4:0] rec_nwords;
  logic [543:0] rec_words;
  logic rec_stall;
  logic wb_valid;
  logic wb_ready = 1'b0;
  logic [255:0] wb_data;
  logic [31:0] wb_strb;
  logic wb_header;
  logic wb_last;

  prs_comp #(
    .LANES (LANES)
  ) u_comp (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .sp_q_valid (sp_q_valid),
    .sp_q_last  (sp_q_last),
    .sp_q_color (sp_q_color),
    .sp_q_mask  (sp_q_mask),
    .rec_valid  (rec_valid),
    .rec_last   (rec_last),
    .rec_class  (rec_class),
    .rec_nwords (rec_nwords),
    .rec_words  (rec_words),
    .rec_stall  (rec_stall)
  );

  prs_pack u_pack (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sp_issue      (sp_issue),
    .pk_quad_ready (pk_quad_ready),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_class     (rec_class),
    .rec_nwords    (rec_nwords),
    .rec_words     (rec_words),
    .rec_stall     (rec_stall),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_strb       (wb_strb),
    .wb_header     (wb_header),
    .wb_last       (wb_last)
  );

  always #5 clk = !clk;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strb;
    logic header;
    logic last;
  } beat_t;

  typedef struct {
    logic valid;
    logic last;
    logic [511:0] color;
    logic [31:0] mask;
  } read_t;

  // Tile contents by kind of quad
  localparam int KIND_UNIFORM = 0;
  localparam int KIND_RESOLVED = 1;
  localparam int KIND_DELTA = 2;
  localparam int KIND_RAW = 3;
  localparam int KIND_ANY = 4;

  logic [511:0] tile_color [256];
  logic [31:0] tile_mask [256];
  int tile_kind [256];

  beat_t expected [$];
  read_t reads [int];
  int cycle = 0;
  int errors = 0;
  int beats_checked = 0;
  int tiles_checked = 0;

  // RECORD MODEL

  function automatic void encode(input logic [511:0] color, input logic [31:0] mask,
                                 output logic [1:0] code, output int nwords,
                                 output logic [543:0] words);
    logic uniform;
    logic resolved;
    logic delta;
    logic [255:0] field;
    logic [7:0] difference;

    uniform = 1'b1;
    resolved = 1'b1;
    delta = 1'b1;
    field = '0;
    for (int k = 0; k < 16; k++) begin
      if (color[32*k +: 32] != color[31:0]) begin
        uniform = 1'b0;
      end
      if (color[32*k +: 32] != color[128*(k/4) +: 32]) begin
        resolved = 1'b0;
      end
      for (int channel = 0; channel < 4; channel++) begin
        difference = color[32*k + 8*channel +: 8] - color[8*channel +: 8];
        if ($signed(difference) < -8 || $signed(difference) > 7) begin
          delta = 1'b0;
        end
        if (k > 0) begin
          field[16*(k-1) + 4*channel +: 4] = difference[3:0];
        end
      end
    end

    words = '0;
    words[31:0] = mask;
    if (uniform) begin
      code = 2'd0;
      nwords = 2;
      words[63:32] = color[31:0];
    end else if (resolved) begin
      code = 2'd1;
      nwords = 5;
      for (int pixel = 0; pixel < 4; pixel++) begin
        words[32*(1+pixel) +: 32] = color[128*pixel +: 32];
      end
    end else if (delta) begin
      code = 2'd2;
      nwords = 10;
      words[63:32] = color[31:0];
      words[319:64] = field;
    end else begin
      code = 2'd3;
      nwords = 17;
      words[543:32] = color;
    end
  endfunction

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int b = 0; b < 8; b++) bitrev8[b] = value[7-b];
  endfunction

  // Expected slot contents: data beats in walk order, zero padded, then the header
  function automatic int expect_tile();
    logic [31:0] stream [$];
    logic [511:0] header;
    logic [1:0] code;
    logic [543:0] words;
    int nwords;
    int quad;
    beat_t beat;
    int count;

    header = '0;
    for (int step = 0; step < 256; step++) begin
      quad = int'(bitrev8(8'(step)));
      encode(tile_color[quad], tile_mask[quad], code, nwords, words);
      header[2*step +: 2] = code;
      for (int w = 0; w < nwords; w++) stream.push_back(words[32*w +: 32]);
    end
    count = 0;
    while (stream.size() > 0) begin
      beat.data = '0;
      beat.strb = '0;
      beat.header = 1'b0;
      beat.last = 1'b0;
      for (int w = 0; w < 8 && stream.size() > 0; w++) begin
        beat.data[32*w +: 32] = stream.pop_front();
        beat.strb[4*w +: 4] = 4'hf;
      end
      expected.push_back(beat);
      count++;
    end
    beat.strb = '1;
    beat.header = 1'b1;
    beat.data = header[255:0];
    expected.push_back(beat);
    beat.data = header[511:256];
    beat.last = 1'b1;
    expected.push_back(beat);
    return count + 2;
  endfunction

  // TILE CONTENTS

  // Tiles draw from their own generator, so a tile's contents do not depend on how many cycles
  // the spills before it took
  logic [31:0] tile_state = 32'h1;

  function automatic logic [31:0] tile_random();
    tile_state = tile_state ^ (tile_state << 13);
    tile_state = tile_state ^ (tile_state >> 17);
    tile_state = tile_state ^ (tile_state << 5);
    return tile_state;
  endfunction

  function automatic logic [511:0] random_quad(input int kind);
    logic [511:0] color;
    logic [31:0] base;
    logic [31:0] value;

    base = tile_random();
    color = '0;
    case (kind)
      KIND_UNIFORM: begin
        for (int k = 0; k < 16; k++) color[32*k +: 32] = base;
      end
      KIND_RESOLVED: begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          value = tile_random();
          for (int s = 0; s < 4; s++) color[128*pixel + 32*s +: 32] = value;
        end
      end
      KIND_DELTA: begin
        for (int k = 0; k < 16; k++) begin
          for (int channel = 0; channel < 4; channel++) begin
            color[32*k + 8*channel +: 8] = base[8*channel +: 8] + 8'(tile_random() % 16 - 8);
          end
        end
        color[31:0] = base;
      end
      default: begin
        for (int k = 0; k < 16; k++) color[32*k +: 32] = tile_random();
      end
    endcase
    return color;
  endfunction

  // Kinds are placed by quad address, which the walk order scatters
  task automatic fill_tile(input int uniform_count, input int resolved_count, input int delta_count,
                           input int raw_count, input int first, input int last);
    int kinds [$];
    int pick;
    int other;
    int swap;

    for (int i = 0; i < uniform_count; i++) kinds.push_back(KIND_UNIFORM);
    for (int i = 0; i < resolved_count; i++) kinds.push_back(KIND_RESOLVED);
    for (int i = 0; i < delta_count; i++) kinds.push_back(KIND_DELTA);
    for (int i = 0; i < raw_count; i++) kinds.push_back(KIND_RAW);
    while (kinds.size() < last - first + 1) kinds.push_back(KIND_ANY);
    for (int i = kinds.size() - 1; i > 0; i--) begin
      other = int'(tile_random() % (i + 1));
      swap = kinds[i];
      kinds[i] = kinds[other];
      kinds[other] = swap;
    end
    for (int quad = first; quad <= last; quad++) begin
      tile_kind[quad] = kinds.pop_front();
      pick = tile_kind[quad];
      if (pick == KIND_ANY) begin
        other = int'(tile_random() % 4);
        pick = other;
      end
      tile_color[quad] = random_quad(pick);
      tile_mask[quad] = tile_random();
    end
  endtask

  // SEQUENCER, TILE BUFFER AND SINK MODELS

  int walk_step = 256;
  int last_issue = -100;
  int walk_first_issue = -1;
  int issue_percent = 100;
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_left = 0;
  int pause_percent = 0;
  int first_issue [$];
  int last_beat_cycle = 0;
  logic in_reset_edge = 1'b0;
  logic held_valid = 1'b0;
  beat_t held_beat;

  always @(negedge clk) begin
    beat_t item;
    read_t read;

    cycle++;

    // Sink with random back-pressure, short pauses and long stalls
    if (stall_left > 0) begin
      stall_left--;
      wb_ready = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(999) < stall_percent) begin
      stall_left = 100 + $urandom_range(300);
      wb_ready = 1'b0;
    end else if (pause_percent > 0 && $urandom_range(99) < pause_percent) begin
      stall_left = $urandom_range(7);
      wb_ready = 1'b0;
    end else begin
      wb_ready = $urandom_range(99) < ready_percent;
    end

    if (in_reset_edge && (wb_valid || pk_quad_ready)) begin
      $display("ERROR cycle %0d: wb_valid or pk_quad_ready high after a reset edge", cycle);
      errors++;
    end
    if (!reset && held_valid && (!wb_valid || wb_data != held_beat.data || wb_strb != held_beat.strb
                                 || wb_header != held_beat.header || wb_last != held_beat.last)) begin
      $display("ERROR cycle %0d: beat changed or withdrawn before it was taken", cycle);
      errors++;
    end
    held_valid = wb_valid && !wb_ready;
    held_beat.data = wb_data;
    held_beat.strb = wb_strb;
    held_beat.header = wb_header;
    held_beat.last = wb_last;

    if (!reset && wb_valid && wb_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected beat", cycle);
        errors++;
      end else begin
        item = expected.pop_front();
        if (wb_data != item.data || wb_strb != item.strb || wb_header != item.header || wb_last != item.last) begin
          $display("ERROR cycle %0d: beat %0d header %0d/%0d last %0d/%0d strb %08x/%08x", cycle, beats_checked,
                   wb_header, item.header, wb_last, item.last, wb_strb, item.strb);
          for (int w = 0; w < 8; w++) begin
            $display("  word %0d got %08x expected %08x", w, wb_data[32*w +: 32], item.data[32*w +: 32]);
          end
          errors++;
        end
        beats_checked++;
        if (wb_last) begin
          tiles_checked++;
          last_beat_cycle = cycle;
        end
      end
    end

    // Sequencer walk, qualified by pk_quad_ready in the same cycle and spaced for the lanes
    sp_issue = 1'b0;
    if (!reset && walk_step < 256 && cycle - last_issue >= STEPS && $urandom_range(99) < issue_percent && pk_quad_ready) begin
      sp_issue = 1'b1;
      last_issue = cycle;
      read.valid = 1'b1;
      read.last = walk_step == 255;
      read.color = tile_color[bitrev8(8'(walk_step))];
      read.mask = tile_mask[bitrev8(8'(walk_step))];
      reads[cycle + 2] = read;
      if (walk_step == 0) begin
        first_issue.push_back(cycle);
      end
      walk_step++;
    end

    // Tile buffer returns the quad two cycles after its read
    sp_q_valid = 1'b0;
    sp_q_last = 1'bx;
    sp_q_color = 'x;
    sp_q_mask = 'x;
    if (reads.exists(cycle)) begin
      if (!reset) begin
        sp_q_valid = 1'b1;
        sp_q_last = reads[cycle].last;
        sp_q_color = reads[cycle].color;
        sp_q_mask = reads[cycle].mask;
      end
      reads.delete(cycle);
    end
  end

  // TEST SEQUENCE

  task automatic spill(input string name, input int limit);
    int beats;
    int cycles;

    beats = expect_tile();
    walk_step = 0;
    wait (tiles_checked > 0 && expected.size() == 0);
    @(negedge clk);
    cycles = last_beat_cycle - first_issue[$] + 1;
    $display("FIGURE %s_cycles %0d (beats %0d, limit %0d at four lanes)", name, cycles, beats, limit);
    if (LANES == 4 && cycles > limit) begin
      $display("ERROR %s: %0d cycles over the limit of %0d", name, cycles, limit);
      errors++;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic reset_block();
    @(negedge clk);
    reset = 1'b1;
    walk_step = 256;
    reads.delete();
    @(negedge clk);
    in_reset_edge = 1'b1;
    repeat (6) @(negedge clk);
    expected.delete();
    reset = 1'b0;
    in_reset_edge = 1'b0;
  endtask

  initial begin
    tile_state = $urandom() | 32'h1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Throughput with a sink that is always ready
    fill_tile(0, 0, 0, 256, 0, 255);
    spill("spill_raw", 600);
    fill_tile(0, 182, 0, 74, 0, 255);
    spill("spill_2to1_mixed", 300);
    fill_tile(128, 0, 0, 0, 0, 127);
    fill_tile(18, 0, 0, 110, 128, 255);
    spill("spill_2to1_half", 300);
    fill_tile(256, 0, 0, 0, 0, 255);
    spill("spill_uniform", 300);
    fill_tile(0, 0, 256, 0, 0, 255);
    spill("spill_delta", 400);

    // Back-to-back tiles with random classes, issue gaps, back-pressure and long stalls
    issue_percent = 80;
    ready_percent = 60;
    stall_percent = 3;
    for (int tile = 0; tile < 8; tile++) begin
      fill_tile(0, 0, 0, 0, 0, 255);
      void'(expect_tile());
      walk_step = 0;
      wait (walk_step == 256);
      @(negedge clk);
    end
    wait (expected.size() == 0);
    repeat (20) @(negedge clk);

    // Full-rate walk against short pauses, which fill and drain the record FIFO at every phase
    issue_percent = 100;
    ready_percent = 100;
    stall_percent = 0;
    pause_percent = 15;
    for (int tile = 0; tile < 8; tile++) begin
      fill_tile(0, 0, 0, 0, 0, 255);
      void'(expect_tile());
      walk_step = 0;
      wait (walk_step == 256);
      @(negedge clk);
    end
    wait (expected.size() == 0);
    repeat (20) @(negedge clk);
    issue_percent = 80;
    ready_percent = 60;
    stall_percent = 3;
    pause_percent = 0;

    // Reset in mid-spill, then a clean tile from the first cycle after it
    fill_tile(0, 0, 0, 128, 0, 255);
    void'(expect_tile());
    walk_step = 0;
    wait (beats_checked > 0 && expected.size() < 200);
    reset_block();
    issue_percent = 100;
    ready_percent = 100;
    stall_percent = 0;
    stall_left = 0;
    fill_tile(0, 0, 0, 0, 0, 255);
    spill("spill_after_reset", 600);

    $display("prs_pack_tb LANES=%0d: %0d beats and %0d tiles checked, %0d errors", LANES, beats_checked, tiles_checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
