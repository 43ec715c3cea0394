// Unit testbench for the tile buffer.
`timescale 1ns / 1ps

module prs_tile_buf_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [3:0]   bl_ce = '0;
  logic [3:0]   bl_we = '0;
  logic [3:0]   bl_buf = '0;
  logic [31:0]  bl_addr = '0;
  logic [511:0] bl_wdata = '0;
  logic         bl_mce = 1'b0;
  logic         bl_mwe = 1'b0;
  logic         bl_mbuf = 1'b0;
  logic [7:0]   bl_maddr = '0;
  logic [31:0]  bl_mwdata = '0;
  logic [511:0] bl_rdata;
  logic [31:0]  bl_mrdata;
  logic         sp_rd_valid = 1'b0;
  logic         sp_rd_buf = 1'b0;
  logic [7:0]   sp_rd_addr = '0;
  logic         sp_rd_last = 1'b0;
  logic         sp_q_valid;
  logic         sp_q_last;
  logic [511:0] sp_q_color;
  logic [31:0]  sp_q_mask;
  logic         rf_wr_valid = 1'b0;
  logic         rf_wr_buf = 1'b0;
  logic [7:0]   rf_wr_addr = '0;
  logic [511:0] rf_wr_color = '0;
  logic [31:0]  rf_wr_mask = '0;
  logic         cl_wr_valid = 1'b0;
  logic         cl_wr_buf = 1'b0;
  logic [7:0]   cl_wr_addr = '0;

  always #0.5 clk = !clk;

  prs_tile_buf dut (
    .clk         (clk),
    .reset       (reset),
    .bl_ce       (bl_ce),
    .bl_we       (bl_we),
    .bl_buf      (bl_buf),
    .bl_addr     (bl_addr),
    .bl_wdata    (bl_wdata),
    .bl_mce      (bl_mce),
    .bl_mwe      (bl_mwe),
    .bl_mbuf     (bl_mbuf),
    .bl_maddr    (bl_maddr),
    .bl_mwdata   (bl_mwdata),
    .bl_rdata    (bl_rdata),
    .bl_mrdata   (bl_mrdata),
    .sp_rd_valid (sp_rd_valid),
    .sp_rd_buf   (sp_rd_buf),
    .sp_rd_addr  (sp_rd_addr),
    .sp_rd_last  (sp_rd_last),
    .sp_q_valid  (sp_q_valid),
    .sp_q_last   (sp_q_last),
    .sp_q_color  (sp_q_color),
    .sp_q_mask   (sp_q_mask),
    .rf_wr_valid (rf_wr_valid),
    .rf_wr_buf   (rf_wr_buf),
    .rf_wr_addr  (rf_wr_addr),
    .rf_wr_color (rf_wr_color),
    .rf_wr_mask  (rf_wr_mask),
    .cl_wr_valid (cl_wr_valid),
    .cl_wr_buf   (cl_wr_buf),
    .cl_wr_addr  (cl_wr_addr)
  );

  // SRAM MODEL FIX

  // The kit's SRAM model ORs a write into the old word and starts unknown. The macros are
  // cleared at time 0, and each write is redone by reference half a cycle later, so the
  // macros replace the word as the silicon does.
`define PRS_REPLACE_WRITE(macro) \
  initial begin \
    for (int a = 0; a < 256; a++) begin \
      macro.u_ram.mem[a] = '0; \
    end \
  end \
  always @(posedge clk) begin \
    if (macro.ce && macro.we) begin \
      fork \
        automatic logic [7:0] fix_addr = macro.addr; \
        automatic logic [$bits(macro.wdata)-1:0] fix_data = macro.wdata; \
        begin \
          @(negedge clk); \
          macro.u_ram.mem[fix_addr] = fix_data; \
        end \
      join_none \
    end \
  end

  `PRS_REPLACE_WRITE(dut.u_color_0_0)
  `PRS_REPLACE_WRITE(dut.u_color_0_1)
  `PRS_REPLACE_WRITE(dut.u_color_0_2)
  `PRS_REPLACE_WRITE(dut.u_color_0_3)
  `PRS_REPLACE_WRITE(dut.u_color_1_0)
  `PRS_REPLACE_WRITE(dut.u_color_1_1)
  `PRS_REPLACE_WRITE(dut.u_color_1_2)
  `PRS_REPLACE_WRITE(dut.u_color_1_3)
  `PRS_REPLACE_WRITE(dut.u_mask_0)
  `PRS_REPLACE_WRITE(dut.u_mask_1)

  // REFERENCE MODEL

  int unsigned errors = 0;
  int unsigned spill_checks = 0;
  int unsigned blend_checks = 0;
  logic [127:0] model_color [2][4][256];
  logic [31:0]  model_mask [2][256];

  // expected outputs, indexed by the cycle in which they appear
  logic [511:0] expect_spill_color [int];
  logic [31:0]  expect_spill_mask [int];
  logic         expect_spill_last [int];
  logic [3:0][127:0] expect_blend_color [int];
  logic [3:0]   expect_blend_valid [int];
  logic [31:0]  expect_blend_mask [int];
  logic         expect_blend_mask_valid [int];
  int           cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [127:0] random_color();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Applies one cycle of inputs to the model in the priority of the tile buffer
  task automatic model_cycle();
    logic [511:0] quad;
    for (int b = 0; b < 2; b++) begin
      logic spill;
      logic refill;
      logic clear;
      spill = sp_rd_valid && sp_rd_buf == 1'(b);
      refill = rf_wr_valid && rf_wr_buf == 1'(b);
      clear = cl_wr_valid && cl_wr_buf == 1'(b);
      if (spill) begin
        for (int p = 0; p < 4; p++) begin
          quad[128 * p +: 128] = model_color[b][p][sp_rd_addr];
        end
        expect_spill_color[cycle + 2] = quad;
        expect_spill_mask[cycle + 2] = model_mask[b][sp_rd_addr];
        expect_spill_last[cycle + 2] = sp_rd_last;
      end else if (refill) begin
        for (int p = 0; p < 4; p++) begin
          model_color[b][p][rf_wr_addr] = rf_wr_color[128 * p +: 128];
        end
        model_mask[b][rf_wr_addr] = rf_wr_mask;
      end else if (clear) begin
        for (int p = 0; p < 4; p++) begin
          model_color[b][p][cl_wr_addr] = '0;
        end
        model_mask[b][cl_wr_addr] = '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (bl_ce[p] && bl_buf[p] == 1'(b)) begin
            if (bl_we[p]) begin
              model_color[b][p][bl_addr[8 * p +: 8]] = bl_wdata[128 * p +: 128];
            end else begin
              expect_blend_color[cycle + 1][p] = model_color[b][p][bl_addr[8 * p +: 8]];
              expect_blend_valid[cycle + 1][p] = 1'b1;
            end
          end
        end
        if (bl_mce && bl_mbuf == 1'(b)) begin
          if (bl_mwe) begin
            model_mask[b][bl_maddr] = bl_mwdata;
          end else begin
            expect_blend_mask[cycle + 1] = model_mask[b][bl_maddr];
            expect_blend_mask_valid[cycle + 1] = 1'b1;
          end
        end
      end
    end
  endtask

  // CHECKS

  always @(posedge clk) begin
    if (!reset) begin
      if (expect_spill_color.exists(cycle)) begin
        spill_checks++;
        if (!sp_q_valid) begin
          fail("spill read not answered two cycles later");
        end else if (sp_q_color !== expect_spill_color[cycle] || sp_q_mask !== expect_spill_mask[cycle]
                     || sp_q_last !== expect_spill_last[cycle]) begin
          fail("spill read data differ from the model");
        end
        expect_spill_color.delete(cycle);
      end else if (sp_q_valid) begin
        fail("spill data valid without a read");
      end else if (sp_q_color !== '0 || sp_q_mask !== '0) begin
        fail("spill register not zero while idle");
      end
      for (int p = 0; p < 4; p++) begin
        if (expect_blend_valid.exists(cycle) && expect_blend_valid[cycle][p]) begin
          blend_checks++;
          if (bl_rdata[128 * p +: 128] !== expect_blend_color[cycle][p]) begin
            fail($sformatf("blend read of position %0d differs from the model", p));
          end
        end
      end
      if (expect_blend_mask_valid.exists(cycle) && bl_mrdata !== expect_blend_mask[cycle]) begin
        fail("blend mask read differs from the model");
      end
      if (expect_blend_valid.exists(cycle)) begin
        expect_blend_valid.delete(cycle);
      end
      if (expect_blend_mask_valid.exists(cycle)) begin
        expect_blend_mask_valid.delete(cycle);
      end
      model_cycle();
    end
    cycle++;
  end

  // STIMULUS

  task automatic idle_inputs();
    bl_ce = '0;
    bl_mce = 1'b0;
    sp_rd_valid = 1'b0;
    sp_rd_last = 1'b0;
    rf_wr_valid = 1'b0;
    cl_wr_valid = 1'b0;
  endtask

  task automatic random_blend(input logic buf_id, input int percent);
    for (int p = 0; p < 4; p++) begin
      bl_ce[p] = $urandom_range(99) < percent;
      bl_we[p] = 1'($urandom());
      bl_buf[p] = buf_id;
      bl_addr[8 * p +: 8] = 8'($urandom_range(15));
      bl_wdata[128 * p +: 128] = random_color();
    end
    bl_mce = $urandom_range(99) < percent;
    bl_mwe = 1'($urandom());
    bl_mbuf = buf_id;
    bl_maddr = 8'($urandom_range(15));
    bl_mwdata = $urandom();
  endtask

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 256; q++) begin
        for (int p = 0; p < 4; p++) begin
          model_color[b][p][q] = '0;
        end
        model_mask[b][q] = '0;
      end
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // Refill buffer 1 while the blend port works on buffer 0
    for (int q = 0; q < 256; q++) begin
      rf_wr_valid = 1'b1;
      rf_wr_buf = 1'b1;
      rf_wr_addr = 8'(q);
      rf_wr_color = {random_color(), random_color(), random_color(), random_color()};
      rf_wr_mask = $urandom();
      random_blend(1'b0, 70);
      @(negedge clk);
    end
    idle_inputs();
    @(negedge clk);

    // Spill buffer 1 in walk order next to blend traffic, with gaps
    for (int i = 0; i < 256; i++) begin
      logic [7:0] step;
      step = 8'(i);
      sp_rd_valid = 1'b1;
      sp_rd_buf = 1'b1;
      sp_rd_addr = {<<{step}};
      sp_rd_last = i == 255;
      random_blend(1'b0, 70);
      @(negedge clk);
      if ($urandom_range(3) == 0) begin
        sp_rd_valid = 1'b0;
        sp_rd_last = 1'b0;
        @(negedge clk);
      end
    end
    idle_inputs();
    repeat (3) @(negedge clk);

    // Clear buffer 0 while the blend port reads buffer 1, then spill buffer 0
    for (int q = 0; q < 256; q++) begin
      cl_wr_valid = 1'b1;
      cl_wr_buf = 1'b0;
      cl_wr_addr = 8'(q);
      random_blend(1'b1, 50);
      @(negedge clk);
    end
    idle_inputs();
    for (int q = 0; q < 256; q++) begin
      sp_rd_valid = 1'b1;
      sp_rd_buf = 1'b0;
      sp_rd_addr = 8'(q);
      sp_rd_last = q == 255;
      @(negedge clk);
    end
    idle_inputs();

    // Spill, refill and clear take the macros ahead of a blend access to the same buffer
    for (int n = 0; n < 300; n++) begin
      random_blend(1'($urandom()), 80);
      sp_rd_valid = $urandom_range(2) == 0;
      sp_rd_buf = 1'($urandom());
      sp_rd_addr = 8'($urandom_range(15));
      rf_wr_valid = $urandom_range(2) == 0;
      rf_wr_buf = 1'($urandom());
      rf_wr_addr = 8'($urandom_range(15));
      rf_wr_color = {random_color(), random_color(), random_color(), random_color()};
      rf_wr_mask = $urandom();
      cl_wr_valid = $urandom_range(4) == 0;
      cl_wr_buf = 1'($urandom());
      cl_wr_addr = 8'($urandom_range(15));
      @(negedge clk);
    end
    idle_inputs();
    repeat (5) @(negedge clk);

    if (spill_checks < 600 || blend_checks < 1000) begin
      fail($sformatf("too few checks: %0d spill, %0d blend", spill_checks, blend_checks));
    end
    $display("%0d spill reads and %0d blend reads checked", spill_checks, blend_checks);
    if (errors == 0) begin
      $display("PASS prs_tile_buf_tb");
    end else begin
      $display("FAIL prs_tile_buf_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
