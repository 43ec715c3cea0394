// Unit testbench of prs_comp against a record model written from the memory format.
`timescale 1ns / 1ps
module prs_comp_tb #(
  parameter int LANES = 4
);

  localparam int STEPS = (4 + LANES - 1) / LANES;
  localparam int LATENCY = 3 + STEPS;
  localparam int QUADS = 4000;
  localparam int CAPACITY = 4;  // quads the compressor holds while its record is stalled

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic sp_q_valid = 1'b0;
  logic sp_q_last = 1'b0;
  logic [511:0] sp_q_color = '0;
  logic [31:0] sp_q_mask = '0;
  logic rec_valid;
  logic rec_last;
  logic [1:0] rec_class;
  logic [4:0] rec_nwords;
  logic [543:0] rec_words;
  logic rec_stall = 1'b0;

  typedef struct {
    int cycle;
    logic exact;
    logic last;
    logic [1:0] code;
    logic [4:0] nwords;
    logic [543:0] words;
  } record_t;

  record_t expected [$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int class_seen [4] = '{0, 0, 0, 0};

  prs_comp #(
    .LANES (LANES)
  ) dut (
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

  always #5 clk = !clk;

  // RECORD MODEL

  function automatic void encode(input logic [511:0] color, input logic [31:0] mask,
                                 output logic [1:0] code, output logic [4:0] nwords,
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
      nwords = 5'd2;
      words[63:32] = color[31:0];
    end else if (resolved) begin
      code = 2'd1;
      nwords = 5'd5;
      for (int pixel = 0; pixel < 4; pixel++) begin
        words[32*(1+pixel) +: 32] = color[128*pixel +: 32];
      end
    end else if (delta) begin
      code = 2'd2;
      nwords = 5'd10;
      words[63:32] = color[31:0];
      words[319:64] = field;
    end else begin
      code = 2'd3;
      nwords = 5'd17;
      words[543:32] = color;
    end
  endfunction

  // STIMULUS

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // Colors near a class boundary are favoured, since that is where the checks can fail
  function automatic logic [511:0] random_quad(input int kind);
    logic [511:0] color;
    logic [31:0] base;
    int offset;
    int sample;
    int channel_pick;

    base = random_word();
    color = '0;
    case (kind)
      0: begin
        for (int k = 0; k < 16; k++) color[32*k +: 32] = base;
      end
      1: begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          logic [31:0] value = random_word();
          for (int s = 0; s < 4; s++) color[128*pixel + 32*s +: 32] = value;
        end
      end
      2, 3: begin
        for (int k = 0; k < 16; k++) begin
          for (int channel = 0; channel < 4; channel++) begin
            if (kind == 2) offset = $urandom_range(15) - 8;
            else offset = ($urandom_range(1) == 0) ? -8 : 7;
            color[32*k + 8*channel +: 8] = base[8*channel +: 8] + 8'(offset);
          end
        end
        color[31:0] = base;
        if (kind == 3 && $urandom_range(1) == 0) begin
          sample = 1 + $urandom_range(14);
          channel_pick = $urandom_range(3);
          offset = ($urandom_range(1) == 0) ? -9 : 8;
          color[32*sample + 8*channel_pick +: 8] = base[8*channel_pick +: 8] + 8'(offset);
        end
      end
      4: begin
        for (int k = 0; k < 16; k++) color[32*k +: 32] = base;
        sample = $urandom_range(15);
        offset = $urandom_range(31);
        color[32*sample + offset] = !color[32*sample + offset];
      end
      5: begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          logic [31:0] value = random_word();
          for (int s = 0; s < 4; s++) color[128*pixel + 32*s +: 32] = value;
        end
        sample = $urandom_range(15);
        offset = $urandom_range(31);
        color[32*sample + offset] = !color[32*sample + offset];
      end
      6: begin
        for (int k = 0; k < 16; k++) begin
          for (int channel = 0; channel < 4; channel++) begin
            color[32*k + 8*channel +: 8] = base[8*channel +: 8] + 8'($urandom_range(15) - 8);
          end
        end
        color[31:0] = base;
        sample = 1 + $urandom_range(14);
        offset = $urandom_range(3);
        color[32*sample + 8*offset +: 8] = base[8*offset +: 8] + (($urandom_range(1) == 0) ? 8'd8 : 8'hf7);
      end
      7: begin
        sample = 4 * $urandom_range(3);
        offset = $urandom_range(31);
        for (int k = 0; k < 16; k++) color[32*k +: 32] = base;
        for (int s = 0; s < 4; s++) color[32*(sample+s) + offset] = !base[offset];
      end
      default: begin
        for (int k = 0; k < 16; k++) color[32*k +: 32] = random_word();
      end
    endcase
    return color;
  endfunction

  // Directed quads: deltas that wrap through zero and the four range limits
  function automatic logic [511:0] directed_quad(input int index);
    logic [511:0] color;
    logic [31:0] base;

    base = (index % 2 == 0) ? 32'h03fe_0280 : 32'hfc01_7f7f;
    for (int k = 0; k < 16; k++) begin
      for (int channel = 0; channel < 4; channel++) begin
        case (index / 2)
          0: color[32*k + 8*channel +: 8] = base[8*channel +: 8] + 8'd7;
          1: color[32*k + 8*channel +: 8] = base[8*channel +: 8] - 8'd8;
          2: color[32*k + 8*channel +: 8] = base[8*channel +: 8] + 8'(k % 16 - 8);
          3: color[32*k + 8*channel +: 8] = base[8*channel +: 8] + ((k == 15 && channel == 3) ? 8'd8 : 8'd7);
          default: color[32*k + 8*channel +: 8] = base[8*channel +: 8] - ((k == 1 && channel == 0) ? 8'd9 : 8'd8);
        endcase
      end
    end
    color[31:0] = base;
    return color;
  endfunction

  // DRIVER AND CHECKER

  int next_quad = 0;
  int gap = 0;
  int reset_left = 4;
  int held = 0;
  int stall_left = 0;
  logic stall_phase = 1'b0;
  logic reset_done = 1'b0;
  logic reset_at_edge = 1'b0;
  logic record_held = 1'b0;
  logic held_last;
  logic [1:0] held_class;
  logic [4:0] held_nwords;
  logic [543:0] held_words;

  always @(negedge clk) begin
    logic [511:0] color;
    logic [31:0] mask;
    record_t item;
    logic taken;

    cycle++;

    // A stalled record stays valid and unchanged
    if (!reset && record_held && (!rec_valid || rec_last != held_last || rec_class != held_class
                                  || rec_nwords != held_nwords || rec_words != held_words)) begin
      $display("ERROR cycle %0d: stalled record changed or withdrawn", cycle);
      errors++;
    end

    // Stalls in runs of up to twelve cycles, once the fixed-latency part is done
    rec_stall = 1'b0;
    if (stall_phase) begin
      if (stall_left > 0) begin
        stall_left--;
        rec_stall = 1'b1;
      end else if ($urandom_range(3) == 0) begin
        stall_left = $urandom_range(11);
        rec_stall = 1'b1;
      end
    end

    // Without stalls, records appear exactly LATENCY cycles after their quad
    if (reset_at_edge && rec_valid) begin
      $display("ERROR cycle %0d: record valid after a reset edge", cycle);
      errors++;
    end
    taken = !reset && rec_valid && !rec_stall;
    if (taken) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected record", cycle);
        errors++;
      end else begin
        item = expected.pop_front();
        if (item.exact && item.cycle + LATENCY != cycle) begin
          $display("ERROR cycle %0d: record of cycle %0d arrived after %0d cycles", cycle, item.cycle, cycle - item.cycle);
          errors++;
        end
        if (rec_class != item.code || rec_nwords != item.nwords || rec_words != item.words || rec_last != item.last) begin
          $display("ERROR cycle %0d: class %0d/%0d words %0d/%0d last %0d/%0d", cycle, rec_class, item.code,
                   rec_nwords, item.nwords, rec_last, item.last);
          for (int w = 0; w < 17; w++) begin
            if (rec_words[32*w +: 32] != item.words[32*w +: 32]) begin
              $display("  word %0d got %08x expected %08x", w, rec_words[32*w +: 32], item.words[32*w +: 32]);
            end
          end
          errors++;
        end
        checked++;
        class_seen[item.code]++;
      end
    end
    if (expected.size() > 0 && expected[0].exact && cycle > expected[0].cycle + LATENCY) begin
      $display("ERROR cycle %0d: record of cycle %0d missing", cycle, expected[0].cycle);
      errors++;
      void'(expected.pop_front());
    end
    record_held = rec_valid && rec_stall;
    held_last = rec_last;
    held_class = rec_class;
    held_nwords = rec_nwords;
    held_words = rec_words;

    // Reset at start and again in mid-stream, which drops every quad in flight
    reset_at_edge = reset;
    if (!reset_done && next_quad == QUADS / 2) begin
      reset_done = 1'b1;
      reset_left = 5;
      expected.delete();
    end
    reset = reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
      gap = 0;
      held = 0;
    end

    if (!stall_phase && next_quad == QUADS / 4 && expected.size() == 0) begin
      stall_phase = 1'b1;
    end

    // Quads are spaced by at least STEPS cycles, with random pauses. Under stalls a quad is sent
    // only while a stage is free before this cycle's record is taken, because with fewer than four
    // lanes a stage freed in the same cycle reaches east0 only after the checks of the next quad.
    sp_q_valid = 1'b0;
    if (!reset && next_quad < QUADS && (stall_phase || next_quad < QUADS / 4)) begin
      if (gap > 0) begin
        gap--;
      end else if (held < CAPACITY) begin
        if (next_quad < 10) begin
          color = directed_quad(next_quad);
        end else begin
          color = random_quad($urandom_range(8));
        end
        mask = random_word();
        sp_q_valid = 1'b1;
        sp_q_last = 1'($urandom_range(1));
        sp_q_color = color;
        sp_q_mask = mask;
        item.cycle = cycle;
        item.exact = !stall_phase;
        item.last = sp_q_last;
        encode(color, mask, item.code, item.nwords, item.words);
        expected.push_back(item);
        held++;
        next_quad++;
        gap = STEPS - 1 + (($urandom_range(7) == 0) ? $urandom_range(3) : 0);
      end
    end
    if (taken && !reset) begin
      held--;
    end
    if (!sp_q_valid) begin
      sp_q_last = 1'bx;
      sp_q_color = 'x;
      sp_q_mask = 'x;
    end
  end

  initial begin
    wait (next_quad == QUADS && expected.size() == 0);
    repeat (10) @(negedge clk);
    $display("prs_comp_tb LANES=%0d: %0d records checked (uniform %0d, resolved %0d, delta %0d, raw %0d), %0d errors",
             LANES, checked, class_seen[0], class_seen[1], class_seen[2], class_seen[3], errors);
    if (errors != 0 || class_seen[0] == 0 || class_seen[1] == 0 || class_seen[2] == 0 || class_seen[3] == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
