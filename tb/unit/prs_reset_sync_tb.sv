// Unit testbench for the reset synchronizer.
`timescale 1ns / 1ps

module prs_reset_sync_tb;

  logic clk = 1'b0;
  logic reset_n_in = 1'b0;
  logic reset;
  int unsigned errors = 0;

  always #0.5 clk = !clk;

  prs_reset_sync dut (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .reset      (reset)
  );

  task automatic expect_reset(input logic value, input string when);
    if (reset !== value) begin
      $display("ERROR reset %b %s", reset, when);
      errors++;
    end
  endtask

  // Assertion and release each take two edges, in any phase of the clock
  initial begin
    repeat (3) @(negedge clk);
    expect_reset(1'b1, "while reset_n_in is low");
    for (int trial = 0; trial < 20; trial++) begin
      #(0.05 + 0.045 * (trial % 20));
      reset_n_in = 1'b1;
      @(posedge clk);
      #0.01;
      expect_reset(1'b1, "one edge after release");
      @(posedge clk);
      #0.01;
      expect_reset(1'b0, "two edges after release");
      repeat (4) @(posedge clk);
      #(0.05 + 0.045 * (trial % 20));
      reset_n_in = 1'b0;
      @(posedge clk);
      #0.01;
      expect_reset(1'b0, "one edge after assertion");
      @(posedge clk);
      #0.01;
      expect_reset(1'b1, "two edges after assertion");
      repeat (4) @(posedge clk);
    end
    if (errors == 0) begin
      $display("PASS prs_reset_sync_tb");
    end else begin
      $display("FAIL prs_reset_sync_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
