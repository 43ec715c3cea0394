// Unit testbench for the two-flop synchronizer.
`timescale 1ns / 1ps

module prs_sync_tb;

  logic       clk = 1'b0;
  logic [3:0] d = '0;
  logic [3:0] q;
  logic [3:0] history [0:2];
  int unsigned errors = 0;

  always #0.5 clk = !clk;

  prs_sync #(
    .WIDTH (4)
  ) dut (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  // q follows d two edges later
  initial begin
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      if (cycle >= 3 && q !== history[1]) begin
        $display("ERROR cycle %0d: q %h, expected %h", cycle, q, history[1]);
        errors++;
      end
      history[2] = history[1];
      history[1] = history[0];
      d = 4'($urandom);
      history[0] = d;
    end
    if (errors == 0) begin
      $display("PASS prs_sync_tb");
    end else begin
      $display("FAIL prs_sync_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
