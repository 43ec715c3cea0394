`timescale 1ns / 1ps

module prs_fourstate_tb;

  localparam real CLK_PERIOD = 0.9375;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;           // edges after a release before the first check
  localparam logic [39:0] BASE = 40'h00_0004_0000;
  localparam int MEMORY_BEATS = 8192;
  localparam int SLOT_BYTES = 'h5000;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  // pclk runs off every clk edge
  initial begin
    #3.17;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // PORTS

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         bp_req_valid = 1'b0;
  logic [1:0]   bp_req_ready;
  logic         bp_req_buf = 1'b0;
  logic [1:0]   bp_req_rd_en = '0;
  logic [19:0]  bp_req_rd_addr = '0;
  logic [1:0]   bp_req_wr_en = '0;
  logic [19:0]  bp_req_wr_addr = '0;
  logic [255:0] bp_req_wr_color = '0;
  logic [7:0]   bp_req_wr_cov = '0;
  logic [7:0]   bp_req_wr_pend = '0;
  logic [1:0]   bp_rsp_valid;
  logic [255:0] bp_rsp_color;
  logic [7:0]   bp_rsp_cov;
  logic [7:0]   bp_rsp_pend;
  logic [1:0]   bp_buf_owned;

  logic         tl_cmd_valid = 1'b0;
  logic         tl_cmd_ready;
  logic [1:0]   tl_cmd_op = '0;
  logic [15:0]  tl_cmd_tile = '0;
  logic         tl_cmd_buf = 1'b0;
  logic [9:0]   tl_cmd_beats = '0;
  logic         tl_rsp_valid;
  logic         tl_rsp_ready = 1'b0;
  logic [1:0]   tl_rsp_op;
  logic [15:0]  tl_rsp_tile;
  logic         tl_rsp_buf;
  logic [1:0]   tl_rsp_status;
  logic [9:0]   tl_rsp_beats;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  basilisk_prs dut (.*);

  // SRAM POWER-UP CONTENT
  // The kit's model ORs each write into the old word, so a word that powers up
  // unknown stays unknown after CLEAR writes zero to it. The arrays start at
  // zero so that CLEAR leaves the zero tile that it leaves in silicon.
  initial begin
    for (int word = 0; word < 256; word++) begin
      dut.u_tile_buf.u_color_0_0.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_color_0_1.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_color_0_2.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_color_0_3.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_color_1_0.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_color_1_1.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_color_1_2.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_color_1_3.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_mask_0.u_ram.mem[word] = '0;
      dut.u_tile_buf.u_mask_1.u_ram.mem[word] = '0;
    end
  end

  // REPORTING

  string phase = "power-on reset";
  int unknown_count = 0;
  int error_count = 0;
  int core_checks = 0;
  int apb_checks = 0;
  logic core_armed = 1'b0;
  logic apb_armed = 1'b0;
  logic [31:0] unknown_before = '0;

  realtime unknown_since [0:31];
  string unknown_phase [0:31];
  string unknown_name [0:31];

  // Each stretch of an unknown output is reported once, when it ends or at the end of the run
  task automatic watch(input int index, input string name, input logic unknown);
    if (unknown && !unknown_before[index]) begin
      unknown_count++;
      unknown_since[index] = $realtime;
      unknown_phase[index] = phase;
      unknown_name[index] = name;
    end else if (!unknown && unknown_before[index]) begin
      $display("UNKNOWN %s from %0.3f to %0.3f ns (%s)", name, unknown_since[index], $realtime,
               unknown_phase[index]);
    end
    unknown_before[index] = unknown;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %s at %0.3f ns (%s)", message, $realtime, phase);
  endtask

  // CONTROL OUTPUT CHECKS
  // Outputs come from flops, so they are sampled in the middle of the cycle.
  // A payload is judged only while its valid is not low, because the
  // interface leaves it undefined otherwise (AXI addresses, lengths and
  // attributes, the tiler response fields and the read data).
  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      watch(0, "bp_req_ready", ^bp_req_ready === 1'bx);
      watch(1, "bp_rsp_valid", ^bp_rsp_valid === 1'bx);
      watch(2, "bp_buf_owned", ^bp_buf_owned === 1'bx);
      watch(3, "tl_cmd_ready", ^tl_cmd_ready === 1'bx);
      watch(4, "tl_rsp_valid", ^tl_rsp_valid === 1'bx);
      watch(5, "tl_rsp_op", tl_rsp_valid !== 1'b0 && ^tl_rsp_op === 1'bx);
      watch(6, "tl_rsp_tile", tl_rsp_valid !== 1'b0 && ^tl_rsp_tile === 1'bx);
      watch(7, "tl_rsp_buf", tl_rsp_valid !== 1'b0 && ^tl_rsp_buf === 1'bx);
      watch(8, "tl_rsp_status", tl_rsp_valid !== 1'b0 && ^tl_rsp_status === 1'bx);
      watch(9, "tl_rsp_beats", tl_rsp_valid !== 1'b0 && ^tl_rsp_beats === 1'bx);
      watch(10, "m_axi_awvalid", ^m_axi_awvalid === 1'bx);
      watch(11, "m_axi_awaddr", m_axi_awvalid !== 1'b0 && ^m_axi_awaddr === 1'bx);
      watch(12, "m_axi_awlen", m_axi_awvalid !== 1'b0 && ^m_axi_awlen === 1'bx);
      watch(13, "m_axi_awcache", m_axi_awvalid !== 1'b0 && ^m_axi_awcache === 1'bx);
      watch(14, "m_axi_awprot", m_axi_awvalid !== 1'b0 && ^m_axi_awprot === 1'bx);
      watch(15, "m_axi_wvalid", ^m_axi_wvalid === 1'bx);
      watch(16, "m_axi_wstrb", m_axi_wvalid !== 1'b0 && ^m_axi_wstrb === 1'bx);
      watch(17, "m_axi_wlast", m_axi_wvalid !== 1'b0 && ^m_axi_wlast === 1'bx);
      watch(18, "m_axi_bready", ^m_axi_bready === 1'bx);
      watch(19, "m_axi_arvalid", ^m_axi_arvalid === 1'bx);
      watch(20, "m_axi_araddr", m_axi_arvalid !== 1'b0 && ^m_axi_araddr === 1'bx);
      watch(21, "m_axi_arlen", m_axi_arvalid !== 1'b0 && ^m_axi_arlen === 1'bx);
      watch(22, "m_axi_arcache", m_axi_arvalid !== 1'b0 && ^m_axi_arcache === 1'bx);
      watch(23, "m_axi_arprot", m_axi_arvalid !== 1'b0 && ^m_axi_arprot === 1'bx);
      watch(24, "m_axi_rready", ^m_axi_rready === 1'bx);
      watch(25, "scan_out", ^scan_out === 1'bx);
      watch(28, "m_axi_wdata", m_axi_wvalid !== 1'b0 && ^m_axi_wdata === 1'bx);
      watch(29, "bp_rsp_color", (bp_rsp_valid[0] !== 1'b0 && ^bp_rsp_color[127:0] === 1'bx) ||
                                (bp_rsp_valid[1] !== 1'b0 && ^bp_rsp_color[255:128] === 1'bx));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_checks++;
      watch(26, "apb_pready", ^apb_pready === 1'bx);
      watch(27, "apb_pslverr", ^apb_pslverr === 1'bx);
      watch(30, "apb_prdata", apb_psel && apb_penable && !apb_pwrite && apb_pready !== 1'b0 &&
                              ^apb_prdata === 1'bx);
    end
  end

  // L2 RESPONDER
  // Every ready rises only in the cycle after its valid is seen high and falls
  // after each transfer, so a valid that is unknown is never flushed to a
  // known value by an idle ready. Each write burst gets OKAY one cycle after
  // its last beat, and read beats follow each other back to back.
  logic [255:0] memory [0:MEMORY_BEATS-1];
  logic [39:0] write_address [0:15];
  int write_head = 0;
  int write_tail = 0;
  int write_beat = 0;
  logic [39:0] read_address [0:15];
  logic [7:0] read_length [0:15];
  int read_head = 0;
  int read_tail = 0;
  int read_beat = 0;
  int b_pending = 0;
  int aw_count = 0;
  int w_count = 0;

  initial begin
    for (int beat = 0; beat < MEMORY_BEATS; beat++) begin
      memory[beat] = '0;
    end
  end

  function automatic int beat_index(input logic [39:0] address);
    return int'((address - BASE) >> 5);
  endfunction

  always @(posedge clk) begin
    logic [255:0] mask;
    int index;

    if (!rst_n) begin
      read_head = 0;
      read_tail = 0;
      read_beat = 0;
      write_head = 0;
      write_tail = 0;
      write_beat = 0;
      b_pending = 0;
      #0.1;
      m_axi_awready = 1'b0;
      m_axi_wready = 1'b0;
      m_axi_bvalid = 1'b0;
      m_axi_arready = 1'b0;
      m_axi_rvalid = 1'b0;
      m_axi_rlast = 1'b0;
      m_axi_rdata = '0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        write_address[write_tail % 16] = m_axi_awaddr;
        write_tail++;
        aw_count++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        index = beat_index(write_address[write_head % 16]) + write_beat;
        if (index < 0 || index >= MEMORY_BEATS || write_head == write_tail) begin
          fail("write beat without an address in the L2 model");
        end else begin
          for (int lane = 0; lane < 32; lane++) begin
            mask[8*lane +: 8] = {8{m_axi_wstrb[lane]}};
          end
          memory[index] = (memory[index] & ~mask) | (m_axi_wdata & mask);
        end
        write_beat++;
        w_count++;
        if (m_axi_wlast) begin
          write_head++;
          write_beat = 0;
          b_pending++;
        end
      end
      if (m_axi_bvalid && m_axi_bready) begin
        b_pending--;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        read_address[read_tail % 16] = m_axi_araddr;
        read_length[read_tail % 16] = m_axi_arlen;
        read_tail++;
      end
      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rlast) begin
          read_head++;
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      #0.1;
      m_axi_awready = m_axi_awvalid === 1'b1 && !m_axi_awready && (write_tail - write_head) < 8;
      m_axi_wready = m_axi_wvalid === 1'b1 && !m_axi_wready && write_head != write_tail;
      m_axi_arready = m_axi_arvalid === 1'b1 && !m_axi_arready && (read_tail - read_head) < 8;
      m_axi_bvalid = b_pending > 0;
      m_axi_rvalid = read_head != read_tail;
      if (m_axi_rvalid) begin
        index = beat_index(read_address[read_head % 16]) + read_beat;
        m_axi_rdata = (index >= 0 && index < MEMORY_BEATS) ? memory[index] : '0;
        m_axi_rlast = read_beat == int'(read_length[read_head % 16]);
      end else begin
        m_axi_rdata = '0;
        m_axi_rlast = 1'b0;
      end
    end
  end

  // RESPONSES AND READ DATA
  logic [1:0] response_status;
  logic [9:0] response_beats;
  int response_count = 0;
  logic [127:0] read_color [0:1];
  int read_count = 0;

  always @(posedge clk) begin
    if (tl_rsp_valid === 1'b1 && tl_rsp_ready) begin
      response_status = tl_rsp_status;
      response_beats = tl_rsp_beats;
      response_count++;
    end
    tl_rsp_ready <= tl_rsp_valid === 1'b1 && !tl_rsp_ready;
    for (int lane = 0; lane < 2; lane++) begin
      if (bp_rsp_valid[lane] === 1'b1) begin
        read_color[lane] = bp_rsp_color[128*lane +: 128];
        read_count++;
      end
    end
  end

  task automatic finish_run();
    for (int index = 0; index < 32; index++) begin
      if (unknown_before[index]) begin
        $display("UNKNOWN %s from %0.3f ns to the end (%s)", unknown_name[index], unknown_since[index],
                 unknown_phase[index]);
      end
    end
    $display("fourstate: %0d clk and %0d pclk checks, %0d unknown outputs, %0d errors",
             core_checks, apb_checks, unknown_count, error_count);
    if (unknown_count == 0 && error_count == 0 && core_checks > 0 && apb_checks > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  endtask

  // DRIVER TASKS
  // Every task starts and ends 0.1 ns after a rising edge of its clock.

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #0.1;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    pclk_cycles(1);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > 40) begin
        fail($sformatf("APB access to %h not completed", address));
        break;
      end
      @(posedge pclk);
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_command_ready();
    int waited = 0;
    while (tl_cmd_ready !== 1'b1) begin
      waited++;
      if (waited > 1000) begin
        fail("tl_cmd_ready did not rise");
        return;
      end
      clk_cycles(1);
    end
  endtask

  task automatic command(input logic [1:0] op, input logic [15:0] tile, input logic buffer);
    int waited = 0;
    tl_cmd_valid = 1'b1;
    tl_cmd_op = op;
    tl_cmd_tile = tile;
    tl_cmd_buf = buffer;
    tl_cmd_beats = '0;
    @(posedge clk);
    while (tl_cmd_ready !== 1'b1) begin
      waited++;
      if (waited > 1000) begin
        fail($sformatf("command %0d on tile %0d not accepted", op, tile));
        break;
      end
      @(posedge clk);
    end
    #0.1;
    tl_cmd_valid = 1'b0;
  endtask

  task automatic wait_response(input int count, input logic [1:0] status);
    int waited = 0;
    while (response_count < count) begin
      waited++;
      if (waited > 3000) begin
        fail($sformatf("response %0d did not arrive", count));
        return;
      end
      clk_cycles(1);
    end
    if (response_status !== status) begin
      fail($sformatf("response %0d has status %0d", count, response_status));
    end
  endtask

  task automatic blend(input logic buffer, input logic [1:0] read_enable, input logic [1:0] write_enable,
                       input logic [19:0] address, input logic [255:0] color);
    int waited = 0;
    bp_req_valid = 1'b1;
    bp_req_buf = buffer;
    bp_req_rd_en = read_enable;
    bp_req_rd_addr = address;
    bp_req_wr_en = write_enable;
    bp_req_wr_addr = address;
    bp_req_wr_color = color;
    bp_req_wr_cov = 8'hff;
    bp_req_wr_pend = 8'h5a;
    @(posedge clk);
    while (bp_req_ready[buffer] !== 1'b1) begin
      waited++;
      if (waited > 100) begin
        fail("blend request not accepted");
        break;
      end
      @(posedge clk);
    end
    #0.1;
    bp_req_valid = 1'b0;
    bp_req_rd_en = '0;
    bp_req_wr_en = '0;
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    clk_cycles(RESET_CYCLES);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    pclk_cycles(RESET_CYCLES);
    #1.3;
    presetn = 1'b1;
  endtask

  // SEQUENCE

  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_SPILL = 2'd1;
  localparam logic [1:0] OP_REFILL = 2'd2;
  localparam logic [255:0] COLOR = {128'h8899aabb_01020304_c0c1c2c3_44556677, 128'h10203040_50607080_90a0b0c0_d0e0f000};

  initial begin
    int responses;
    int beats;

    fork
      begin
        clk_cycles(RESET_CYCLES + 1);
        #0.2;
        rst_n = 1'b1;
        clk_cycles(SETTLE_CYCLES);
        core_armed = 1'b1;
      end
      begin
        pclk_cycles(RESET_CYCLES);
        #1.3;
        presetn = 1'b1;
        pclk_cycles(SETTLE_CYCLES);
        apb_armed = 1'b1;
      end
    join
    clk_cycles(100);

    // Resets with idle inputs
    phase = "core reset alone, idle";
    core_reset();
    clk_cycles(200);
    phase = "APB reset alone, idle";
    apb_reset();
    pclk_cycles(20);
    phase = "both resets, idle";
    fork
      core_reset();
      begin
        #2.5;
        apb_reset();
      end
    join
    pclk_cycles(20);

    // Traffic
    phase = "traffic";
    responses = 0;
    apb_access(1'b1, 12'h008, BASE[31:0]);
    apb_access(1'b1, 12'h00C, {24'd0, BASE[39:32]});
    apb_access(1'b1, 12'h004, 32'd1);
    clk_cycles(1);
    wait_command_ready();
    command(OP_CLEAR, 16'd0, 1'b0);
    wait_response(++responses, 2'd0);
    blend(1'b0, 2'b00, 2'b11, {10'd1, 10'd0}, COLOR);
    blend(1'b0, 2'b11, 2'b00, {10'd1, 10'd0}, '0);
    clk_cycles(8);
    if (read_count != 2 || {read_color[1], read_color[0]} !== COLOR) begin
      fail("blend read did not return the written color");
    end
    command(OP_SPILL, 16'd3, 1'b0);
    wait_response(++responses, 2'd0);
    if (aw_count == 0 || w_count < 66) begin
      fail($sformatf("spill wrote %0d bursts and %0d beats", aw_count, w_count));
    end
    command(OP_REFILL, 16'd3, 1'b1);
    wait_response(++responses, 2'd0);
    read_count = 0;
    blend(1'b1, 2'b11, 2'b00, {10'd1, 10'd0}, '0);
    clk_cycles(8);
    if (read_count != 2 || {read_color[1], read_color[0]} !== COLOR) begin
      fail("refilled buffer does not hold the spilled color");
    end

    // Core reset in the middle of a spill
    phase = "core reset in a spill";
    beats = w_count + 20;
    command(OP_SPILL, 16'd4, 1'b1);
    repeat (400) begin
      if (w_count < beats) begin
        clk_cycles(1);
      end
    end
    core_reset();
    clk_cycles(20);
    wait_command_ready();

    // APB reset during an access and a clear
    phase = "APB reset in an access";
    responses = 0;
    response_count = 0;
    command(OP_CLEAR, 16'd0, 1'b0);
    fork
      apb_access(1'b0, 12'h020, '0);
      begin
        pclk_cycles(1);
        apb_reset();
      end
    join
    wait_response(++responses, 2'd0);
    pclk_cycles(20);

    // Both resets in the middle of a refill
    phase = "both resets in a refill";
    apb_access(1'b1, 12'h004, 32'd1);
    wait_command_ready();
    command(OP_REFILL, 16'd3, 1'b1);
    clk_cycles(60);
    fork
      core_reset();
      begin
        #4.1;
        apb_reset();
      end
    join
    pclk_cycles(20);

    phase = "end";
    finish_run();
  end

  initial begin
    #20000;
    fail("time-out");
    finish_run();
  end

endmodule
