// Reset synchronizer giving an active-high synchronous reset.
module prs_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic meta;

  // The second stage holds the inverted level, so reset comes straight from a flop
  always_ff @(posedge clk) begin
    meta <= reset_n_in;
    reset <= !meta;
  end

endmodule
