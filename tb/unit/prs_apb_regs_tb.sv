// Unit testbench for the APB registers and their clock crossings.
`timescale 1ps / 1fs

module prs_apb_regs_tb;

  logic        pclk = 1'b0;
  logic        preset = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        rst_n = 1'b1;
  logic        pin_reset;
  logic        dut_reset;
  logic        preset_core;
  logic        cfg_loaded;
  logic        cfg_enable;
  logic [39:12] cfg_base;
  logic [14:0] cfg_attr;
  logic [1:0]  st_own_blend = '0;
  logic [1:0]  st_own_engine = '0;
  logic        st_pending = 1'b0;
  logic        ev_err_valid = 1'b0;
  logic [3:0]  ev_err_bits = '0;
  logic [15:0] ev_err_tile = '0;
  logic [1:0]  ev_err_op = '0;
  logic        ev_done = 1'b0;

  // 10 ns and 937.5 ps, with the core clock phase shifted
  // 32 clk cycles are exactly 3 pclk cycles, and the 123 ps shift keeps every
  // clk edge at least 33 ps away from every pclk edge.
  always #5000 pclk = !pclk;
  initial begin
    #123;
    forever #468.75 clk = !clk;
  end

  // rst_n enters through the core reset synchronizer of the top level
  prs_reset_sync u_reset_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (pin_reset)
  );

  assign dut_reset = reset || pin_reset;

  // the APB reset reaches the core side through a synchronizer of its own
  prs_reset_sync u_reset_apb_core (
    .clk        (clk),
    .reset_n_in (!preset),
    .reset      (preset_core)
  );

  prs_apb_regs dut (
    .pclk          (pclk),
    .preset        (preset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .reset         (dut_reset),
    .preset_core   (preset_core),
    .cfg_loaded    (cfg_loaded),
    .cfg_enable    (cfg_enable),
    .cfg_base      (cfg_base),
    .cfg_attr      (cfg_attr),
    .st_own_blend  (st_own_blend),
    .st_own_engine (st_own_engine),
    .st_pending    (st_pending),
    .ev_err_valid  (ev_err_valid),
    .ev_err_bits   (ev_err_bits),
    .ev_err_tile   (ev_err_tile),
    .ev_err_op     (ev_err_op),
    .ev_done       (ev_done)
  );

  int unsigned errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %s at %0t", message, $time);
      errors++;
    end
  endtask

  // APB MASTER
  logic [31:0] read_value;
  logic        read_error;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        read_value = apb_prdata;
        read_error = apb_pslverr;
        break;
      end
    end
    @(posedge pclk);
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic slave_error);
    access(1'b0, address, '0);
    if (read_value !== value || read_error !== slave_error) begin
      $display("ERROR read %h gave %h error %0d, expected %h error %0d at %0t", address, read_value, read_error, value, slave_error, $time);
      errors++;
    end
  endtask

  // Pclk cycles from the end of a write until the core side shows it
  int worst_crossing = 0;

  task automatic write_and_time(input logic [11:0] address, input logic [31:0] data, input logic [39:12] base, input logic [14:0] attr, input logic enable);
    int cycles;
    access(1'b1, address, data);
    cycles = 0;
    while (!(cfg_loaded && cfg_base === base && cfg_attr === attr && cfg_enable === enable) && cycles < 40) begin
      @(posedge pclk);
      cycles++;
    end
    if (cycles > worst_crossing) begin
      worst_crossing = cycles;
    end
    check(cycles <= 12, $sformatf("write to %h reached the core side after %0d pclk cycles", address, cycles));
  endtask

  // CORE EVENTS
  int          event_percent = 0;
  int          single_error = 0;
  logic [3:0]  single_bits;
  logic [17:0] single_latest;
  int unsigned done_sent = 0;
  int unsigned done_burst = 0;           // responses still to send, one a cycle
  logic [3:0]  error_sent = '0;
  logic [17:0] latest_sent = '0;

  always @(posedge clk) begin
    #100;
    ev_done = ($urandom_range(1, 100) <= event_percent);
    ev_err_valid = ($urandom_range(1, 400) <= event_percent);
    ev_err_bits = 4'($urandom_range(1, 15));
    ev_err_tile = 16'($urandom);
    ev_err_op = 2'($urandom);
    if (event_percent == 0 || reset) begin
      ev_done = 1'b0;
      ev_err_valid = 1'b0;
    end
    if (single_error) begin
      ev_err_valid = 1'b1;
      ev_err_bits = single_bits;
      {ev_err_op, ev_err_tile} = single_latest;
      single_error = 0;
    end
    if (done_burst > 0 && !reset) begin
      ev_done = 1'b1;
      done_burst--;
    end
    if (ev_done) begin
      done_sent++;
    end
    if (ev_err_valid) begin
      error_sent = error_sent | ev_err_bits;
      latest_sent = {ev_err_op, ev_err_tile};
    end
  end

  task automatic send_responses(input int unsigned count);
    done_burst = count;
    wait (done_burst == 0);
    repeat (14) @(posedge pclk);
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #100;
    reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #100;
    reset = 1'b0;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #1000;
    preset = 1'b1;
    repeat (cycles) @(posedge pclk);
    #1000;
    preset = 1'b0;
  endtask

  // cfg_loaded must be low in every core reset cycle and pready low in every APB reset cycle after the first
  logic preset_seen = 1'b0;
  always @(negedge pclk) begin
    if (preset_seen && preset) begin
      check(!apb_pready, "pready high in APB reset");
    end
    preset_seen <= preset;
  end

  logic reset_seen = 1'b0;
  always @(negedge clk) begin
    if (reset_seen && dut_reset) begin
      check(!cfg_loaded && !cfg_enable, "configuration loaded in core reset");
    end
    reset_seen <= dut_reset;
  end

  // STATUS ACROSS A CORE RESET
  localparam int SWEEP_STEPS = 206;

  int          sweep_trials = 0;
  int          counts_lost = 0;
  int          bits_lost = 0;
  int          tiles_lost = 0;
  logic [15:0] sweep_count;
  logic [17:0] sweep_latest;
  int unsigned clk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  // Half clk cycles from 3 cycles before the transfer to 100 after it, an
  // eighth of a cycle off the clk edges. The earliest put the transfer at the
  // third edge of the reset, the latest are past the capture of any request
  // that can carry the event.
  function automatic real reset_gap(input int step);
    return (-3.0 + (step + 0.25) / 2.0) * 937.5;
  endfunction

  // The first three losses of each kind are listed, and all are counted
  task automatic report_loss(inout int lost, input string message);
    lost++;
    if (lost <= 3) begin
      check(1'b0, message);
    end
  endtask

  // An error response with new bits, tile and op, transferred at the 33rd clk
  // edge after rst_n rises, where a status send started again by the core
  // reset would leave its first request without it.
  task automatic sweep_trial(input int phase, input int step);
    real transfer;
    logic [3:0] bits;
    logic [17:0] latest;
    string where;

    // Release at one of the 32 clk edges of three pclk cycles
    do begin
      @(posedge clk);
      #200;
    end while (clk_edges % 32 != phase);
    rst_n = 1'b1;

    bits = 4'($urandom_range(1, 15));
    do begin
      latest = 18'($urandom);
    end while (latest == sweep_latest);
    repeat (30) @(posedge clk);
    transfer = $realtime + 3 * 937.5;
    fork
      begin
        #(transfer + reset_gap(step) - $realtime);
        rst_n = 1'b0;
      end
      begin
        repeat (3) @(posedge clk);
        single_bits = bits;
        single_latest = latest;
        single_error = 1;
        done_burst = 1;
      end
    join

    // Read after the last request that can carry it has been captured
    #(transfer + 150000.0 - $realtime);
    where = $sformatf("rst_n %.3f ns from the transfer (phase %0d)", reset_gap(step) / 1000.0, phase);
    sweep_trials++;
    access(1'b0, 12'h02C, '0);
    if (read_value[15:0] != sweep_count + 16'd1) begin
      report_loss(counts_lost, $sformatf("response count lost across a core reset: DONE_COUNT went from %0d to %0d, %s",
        sweep_count, read_value[15:0], where));
    end
    sweep_count = read_value[15:0];
    access(1'b0, 12'h024, '0);
    if (read_value !== {28'd0, bits}) begin
      report_loss(bits_lost, $sformatf("error bits lost across a core reset: ERROR reads %h, expected %h, %s",
        read_value, bits, where));
    end
    access(1'b0, 12'h028, '0);
    if (read_value !== {14'd0, latest}) begin
      report_loss(tiles_lost, $sformatf("error tile lost across a core reset: ERR_TILE reads %h, expected %h, %s",
        read_value, latest, where));
    end
    sweep_latest = read_value[17:0];
    access(1'b1, 12'h024, 32'hF);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-12, 0, "", 0);
    repeat (8) @(posedge pclk);
    #1000;
    preset = 1'b0;
    reset = 1'b0;

    // Reset values and map
    expect_read(12'h000, 32'h5052_5301, 1'b0);
    expect_read(12'h004, 32'h0, 1'b0);
    expect_read(12'h008, 32'h0, 1'b0);
    expect_read(12'h00C, 32'h0, 1'b0);
    expect_read(12'h010, 32'h0000_0303, 1'b0);
    expect_read(12'h024, 32'h0, 1'b0);
    expect_read(12'h028, 32'h0, 1'b0);
    expect_read(12'h02C, 32'h0, 1'b0);
    expect_read(12'h014, 32'h0, 1'b1);
    expect_read(12'h030, 32'h0, 1'b1);
    expect_read(12'hFFC, 32'h0, 1'b1);
    expect_read(12'h006, 32'h0, 1'b1);
    check(cfg_loaded && !cfg_enable && cfg_attr == 15'h0303 && cfg_base == 28'd0, "configuration after reset");
    expect_read(12'h020, 32'h20, 1'b0);

    // Writes, read-only fields and the crossing time
    write_and_time(12'h008, 32'hDEAD_BEEF, 28'h00_DEADB, 15'h0303, 1'b0);
    expect_read(12'h008, 32'hDEAD_B000, 1'b0);
    write_and_time(12'h00C, 32'hFFFF_FFA5, 28'hA5_DEADB, 15'h0303, 1'b0);
    expect_read(12'h00C, 32'h0000_00A5, 1'b0);
    write_and_time(12'h010, 32'hFFFF_5A5A, 28'hA5_DEADB, 15'h5A5A, 1'b0);
    expect_read(12'h010, 32'h0000_5A5A, 1'b0);
    write_and_time(12'h004, 32'hFFFF_FFFF, 28'hA5_DEADB, 15'h5A5A, 1'b1);
    expect_read(12'h004, 32'h1, 1'b0);
    access(1'b1, 12'h000, 32'h0);
    check(!read_error, "write to ID answered with an error");
    expect_read(12'h000, 32'h5052_5301, 1'b0);
    access(1'b1, 12'h020, 32'hFFFF_FFFF);
    access(1'b1, 12'h028, 32'hFFFF_FFFF);
    access(1'b1, 12'h02C, 32'hFFFF_FFFF);
    access(1'b1, 12'h018, 32'hFFFF_FFFF);
    check(read_error, "write outside the map not answered with an error");
    expect_read(12'h028, 32'h0, 1'b0);
    expect_read(12'h02C, 32'h0, 1'b0);
    for (int trial = 0; trial < 20; trial++) begin
      logic [31:0] value;
      value = $urandom;
      write_and_time(12'h008, value, {28'hA5_00000 | 28'(value[31:12])}, 15'h5A5A, 1'b1);
    end

    // Status levels
    st_own_blend = 2'b10;
    st_own_engine = 2'b01;
    st_pending = 1'b1;
    repeat (13) @(posedge pclk);
    expect_read(12'h020, 32'h0000_0036, 1'b0);

    // Events in bulk, none lost
    done_sent = 0;
    error_sent = '0;
    event_percent = 60;
    repeat (300) @(posedge pclk);
    event_percent = 0;
    repeat (14) @(posedge pclk);
    expect_read(12'h02C, {16'd0, 16'(done_sent)}, 1'b0);
    expect_read(12'h024, {28'd0, error_sent}, 1'b0);
    expect_read(12'h028, {14'd0, latest_sent}, 1'b0);

    // Write-one-to-clear
    access(1'b1, 12'h024, 32'h0000_0005);
    expect_read(12'h024, {28'd0, error_sent & 4'b1010}, 1'b0);
    access(1'b1, 12'h024, 32'hFFFF_FFFF);
    expect_read(12'h024, 32'h0, 1'b0);

    // Single error events at every phase of the status transfer
    for (int trial = 0; trial < 300; trial++) begin
      logic [3:0]  bits;
      logic [17:0] latest;
      access(1'b1, 12'h024, 32'hF);
      bits = 4'($urandom_range(1, 15));
      latest = 18'($urandom);
      repeat ($urandom_range(0, 70)) @(posedge clk);
      single_bits = bits;
      single_latest = latest;
      single_error = 1;
      repeat (13) @(posedge pclk);
      expect_read(12'h024, {28'd0, bits}, 1'b0);
      expect_read(12'h028, {14'd0, latest}, 1'b0);
    end

    // Core reset alone keeps the registers and fetches them again
    core_reset(8);
    check(!cfg_loaded, "cfg_loaded after core reset");
    repeat (12) @(posedge pclk);
    check(cfg_loaded && cfg_enable && cfg_base[39:32] == 8'hA5 && cfg_attr == 15'h5A5A, "configuration fetched after core reset");
    expect_read(12'h010, 32'h0000_5A5A, 1'b0);

    // APB reset alone returns the registers to reset values on both sides
    apb_reset(8);
    repeat (12) @(posedge pclk);
    check(cfg_loaded && !cfg_enable && cfg_base == 28'd0 && cfg_attr == 15'h0303, "reset values sent after APB reset");
    expect_read(12'h02C, 32'h0, 1'b0);

    // An access stretched across an APB reset completes after it
    fork
      access(1'b1, 12'h00C, 32'h0000_0077);
      begin
        @(posedge pclk);
        #2000;
        preset = 1'b1;
        repeat (8) @(posedge pclk);
        #1000;
        preset = 1'b0;
      end
    join
    expect_read(12'h00C, 32'h0000_0077, 1'b0);

    // Resets of either side at every phase of the crossings
    for (int trial = 0; trial < 60; trial++) begin
      logic [39:12] base;
      event_percent = 30;
      #($urandom_range(0, 20000));
      if (trial % 3 == 0) begin
        core_reset(8 + trial % 4);
      end else if (trial % 3 == 1) begin
        apb_reset(8 + trial % 3);
      end else begin
        fork
          core_reset(8 + trial % 5);
          apb_reset(8);
        join
      end
      event_percent = 0;
      repeat (14) @(posedge pclk);
      access(1'b1, 12'h00C, 32'h0000_0077);
      base = 28'(trial) << 8;
      write_and_time(12'h008, {base[31:12], 12'h0}, {8'h77, base[31:12]}, 15'h0303, 1'b0);

      // Counting works again once the crossing has settled
      access(1'b0, 12'h02C, 32'h0);
      done_sent = read_value;
      event_percent = 50;
      repeat (40) @(posedge pclk);
      event_percent = 0;
      repeat (14) @(posedge pclk);
      expect_read(12'h02C, {16'd0, 16'(done_sent)}, 1'b0);
    end

    // Events across a core reset
    rst_n = 1'b0;
    repeat (14) @(posedge pclk);
    access(1'b0, 12'h02C, '0);
    sweep_count = read_value[15:0];
    access(1'b0, 12'h028, '0);
    sweep_latest = read_value[17:0];
    access(1'b1, 12'h024, 32'hF);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int phase = 0; phase < 32; phase++) begin
        sweep_trial(phase, step);
      end
    end
    rst_n = 1'b1;
    $display("status sweep: %0d trials, rst_n %.3f to %.3f ns from the transfer, %0d response counts, %0d error bits and %0d error tiles lost",
      sweep_trials, reset_gap(0) / 1000.0, reset_gap(SWEEP_STEPS - 1) / 1000.0, counts_lost, bits_lost, tiles_lost);
    check(counts_lost + bits_lost + tiles_lost == 0, "events lost across a core reset");
    repeat (14) @(posedge pclk);

    // DONE_COUNT wrap
    // The last batch wraps inside one status transfer, which carries 64
    // responses (one handshake round of 6 pclk cycles) when one is sent every
    // cycle.
    apb_reset(8);
    repeat (12) @(posedge pclk);
    expect_read(12'h02C, 32'h0, 1'b0);
    done_sent = 0;
    send_responses(65535);
    expect_read(12'h02C, 32'h0000_FFFF, 1'b0);
    send_responses(1);
    expect_read(12'h02C, 32'h0000_0000, 1'b0);
    send_responses(3);
    expect_read(12'h02C, 32'h0000_0003, 1'b0);
    send_responses(65530);
    expect_read(12'h02C, 32'h0000_FFFD, 1'b0);
    send_responses(200);
    expect_read(12'h02C, 32'h0000_00C5, 1'b0);
    check(done_sent == 131269, $sformatf("%0d responses sent across the wrap, expected 131269", done_sent));

    $display("worst configuration crossing %0d pclk cycles", worst_crossing);
    if (errors == 0) begin
      $display("PASS prs_apb_regs_tb");
    end else begin
      $display("FAIL prs_apb_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
