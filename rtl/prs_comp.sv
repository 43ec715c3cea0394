// Spill compressor that classifies one quad and encodes its record.
module prs_comp #(
  parameter int LANES = 4  // 2 to 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sp_q_valid,
  input  logic         sp_q_last,
  input  logic [511:0] sp_q_color,
  input  logic [31:0]  sp_q_mask,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [1:0]   rec_class,
  output logic [4:0]   rec_nwords,
  output logic [543:0] rec_words,
  input  logic         rec_stall   // hold the record; tied low, the latency is fixed
);

  // A quad takes STEPS cycles in the checks, LANES pixels in each
  localparam int STEPS = (4 + LANES - 1) / LANES;

  localparam logic [1:0] CLASS_UNIFORM = 2'd0;
  localparam logic [1:0] CLASS_RESOLVED = 2'd1;
  localparam logic [1:0] CLASS_DELTA = 2'd2;
  localparam logic [1:0] CLASS_RAW = 2'd3;

  logic control_clk;
  logic east0_clk;
  logic east1_clk;
  logic [STEPS-1:0] check_clk;
  logic record_clk;

  logic east0_valid;
  logic east0_last;
  logic [511:0] east0_color;
  logic [31:0] east0_mask;
  logic east1_valid;
  logic east1_last;
  logic [511:0] east1_color;
  logic [31:0] east1_mask;

  logic east0_move;
  logic east1_move;
  logic check_free;
  logic check_move;
  logic step_start;
  logic [STEPS-1:0] step_valid;
  logic [LANES-1:0][127:0] lane_pixel;
  logic [LANES-1:0] lane_resolved;
  logic [LANES-1:0] lane_base_equal;
  logic [LANES-1:0][15:0] lane_in_range;
  logic [LANES-1:0][63:0] lane_delta;

  logic check_valid;
  logic check_last;
  logic [511:0] check_color;
  logic [31:0] check_mask;
  logic [3:0] check_resolved;
  logic [3:0] check_base_equal;
  logic [63:0] check_in_range;
  logic [255:16] check_delta;

  logic [1:0] next_class;
  logic [255:0] delta_field;
  logic [543:0] next_words;

  // STAGE ADVANCE

  // A stage takes the quad of the stage before it when it is empty or hands its own quad on in the
  // same cycle, so a held record backs the quads up into the free stages. The enables below are the
  // clock-gate enables of the stage registers.
  assign check_move = check_valid & (!rec_valid | !rec_stall);
  assign check_free = !check_valid | check_move;

  // The checks of a quad start only when the check registers are free, and its last step then
  // always completes
  if (STEPS > 1) begin : g_steps
    logic [STEPS-1:1] step_later;

    assign step_start = east1_valid & !(|step_later) & check_free;
    assign step_valid = {step_later, step_start};

    always_ff @(posedge control_clk) begin
      if (reset) begin
        step_later <= '0;
      end else begin
        step_later <= step_valid[STEPS-2:0];
      end
    end
  end else begin : g_single
    assign step_start = east1_valid & check_free;
    assign step_valid = step_start;
  end

  assign east1_move = step_valid[STEPS-1];
  assign east0_move = east0_valid & (!east1_valid | east1_move);

  // CLOCK GATES

  prs_clock_gate u_gate_control (
    .clk     (clk),
    .enable  (sp_q_valid | east0_valid | east1_valid | check_valid | rec_valid),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (control_clk)
  );

  prs_clock_gate u_gate_east0 (
    .clk     (clk),
    .enable  (sp_q_valid),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (east0_clk)
  );

  prs_clock_gate u_gate_east1 (
    .clk     (clk),
    .enable  (east0_move),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (east1_clk)
  );

  for (genvar step = 0; step < STEPS; step++) begin : g_check_gate
    prs_clock_gate u_gate_check (
      .clk     (clk),
      .enable  (step_valid[step]),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (check_clk[step])
    );
  end

  prs_clock_gate u_gate_record (
    .clk     (clk),
    .enable  (check_move),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (record_clk)
  );

  // VALID PIPELINE

  // East0 always takes the quad from the tile buffer, which cannot wait. The packer's quad credits
  // keep a stage free for every quad read while pk_quad_ready was high. With fewer than four lanes a
  // freed stage reaches east0 only after the last check step of the quad ahead, which the credits
  // still cover because a read issued on the returned credit arrives two cycles later.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      east0_valid <= 1'b0;
      east1_valid <= 1'b0;
      check_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      east0_valid <= sp_q_valid | (east0_valid & !east0_move);
      east1_valid <= east0_move | (east1_valid & !east1_move);
      check_valid <= step_valid[STEPS-1] | (check_valid & !check_move);
      rec_valid <= check_move | (rec_valid & rec_stall);
    end
  end

  // INPUT REGISTERS

  always_ff @(posedge east0_clk) begin
    east0_last <= sp_q_last;
    east0_color <= sp_q_color;
    east0_mask <= sp_q_mask;
  end

  always_ff @(posedge east1_clk) begin
    east1_last <= east0_last;
    east1_color <= east0_color;
    east1_mask <= east0_mask;
  end

  // LANE CHECKS

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (STEPS > 1 && LANES + lane < 4) begin : g_select
      assign lane_pixel[lane] = step_valid[1] ? east1_color[128*(LANES+lane) +: 128] : east1_color[128*lane +: 128];
    end else begin : g_fixed
      assign lane_pixel[lane] = east1_color[128*lane +: 128];
    end

    assign lane_resolved[lane] = (lane_pixel[lane][63:32] == lane_pixel[lane][31:0])
                               & (lane_pixel[lane][95:64] == lane_pixel[lane][31:0])
                               & (lane_pixel[lane][127:96] == lane_pixel[lane][31:0]);
    assign lane_base_equal[lane] = lane_pixel[lane][31:0] == east1_color[31:0];

    // Delta of each channel against the base, in range when bits 7:3 agree
    for (genvar channel = 0; channel < 16; channel++) begin : g_channel
      logic [7:0] difference;

      assign difference = lane_pixel[lane][8*channel +: 8] - east1_color[8*(channel%4) +: 8];
      assign lane_in_range[lane][channel] = (difference[7:3] == 5'b00000) | (difference[7:3] == 5'b11111);
      assign lane_delta[lane][4*channel +: 4] = difference[3:0];
    end
  end

  // CHECK REGISTERS

  // Sample 0 of pixel 0 is the base and keeps no delta
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    localparam int LOW = (pixel == 0) ? 16 : 0;

    logic resolved;
    logic base_equal;
    logic [15:0] in_range;
    logic [63:LOW] delta;

    always_ff @(posedge check_clk[pixel/LANES]) begin
      resolved <= lane_resolved[pixel%LANES];
      base_equal <= lane_base_equal[pixel%LANES];
      in_range <= lane_in_range[pixel%LANES];
      delta <= lane_delta[pixel%LANES][63:LOW];
    end

    assign check_resolved[pixel] = resolved;
    assign check_base_equal[pixel] = base_equal;
    assign check_in_range[16*pixel +: 16] = in_range;
    assign check_delta[64*pixel+63 : 64*pixel+LOW] = delta;
  end

  always_ff @(posedge check_clk[STEPS-1]) begin
    check_last <= east1_last;
    check_color <= east1_color;
    check_mask <= east1_mask;
  end

  // CLASS DECISION

  always_comb begin
    if (&check_resolved && &check_base_equal) begin
      next_class = CLASS_UNIFORM;
    end else if (&check_resolved) begin
      next_class = CLASS_RESOLVED;
    end else if (&check_in_range) begin
      next_class = CLASS_DELTA;
    end else begin
      next_class = CLASS_RAW;
    end
  end

  // RECORD ENCODING

  // Sample k of the quad has its deltas at field bit 16*(k-1)
  assign delta_field = {16'd0, check_delta};

  // Word m of check_color is color word m of a raw record
  always_comb begin
    next_words = '0;
    next_words[31:0] = check_mask;
    next_words[63:32] = check_color[31:0];
    case (next_class)
      CLASS_RESOLVED: begin
        next_words[95:64] = check_color[159:128];
        next_words[127:96] = check_color[287:256];
        next_words[159:128] = check_color[415:384];
      end
      CLASS_DELTA: begin
        next_words[319:64] = delta_field;
      end
      CLASS_RAW: begin
        next_words[543:64] = check_color[511:32];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge record_clk) begin
    rec_last <= check_last;
    rec_class <= next_class;
    rec_words <= next_words;
    case (next_class)
      CLASS_UNIFORM: rec_nwords <= 5'd2;
      CLASS_RESOLVED: rec_nwords <= 5'd5;
      CLASS_DELTA: rec_nwords <= 5'd10;
      default: rec_nwords <= 5'd17;
    endcase
  end

endmodule
