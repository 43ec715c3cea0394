// Unit testbench for the bank arbiter on top of the tile buffer.
`timescale 1ns / 1ps

module prs_bank_arb_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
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
  logic [1:0]   own_blend = '0;
  logic [1:0]   release_req = '0;
  logic [1:0]   release_done;
  logic [3:0]   bl_ce;
  logic [3:0]   bl_we;
  logic [3:0]   bl_buf;
  logic [31:0]  bl_addr;
  logic [511:0] bl_wdata;
  logic         bl_mce;
  logic         bl_mwe;
  logic         bl_mbuf;
  logic [7:0]   bl_maddr;
  logic [31:0]  bl_mwdata;
  logic [511:0] bl_rdata;
  logic [31:0]  bl_mrdata;
  logic         sp_q_valid;
  logic         sp_q_last;
  logic [511:0] sp_q_color;
  logic [31:0]  sp_q_mask;

  always #0.5 clk = !clk;

  prs_bank_arb dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .bp_req_valid    (bp_req_valid),
    .bp_req_ready    (bp_req_ready),
    .bp_req_buf      (bp_req_buf),
    .bp_req_rd_en    (bp_req_rd_en),
    .bp_req_rd_addr  (bp_req_rd_addr),
    .bp_req_wr_en    (bp_req_wr_en),
    .bp_req_wr_addr  (bp_req_wr_addr),
    .bp_req_wr_color (bp_req_wr_color),
    .bp_req_wr_cov   (bp_req_wr_cov),
    .bp_req_wr_pend  (bp_req_wr_pend),
    .bp_rsp_valid    (bp_rsp_valid),
    .bp_rsp_color    (bp_rsp_color),
    .bp_rsp_cov      (bp_rsp_cov),
    .bp_rsp_pend     (bp_rsp_pend),
    .bp_buf_owned    (bp_buf_owned),
    .own_blend       (own_blend),
    .release_req     (release_req),
    .release_done    (release_done),
    .bl_ce           (bl_ce),
    .bl_we           (bl_we),
    .bl_buf          (bl_buf),
    .bl_addr         (bl_addr),
    .bl_wdata        (bl_wdata),
    .bl_mce          (bl_mce),
    .bl_mwe          (bl_mwe),
    .bl_mbuf         (bl_mbuf),
    .bl_maddr        (bl_maddr),
    .bl_mwdata       (bl_mwdata),
    .bl_rdata        (bl_rdata),
    .bl_mrdata       (bl_mrdata)
  );

  prs_tile_buf u_tile_buf (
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
    .sp_rd_valid (1'b0),
    .sp_rd_buf   (1'b0),
    .sp_rd_addr  (8'd0),
    .sp_rd_last  (1'b0),
    .sp_q_valid  (sp_q_valid),
    .sp_q_last   (sp_q_last),
    .sp_q_color  (sp_q_color),
    .sp_q_mask   (sp_q_mask),
    .rf_wr_valid (1'b0),
    .rf_wr_buf   (1'b0),
    .rf_wr_addr  (8'd0),
    .rf_wr_color (512'd0),
    .rf_wr_mask  (32'd0),
    .cl_wr_valid (1'b0),
    .cl_wr_buf   (1'b0),
    .cl_wr_addr  (8'd0)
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

  `PRS_REPLACE_WRITE(u_tile_buf.u_color_0_0)
  `PRS_REPLACE_WRITE(u_tile_buf.u_color_0_1)
  `PRS_REPLACE_WRITE(u_tile_buf.u_color_0_2)
  `PRS_REPLACE_WRITE(u_tile_buf.u_color_0_3)
  `PRS_REPLACE_WRITE(u_tile_buf.u_color_1_0)
  `PRS_REPLACE_WRITE(u_tile_buf.u_color_1_1)
  `PRS_REPLACE_WRITE(u_tile_buf.u_color_1_2)
  `PRS_REPLACE_WRITE(u_tile_buf.u_color_1_3)
  `PRS_REPLACE_WRITE(u_tile_buf.u_mask_0)
  `PRS_REPLACE_WRITE(u_tile_buf.u_mask_1)

  // REQUESTS AND REFERENCE MODEL

  typedef struct packed {
    logic         idle;        // one cycle without a request
    int           expect_cost; // checked when above 0
    logic         buf_id;
    logic [1:0]   rd_en;
    logic [19:0]  rd_addr;
    logic [1:0]   wr_en;
    logic [19:0]  wr_addr;
    logic [255:0] wr_color;
    logic [7:0]   wr_cov;
    logic [7:0]   wr_pend;
  } request_t;

  typedef struct packed {
    logic [127:0] color;
    logic [3:0]   cov;
    logic [3:0]   pend;
    int           due;
  } response_t;

  int unsigned errors = 0;
  int          cycle = 0;
  int          accepted = 0;
  int          responses = 0;
  int          conflicts = 0;
  int          hold_count = 0;
  int          max_cost = 0;
  int          cost_histogram [9];

  logic [127:0] gold_color [2][1024];
  logic [7:0]   gold_mask [2][1024];   // pending 7:4, covered 3:0

  request_t  send_queue [$];
  request_t  start_queue [$];
  response_t lane_queue [2][$];
  int        finish_due = -1;
  int        presented_since = 0;

  function automatic logic [7:0] quad_of(input logic [9:0] addr);
    return {addr[9:6], addr[4:1]};
  endfunction

  function automatic logic [1:0] pos_of(input logic [9:0] addr);
    return {addr[5], addr[0]};
  endfunction

  function automatic logic [9:0] pixel(input int x, input int y);
    return {5'(y), 5'(x)};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Reads see the state before the request, then writes apply in lane order
  task automatic model_accept(input request_t req);
    response_t rsp;
    for (int l = 0; l < 2; l++) begin
      if (req.rd_en[l]) begin
        rsp.color = gold_color[req.buf_id][req.rd_addr[10 * l +: 10]];
        rsp.cov = gold_mask[req.buf_id][req.rd_addr[10 * l +: 10]][3:0];
        rsp.pend = gold_mask[req.buf_id][req.rd_addr[10 * l +: 10]][7:4];
        rsp.due = -1;
        lane_queue[l].push_back(rsp);
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (req.wr_en[w]) begin
        gold_color[req.buf_id][req.wr_addr[10 * w +: 10]] = req.wr_color[128 * w +: 128];
        gold_mask[req.buf_id][req.wr_addr[10 * w +: 10]] = {req.wr_pend[4 * w +: 4], req.wr_cov[4 * w +: 4]};
      end
    end
    start_queue.push_back(req);
    accepted++;
  endtask

  // Cycle count and access slot of each read lane from the conflict rule. The write register
  // and mask-line state are taken from the arbiter in the request's first cycle.
  task automatic model_start(input request_t req);
    int          read_count [4];
    int          write_count [4];
    int          cost;
    int          color_slot [2];
    int          mask_slot [4];
    logic [7:0]  quad [4];
    logic [1:0]  pos [4];
    logic [3:0]  en;
    logic [7:0]  valid;
    logic [7:0]  dirty;
    logic [7:0]  line_buf;
    logic [7:0]  line_quad [8];
    int          ptr;
    int          mask_cost;
    int          lane_slot;
    int          first_miss;
    int          victim;
    int          n;
    logic [7:0]  protect;
    en = {req.wr_en, req.rd_en};
    for (int k = 0; k < 4; k++) begin
      quad[k] = quad_of(k < 2 ? req.rd_addr[10 * k +: 10] : req.wr_addr[10 * (k - 2) +: 10]);
      pos[k] = pos_of(k < 2 ? req.rd_addr[10 * k +: 10] : req.wr_addr[10 * (k - 2) +: 10]);
      mask_slot[k] = -1;
    end
    cost = 1;
    for (int p = 0; p < 4; p++) begin
      int c;
      read_count[p] = 0;
      write_count[p] = 0;
      for (int l = 0; l < 2; l++) begin
        if (en[l] && pos[l] == 2'(p)) begin
          read_count[p]++;
        end
        if (en[2 + l] && pos[2 + l] == 2'(p)) begin
          write_count[p]++;
        end
      end
      n = write_count[p] + int'(dut.write_reg_valid[4 * req.buf_id + p]) - 1;
      c = read_count[p] + (n > 0 ? n : 0);
      if (c > cost) begin
        cost = c;
      end
    end
    color_slot[0] = 0;
    color_slot[1] = (en[0] && pos[0] == pos[1]) ? 1 : 0;

    valid = dut.line_valid;
    dirty = dut.line_dirty;
    line_buf = dut.line_buf;
    for (int i = 0; i < 8; i++) begin
      line_quad[i] = dut.line_quad[8 * i +: 8];
    end
    ptr = 0;
    for (int i = 0; i < 8; i++) begin
      if (dut.replace_ptr[i]) begin
        ptr = i;
      end
    end
    mask_cost = 0;
    forever begin
      protect = '0;
      first_miss = -1;
      for (int k = 0; k < 4; k++) begin
        logic found;
        found = 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (en[k] && valid[i] && line_buf[i] == req.buf_id && line_quad[i] == quad[k]) begin
            protect[i] = 1'b1;
            found = 1'b1;
          end
        end
        if (en[k] && found && mask_slot[k] < 0) begin
          mask_slot[k] = mask_cost;
        end
        if (en[k] && !found && first_miss < 0) begin
          first_miss = k;
        end
      end
      if (first_miss < 0) begin
        break;
      end
      victim = ptr;
      for (int j = 3; j >= 0; j--) begin
        if (!protect[(ptr + j) % 8]) begin
          victim = (ptr + j) % 8;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (en[k] && quad[k] == quad[first_miss]) begin
          mask_slot[k] = mask_cost;
        end
      end
      mask_cost += (valid[victim] && dirty[victim]) ? 2 : 1;
      valid[victim] = 1'b1;
      dirty[victim] = 1'b0;
      line_buf[victim] = req.buf_id;
      line_quad[victim] = quad[first_miss];
      ptr = (victim + 1) % 8;
    end
    if (mask_cost > cost) begin
      cost = mask_cost;
    end

    if (req.expect_cost > 0 && req.expect_cost != cost) begin
      fail($sformatf("directed case expects %0d cycles, the rule gives %0d", req.expect_cost, cost));
    end
    if (finish_due >= 0) begin
      fail("request started before the previous one finished");
    end
    finish_due = cycle + cost - 1;
    if (cost > 1) begin
      conflicts++;
    end
    if (cost > max_cost) begin
      max_cost = cost;
    end
    cost_histogram[cost]++;

    for (int l = 0; l < 2; l++) begin
      if (en[l]) begin
        lane_slot = color_slot[l] > mask_slot[l] ? color_slot[l] : mask_slot[l];
        if (cost == 1 && lane_slot != 0) begin
          fail("a request without conflict has a late lane");
        end
        if (lane_slot > cost - 1) begin
          fail($sformatf("lane %0d slot %0d beyond %0d cycles", l, lane_slot, cost));
        end
        n = 0;
        for (int e = 0; e < lane_queue[l].size(); e++) begin
          if (lane_queue[l][e].due < 0 && n == 0) begin
            lane_queue[l][e].due = cycle + 2 + lane_slot;
            n = 1;
          end
        end
      end
    end
  endtask

  // PORT DRIVER AND CHECKS

  request_t presented = '0;
  logic     presenting = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      // acceptance and start
      if (bp_req_valid && bp_req_ready[bp_req_buf]) begin
        model_accept(presented);
        presenting = 1'b0;
      end
      if (bp_req_valid && !own_blend[bp_req_buf] && bp_req_ready[bp_req_buf]) begin
        fail("ready for a buffer that the blend port does not own");
      end
      if (dut.first_slot) begin
        if (start_queue.size() == 0) begin
          fail("arbiter started a request that was never accepted");
        end else begin
          model_start(start_queue.pop_front());
        end
      end
      if (dut.finish) begin
        if (cycle != finish_due) begin
          fail($sformatf("request finished in cycle %0d, expected %0d", cycle, finish_due));
        end
        finish_due = -1;
      end else if (finish_due >= 0 && cycle >= finish_due) begin
        fail("request held longer than its cycle count");
        finish_due = -1;
      end

      // responses
      for (int l = 0; l < 2; l++) begin
        if (bp_rsp_valid[l]) begin
          if (lane_queue[l].size() == 0) begin
            fail($sformatf("unexpected response on lane %0d", l));
          end else begin
            response_t rsp;
            rsp = lane_queue[l].pop_front();
            responses++;
            if (rsp.due != cycle) begin
              fail($sformatf("lane %0d response in cycle %0d, expected %0d", l, cycle, rsp.due));
            end
            if (bp_rsp_color[128 * l +: 128] !== rsp.color || bp_rsp_cov[4 * l +: 4] !== rsp.cov
                || bp_rsp_pend[4 * l +: 4] !== rsp.pend) begin
              fail($sformatf("lane %0d data %h %h %h, expected %h %h %h", l, bp_rsp_color[128 * l +: 128],
                             bp_rsp_cov[4 * l +: 4], bp_rsp_pend[4 * l +: 4], rsp.color, rsp.cov, rsp.pend));
            end
          end
        end else if (lane_queue[l].size() != 0 && lane_queue[l][0].due >= 0 && lane_queue[l][0].due <= cycle) begin
          fail($sformatf("missing response on lane %0d", l));
          void'(lane_queue[l].pop_front());
        end
      end

      // next request
      if (!presenting && send_queue.size() != 0) begin
        request_t next;
        next = send_queue.pop_front();
        if (!next.idle) begin
          presented = next;
          presenting = 1'b1;
          presented_since = cycle + 1;
        end
      end
      bp_req_valid <= presenting;
      bp_req_buf <= presented.buf_id;
      bp_req_rd_en <= presenting ? presented.rd_en : 2'b00;
      bp_req_rd_addr <= presented.rd_addr;
      bp_req_wr_en <= presenting ? presented.wr_en : 2'b00;
      bp_req_wr_addr <= presented.wr_addr;
      bp_req_wr_color <= presented.wr_color;
      bp_req_wr_cov <= presented.wr_cov;
      bp_req_wr_pend <= presented.wr_pend;
    end
    cycle++;
  end

  // STIMULUS HELPERS

  function automatic request_t make_request(input logic buf_id, input logic [1:0] rd_en, input logic [9:0] rd0,
                                            input logic [9:0] rd1, input logic [1:0] wr_en, input logic [9:0] wr0,
                                            input logic [9:0] wr1, input int expect_cost);
    request_t req;
    req.idle = 1'b0;
    req.expect_cost = expect_cost;
    req.buf_id = buf_id;
    req.rd_en = rd_en;
    req.rd_addr = {rd1, rd0};
    req.wr_en = wr_en;
    req.wr_addr = {wr1, wr0};
    for (int i = 0; i < 8; i++) begin
      req.wr_color[32 * i +: 32] = $urandom();
    end
    req.wr_cov = 8'($urandom());
    req.wr_pend = 8'($urandom());
    return req;
  endfunction

  task automatic send(input request_t req);
    send_queue.push_back(req);
  endtask

  task automatic gap(input int cycles);
    request_t req;
    req = '0;
    req.idle = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      send_queue.push_back(req);
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((send_queue.size() != 0 || presenting || start_queue.size() != 0 || lane_queue[0].size() != 0
            || lane_queue[1].size() != 0 || finish_due >= 0) && limit < 10000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 10000) begin
      fail("traffic did not drain");
      send_queue.delete();
    end
    repeat (2) @(posedge clk);
  endtask

  // Every parked write and dirty line must be in the macros once the buffer is handed over
  task automatic release_buffer(input logic buf_id);
    int wait_cycles;
    @(negedge clk);
    release_req[buf_id] = 1'b1;
    @(posedge clk);
    wait_cycles = 0;
    while (!release_done[buf_id] && wait_cycles < 1000) begin
      @(posedge clk);
      #0.1;
      if (bp_req_ready[buf_id]) begin
        fail("ready while the buffer is being released");
      end
      wait_cycles++;
    end
    if (!release_done[buf_id]) begin
      fail("release never finished");
    end
    if (dut.write_reg_valid[4 * buf_id +: 4] != 4'd0) begin
      fail("write register still full after release");
    end
    for (int i = 0; i < 8; i++) begin
      if (dut.line_valid[i] && dut.line_buf[i] == buf_id) begin
        fail("mask line still valid after release");
      end
    end
    check_memory(buf_id);
    @(negedge clk);
    release_req[buf_id] = 1'b0;
    own_blend[buf_id] = 1'b0;
    @(negedge clk);
    own_blend[buf_id] = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  function automatic logic [127:0] macro_color(input logic buf_id, input int pos, input int quad);
    case ({buf_id, 2'(pos)})
      3'd0: return u_tile_buf.u_color_0_0.u_ram.mem[quad];
      3'd1: return u_tile_buf.u_color_0_1.u_ram.mem[quad];
      3'd2: return u_tile_buf.u_color_0_2.u_ram.mem[quad];
      3'd3: return u_tile_buf.u_color_0_3.u_ram.mem[quad];
      3'd4: return u_tile_buf.u_color_1_0.u_ram.mem[quad];
      3'd5: return u_tile_buf.u_color_1_1.u_ram.mem[quad];
      3'd6: return u_tile_buf.u_color_1_2.u_ram.mem[quad];
      default: return u_tile_buf.u_color_1_3.u_ram.mem[quad];
    endcase
  endfunction

  function automatic logic [31:0] macro_mask(input logic buf_id, input int quad);
    return buf_id ? u_tile_buf.u_mask_1.u_ram.mem[quad] : u_tile_buf.u_mask_0.u_ram.mem[quad];
  endfunction

  task automatic check_memory(input logic buf_id);
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < 1024; a++) begin
      logic [7:0]  quad;
      logic [1:0]  pos;
      logic [31:0] word;
      quad = quad_of(10'(a));
      pos = pos_of(10'(a));
      word = macro_mask(buf_id, int'(quad));
      if (macro_color(buf_id, int'(pos), int'(quad)) !== gold_color[buf_id][a]
          || word[4 * pos +: 4] !== gold_mask[buf_id][a][3:0] || word[16 + 4 * pos +: 4] !== gold_mask[buf_id][a][7:4]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("buffer %0d holds %0d pixels that differ from the model after release", buf_id, mismatches));
    end
  endtask

  // Checks the cycles from acceptance to the response of one lane
  task automatic expect_latency(input request_t req, input int lane, input int latency);
    int start;
    int count_before;
    int limit;
    count_before = accepted;
    send(req);
    limit = 0;
    while (accepted == count_before && limit < 100) begin
      @(posedge clk);
      #0.1;
      limit++;
    end
    start = cycle - 1;
    limit = 0;
    while (!bp_rsp_valid[lane] && limit < 100) begin
      @(posedge clk);
      #0.1;
      limit++;
    end
    if (cycle - start != latency) begin
      fail($sformatf("lane %0d answered %0d cycles after acceptance, expected %0d", lane, cycle - start, latency));
    end
  endtask

  // DIRECTED CASES

  task automatic directed_cases();
    int start;

    // Conflict-free latency: accepted at the end of cycle n, valid in cycle n + 3
    gap(1);
    drain();
    expect_latency(make_request(0, 2'b11, pixel(0, 0), pixel(1, 0), 2'b00, 0, 0, 1), 1, 3);
    drain();
    expect_latency(make_request(0, 2'b11, pixel(4, 6), pixel(5, 7), 2'b11, pixel(6, 6), pixel(7, 7), 0), 0, 3);
    drain();

    // Conflict rule, buffer 0, quads already present so only the color macros count
    send(make_request(0, 2'b11, pixel(0, 0), pixel(2, 0), 2'b00, 0, 0, 2));
    drain();
    send(make_request(0, 2'b01, pixel(0, 0), 0, 2'b01, pixel(2, 0), 0, 1));
    send(make_request(0, 2'b01, pixel(0, 0), 0, 2'b01, pixel(2, 0), 0, 2));
    drain();
    send(make_request(0, 2'b00, 0, 0, 2'b11, pixel(0, 0), pixel(2, 0), 1));
    send(make_request(0, 2'b00, 0, 0, 2'b11, pixel(0, 0), pixel(2, 0), 2));
    drain();
    send(make_request(0, 2'b11, pixel(0, 0), pixel(2, 0), 2'b11, pixel(0, 0), pixel(2, 0), 3));
    send(make_request(0, 2'b11, pixel(0, 0), pixel(2, 0), 2'b11, pixel(0, 0), pixel(2, 0), 4));
    drain();
    send(make_request(0, 2'b11, pixel(1, 1), pixel(3, 1), 2'b11, pixel(1, 1), pixel(3, 1), 3));
    send(make_request(0, 2'b11, pixel(1, 1), pixel(3, 1), 2'b11, pixel(1, 1), pixel(3, 1), 4));
    send(make_request(0, 2'b11, pixel(0, 1), pixel(2, 1), 2'b11, pixel(1, 0), pixel(3, 0), 2));
    drain();

    // Read after write through the write register, then after it has drained
    send(make_request(0, 2'b00, 0, 0, 2'b01, pixel(9, 9), 0, 0));
    send(make_request(0, 2'b01, pixel(9, 9), 0, 2'b00, 0, 0, 1));
    drain();
    send(make_request(0, 2'b01, pixel(9, 9), 0, 2'b00, 0, 0, 1));
    drain();

    // Read and write of one pixel in one request return the old data
    send(make_request(0, 2'b01, pixel(9, 9), 0, 2'b01, pixel(9, 9), 0, 1));
    send(make_request(0, 2'b11, pixel(9, 9), pixel(8, 9), 2'b11, pixel(9, 9), pixel(8, 9), 0));
    send(make_request(0, 2'b01, pixel(9, 9), 0, 2'b00, 0, 0, 0));
    drain();

    // Two writes of one pixel: lane 1 remains, in the macro and in the write register
    send(make_request(0, 2'b00, 0, 0, 2'b11, pixel(10, 10), pixel(10, 10), 1));
    send(make_request(0, 2'b11, pixel(10, 10), pixel(11, 10), 2'b00, 0, 0, 1));
    drain();
    send(make_request(0, 2'b00, 0, 0, 2'b11, pixel(10, 10), pixel(10, 10), 1));
    gap(2);
    send(make_request(0, 2'b01, pixel(10, 10), 0, 2'b00, 0, 0, 1));
    drain();

    // Two reads of one pixel: two accesses of one macro
    send(make_request(0, 2'b11, pixel(10, 10), pixel(10, 10), 2'b00, 0, 0, 2));
    drain();

    // Mask-line misses in two quads of a buffer that has no line yet
    send(make_request(1, 2'b11, pixel(0, 0), pixel(3, 2), 2'b00, 0, 0, 2));
    drain();
    send(make_request(1, 2'b11, pixel(4, 4), pixel(7, 6), 2'b11, pixel(8, 8), pixel(11, 10), 4));
    drain();

    // Dirty evictions: back-to-back misses leave no idle mask cycle for write-backs
    for (int i = 0; i < 8; i++) begin
      send(make_request(1, 2'b00, 0, 0, 2'b01, pixel(2 * i, 16), 0, 1));
    end
    send(make_request(1, 2'b00, 0, 0, 2'b01, pixel(0, 20), 0, 2));
    send(make_request(1, 2'b11, pixel(2, 20), pixel(4, 20), 2'b00, 0, 0, 4));
    drain();
    send(make_request(1, 2'b11, pixel(0, 16), pixel(2, 16), 2'b00, 0, 0, 0));
    send(make_request(1, 2'b11, pixel(4, 16), pixel(6, 16), 2'b00, 0, 0, 0));
    send(make_request(1, 2'b11, pixel(8, 16), pixel(10, 16), 2'b00, 0, 0, 0));
    send(make_request(1, 2'b11, pixel(12, 16), pixel(14, 16), 2'b00, 0, 0, 0));
    drain();

    // A write parked by back-to-back reads of its position, then release
    send(make_request(0, 2'b00, 0, 0, 2'b01, pixel(20, 20), 0, 1));
    for (int i = 0; i < 6; i++) begin
      send(make_request(0, 2'b11, pixel(2 * i, 22), pixel(2 * i, 24), 2'b00, 0, 0, 0));
    end
    start = accepted;
    while (accepted < start + 3) begin
      @(posedge clk);
    end
    #0.1;
    if (dut.write_reg_valid[0] !== 1'b1) begin
      fail("write to position 0 not parked");
    end
    @(negedge clk);
    release_req[0] = 1'b1;
    @(posedge clk);
    #0.1;
    while (!release_done[0]) begin
      @(posedge clk);
      #0.1;
      if (bp_req_ready[0]) begin
        fail("ready while buffer 0 is being released");
      end
      if (release_done[0] && dut.write_reg_valid[3:0] != 4'd0) begin
        fail("release done with a parked write");
      end
    end
    check_memory(0);
    @(negedge clk);
    release_req[0] = 1'b0;
    own_blend[0] = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    if (bp_req_ready[0] || bp_buf_owned[0]) begin
      fail("buffer 0 still offered to the blend port");
    end

    // Requests to a buffer that is not owned are held off
    @(negedge clk);
    own_blend[0] = 1'b1;
    drain();
    @(negedge clk);
    own_blend[1] = 1'b0;
    repeat (3) @(posedge clk);
    start = accepted;
    send(make_request(1, 2'b01, pixel(0, 0), 0, 2'b00, 0, 0, 0));
    repeat (40) @(posedge clk);
    if (accepted != start) begin
      fail("request to a buffer that is not owned was accepted");
    end
    @(negedge clk);
    own_blend[1] = 1'b1;
    drain();
    if (accepted != start + 1) begin
      fail("held request not accepted once the buffer is owned");
    end

    // A parked write of buffer 0 whose position stays busy with reads of buffer 1, which also
    // evict every mask line of buffer 0: the release must still wait for the write register
    start = accepted;
    send(make_request(0, 2'b00, 0, 0, 2'b01, pixel(22, 28), 0, 1));
    for (int k = 0; k < 12; k++) begin
      send(make_request(1, 2'b11, pixel(2 * k, 26), pixel(2 * k, 26), 2'b00, 0, 0, 0));
    end
    while (accepted < start + 11) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (dut.write_reg_valid[0] !== 1'b1) begin
      fail("write to position 0 not parked behind buffer 1 reads");
    end
    release_req[0] = 1'b1;
    while (!release_done[0]) begin
      @(posedge clk);
      #0.1;
      if (release_done[0] && dut.write_reg_valid[3:0] != 4'd0) begin
        fail("release done with a parked write");
      end
    end
    check_memory(0);
    @(negedge clk);
    release_req[0] = 1'b0;
    own_blend[0] = 1'b0;
    @(negedge clk);
    own_blend[0] = 1'b1;
    drain();
    release_buffer(1);
  endtask

  // RANDOM TRAFFIC

  task automatic random_traffic(input int count, input int width, input int height);
    request_t req;
    for (int n = 0; n < count; n++) begin
      logic [9:0] addr [4];
      for (int k = 0; k < 4; k++) begin
        addr[k] = pixel($urandom_range(width - 1), $urandom_range(height - 1));
      end
      req = make_request(1'($urandom_range(1)), 2'($urandom()), addr[0], addr[1], 2'($urandom()), addr[2], addr[3], 0);
      send(req);
      if ($urandom_range(9) == 0) begin
        gap($urandom_range(3));
      end
      if (n % 500 == 499) begin
        drain();
        release_buffer(1'($urandom_range(1)));
      end
    end
    drain();
  endtask

  // Quad-ordered blend: each request reads two pixels and writes the two read a few requests
  // earlier, so reads and parked writes share the position macros
  task automatic blend_stream(input int quads, output int cycles);
    int start;
    logic [9:0] read_pixels [$];
    for (int q = 0; q < quads; q++) begin
      for (int half = 0; half < 2; half++) begin
        logic [9:0] a;
        logic [9:0] b;
        logic [9:0] wa;
        logic [9:0] wb;
        a = pixel(2 * (q % 16), 2 * (q / 16) + half);
        b = pixel(2 * (q % 16) + 1, 2 * (q / 16) + half);
        read_pixels.push_back(a);
        read_pixels.push_back(b);
        if (read_pixels.size() > 16) begin
          wa = read_pixels.pop_front();
          wb = read_pixels.pop_front();
          send(make_request(0, 2'b11, a, b, 2'b11, wa, wb, 0));
        end else begin
          send(make_request(0, 2'b11, a, b, 2'b00, 0, 0, 0));
        end
      end
    end
    start = cycle;
    drain();
    cycles = cycle - start;
  endtask

  // MAIN

  initial begin
    int blend_cycles;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 1024; a++) begin
        gold_color[b][a] = '0;
        gold_mask[b][a] = '0;
      end
    end
    for (int c = 0; c < 9; c++) begin
      cost_histogram[c] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    own_blend = 2'b11;
    repeat (3) @(posedge clk);

    directed_cases();
    $display("directed cases done, %0d errors", errors);
    random_traffic(3000, 8, 8);
    random_traffic(3000, 32, 32);
    random_traffic(2000, 12, 6);
    $display("random traffic done, %0d errors", errors);
    blend_stream(256, blend_cycles);
    $display("quad-ordered blend of 512 requests took %0d cycles", blend_cycles);
    release_buffer(0);
    release_buffer(1);

    $display("accepted %0d requests, %0d responses, %0d with a conflict, longest %0d cycles",
             accepted, responses, conflicts, max_cost);
    for (int c = 1; c < 9; c++) begin
      $display("  %0d cycles: %0d requests", c, cost_histogram[c]);
    end
    if (accepted < 8000 || conflicts == 0 || max_cost < 5) begin
      fail("traffic did not reach the intended cases");
    end
    if (errors == 0) begin
      $display("PASS prs_bank_arb_tb");
    end else begin
      $display("FAIL prs_bank_arb_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL prs_bank_arb_tb: time-out");
    $finish;
  end

endmodule
