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

  // STATUS LOSS WINDOW
  localparam int LOSS_STEPS = 160;

  real         loss_window = 73 * 937.5;   // whole clk cycles under 7 pclk cycles less one clk cycle
  int          latest_lost_step = -1;
  int          loss_trials = 0;
  logic [15:0] loss_count;
  int unsigned clk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  // Quarter clk cycles from 60 to 100 cycles, an eighth of a cycle off the clk
  // edges. The top is past the capture of any request that can carry the response.
  function automatic real loss_gap(input int step);
    return (60.0 + (step + 0.5) / 4.0) * 937.5;
  endfunction

  // The response is counted at the 34th clk edge after rst_n rises (two
  // synchronizer stages and 32 settling cycles), where the first request
  // leaves without it, so it waits for the next one.
  task automatic loss_trial(input int phase, input int step);
    real transfer;

    // Release at one of the 32 clk edges of three pclk cycles
    do begin
      @(posedge clk);
      #200;
    end while (clk_edges % 32 != phase);
    rst_n = 1'b1;

    repeat (33) @(posedge clk);
    transfer = $realtime;
    done_burst = 1;
    #(loss_gap(step));
    rst_n = 1'b0;

    // Read after the last request that can carry it has been captured
    #(transfer + 130000.0 - $realtime);
    access(1'b0, 12'h02C, '0);
    loss_trials++;
    if (read_value[15:0] == loss_count) begin
      if (step > latest_lost_step) begin
        latest_lost_step = step;
      end
      check(loss_gap(step) < loss_window, $sformatf("response lost %.3f ns after its transfer, window %.3f ns (phase %0d)",
        loss_gap(step) / 1000.0, loss_window / 1000.0, phase));
    end else begin
      check(read_value[15:0] == loss_count + 16'd1, $sformatf("DONE_COUNT went from %0d to %0d for one response", loss_count, read_value[15:0]));
    end
    loss_count = read_value[15:0];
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

    // Status loss window
    if ($value$plusargs("loss_window_ps=%f", loss_window)) begin
      $display("status loss window set to %.3f ns", loss_window / 1000.0);
    end
    rst_n = 1'b0;
    repeat (14) @(posedge pclk);
    access(1'b0, 12'h02C, '0);
    loss_count = read_value[15:0];
    for (int step = 0; step < LOSS_STEPS; step++) begin
      for (int phase = 0; phase < 32; phase++) begin
        loss_trial(phase, step);
      end
    end
    rst_n = 1'b1;
    if (latest_lost_step < 0) begin
      check(1'b0, "no response lost in the status loss sweep");
    end else if (latest_lost_step == LOSS_STEPS - 1) begin
      $display("status loss window %.3f ns: latest loss %.3f ns, at the end of the sweep", loss_window / 1000.0, loss_gap(latest_lost_step) / 1000.0);
    end else begin
      check(loss_gap(latest_lost_step) > loss_window - 937.5 / 4, $sformatf("latest status loss %.3f ns, more than one step short of the window %.3f ns",
        loss_gap(latest_lost_step) / 1000.0, loss_window / 1000.0));
      $display("status loss window %.3f ns: latest loss %.3f ns, earliest always counted %.3f ns, %0d trials",
        loss_window / 1000.0, loss_gap(latest_lost_step) / 1000.0, loss_gap(latest_lost_step + 1) / 1000.0, loss_trials);
    end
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
