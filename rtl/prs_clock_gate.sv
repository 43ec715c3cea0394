// Clock gate wrapper around the kit's integrated clock gate cell.
module prs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic reset,
  output logic gclk
);

  // Held open during reset so gated flops see their synchronous reset
  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
