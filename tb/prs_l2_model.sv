module prs_l2_model
  import prs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  // Written by the testbench. The defaults are the workload's L2: no wait
  // states, first read beat 8 cycles after its address, B 4 cycles after
  // the last beat of a burst.

  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent = 100;
  int unsigned ar_ready_percent = 100;
  int unsigned r_gap_percent = 0;
  int unsigned b_extra_max = 0;
  int unsigned read_latency = 8;
  int unsigned b_latency = 4;
  int unsigned aw_pause_after_next = 0;      // hold awready low this long after the next AW
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;

  logic [1:0] b_error [longint unsigned];     // burst address to BRESP
  logic [1:0] r_error [longint unsigned];     // beat address to RRESP

  // MEMORY
  // Keyed by beat address (byte address / 32). A beat that was never
  // written reads a pattern made from its address.

  logic [255:0] memory [longint unsigned];

  // EVENT LOGS
  // Emptied by the testbench after every step.

  address_event_t aw_log [$];
  address_event_t ar_log [$];
  beat_event_t w_log [$];
  beat_event_t r_log [$];
  response_event_t b_log [$];

  // QUEUES

  typedef struct {
    longint edge_number;
    logic [39:0] addr;
    logic [7:0] len;
    int paired;
  } burst_t;

  typedef struct {
    longint edge_number;
    logic [255:0] data;
    logic [31:0] strobes;
    logic last;
  } write_beat_t;

  typedef struct {
    longint due;
    logic [39:0] addr;
    logic [39:0] burst_addr;
    logic last;
  } read_beat_t;

  typedef struct {
    longint due;
    logic [39:0] burst_addr;
  } write_response_t;

  burst_t write_bursts [$];
  write_beat_t write_beats [$];
  read_beat_t read_beats [$];
  write_response_t write_responses [$];

  int unsigned aw_pause_left = 0;
  logic b_current = 1'b0;
  logic b_taken = 1'b0;
  logic [39:0] b_current_addr = '0;
  logic r_current = 1'b0;
  logic r_taken = 1'b0;
  read_beat_t r_current_beat;
  longint last_read_due = 0;

  logic aw_waiting = 1'b0;
  logic [54:0] aw_held = '0;
  logic w_waiting = 1'b0;
  logic [288:0] w_held = '0;
  logic ar_waiting = 1'b0;
  logic [54:0] ar_held = '0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'd0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
    r_current_beat = '{due: 0, addr: '0, burst_addr: '0, last: 1'b0};
  end

  function automatic int unsigned next_random();
    return xorshift(random_state);
  endfunction

  function automatic logic chance(input int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [255:0] fill_pattern(input longint unsigned beat);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = 32'(beat * 8 + word) * 32'h9E37_79B1 ^ 32'h5A3C_0F11;
    end
    return value;
  endfunction

  function automatic logic [255:0] read_beat(input logic [39:0] addr);
    longint unsigned beat;
    beat = longint'(addr >> 5);
    if (memory.exists(beat)) begin
      return memory[beat];
    end
    return fill_pattern(beat);
  endfunction

  function automatic void write_beat(input logic [39:0] addr, input logic [255:0] data,
                                     input logic [31:0] strobes);
    logic [255:0] value;
    value = read_beat(addr);
    for (int lane = 0; lane < 32; lane++) begin
      if (strobes[lane]) begin
        value[8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
    memory[longint'(addr >> 5)] = value;
  endfunction

  function automatic void report(input string message);
    errors++;
    $display("ERROR %0t l2: %s", $realtime, message);
  endfunction

  // STEP
  // Called by the testbench at every falling edge of clk. Outputs set here
  // are sampled at the next rising edge, numbered next_edge, and every
  // transfer at that edge is decided and logged now because the block's
  // outputs come from flip-flops.

  function automatic void step(input longint next_edge);
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic r_gap;

    if (!rst_n) begin
      write_bursts.delete();
      write_beats.delete();
      read_beats.delete();
      write_responses.delete();
      b_current = 1'b0;
      b_taken = 1'b0;
      r_current = 1'b0;
      r_taken = 1'b0;
      aw_waiting = 1'b0;
      aw_pause_left = 0;
      w_waiting = 1'b0;
      ar_waiting = 1'b0;
      last_read_due = 0;
      awready = 1'b0;
      wready = 1'b0;
      arready = 1'b0;
      bvalid = 1'b0;
      rvalid = 1'b0;
      rlast = 1'b0;
      return;
    end

    // stable until the transfer
    if (aw_waiting && (!awvalid || aw_held != {awaddr, awlen, awcache, awprot})) begin
      report("AW valid or payload changed before the transfer");
    end
    if (w_waiting && (!wvalid || w_held != {wdata, wstrb, wlast})) begin
      report("W valid or payload changed before the transfer");
    end
    if (ar_waiting && (!arvalid || ar_held != {araddr, arlen, arcache, arprot})) begin
      report("AR valid or payload changed before the transfer");
    end

    // address and data channels
    awready = chance(aw_ready_percent);
    if (aw_pause_left > 0) begin
      awready = 1'b0;
      aw_pause_left--;
    end
    wready = chance(w_ready_percent);
    arready = chance(ar_ready_percent);
    aw_fire = awvalid && awready;
    w_fire = wvalid && wready;
    ar_fire = arvalid && arready;

    aw_waiting = awvalid && !awready;
    aw_held = {awaddr, awlen, awcache, awprot};
    w_waiting = wvalid && !wready;
    w_held = {wdata, wstrb, wlast};
    ar_waiting = arvalid && !arready;
    ar_held = {araddr, arlen, arcache, arprot};

    if (aw_fire && aw_pause_after_next > 0) begin
      aw_pause_left = aw_pause_after_next;
      aw_pause_after_next = 0;
    end
    if (aw_fire) begin
      write_bursts.push_back('{edge_number: next_edge, addr: awaddr, len: awlen, paired: 0});
      aw_log.push_back('{edge_number: next_edge, addr: awaddr, len: awlen, cache: awcache, prot: awprot});
    end
    if (w_fire) begin
      write_beats.push_back('{edge_number: next_edge, data: wdata, strobes: wstrb, last: wlast});
    end
    if (ar_fire) begin
      for (int beat = 0; beat <= int'(arlen); beat++) begin
        longint due;
        due = next_edge + longint'(read_latency) + beat;
        if (due <= last_read_due) begin
          due = last_read_due + 1;
        end
        last_read_due = due;
        read_beats.push_back('{due: due, addr: araddr + 40'(32 * beat), burst_addr: araddr,
                               last: beat == int'(arlen)});
      end
      ar_log.push_back('{edge_number: next_edge, addr: araddr, len: arlen, cache: arcache, prot: arprot});
    end

    // write beats to their bursts
    while (write_bursts.size() > 0 && write_beats.size() > 0) begin
      write_beat_t beat;
      logic [39:0] addr;
      logic last_expected;
      beat = write_beats.pop_front();
      addr = write_bursts[0].addr + 40'(32 * write_bursts[0].paired);
      last_expected = write_bursts[0].paired == int'(write_bursts[0].len);
      if (beat.last != last_expected) begin
        report($sformatf("WLAST %0d on beat %0d of the burst at %h, length %0d", beat.last,
                         write_bursts[0].paired, write_bursts[0].addr, write_bursts[0].len + 1));
      end
      write_beat(addr, beat.data, beat.strobes);
      w_log.push_back('{edge_number: beat.edge_number, addr: addr, burst_addr: write_bursts[0].addr,
                        data: beat.data, strobes: beat.strobes, resp: 2'd0, last: beat.last});
      write_bursts[0].paired++;
      if (last_expected) begin
        longint done;
        done = beat.edge_number > write_bursts[0].edge_number ? beat.edge_number : write_bursts[0].edge_number;
        done += longint'(b_latency);
        if (b_extra_max > 0) begin
          done += longint'(next_random() % (b_extra_max + 1));
        end
        if (write_responses.size() > 0 && done <= write_responses[$].due) begin
          done = write_responses[$].due + 1;
        end
        write_responses.push_back('{due: done, burst_addr: write_bursts[0].addr});
        void'(write_bursts.pop_front());
      end
    end

    // write responses
    if (b_current && b_taken) begin
      b_current = 1'b0;
    end
    if (!b_current && write_responses.size() > 0 && write_responses[0].due <= next_edge) begin
      b_current_addr = write_responses.pop_front().burst_addr;
      b_current = 1'b1;
      bresp = b_error.exists(longint'(b_current_addr)) ? b_error[longint'(b_current_addr)] : 2'd0;
    end
    bvalid = b_current;
    b_taken = b_current && bready;
    if (b_taken) begin
      b_log.push_back('{edge_number: next_edge, burst_addr: b_current_addr, resp: bresp});
    end

    // read data
    // The gap is drawn in every step, so the draws do not depend on the traffic.
    r_gap = chance(r_gap_percent);
    if (r_current && r_taken) begin
      r_current = 1'b0;
    end
    if (!r_current && read_beats.size() > 0 && read_beats[0].due <= next_edge && !r_gap) begin
      r_current_beat = read_beats.pop_front();
      r_current = 1'b1;
      rdata = read_beat(r_current_beat.addr);
      rresp = r_error.exists(longint'(r_current_beat.addr)) ? r_error[longint'(r_current_beat.addr)] : 2'd0;
      rlast = r_current_beat.last;
    end
    rvalid = r_current;
    r_taken = r_current && rready;
    if (r_taken) begin
      r_log.push_back('{edge_number: next_edge, addr: r_current_beat.addr, burst_addr: r_current_beat.burst_addr,
                        data: rdata, strobes: '1, resp: rresp, last: rlast});
    end
  endfunction

endmodule
