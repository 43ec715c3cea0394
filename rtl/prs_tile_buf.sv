// Two tile buffers of five SRAM macros each, with per-macro input select and the spill read register.
module prs_tile_buf (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   bl_ce,
  input  logic [3:0]   bl_we,
  input  logic [3:0]   bl_buf,
  input  logic [31:0]  bl_addr,
  input  logic [511:0] bl_wdata,
  input  logic         bl_mce,
  input  logic         bl_mwe,
  input  logic         bl_mbuf,
  input  logic [7:0]   bl_maddr,
  input  logic [31:0]  bl_mwdata,
  output logic [511:0] bl_rdata,
  output logic [31:0]  bl_mrdata,
  input  logic         sp_rd_valid,
  input  logic         sp_rd_buf,
  input  logic [7:0]   sp_rd_addr,
  input  logic         sp_rd_last,
  output logic         sp_q_valid,
  output logic         sp_q_last,
  output logic [511:0] sp_q_color,
  output logic [31:0]  sp_q_mask,
  input  logic         rf_wr_valid,
  input  logic         rf_wr_buf,
  input  logic [7:0]   rf_wr_addr,
  input  logic [511:0] rf_wr_color,
  input  logic [31:0]  rf_wr_mask,
  input  logic         cl_wr_valid,
  input  logic         cl_wr_buf,
  input  logic [7:0]   cl_wr_addr
);

  // Color macros are indexed 4 * buffer + position
  logic [7:0]        color_ce;
  logic [7:0]        color_we;
  logic [7:0][7:0]   color_addr;
  logic [7:0][127:0] color_wdata;
  logic [7:0][127:0] color_rdata;
  logic [1:0]        mask_ce;
  logic [1:0]        mask_we;
  logic [1:0][7:0]   mask_addr;
  logic [1:0][31:0]  mask_wdata;
  logic [1:0][31:0]  mask_rdata;
  logic [1:0]        spill;
  logic [1:0]        refill;
  logic [1:0]        clear;
  logic [7:0]        blend_pick;      // 4 * buffer + position read in the cycle before
  logic [1:0]        blend_mask_pick;
  logic [1:0]        spill_pick;
  logic              spill_valid;
  logic              spill_last;

  // MACRO INPUT SELECT

  // Ownership keeps the interfaces on different buffers, so the priority only decides
  // which address and data reach a macro when its buffer is addressed
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      spill[b] = sp_rd_valid & (sp_rd_buf == 1'(b));
      refill[b] = rf_wr_valid & (rf_wr_buf == 1'(b));
      clear[b] = cl_wr_valid & (cl_wr_buf == 1'(b));
      for (int p = 0; p < 4; p++) begin
        color_ce[4 * b + p] = spill[b] | refill[b] | clear[b] | (bl_ce[p] & (bl_buf[p] == 1'(b)));
        color_we[4 * b + p] = !spill[b] & (refill[b] | clear[b] | bl_we[p]);
        if (spill[b]) begin
          color_addr[4 * b + p] = sp_rd_addr;
        end else if (refill[b]) begin
          color_addr[4 * b + p] = rf_wr_addr;
        end else if (clear[b]) begin
          color_addr[4 * b + p] = cl_wr_addr;
        end else begin
          color_addr[4 * b + p] = bl_addr[8 * p +: 8];
        end
        color_wdata[4 * b + p] = ({128{refill[b]}} & rf_wr_color[128 * p +: 128])
                                 | ({128{!refill[b] & !clear[b]}} & bl_wdata[128 * p +: 128]);
      end
      mask_ce[b] = spill[b] | refill[b] | clear[b] | (bl_mce & (bl_mbuf == 1'(b)));
      mask_we[b] = !spill[b] & (refill[b] | clear[b] | bl_mwe);
      if (spill[b]) begin
        mask_addr[b] = sp_rd_addr;
      end else if (refill[b]) begin
        mask_addr[b] = rf_wr_addr;
      end else if (clear[b]) begin
        mask_addr[b] = cl_wr_addr;
      end else begin
        mask_addr[b] = bl_maddr;
      end
      mask_wdata[b] = ({32{refill[b]}} & rf_wr_mask) | ({32{!refill[b] & !clear[b]}} & bl_mwdata);
    end
  end

  // MACROS

  prs_sram_256x128 u_color_0_0 (
    .clk   (clk),
    .ce    (color_ce[0]),
    .we    (color_we[0]),
    .addr  (color_addr[0]),
    .wdata (color_wdata[0]),
    .rdata (color_rdata[0])
  );

  prs_sram_256x128 u_color_0_1 (
    .clk   (clk),
    .ce    (color_ce[1]),
    .we    (color_we[1]),
    .addr  (color_addr[1]),
    .wdata (color_wdata[1]),
    .rdata (color_rdata[1])
  );

  prs_sram_256x128 u_color_0_2 (
    .clk   (clk),
    .ce    (color_ce[2]),
    .we    (color_we[2]),
    .addr  (color_addr[2]),
    .wdata (color_wdata[2]),
    .rdata (color_rdata[2])
  );

  prs_sram_256x128 u_color_0_3 (
    .clk   (clk),
    .ce    (color_ce[3]),
    .we    (color_we[3]),
    .addr  (color_addr[3]),
    .wdata (color_wdata[3]),
    .rdata (color_rdata[3])
  );

  prs_sram_256x128 u_color_1_0 (
    .clk   (clk),
    .ce    (color_ce[4]),
    .we    (color_we[4]),
    .addr  (color_addr[4]),
    .wdata (color_wdata[4]),
    .rdata (color_rdata[4])
  );

  prs_sram_256x128 u_color_1_1 (
    .clk   (clk),
    .ce    (color_ce[5]),
    .we    (color_we[5]),
    .addr  (color_addr[5]),
    .wdata (color_wdata[5]),
    .rdata (color_rdata[5])
  );

  prs_sram_256x128 u_color_1_2 (
    .clk   (clk),
    .ce    (color_ce[6]),
    .we    (color_we[6]),
    .addr  (color_addr[6]),
    .wdata (color_wdata[6]),
    .rdata (color_rdata[6])
  );

  prs_sram_256x128 u_color_1_3 (
    .clk   (clk),
    .ce    (color_ce[7]),
    .we    (color_we[7]),
    .addr  (color_addr[7]),
    .wdata (color_wdata[7]),
    .rdata (color_rdata[7])
  );

  prs_sram_256x32 u_mask_0 (
    .clk   (clk),
    .ce    (mask_ce[0]),
    .we    (mask_we[0]),
    .addr  (mask_addr[0]),
    .wdata (mask_wdata[0]),
    .rdata (mask_rdata[0])
  );

  prs_sram_256x32 u_mask_1 (
    .clk   (clk),
    .ce    (mask_ce[1]),
    .we    (mask_we[1]),
    .addr  (mask_addr[1]),
    .wdata (mask_wdata[1]),
    .rdata (mask_rdata[1])
  );

  // READ SELECT

  // The selects are registered one-hot and zero when no macro was read, so an idle output
  // reads zero instead of following the other buffer's traffic
  always_ff @(posedge clk) begin
    if (reset) begin
      blend_pick <= '0;
      blend_mask_pick <= '0;
      spill_pick <= '0;
      spill_valid <= 1'b0;
      sp_q_valid <= 1'b0;
      sp_q_last <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 4; p++) begin
          blend_pick[4 * b + p] <= bl_ce[p] & (bl_buf[p] == 1'(b));
        end
        blend_mask_pick[b] <= bl_mce & (bl_mbuf == 1'(b));
        spill_pick[b] <= sp_rd_valid & (sp_rd_buf == 1'(b));
      end
      spill_valid <= sp_rd_valid;
      sp_q_valid <= spill_valid;
      sp_q_last <= spill_valid & spill_last;
    end
  end

  always_ff @(posedge clk) begin
    spill_last <= sp_rd_last;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bl_rdata[128 * p +: 128] = ({128{blend_pick[p]}} & color_rdata[p]) | ({128{blend_pick[4 + p]}} & color_rdata[4 + p]);
    end
    bl_mrdata = ({32{blend_mask_pick[0]}} & mask_rdata[0]) | ({32{blend_mask_pick[1]}} & mask_rdata[1]);
  end

  // SPILL READ REGISTER

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      sp_q_color[128 * p +: 128] <= ({128{spill_pick[0]}} & color_rdata[p]) | ({128{spill_pick[1]}} & color_rdata[4 + p]);
    end
    sp_q_mask <= ({32{spill_pick[0]}} & mask_rdata[0]) | ({32{spill_pick[1]}} & mask_rdata[1]);
  end

endmodule
