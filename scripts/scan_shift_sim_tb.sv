`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 8192;

  // clk rises at the start of each cycle and pclk a quarter period later, so
  // a flop on the wrong clock of its chain shifts at the wrong edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [0:MAX_CYCLES-1];
  string pattern_file;
  int cycles;

  basilisk_prs dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bp_req_valid    (1'b0),
    .bp_req_buf      (1'b0),
    .bp_req_rd_en    (2'b00),
    .bp_req_rd_addr  (20'd0),
    .bp_req_wr_en    (2'b00),
    .bp_req_wr_addr  (20'd0),
    .bp_req_wr_color (256'd0),
    .bp_req_wr_cov   (8'd0),
    .bp_req_wr_pend  (8'd0),
    .tl_cmd_valid    (1'b0),
    .tl_cmd_op       (2'd0),
    .tl_cmd_tile     (16'd0),
    .tl_cmd_buf      (1'b0),
    .tl_cmd_beats    (10'd0),
    .tl_rsp_ready    (1'b0),
    .m_axi_awready   (1'b0),
    .m_axi_wready    (1'b0),
    .m_axi_bvalid    (1'b0),
    .m_axi_bresp     (2'd0),
    .m_axi_arready   (1'b0),
    .m_axi_rvalid    (1'b0),
    .m_axi_rdata     (256'd0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0)
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR +patterns and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // Bits enter before edge n and the chains are read after it
    scan_in = pattern[0];
    #(PERIOD / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(PERIOD / 4) pclk = 1'b1;
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 4) pclk = 1'b0;
      #(PERIOD / 4 - 1.0);
      $display("SHIFT %0d %b", cycle, scan_out);
      #0.5;
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
      #0.5;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
