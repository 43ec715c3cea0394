module banned_cells_wide (a1, a2, a3, b1, b2, b3, y);
  input a1;
  input a2;
  input a3;
  input b1;
  input b2;
  input b3;
  output y;

  // expect: FAIL not-approved u_wide/u_wide_ao AO33x2_ASAP7_75t_R
  AO33x2_ASAP7_75t_R u_wide_ao (.A1(a1), .A2(a2), .A3(a3), .B1(b1), .B2(b2), .B3(b3), .Y(y));
endmodule

module banned_cells (clk, pclk, enable, a, b, c, addr, y, z, status);
  input clk;
  input pclk;
  input enable;
  input a;
  input b;
  input c;
  input [7:0] addr;
  output y;
  output z;
  output status;

  wire clk_root;
  wire gclk;
  wire sum_n;
  wire carry_n;
  wire q_n;
  wire slvt_q_n;
  wire nand_y;
  wire inverted;
  wire [31:0] mask_word;

  // CLOCK TREE
  // expect: FAIL slvt-clock-tree u_clock_root BUFx4_ASAP7_75t_SL
  BUFx4_ASAP7_75t_SL u_clock_root (.A(clk), .Y(clk_root));
  ICGx2_ASAP7_75t_L u_clock_gate (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(gclk));

  // REGISTERS
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(gclk), .D(sum_n), .QN(q_n));
  // expect: FAIL not-approved u_slvt_flop DFFHQNx1_ASAP7_75t_SL
  // expect: FAIL slvt-sequential u_slvt_flop DFFHQNx1_ASAP7_75t_SL
  DFFHQNx1_ASAP7_75t_SL u_slvt_flop (.CLK(clk_root), .D(nand_y), .QN(slvt_q_n));
  DFFHQNx1_ASAP7_75t_L u_apb_flop (.CLK(pclk), .D(a), .QN(status));

  // LOGIC
  // expect: FAIL not-approved u_full_adder FAx1_ASAP7_75t_R
  FAx1_ASAP7_75t_R u_full_adder (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
  // expect: FAIL not-approved u_small_nand NAND2xp5_ASAP7_75t_R
  NAND2xp5_ASAP7_75t_R u_small_nand (.A(q_n), .B(carry_n), .Y(nand_y));
  INVx2_ASAP7_75t_SL u_slvt_inverter (.A(slvt_q_n), .Y(inverted));
  banned_cells_wide u_wide (.a1(inverted), .a2(a), .a3(b), .b1(c), .b2(q_n), .b3(mask_word[0]), .y(y));

  // MACRO AND PHYSICAL CELLS
  fakeram7_256x32 u_mask_ram (.clk(clk_root), .ce_in(enable), .we_in(1'b0), .addr_in(addr), .wd_in(32'h0), .rd_out(mask_word));
  TAPCELL_ASAP7_75t_L u_tap ();
  assign z = mask_word[31];

  // expect: FAIL slvt-share 33.3% of 9 logic instances, limit 28%
endmodule
