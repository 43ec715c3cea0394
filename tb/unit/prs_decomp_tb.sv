// Unit testbench for the refill decompressor.
`timescale 1ns / 1ps

module prs_decomp_tb;

  parameter int LANES = 4;

  localparam int CYCLES = (4 + LANES - 1) / LANES;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         rf_start = 1'b0;
  logic         rf_buf = 1'b0;
  logic         urec_valid = 1'b0;
  logic         urec_ready;
  logic [3:0][1:0] urec_class = '0;   // one copy per position
  logic [543:0] urec_words = '0;
  logic         urec_last = 1'b0;
  logic         rf_wr_valid;
  logic         rf_wr_buf;
  logic [7:0]   rf_wr_addr;
  logic [511:0] rf_wr_color;
  logic [31:0]  rf_wr_mask;
  logic         rf_done;

  always #0.5 clk = !clk;

  prs_decomp #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .rf_start    (rf_start),
    .rf_buf      (rf_buf),
    .urec_valid  (urec_valid),
    .urec_ready  (urec_ready),
    .urec_class  (urec_class),
    .urec_words  (urec_words),
    .urec_last   (urec_last),
    .rf_wr_valid (rf_wr_valid),
    .rf_wr_buf   (rf_wr_buf),
    .rf_wr_addr  (rf_wr_addr),
    .rf_wr_color (rf_wr_color),
    .rf_wr_mask  (rf_wr_mask),
    .rf_done     (rf_done)
  );

  // REFERENCE MODEL
  int unsigned errors = 0;
  logic [1:0]   classes [0:255];
  logic [543:0] records [0:255];
  logic [511:0] colors [0:255];

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse[i] = value[7 - i];
    end
  endfunction

  // Expected colors, written per sample from the record format
  function automatic logic [511:0] expand(input logic [1:0] code, input logic [543:0] record);
    logic [31:0] word [0:16];
    logic [511:0] color;
    for (int w = 0; w < 17; w++) begin
      word[w] = record[32 * w +: 32];
    end
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        int k;
        logic [31:0] sample;
        k = 4 * p + s;
        case (code)
          2'd0: sample = word[1];
          2'd1: sample = word[1 + p];
          2'd2: begin
            for (int ch = 0; ch < 4; ch++) begin
              int bit_index;
              int delta;
              delta = 0;
              if (k > 0) begin
                bit_index = 16 * (k - 1) + 4 * ch;
                delta = int'(record[64 + bit_index +: 4]);
                if (delta > 7) begin
                  delta = delta - 16;
                end
              end
              sample[8 * ch +: 8] = 8'((int'(word[1][8 * ch +: 8]) + delta + 256) % 256);
            end
          end
          default: sample = word[1 + k];
        endcase
        color[128 * p + 32 * s +: 32] = sample;
      end
    end
    return color;
  endfunction

  task automatic make_tile;
    for (int i = 0; i < 256; i++) begin
      classes[i] = 2'($urandom_range(0, 3));
      for (int w = 0; w < 17; w++) begin
        records[i][32 * w +: 32] = $urandom;
      end
      colors[i] = expand(classes[i], records[i]);
    end
  endtask

  // SOURCE AND CHECK
  int valid_percent = 100;
  int sent;
  int written;
  int done_count;
  int cycle = 0;
  int first_write;
  int last_write;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic taken = 1'b0;

  always @(posedge clk) begin
    taken = urec_valid && urec_ready;
    if (taken) begin
      sent++;
    end
    if (!reset && rf_wr_valid) begin
      if (written > 255) begin
        $display("ERROR extra write");
        errors++;
      end else begin
        if (rf_wr_addr != reverse(8'(written))) begin
          $display("ERROR write %0d address %0d", written, rf_wr_addr);
          errors++;
        end
        if (rf_wr_color != colors[written]) begin
          $display("ERROR write %0d class %0d color %h, expected %h", written, classes[written], rf_wr_color, colors[written]);
          errors++;
        end
        if (rf_wr_mask != records[written][31:0]) begin
          $display("ERROR write %0d mask", written);
          errors++;
        end
        if (rf_wr_buf != rf_buf) begin
          $display("ERROR write %0d buffer", written);
          errors++;
        end
      end
      if (written == 0) begin
        first_write = cycle;
      end
      last_write = cycle;
      written++;
    end
    if (!reset && rf_done) begin
      done_count++;
      if (written != 256) begin
        $display("ERROR done after %0d writes", written);
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    if (sent >= 256) begin
      urec_valid = 1'b0;
    end else if (!urec_valid || taken) begin
      urec_valid = ($urandom_range(1, 100) <= valid_percent);
      urec_class = {4{classes[sent]}};
      urec_words = records[sent];
      urec_last = (sent == 255);
    end
  end

  task automatic run_tile(input int valid_pct, input logic buffer);
    make_tile();
    valid_percent = 0;
    @(negedge clk);
    rf_buf = buffer;
    rf_start = 1'b1;
    sent = 0;
    written = 0;
    done_count = 0;
    @(negedge clk);
    rf_start = 1'b0;
    valid_percent = valid_pct;
    repeat (256 * CYCLES * 8 + 20) begin
      @(negedge clk);
      if (done_count > 0) begin
        break;
      end
    end
    repeat (3) @(negedge clk);
    if (written != 256 || done_count != 1) begin
      $display("ERROR %0d writes, %0d done pulses", written, done_count);
      errors++;
    end
    $display("LANES %0d: 256 quads written in %0d cycles", LANES, last_write - first_write + 1);
    if (valid_pct == 100 && last_write - first_write + 1 > 256 * CYCLES) begin
      $display("ERROR rate below one quad in %0d cycles", CYCLES);
      errors++;
    end
  endtask

  initial begin
    sent = 256;
    repeat (4) @(negedge clk);
    if (urec_ready !== 1'b0 || rf_wr_valid !== 1'b0 || rf_done !== 1'b0) begin
      $display("ERROR outputs active in reset");
      errors++;
    end
    reset = 1'b0;
    repeat (2) @(negedge clk);
    run_tile(100, 1'b1);
    run_tile(100, 1'b0);
    run_tile(50, 1'b1);
    run_tile(20, 1'b0);

    // Reset in mid-tile, then a clean tile
    make_tile();
    @(negedge clk);
    rf_start = 1'b1;
    sent = 0;
    written = 0;
    @(negedge clk);
    rf_start = 1'b0;
    valid_percent = 100;
    repeat (37) @(negedge clk);
    reset = 1'b1;
    sent = 256;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    run_tile(100, 1'b1);

    if (errors == 0) begin
      $display("PASS prs_decomp_tb LANES %0d", LANES);
    end else begin
      $display("FAIL prs_decomp_tb LANES %0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
