// Unit testbench for the clock gate wrapper.
`timescale 1ns / 1ps

module prs_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic reset = 1'b0;
  logic gclk;
  int   pulses = 0;
  int unsigned errors = 0;

  always #0.5 clk = !clk;

  prs_clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    pulses++;
  end

  // Inputs change just after the rising edge, as from flops of the same clock
  task automatic expect_pulses(input logic enable_value, input logic scan_value, input logic reset_value, input int expected);
    @(posedge clk);
    #0.1;
    enable = enable_value;
    scan_en = scan_value;
    reset = reset_value;
    pulses = 0;
    repeat (10) @(posedge clk);
    #0.1;
    if (pulses != expected) begin
      $display("ERROR enable %b scan_en %b reset %b: %0d pulses, expected %0d", enable_value, scan_value, reset_value, pulses, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    expect_pulses(1'b0, 1'b0, 1'b0, 0);
    expect_pulses(1'b1, 1'b0, 1'b0, 10);
    expect_pulses(1'b0, 1'b1, 1'b0, 10);
    expect_pulses(1'b0, 1'b0, 1'b1, 10);
    expect_pulses(1'b0, 1'b0, 1'b0, 0);

    // An enable pulse in the high phase must not reach gclk
    @(posedge clk);
    pulses = 0;
    #0.1;
    enable = 1'b1;
    #0.2;
    enable = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    if (pulses != 0 || gclk !== 1'b0) begin
      $display("ERROR glitch on gclk from an enable in the high phase");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS prs_clock_gate_tb");
    end else begin
      $display("FAIL prs_clock_gate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
