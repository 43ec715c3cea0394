// Refill decompressor that expands quad records and writes them into the tile buffer.
module prs_decomp #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         rf_start,
  input  logic         rf_buf,

  input  logic         urec_valid,
  output logic         urec_ready,
  input  logic [3:0][1:0] urec_class,   // one copy per position
  input  logic [543:0] urec_words,
  input  logic         urec_last,

  output logic         rf_wr_valid,
  output logic         rf_wr_buf,
  output logic [7:0]   rf_wr_addr,
  output logic [511:0] rf_wr_color,
  output logic [31:0]  rf_wr_mask,
  output logic         rf_done
);

  localparam int CYCLES = (4 + LANES - 1) / LANES;

  // QUAD SEQUENCING
  // A quad takes CYCLES cycles. The record stays at the unpacker's output
  // register until the last one, where ready is high and the record is taken.
  logic       part;                // cycle within the quad
  logic       take;
  logic [7:0] step;
  logic       write_last;

  assign take = urec_valid && urec_ready;

  if (CYCLES == 1) begin : g_single
    assign part = 1'b0;

    always_ff @(posedge clk) begin
      urec_ready <= !reset;
    end
  end else begin : g_multi
    logic part_next;

    always_comb begin
      part_next = part;
      if (rf_start) begin
        part_next = 1'b0;
      end else if (urec_valid) begin
        part_next = !part;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        part <= 1'b0;
        urec_ready <= 1'b0;
      end else begin
        part <= part_next;
        urec_ready <= part_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      rf_wr_valid <= 1'b0;
      rf_done <= 1'b0;
    end else begin
      if (rf_start) begin
        step <= '0;
      end else if (take) begin
        step <= step + 8'd1;
      end
      rf_wr_valid <= take && !rf_start;
      rf_done <= rf_wr_valid && write_last;
    end
  end

  // LANES
  // Lane l expands position l, and position LANES + l in the second cycle
  // below four lanes. Base-plus-delta sample k = 4p + s takes its deltas from
  // field bits 16 * (k - 1); sample 0 of position 0 is the base itself.
  function automatic logic [223:0] position_words(input logic [543:0] words, input int position);
    logic [63:0] delta;
    delta = '0;
    for (int sample = 0; sample < 4; sample++) begin
      if (4 * position + sample > 0) begin
        delta[16 * sample +: 16] = words[64 + 16 * (4 * position + sample - 1) +: 16];
      end
    end
    return {delta, words[32 * (1 + 4 * position) +: 128], words[32 * (1 + position) +: 32]};
  endfunction

  logic [31:0]          base;
  logic [15:0]          base_up;         // upper nibble of each channel plus one
  logic [15:0]          base_down;       // and minus one
  logic [128*LANES-1:0] lane_color;

  assign base = urec_words[63:32];

  for (genvar channel = 0; channel < 4; channel++) begin : g_base
    assign base_up[4 * channel +: 4] = base[8 * channel + 4 +: 4] + 4'd1;
    assign base_down[4 * channel +: 4] = base[8 * channel + 4 +: 4] - 4'd1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]   class_code;
    logic [223:0] inputs;
    logic [31:0]  resolved;        // the one color of the position
    logic [127:0] raw;
    logic [63:0]  delta;           // four samples of four 4-bit deltas

    if (CYCLES == 1 || LANES + lane >= 4) begin : g_fixed
      assign inputs = position_words(urec_words, lane);
    end else begin : g_shared
      assign inputs = part ? position_words(urec_words, LANES + lane) : position_words(urec_words, lane);
    end

    assign class_code = urec_class[lane];
    assign resolved = inputs[31:0];
    assign raw = inputs[159:32];
    assign delta = inputs[223:160];

    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      logic [31:0] offset;

      // The upper nibble is selected from the shared base, base + 1 and base - 1
      // by the lower carry and the delta sign, which keeps the add to four bits.
      for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        logic [3:0] nibble;
        logic [4:0] low;

        assign nibble = delta[16 * sample + 4 * channel +: 4];
        assign low = {1'b0, base[8 * channel +: 4]} + {1'b0, nibble};
        assign offset[8 * channel +: 4] = low[3:0];
        assign offset[8 * channel + 4 +: 4] = (low[4] == nibble[3]) ? base[8 * channel + 4 +: 4] :
                                              low[4] ? base_up[4 * channel +: 4] :
                                              base_down[4 * channel +: 4];
      end

      assign lane_color[128 * lane + 32 * sample +: 32] = (class_code == 2'd0) ? base :
                                                          (class_code == 2'd1) ? resolved :
                                                          (class_code == 2'd2) ? offset :
                                                          raw[32 * sample +: 32];
    end
  end

  // WRITE REGISTERS
  // Position p is loaded in cycle p / LANES of its quad, mask and address with the last.
  for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_cycle
    logic cycle_enable;
    logic cycle_clk;

    assign cycle_enable = urec_valid && (part == 1'(cycle));

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (cycle_enable),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (cycle_clk)
    );

    for (genvar position = LANES * cycle; position < LANES * (cycle + 1) && position < 4; position++) begin : g_position
      logic [127:0] color;

      always_ff @(posedge cycle_clk) begin
        color <= lane_color[128 * (position - LANES * cycle) +: 128];
      end

      assign rf_wr_color[128 * position +: 128] = color;
    end

    if (cycle == CYCLES - 1) begin : g_last
      always_ff @(posedge cycle_clk) begin
        rf_wr_mask <= urec_words[31:0];
        rf_wr_addr <= {step[0], step[1], step[2], step[3], step[4], step[5], step[6], step[7]};
        rf_wr_buf <= rf_buf;
        write_last <= urec_last;
      end
    end
  end

endmodule
