// Unit testbench for the AXI manager with a randomized L2 model.
`timescale 1ns/1ps

module prs_axi_mgr_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         wr_start;
  logic [39:0]  wr_slot;
  logic [6:0]   wr_attr;
  logic         wr_aw_enable;
  logic         aw_fire;
  logic         aw_header;
  logic [7:0]   aw_len;
  logic         b_fire;
  logic         b_err;
  logic         wb_valid;
  logic         wb_ready;
  logic [255:0] wb_data;
  logic [31:0]  wb_strb;
  logic         wb_header;
  logic         wb_last;
  logic         rd_valid;
  logic         rd_ready;
  logic [39:0]  rd_addr;
  logic [7:0]   rd_len;
  logic [6:0]   rd_attr;
  logic         rb_valid;
  logic         rb_ready;
  logic [255:0] rb_data;
  logic         r_fire;
  logic         r_err;

  prs_axi_mgr dut (
    .clk (clk),
    .reset (reset),
    .scan_en (1'b0),
    .*
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // KNOBS
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int b_delay_max = 4;
  int b_err_pct = 0;
  int ar_ready_pct = 100;
  int r_valid_pct = 100;
  int r_err_pct = 0;
  int rlast_bad_pct = 0;
  int rb_ready_pct = 100;
  int wb_valid_pct = 100;
  int aw_enable_pct = 100;

  function automatic logic [255:0] beat_pattern(input int spill, input int beat);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = {spill[7:0], beat[11:0], w[3:0], 8'hA5} ^ (32'h9E3779B9 * (beat + 1));
    end
    return value;
  endfunction

  function automatic logic [255:0] read_pattern(input logic [39:0] address);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = address[36:5] * 32'h01000193 + w;
    end
    return value;
  endfunction

  // SPILL RECORDS
  typedef struct {
    logic [39:0] slot;
    int data_beats;
    int last_words;
    logic [6:0] attr;
  } spill_t;

  spill_t spills [$];
  int spill_beats_seen [int];
  int headers_seen = 0;

  // AW and W checking
  typedef struct {
    logic [39:0] address;
    int beats;
    int spill;
  } burst_t;

  burst_t aw_queue [$];
  burst_t b_pending [$];
  burst_t report_queue [$];
  int b_timer [$];
  int w_beat_in_burst = 0;
  logic aw_shown = 1'b0;
  burst_t aw_current;
  int aw_taken = 0;
  logic b_expect_err [$];
  int last_w_cycle = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int spill_of(input logic [39:0] address);
    for (int s = spills.size() - 1; s >= 0; s--) begin
      if (address >= spills[s].slot && address < spills[s].slot + 40'h5000) begin
        return s;
      end
    end
    return -1;
  endfunction

  // L2 WRITE SIDE
  always @(posedge clk) begin
    if (reset) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      // W may be accepted before its AW, but never presented before it
      if (m_axi_awvalid && !aw_shown) begin
        burst_t burst;
        int s;
        int offset;
        aw_shown = 1'b1;
        s = spill_of(m_axi_awaddr);
        burst.address = m_axi_awaddr;
        burst.beats = m_axi_awlen + 1;
        burst.spill = s;
        if (s < 0) begin
          fail($sformatf("AW outside every slot %h", m_axi_awaddr));
        end else begin
          offset = int'(m_axi_awaddr - spills[s].slot);
          if (m_axi_awcache != spills[s].attr[3:0] || m_axi_awprot != spills[s].attr[6:4]) begin
            fail("AW attributes");
          end
          if (offset == 0) begin
            if (burst.beats != 2) begin
              fail("header burst length");
            end
            if (spill_beats_seen[s] != spills[s].data_beats) begin
              fail($sformatf("header of spill %0d before its data: %0d of %0d", s, spill_beats_seen[s], spills[s].data_beats));
            end
          end else begin
            if (offset != 64 + 32 * spill_beats_seen[s]) begin
              fail($sformatf("data burst out of order at offset %0d", offset));
            end
            if (burst.beats > 4 || (offset / 128) != ((offset + 32 * burst.beats - 1) / 128)) begin
              fail($sformatf("data burst of %0d beats at offset %0d crosses 128 bytes", burst.beats, offset));
            end
            if (burst.beats < 4 && ((offset + 32 * burst.beats) % 128) != 0 && offset / 32 - 2 + burst.beats != spills[s].data_beats) begin
              fail("short data burst before the end of the data");
            end
            spill_beats_seen[s] += burst.beats;
          end
        end
        aw_queue.push_back(burst);
        aw_current = burst;
      end

      if (m_axi_awvalid && m_axi_awready) begin
        report_queue.push_back(aw_current);
        aw_taken++;
        aw_shown = 1'b0;
      end

      if (m_axi_wvalid && m_axi_wready) begin
        burst_t burst;
        int beat;
        logic [31:0] strb;
        if (aw_queue.size() == 0) begin
          fail("W beat before its AW");
        end else begin
          burst = aw_queue[0];
          beat = int'(burst.address - spills[burst.spill].slot) / 32 + w_beat_in_burst;
          strb = '1;
          if (beat >= 2) begin
            if (m_axi_wdata != beat_pattern(burst.spill, beat)) begin
              fail($sformatf("W data of spill %0d beat %0d", burst.spill, beat));
            end
            if (beat == spills[burst.spill].data_beats + 1) begin
              strb = (32'h1 << (4 * spills[burst.spill].last_words)) - 1;
              if (spills[burst.spill].last_words == 8) begin
                strb = '1;
              end
            end
          end else if (m_axi_wdata != ~beat_pattern(burst.spill, beat)) begin
            fail($sformatf("header data of spill %0d beat %0d", burst.spill, beat));
          end
          if (m_axi_wstrb != strb) begin
            fail("W strobes");
          end
          if (m_axi_wlast != (w_beat_in_burst == burst.beats - 1)) begin
            fail("W last");
          end
          if (w_beat_in_burst == burst.beats - 1) begin
            void'(aw_queue.pop_front());
            b_pending.push_back(burst);
            b_timer.push_back(1 + $urandom_range(0, b_delay_max));
            w_beat_in_burst = 0;
            if (beat == 1) begin
              headers_seen++;
            end
          end else begin
            w_beat_in_burst++;
          end
        end
        last_w_cycle = cycle;
      end

      // B responses in order after a delay
      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
      end
      for (int i = 0; i < b_timer.size(); i++) begin
        if (b_timer[i] > 0) begin
          b_timer[i]--;
        end
      end
      if ((!m_axi_bvalid || m_axi_bready) && b_timer.size() > 0 && b_timer[0] == 0) begin
        logic bad;
        bad = ($urandom_range(0, 99) < b_err_pct);
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= bad ? (($urandom_range(0, 1) != 0) ? 2'b10 : 2'b11) : (($urandom_range(0, 3) == 0) ? 2'b01 : 2'b00);
        b_expect_err.push_back(bad);
        void'(b_timer.pop_front());
        void'(b_pending.pop_front());
      end

      m_axi_awready <= ($urandom_range(0, 99) < aw_ready_pct);
      m_axi_wready <= ($urandom_range(0, 99) < w_ready_pct);
    end
  end

  // Reports to the sequencer
  int b_reports = 0;
  int header_reports = 0;
  logic b_err_queue [$];

  always @(posedge clk) begin
    if (!reset) begin
      if (m_axi_bvalid && m_axi_bready) begin
        b_err_queue.push_back(m_axi_bresp[1]);
      end
      if (aw_fire) begin
        if (report_queue.size() == 0) begin
          fail("aw_fire without an AW");
        end else begin
          burst_t burst;
          burst = report_queue.pop_front();
          if (aw_header != (burst.address == spills[burst.spill].slot) || aw_len != 8'(burst.beats - 1)) begin
            fail("aw report");
          end
          if (aw_header) begin
            header_reports++;
          end
        end
      end
      if (b_fire) begin
        if (b_err_queue.size() == 0) begin
          fail("b_fire without a B");
        end else if (b_err != b_err_queue.pop_front()) begin
          fail("b_err");
        end
        b_reports++;
      end
    end
  end

  // SPILL DRIVER
  // Bench tasks drive at the falling edge and read registered readies there, to avoid races with the DUT.
  task automatic push_beat(input logic [255:0] data, input logic [31:0] strb, input logic header, input logic last);
    while ($urandom_range(0, 99) >= wb_valid_pct) begin
      @(negedge clk);
    end
    wb_valid = 1'b1;
    wb_data = data;
    wb_strb = strb;
    wb_header = header;
    wb_last = last;
    while (!wb_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    wb_valid = 1'b0;
  endtask

  task automatic run_spill(input int data_beats, input int last_words, input logic [39:0] slot);
    spill_t spill;
    int s;
    spill.slot = slot;
    spill.data_beats = data_beats;
    spill.last_words = last_words;
    spill.attr = 7'($urandom());
    s = spills.size();
    spills.push_back(spill);
    spill_beats_seen[s] = 0;
    wr_start = 1'b1;
    wr_slot = slot;
    wr_attr = spill.attr;
    @(negedge clk);
    wr_start = 1'b0;
    for (int k = 0; k < data_beats; k++) begin
      logic [31:0] strb;
      strb = '1;
      if (k == data_beats - 1 && last_words < 8) begin
        strb = (32'h1 << (4 * last_words)) - 1;
      end
      push_beat(beat_pattern(s, k + 2), strb, 1'b0, 1'b0);
    end
    push_beat(~beat_pattern(s, 0), '1, 1'b1, 1'b0);
    push_beat(~beat_pattern(s, 1), '1, 1'b1, 1'b1);
  endtask

  int next_tile = 100;

  // As in the sequencer, a spill starts only after the header address of the one before it is reported.
  task automatic run_spills(input int count);
    for (int n = 0; n < count; n++) begin
      int beats;
      int tile;
      while (header_reports < spills.size()) begin
        @(negedge clk);
      end
      beats = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : $urandom_range(64, 544);
      tile = next_tile;
      next_tile += 1 + $urandom_range(0, 2);
      run_spill(beats, $urandom_range(1, 8), 40'h12_3450_0000 + 40'(tile) * 40'h5000);
    end
  endtask

  // L2 READ SIDE
  typedef struct {
    logic [39:0] address;
    int beats;
  } read_t;

  read_t ar_queue [$];
  read_t rd_expect_queue [$];
  logic [255:0] rb_expect [$];
  logic r_err_expect [$];
  int r_beat_in_burst = 0;
  int read_beats_done = 0;
  int r_delay = 0;
  int first_r_cycle = -1;
  int last_r_cycle = 0;

  always @(posedge clk) begin
    if (reset) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_t request;
        request.address = m_axi_araddr;
        request.beats = m_axi_arlen + 1;
        if (rd_expect_queue.size() == 0) begin
          fail("AR without a request");
        end else begin
          read_t expected;
          expected = rd_expect_queue.pop_front();
          if (expected.address != request.address || expected.beats != request.beats) begin
            fail("AR payload");
          end
        end
        if (m_axi_arcache != 4'h3 || m_axi_arprot != 3'h2) begin
          fail("AR attributes");
        end
        if (ar_queue.size() == 0) begin
          r_delay = 7;
        end
        ar_queue.push_back(request);
      end
      m_axi_arready <= ($urandom_range(0, 99) < ar_ready_pct);

      if (m_axi_rvalid && m_axi_rready) begin
        m_axi_rvalid <= 1'b0;
        if (first_r_cycle < 0) begin
          first_r_cycle = cycle;
        end
        last_r_cycle = cycle;
      end
      if (r_delay > 0) begin
        r_delay--;
      end
      if ((!m_axi_rvalid || m_axi_rready) && ar_queue.size() > 0 && r_delay == 0 && $urandom_range(0, 99) < r_valid_pct) begin
        read_t request;
        logic bad;
        logic bad_last;
        logic is_last;
        request = ar_queue[0];
        is_last = (r_beat_in_burst == request.beats - 1);
        bad = ($urandom_range(0, 99) < r_err_pct);
        bad_last = ($urandom_range(0, 99) < rlast_bad_pct);
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= read_pattern(request.address + 40'(32 * r_beat_in_burst));
        m_axi_rresp <= bad ? 2'b10 : 2'b00;
        m_axi_rlast <= is_last ^ bad_last;
        rb_expect.push_back(read_pattern(request.address + 40'(32 * r_beat_in_burst)));
        r_err_expect.push_back(bad | bad_last);
        if (is_last) begin
          void'(ar_queue.pop_front());
          r_beat_in_burst = 0;
        end else begin
          r_beat_in_burst++;
        end
      end
    end
  end

  int r_fires = 0;
  int rb_taken = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (r_fire) begin
        if (r_err_expect.size() == 0) begin
          fail("r_fire without a beat");
        end else if (r_err != r_err_expect.pop_front()) begin
          fail($sformatf("r_err on beat %0d", r_fires));
        end
        r_fires++;
      end
      if (rb_valid && rb_ready) begin
        if (rb_expect.size() == 0) begin
          fail("rb beat without an R beat");
        end else if (rb_data != rb_expect.pop_front()) begin
          fail($sformatf("rb data on beat %0d", rb_taken));
        end
        rb_taken++;
      end
      rb_ready <= ($urandom_range(0, 99) < rb_ready_pct);
    end
  end

  task automatic run_reads(input int count, input logic sequential);
    logic [39:0] address;
    address = 40'h00_7700_0000;
    for (int n = 0; n < count; n++) begin
      read_t request;
      int beats;
      if (sequential) begin
        beats = 16;
      end else begin
        beats = $urandom_range(1, 16);
        address = {20'h00AB0, 15'($urandom()), 5'b00000};
      end
      request.address = address;
      request.beats = beats;
      rd_expect_queue.push_back(request);
      rd_valid = 1'b1;
      rd_addr = address;
      rd_len = 8'(beats - 1);
      rd_attr = 7'h23;
      while (!rd_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      rd_valid = 1'b0;
      read_beats_done += beats;
      address = address + 40'(32 * beats);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 50) begin
      @(negedge clk);
      if (m_axi_awvalid || m_axi_wvalid || m_axi_bvalid || m_axi_arvalid || m_axi_rvalid || rb_valid || b_timer.size() > 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Enable holds
  int aw_during_hold = 0;

  always @(posedge clk) begin
    if (!reset && aw_enable_pct < 100) begin
      wr_aw_enable <= ($urandom_range(0, 99) < aw_enable_pct);
    end
  end

  // TESTS
  initial begin
    int start_cycle;
    int spill_cycles;
    int read_cycles;
    wb_valid = 1'b0;
    wb_data = '0;
    wb_strb = '0;
    wb_header = 1'b0;
    wb_last = 1'b0;
    wr_start = 1'b0;
    wr_slot = '0;
    wr_attr = '0;
    wr_aw_enable = 1'b1;
    rd_valid = 1'b0;
    rd_addr = '0;
    rd_len = '0;
    rd_attr = '0;
    rb_ready = 1'b1;
    m_axi_bresp = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    repeat (8) @(negedge clk);
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
      fail("AXI outputs active in reset");
    end
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // Full rate spill of a raw tile and full rate reads
    start_cycle = cycle;
    run_spill(544, 8, 40'h12_3450_0000);
    wait_idle();
    spill_cycles = last_w_cycle - start_cycle;
    $display("FIGURE axi_raw_spill_cycles %0d (546 beats)", spill_cycles);
    if (spill_cycles > 546 + 10) begin
      fail("raw spill does not stream");
    end

    first_r_cycle = -1;
    run_reads(35, 1'b1);
    wait_idle();
    read_cycles = last_r_cycle - first_r_cycle + 1;
    $display("FIGURE axi_read_cycles %0d (560 beats)", read_cycles);
    if (read_cycles > 560 + 4) begin
      fail("reads do not stream");
    end

    // Back-to-back spills at full rate
    run_spills(6);
    wait_idle();

    // Random back-pressure everywhere, errors on B and R
    aw_ready_pct = 40;
    w_ready_pct = 60;
    b_delay_max = 30;
    b_err_pct = 10;
    ar_ready_pct = 30;
    r_valid_pct = 70;
    r_err_pct = 5;
    rlast_bad_pct = 3;
    rb_ready_pct = 50;
    wb_valid_pct = 70;
    aw_enable_pct = 80;
    fork
      run_spills(12);
      run_reads(200, 1'b0);
    join
    wait_idle();
    aw_enable_pct = 100;
    @(negedge clk);
    wr_aw_enable = 1'b1;

    // A spill held by wr_aw_enable sends no address
    aw_ready_pct = 100;
    w_ready_pct = 100;
    fork
      begin
        wr_aw_enable = 1'b0;
        run_spill(100, 3, 40'h12_3450_0000 + 40'h5000 * 9);
      end
      begin
        int taken;
        taken = aw_taken;
        repeat (300) @(negedge clk);
        if (aw_taken != taken) begin
          fail("AW issued while wr_aw_enable was low");
        end
        wr_aw_enable = 1'b1;
      end
    join
    wait_idle();

    // Every spill complete
    foreach (spills[s]) begin
      if (spill_beats_seen[s] != spills[s].data_beats) begin
        fail($sformatf("spill %0d wrote %0d of %0d data beats", s, spill_beats_seen[s], spills[s].data_beats));
      end
    end
    if (headers_seen != spills.size()) begin
      fail($sformatf("%0d headers for %0d spills", headers_seen, spills.size()));
    end
    if (b_reports != aw_taken) begin
      fail($sformatf("%0d B reports for %0d bursts", b_reports, aw_taken));
    end
    if (rb_expect.size() != 0 || r_err_expect.size() != 0) begin
      fail("read beats left over");
    end

    // Outputs fall in reset
    reset = 1'b1;
    repeat (2) @(negedge clk);
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
      fail("AXI outputs active in reset");
    end

    $display("spills %0d, bursts %0d, read beats %0d", spills.size(), aw_taken, rb_taken);
    if (errors == 0) begin
      $display("PASS prs_axi_mgr_tb");
    end else begin
      $display("FAIL prs_axi_mgr_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL prs_axi_mgr_tb: time-out");
    $finish;
  end

endmodule
