module basilisk_prs_tb;
  import prs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS

  real clk_period = 0.9375;
  real pclk_period = 10.0;
  real pclk_phase = 3.17;            // pclk is placed off any clk edge
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;                 // rising clk edges so far

  // PORTS

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic bp_req_valid = 1'b0;
  logic [1:0] bp_req_ready;
  logic bp_req_buf = 1'b0;
  logic [1:0] bp_req_rd_en = '0;
  logic [19:0] bp_req_rd_addr = '0;
  logic [1:0] bp_req_wr_en = '0;
  logic [19:0] bp_req_wr_addr = '0;
  logic [255:0] bp_req_wr_color = '0;
  logic [7:0] bp_req_wr_cov = '0;
  logic [7:0] bp_req_wr_pend = '0;
  logic [1:0] bp_rsp_valid;
  logic [255:0] bp_rsp_color;
  logic [7:0] bp_rsp_cov;
  logic [7:0] bp_rsp_pend;
  logic [1:0] bp_buf_owned;

  logic tl_cmd_valid = 1'b0;
  logic tl_cmd_ready;
  logic [1:0] tl_cmd_op = '0;
  logic [15:0] tl_cmd_tile = '0;
  logic tl_cmd_buf = 1'b0;
  logic [9:0] tl_cmd_beats = '0;
  logic tl_rsp_valid;
  logic tl_rsp_ready = 1'b0;
  logic [1:0] tl_rsp_op;
  logic [15:0] tl_rsp_tile;
  logic tl_rsp_buf;
  logic [1:0] tl_rsp_status;
  logic [9:0] tl_rsp_beats;

  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  basilisk_prs dut (.*);

  prs_l2_model u_l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  // RUN SETTINGS

  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;
  int error_count = 0;
  logic finished = 1'b0;
  logic checks_on = 1'b0;

  // REGISTER MAP

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_AXI_ATTR = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ERROR = 12'h024;
  localparam logic [11:0] REG_ERR_TILE = 12'h028;
  localparam logic [11:0] REG_DONE_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5052_5301;
  localparam logic [31:0] ATTR_RESET = 32'h0000_0303;

  localparam logic [3:0] ERROR_WRITE = 4'b0001;
  localparam logic [3:0] ERROR_READ = 4'b0010;
  localparam logic [3:0] ERROR_FORMAT = 4'b0100;
  localparam logic [3:0] ERROR_COMMAND = 4'b1000;

  // REPORTING

  function automatic void finish_bench();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = error_count + u_l2.errors;
    $display("bench %s: %0d errors, %0d commands, %0d blend requests, %0d cycles",
             test_name, total, cmds.size(), blend_requests, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle + 1, message);
  endfunction

  function automatic void note(input string message);
    $display("%0t: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    return xorshift(random_state);
  endfunction

  function automatic int unsigned pick(input int unsigned count);
    return next_random() % count;
  endfunction

  function automatic logic chance(input int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [31:0] random_word();
    return next_random();
  endfunction

  // half the time the fixed value, else base + a draw below span
  function automatic int unsigned fixed_or_random(input int unsigned fixed, input int unsigned base,
                                                  input int unsigned span);
    logic use_fixed;
    int unsigned value;
    use_fixed = chance(50);
    value = base + pick(span);
    return use_fixed ? fixed : value;
  endfunction

  function automatic logic [127:0] random_color();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic longint max_edge(input longint first, input longint second);
    return first > second ? first : second;
  endfunction

  function automatic logic [9:0] pixel_address(input int quad, input int position);
    logic [4:0] x;
    logic [4:0] y;
    x = 5'(2 * (quad % 16) + position % 2);
    y = 5'(2 * (quad / 16) + position / 2);
    return {y, x};
  endfunction

  function automatic int quad_of(input logic [9:0] addr);
    return 16 * int'(addr[9:6]) + int'(addr[4:1]);
  endfunction

  function automatic int position_of(input logic [9:0] addr);
    return 2 * int'(addr[5]) + int'(addr[0]);
  endfunction

  // CLOCK GENERATION

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // RESET TRACKING
  // Edge counts since each reset input last changed. The block's outputs
  // must be quiet from the third edge of a reset to the third edge after it.

  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  logic core_reset_applied = 1'b0;
  logic apb_reset_applied = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges >= 3) begin
        core_low_edges <= 0;
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges <= apb_low_edges + 1;
      apb_high_edges <= 0;
    end else begin
      apb_high_edges <= apb_high_edges + 1;
      if (apb_high_edges >= 3) begin
        apb_low_edges <= 0;
      end
    end
  end

  // quiet: values now visible are sampled at the next edge and must be low
  function automatic logic core_quiet();
    return (!rst_n && core_low_edges >= 3) || (rst_n && core_low_edges >= 3 && core_high_edges <= 2);
  endfunction

  // from the assertion of rst_n to the third edge after its release
  function automatic logic core_window();
    return !rst_n || (core_low_edges > 0 && core_high_edges < 3);
  endfunction

  function automatic logic apb_quiet();
    return (!presetn && apb_low_edges >= 3) || (presetn && apb_low_edges >= 3 && apb_high_edges <= 2);
  endfunction

  // AXI VALIDS IN CORE RESET
  // rst_n is ARESETn of the m_axi_* link, so AWVALID, WVALID and ARVALID are
  // low from the moment it falls, and stay low after the release until a
  // command has been accepted. They are sampled just after each fall and at
  // every clk edge while rst_n is low, and reported once a reset.

  logic axi_valid_reported = 1'b0;
  logic axi_idle = 1'b1;             // no command accepted since rst_n last fell

  function automatic void check_axi_valids(input string moment);
    if ((m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) && !axi_valid_reported) begin
      fail($sformatf("AXI valid high %s: awvalid %b wvalid %b arvalid %b", moment, m_axi_awvalid,
                     m_axi_wvalid, m_axi_arvalid));
      axi_valid_reported = 1'b1;
    end
  endfunction

  always @(negedge rst_n) begin
    axi_valid_reported = 1'b0;
    axi_idle = 1'b1;
    #(clk_period * 0.05);
    if (!rst_n) begin
      check_axi_valids("just after rst_n fell");
    end
  end

  // A run from a random start is judged from the second edge on
  always @(posedge clk) begin
    if (!rst_n && $realtime > clk_period) begin
      check_axi_valids($sformatf("at clk edge %0d with rst_n low", core_low_edges + 1));
    end
  end

  // CONTENT POOL
  // Tile contents with their slot images, from the vectors or from a
  // snapshot of a buffer. A reference is a slot and its generation, so a
  // slot that was reused is caught.

  localparam int POOL = 64;

  quad_t pool_quads [POOL][QUADS];
  logic [255:0] pool_data [POOL][MAX_BEATS];
  logic [31:0] pool_strobes [POOL][MAX_BEATS];
  int pool_length [POOL];
  int pool_generation [POOL];
  int pool_next = 0;

  quad_t work_quads [QUADS];
  logic [255:0] work_data [MAX_BEATS];
  logic [31:0] work_strobes [MAX_BEATS];

  initial begin
    for (int slot = 0; slot < POOL; slot++) begin
      pool_length[slot] = 0;
      pool_generation[slot] = 0;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      work_quads[quad] = '0;
    end
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      work_data[beat] = '0;
      work_strobes[beat] = '0;
    end
  end

  function automatic int pool_store_work();
    int slot;
    slot = pool_next;
    pool_next = (pool_next + 1) % POOL;
    pool_generation[slot]++;
    pool_length[slot] = encode_tile(work_quads, work_data, work_strobes);
    for (int quad = 0; quad < QUADS; quad++) begin
      pool_quads[slot][quad] = work_quads[quad];
    end
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      pool_data[slot][beat] = work_data[beat];
      pool_strobes[slot][beat] = work_strobes[beat];
    end
    return slot;
  endfunction

  function automatic logic pool_valid(input int slot, input int generation);
    if (slot < 0) begin
      return 1'b0;
    end
    if (pool_generation[slot] != generation) begin
      fail($sformatf("bench content slot %0d was reused while still referenced", slot));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // CONFIGURATION HISTORY
  // Every value that the APB side has held, with the time at which its
  // write completed. The core side may use any value from the last one
  // that has surely crossed to the newest one.

  typedef struct {
    real written;
    logic enable;
    logic [39:0] base;
    logic [14:0] attr;
  } config_t;

  config_t configs [$];
  logic [31:0] reg_ctrl = '0;
  logic [31:0] reg_base_lo = '0;
  logic [31:0] reg_base_hi = '0;
  logic [31:0] reg_attr = ATTR_RESET;
  logic [3:0] expected_error = '0;
  logic [17:0] expected_err_tile = '0;

  initial begin
    configs.push_back('{written: 0.0, enable: 1'b0, base: '0, attr: ATTR_RESET[14:0]});
  end

  function automatic void record_config(input real written);
    configs.push_back('{written: written, enable: reg_ctrl[0],
                        base: {reg_base_hi[7:0], reg_base_lo[31:12], 12'h000},
                        attr: reg_attr[14:0]});
  endfunction

  function automatic int config_at(input real moment);
    int index;
    index = 0;
    for (int entry = 0; entry < configs.size(); entry++) begin
      if (configs[entry].written <= moment) begin
        index = entry;
      end
    end
    return index;
  endfunction

  function automatic real crossing_time();
    return 12.0 * pclk_period + 2.0 * clk_period;
  endfunction

  // The read data is registered at the start of the access phase, so a
  // read reaches a pclk cycle further back than the crossing.
  function automatic real status_lag();
    return crossing_time() + 2.0 * pclk_period;
  endfunction

  // COMMANDS

  typedef struct {
    logic [1:0] op;
    logic [15:0] tile;
    logic buffer;
    logic [9:0] beats_field;
    int expect_status;            // -1: from the traffic
    longint accept_edge;
    real accept_time;
    logic dropped;
    logic responded;
    longint response_edge;
    logic [1:0] response_status;
    logic taken;
    longint fall_edge;            // edge at which bp_buf_owned fell for it, or -1
    longint rise_edge;            // edge at which bp_buf_owned rose for it, or -1
    int content_slot;             // spill snapshot or refill source, -1 if unknown
    int content_generation;
    int source_command;           // refill: newest older spill of its tile, or -1
    int config_low;
    int config_used;              // -1 until its first address
    int bursts_issued;
    int bursts_answered;
    int next_data_beat;
    logic header_issued;
    logic header_answered;
    logic write_error;
    longint last_w_edge;
    logic [MAX_BEATS-1:0] requested;
    int beats_requested;
    int beats_received;
    logic read_error;
    longint read_error_edge;      // edge of its first error beat
    logic reads_complete;
    longint handback_deadline;
  } command_t;

  command_t cmds [$];

  typedef struct {
    int command;
    logic [39:0] addr;
    int beats;
    logic header;
  } burst_record_t;

  burst_record_t write_burst_order [$];
  longint ar_rise_edge = 0;          // edge at which the current ARVALID rose
  logic ar_held = 1'b0;
  burst_record_t response_order [$];
  burst_record_t read_burst_order [$];
  logic w_mid_burst = 1'b0;

  typedef struct {
    real sent;
    real due;                        // DONE_COUNT must hold it from here on
  } response_time_t;

  response_time_t response_times [$];  // responses that DONE_COUNT may hold
  real done_counted_from = 0.0;      // responses from here on must be counted
  int done_count_missing = 0;        // responses already reported missing from DONE_COUNT
  int done_count_settled = 0;        // count read for the responses taken off response_times
  logic error_pairs [logic [17:0]];  // {op, tile} of every error response
  longint axi_transfers = 0;
  longint blend_answers = 0;

  int tile_spill [int];              // tile to its newest spill command
  int tile_slot [int];               // tile to a preloaded content slot, -1 if unknown
  int tile_generation [int];

  function automatic command_t new_command(input logic [1:0] op, input logic [15:0] tile,
                                           input logic buffer, input logic [9:0] beats);
    command_t entry;
    entry.op = op;
    entry.tile = tile;
    entry.buffer = buffer;
    entry.beats_field = beats;
    entry.expect_status = -1;
    entry.accept_edge = 0;
    entry.accept_time = 0.0;
    entry.dropped = 1'b0;
    entry.responded = 1'b0;
    entry.response_edge = 0;
    entry.response_status = '0;
    entry.taken = 1'b0;
    entry.fall_edge = -1;
    entry.rise_edge = -1;
    entry.content_slot = -1;
    entry.content_generation = 0;
    entry.source_command = -1;
    entry.config_low = 0;
    entry.config_used = -1;
    entry.bursts_issued = 0;
    entry.bursts_answered = 0;
    entry.next_data_beat = 2;
    entry.header_issued = 1'b0;
    entry.header_answered = 1'b0;
    entry.write_error = 1'b0;
    entry.last_w_edge = -1;
    entry.requested = '0;
    entry.beats_requested = 0;
    entry.beats_received = 0;
    entry.read_error = 1'b0;
    entry.read_error_edge = -1;
    entry.reads_complete = 1'b0;
    entry.handback_deadline = -1;
    return entry;
  endfunction

  function automatic logic spill_complete(input int id);
    return cmds[id].header_answered && cmds[id].bursts_answered == cmds[id].bursts_issued;
  endfunction

  function automatic logic refill_reads_finished(input int id);
    if (cmds[id].responded || cmds[id].reads_complete) begin
      return 1'b1;
    end
    if (cmds[id].read_error || cmds[id].expect_status == 2) begin
      return cmds[id].beats_requested > 0 && cmds[id].beats_received == cmds[id].beats_requested;
    end
    return 1'b0;
  endfunction

  // content that a refill should return: its source spill's snapshot or a preload
  function automatic logic refill_source(input int id, output int slot);
    int source;
    slot = -1;
    source = cmds[id].source_command;
    if (source >= 0) begin
      if (!cmds[source].taken || cmds[source].dropped) begin
        return 1'b0;
      end
      slot = cmds[source].content_slot;
      return pool_valid(slot, cmds[source].content_generation);
    end
    slot = cmds[id].content_slot;
    return pool_valid(slot, cmds[id].content_generation);
  endfunction

  function automatic int command_length(input int id);
    int slot;
    if (cmds[id].op == OP_SPILL) begin
      if (pool_valid(cmds[id].content_slot, cmds[id].content_generation)) begin
        return pool_length[cmds[id].content_slot];
      end
      return -1;
    end
    if (refill_source(id, slot)) begin
      return pool_length[slot];
    end
    return -1;
  endfunction

  function automatic logic [39:0] slot_address(input int id, input int config_index);
    return configs[config_index].base + 40'(cmds[id].tile) * 40'(SLOT_BYTES);
  endfunction

  // beat index of addr in the command's slot, trying every configuration it may use
  function automatic int slot_beat(input int id, input logic [39:0] addr, output int config_index);
    int low;
    int high;
    logic [39:0] slot;
    config_index = -1;
    if (cmds[id].config_used >= 0) begin
      low = cmds[id].config_used;
      high = low;
    end else begin
      low = cmds[id].config_low;
      high = config_at($realtime);
    end
    for (int entry = low; entry <= high; entry++) begin
      if (!configs[entry].enable && low != high && cmds[id].config_used < 0) begin
        continue;
      end
      slot = slot_address(id, entry);
      if (addr >= slot && addr < slot + 40'(32 * MAX_BEATS) && addr[4:0] == 5'd0) begin
        config_index = entry;
        return int'((addr - slot) >> 5);
      end
    end
    return -1;
  endfunction

  // BUFFERS
  // The bench follows each buffer through its owners. A hand-over from the
  // blend port shows as bp_buf_owned falling and a hand-back as it rising.
  // A free buffer is taken without a visible edge.

  localparam int BUFFER_FREE = 0;
  localparam int BUFFER_BLEND = 1;
  localparam int BUFFER_ENGINE = 2;

  int buffer_state [2];
  int buffer_command [2];
  int buffer_queue [2][$];
  quad_t shadow [2][QUADS];
  logic shadow_known [2];
  logic owned_seen [2];

  initial begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_state[buffer] = BUFFER_FREE;
      buffer_command[buffer] = -1;
      shadow_known[buffer] = 1'b0;
      owned_seen[buffer] = 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        shadow[buffer][quad] = '0;
      end
    end
  end

  function automatic void take_buffer(input int buffer, input int id, input longint edge_number);
    int head;
    head = buffer_queue[buffer].pop_front();
    if (head != id) begin
      fail($sformatf("bench buffer queue out of order (%0d, %0d)", head, id));
    end
    cmds[id].taken = 1'b1;
    if (cmds[id].op == OP_SPILL) begin
      if (shadow_known[buffer]) begin
        for (int quad = 0; quad < QUADS; quad++) begin
          work_quads[quad] = shadow[buffer][quad];
        end
        cmds[id].content_slot = pool_store_work();
        cmds[id].content_generation = pool_generation[cmds[id].content_slot];
      end else begin
        cmds[id].content_slot = -1;
      end
    end
    buffer_state[buffer] = BUFFER_ENGINE;
    buffer_command[buffer] = id;
  endfunction

  // a spill takes a buffer that no other engine holds at once
  function automatic void buffer_advance(input int buffer);
    int head;
    while (buffer_queue[buffer].size() > 0) begin
      head = buffer_queue[buffer][0];
      if (buffer_state[buffer] == BUFFER_BLEND) begin
        return;
      end
      if (buffer_state[buffer] == BUFFER_ENGINE && cmds[buffer_command[buffer]].op != OP_SPILL) begin
        return;
      end
      if (cmds[head].op != OP_SPILL) begin
        return;
      end
      take_buffer(buffer, head, cycle);
    end
  endfunction

  // BLEND PORT DRIVER

  typedef struct {
    logic buffer;
    logic [1:0] rd_en;
    logic [19:0] rd_addr;
    logic [1:0] wr_en;
    logic [19:0] wr_addr;
    logic [255:0] wr_color;
    logic [7:0] wr_cov;
    logic [7:0] wr_pend;
    int gap;                      // idle cycles before it is presented
    int expect_cycles;            // the test's own c, 0 if none
  } blend_request_t;

  typedef struct {
    longint request;
    logic buffer;
    logic [9:0] addr;
    longint earliest;
    longint latest;
    logic known;
    logic [127:0] color;
    logic [3:0] cov;
    logic [3:0] pend;
  } pending_read_t;

  blend_request_t blend_queue [$];
  blend_request_t blend_current;
  logic blend_presenting = 1'b0;
  pending_read_t pending_reads [2][$];
  int request_open [longint];
  longint blend_requests = 0;

  // stream statistics, cleared by the tests
  longint stream_first_edge = -1;
  longint stream_last_edge = -1;
  int stream_requests = 0;
  int stream_model_cycles = 0;

  initial begin
    blend_current = '{buffer: 1'b0, rd_en: '0, rd_addr: '0, wr_en: '0, wr_addr: '0,
                      wr_color: '0, wr_cov: '0, wr_pend: '0, gap: 0, expect_cycles: 0};
  end

  // ARBITER MODEL
  // The bench computes each request's cycle count c from the interface
  // formula. Where the state is not known exactly (a write register that
  // may have drained, a mask line that may have been written back, line
  // allocation after a hand-over) it keeps a lower and an upper bound.

  longint arbiter_end_low = 0;
  longint arbiter_end_high = 0;
  longint previous_start_low = 0;
  longint previous_start_high = 0;
  longint previous_accept = -10;
  longint previous_end_low = 0;
  logic arbiter_any = 1'b0;
  logic arbiter_last_buffer = 1'b0;
  longint buffer_end_low [2];
  int leftover_low [4];
  int leftover_high [4];

  logic line_valid [8];
  logic line_buffer [8];
  logic [7:0] line_quad [8];
  int line_dirty [8];                // 0 clean, 1 dirty, 2 either
  int line_pointer = 0;
  logic lines_exact = 1'b1;
  int dirty_bound = 0;               // lines that may still be dirty
  logic touched [2][QUADS];          // quads used since the last core reset

  function automatic void arbiter_reset();
    arbiter_end_low = 0;
    arbiter_end_high = 0;
    previous_start_low = 0;
    previous_start_high = 0;
    previous_accept = -10;
    previous_end_low = 0;
    arbiter_any = 1'b0;
    arbiter_last_buffer = 1'b0;
    buffer_end_low[0] = 0;
    buffer_end_low[1] = 0;
    for (int position = 0; position < 4; position++) begin
      leftover_low[position] = 0;
      leftover_high[position] = 0;
    end
    for (int line = 0; line < 8; line++) begin
      line_valid[line] = 1'b0;
      line_buffer[line] = 1'b0;
      line_quad[line] = '0;
      line_dirty[line] = 0;
    end
    line_pointer = 0;
    lines_exact = 1'b1;
    dirty_bound = 0;
    for (int quad = 0; quad < QUADS; quad++) begin
      touched[0][quad] = 1'b0;
      touched[1][quad] = 1'b0;
    end
  endfunction

  initial begin
    arbiter_reset();
  end

  function automatic int find_line(input logic buffer, input logic [7:0] quad);
    for (int line = 0; line < 8; line++) begin
      if (line_valid[line] && line_buffer[line] == buffer && line_quad[line] == quad) begin
        return line;
      end
    end
    return -1;
  endfunction

  // write-backs in free cycles of one buffer's mask macro
  function automatic void mask_writeback(input logic buffer, input longint free_low, input longint free_high);
    int dirty;
    if (free_high <= 0) begin
      return;
    end
    dirty = 0;
    for (int line = 0; line < 8; line++) begin
      if (line_valid[line] && line_buffer[line] == buffer && line_dirty[line] != 0) begin
        dirty++;
      end
    end
    for (int line = 0; line < 8; line++) begin
      if (line_valid[line] && line_buffer[line] == buffer && line_dirty[line] != 0) begin
        line_dirty[line] = free_low >= dirty ? 0 : 2;
      end
    end
  endfunction

  function automatic void lines_invalidate(input logic buffer);
    for (int line = 0; line < 8; line++) begin
      if (line_valid[line] && line_buffer[line] == buffer) begin
        line_valid[line] = 1'b0;
        line_dirty[line] = 0;
      end
    end
    lines_exact = 1'b0;
  endfunction

  // Part-select offsets are computed into variables first. With line
  // coverage, Verilator 5.046 evaluates a function call inside a part-select
  // offset after the select itself, so the select reads the wrong bits.
  function automatic logic [127:0] shadow_color(input logic buffer, input logic [9:0] addr);
    quad_t value;
    int position;
    value = shadow[buffer][quad_of(addr)];
    position = position_of(addr);
    return value[128 * position +: 128];
  endfunction

  function automatic logic [3:0] shadow_cov(input logic buffer, input logic [9:0] addr);
    quad_t value;
    int position;
    value = shadow[buffer][quad_of(addr)];
    position = position_of(addr);
    return value[512 + 4 * position +: 4];
  endfunction

  function automatic logic [3:0] shadow_pend(input logic buffer, input logic [9:0] addr);
    quad_t value;
    int position;
    value = shadow[buffer][quad_of(addr)];
    position = position_of(addr);
    return value[528 + 4 * position +: 4];
  endfunction

  function automatic void shadow_write(input logic buffer, input logic [9:0] addr, input logic [127:0] color,
                                       input logic [3:0] cov, input logic [3:0] pend);
    quad_t value;
    int quad;
    int position;
    quad = quad_of(addr);
    position = position_of(addr);
    value = shadow[buffer][quad];
    value[128 * position +: 128] = color;
    value[512 + 4 * position +: 4] = cov;
    value[528 + 4 * position +: 4] = pend;
    shadow[buffer][quad] = value;
  endfunction

  function automatic void blend_accept(input blend_request_t request, input longint edge_number);
    logic buffer;
    int reads [4];
    int writes [4];
    int held_low [4];
    int held_high [4];
    logic [7:0] quads [4];
    int quad_count;
    logic [9:0] addr;
    logic [7:0] quad;
    logic seen;
    longint start_low;
    longint start_high;
    longint free_low;
    longint free_high;
    int mask_low;
    int mask_high;
    int cycles_low;
    int cycles_high;
    int line;
    int allocated;
    logic hits [4];
    logic evicts_own;
    int own_cycles;
    int lane_position;
    pending_read_t entry;

    buffer = request.buffer;
    blend_requests++;

    if (core_quiet()) begin
      fail("blend request accepted while the core is in reset");
    end
    if (buffer_state[buffer] != BUFFER_BLEND) begin
      fail($sformatf("blend request accepted to buffer %0d, which the blend port does not own", buffer));
    end
    if (arbiter_any && previous_start_low > edge_number) begin
      fail("blend request accepted while an earlier one still waits to start");
    end
    if (arbiter_any && edge_number > previous_start_high + 1 && edge_number < previous_end_low) begin
      fail($sformatf("blend request accepted at edge %0d while the one accepted at edge %0d is held to edge %0d",
                     edge_number, previous_accept, previous_end_low));
    end

    // timeline
    start_low = max_edge(edge_number, arbiter_end_low);
    start_high = max_edge(edge_number, arbiter_end_high);
    free_low = edge_number > arbiter_end_high ? edge_number - arbiter_end_high : 0;
    free_high = edge_number > arbiter_end_low ? edge_number - arbiter_end_low : 0;
    if (!arbiter_any) begin
      free_low = 64;
      free_high = 64;
    end
    mask_writeback(1'b0, free_low, free_high);
    mask_writeback(1'b1, free_low, free_high);
    dirty_bound = free_low >= dirty_bound ? 0 : dirty_bound - int'(free_low);

    // write registers at acceptance
    for (int position = 0; position < 4; position++) begin
      reads[position] = 0;
      writes[position] = 0;
      if (!arbiter_any || free_low > 0 || arbiter_last_buffer != buffer) begin
        held_low[position] = 0;
        held_high[position] = 0;
      end else if (free_high == 0) begin
        held_low[position] = leftover_low[position];
        held_high[position] = leftover_high[position];
      end else begin
        held_low[position] = 0;
        held_high[position] = leftover_high[position];
      end
    end

    // macro accesses and distinct quads, reads before writes
    quad_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < 2 ? request.rd_en[lane] : request.wr_en[lane - 2]) begin
        addr = lane < 2 ? request.rd_addr[10 * lane +: 10] : request.wr_addr[10 * (lane - 2) +: 10];
        lane_position = position_of(addr);
        if (lane < 2) begin
          reads[lane_position]++;
        end else begin
          writes[lane_position]++;
        end
        quad = 8'(quad_of(addr));
        seen = 1'b0;
        for (int index = 0; index < quad_count; index++) begin
          if (quads[index] == quad) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          quads[quad_count] = quad;
          quad_count++;
        end
      end
    end

    // mask-line buffer
    // Every lane looks up the lines as they stand at acceptance, then the
    // misses are allocated. Once the line order is not known, a quad not used
    // since the reset still surely misses, and clean lines cost nothing to
    // evict.
    mask_low = 0;
    mask_high = 0;
    allocated = 0;
    evicts_own = 1'b0;
    for (int index = 0; index < quad_count; index++) begin
      hits[index] = find_line(buffer, quads[index]) >= 0;
    end
    for (int index = 0; index < quad_count; index++) begin
      if (!lines_exact) begin
        mask_low += touched[buffer][quads[index]] ? 0 : 1;
        mask_high += dirty_bound == 0 ? 1 : 2;
      end else if (!hits[index]) begin
        mask_low++;
        mask_high++;
        if (line_valid[line_pointer] && line_dirty[line_pointer] == 1) begin
          mask_low++;
          mask_high++;
        end else if (line_valid[line_pointer] && line_dirty[line_pointer] == 2) begin
          mask_high++;
        end
      end
      touched[buffer][quads[index]] = 1'b1;
      if (!hits[index]) begin
        allocated++;
        for (int other = 0; other < quad_count; other++) begin
          if (hits[other] && line_valid[line_pointer] && line_buffer[line_pointer] == buffer
              && line_quad[line_pointer] == quads[other]) begin
            evicts_own = 1'b1;
          end
        end
        line_valid[line_pointer] = 1'b1;
        line_buffer[line_pointer] = buffer;
        line_quad[line_pointer] = quads[index];
        line_dirty[line_pointer] = 0;
        line_pointer = (line_pointer + 1) % 8;
      end
    end

    // the order of two lines allocated by one request is not specified, nor
    // the victim when the oldest line is one that the request uses
    if (allocated > 1 || evicts_own) begin
      lines_exact = 1'b0;
    end

    cycles_low = mask_low > 1 ? mask_low : 1;
    cycles_high = mask_high > 1 ? mask_high : 1;
    for (int position = 0; position < 4; position++) begin
      own_cycles = reads[position] + (writes[position] + held_low[position] > 1 ? writes[position] + held_low[position] - 1 : 0);
      cycles_low = own_cycles > cycles_low ? own_cycles : cycles_low;
      own_cycles = reads[position] + (writes[position] + held_high[position] > 1 ? writes[position] + held_high[position] - 1 : 0);
      cycles_high = own_cycles > cycles_high ? own_cycles : cycles_high;
    end

    if (request.expect_cycles > 0 && (cycles_low != request.expect_cycles || cycles_high != request.expect_cycles)) begin
      fail($sformatf("bench model gives c = %0d to %0d for a request that the test sets at %0d",
                     cycles_low, cycles_high, request.expect_cycles));
    end

    // free mask cycles of this request; lines that it writes may be written back in them
    mask_writeback(buffer, cycles_low > mask_high ? cycles_low - mask_high : 0, cycles_high - mask_low);
    mask_writeback(!buffer, cycles_low, cycles_high);
    dirty_bound += int'(request.wr_en[0]) + int'(request.wr_en[1]);
    if (dirty_bound > 8) begin
      dirty_bound = 8;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (request.wr_en[lane]) begin
        line = find_line(buffer, 8'(quad_of(request.wr_addr[10 * lane +: 10])));
        if (line >= 0) begin
          line_dirty[line] = cycles_high - mask_low > 0 ? 2 : 1;
        end
      end
    end

    for (int position = 0; position < 4; position++) begin
      own_cycles = held_low[position] + writes[position] - (cycles_high - reads[position]);
      leftover_low[position] = own_cycles < 0 ? 0 : (own_cycles > 1 ? 1 : own_cycles);
      own_cycles = held_high[position] + writes[position] - (cycles_low - reads[position]);
      leftover_high[position] = own_cycles < 0 ? 0 : (own_cycles > 1 ? 1 : own_cycles);
    end

    previous_start_low = start_low;
    previous_start_high = start_high;
    previous_accept = edge_number;
    previous_end_low = start_low + cycles_low;
    arbiter_end_low = start_low + cycles_low;
    arbiter_end_high = start_high + cycles_high;
    buffer_end_low[buffer] = arbiter_end_low;
    arbiter_last_buffer = buffer;
    arbiter_any = 1'b1;

    if (stream_first_edge < 0) begin
      stream_first_edge = edge_number;
    end
    stream_last_edge = edge_number;
    stream_requests++;
    stream_model_cycles += cycles_high;

    // reads see the data before this request's writes
    for (int lane = 0; lane < 2; lane++) begin
      if (request.rd_en[lane]) begin
        addr = request.rd_addr[10 * lane +: 10];
        entry.request = blend_requests;
        entry.buffer = buffer;
        entry.addr = addr;
        entry.earliest = start_low + 3;
        entry.latest = start_high + 3 + cycles_high - 1;
        entry.known = shadow_known[buffer];
        entry.color = shadow_color(buffer, addr);
        entry.cov = shadow_cov(buffer, addr);
        entry.pend = shadow_pend(buffer, addr);
        pending_reads[lane].push_back(entry);
        if (request_open.exists(blend_requests)) begin
          request_open[blend_requests]++;
        end else begin
          request_open[blend_requests] = 1;
        end
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (request.wr_en[lane]) begin
        shadow_write(buffer, request.wr_addr[10 * lane +: 10], request.wr_color[128 * lane +: 128],
                     request.wr_cov[4 * lane +: 4], request.wr_pend[4 * lane +: 4]);
      end
    end
  endfunction

  function automatic void blend_responses(input longint next_edge);
    longint answered [$];
    longint oldest;
    pending_read_t entry;
    for (int lane = 0; lane < 2; lane++) begin
      if (bp_rsp_valid[lane]) begin
        if (pending_reads[lane].size() == 0) begin
          fail($sformatf("bp_rsp_valid[%0d] with no read outstanding on that lane", lane));
        end else begin
          entry = pending_reads[lane].pop_front();
          if (next_edge < entry.earliest || next_edge > entry.latest) begin
            fail($sformatf("read of pixel %h lane %0d returned at edge %0d, expected edge %0d to %0d",
                           entry.addr, lane, next_edge, entry.earliest, entry.latest));
          end
          if (entry.known && (bp_rsp_color[128 * lane +: 128] !== entry.color
                              || bp_rsp_cov[4 * lane +: 4] !== entry.cov
                              || bp_rsp_pend[4 * lane +: 4] !== entry.pend)) begin
            fail($sformatf("read of buffer %0d pixel %h lane %0d: color %h cov %h pend %h, expected %h %h %h",
                           entry.buffer, entry.addr, lane, bp_rsp_color[128 * lane +: 128],
                           bp_rsp_cov[4 * lane +: 4], bp_rsp_pend[4 * lane +: 4],
                           entry.color, entry.cov, entry.pend));
          end
          request_open[entry.request]--;
          if (request_open[entry.request] == 0) begin
            request_open.delete(entry.request);
          end
          answered.push_back(entry.request);
          blend_answers++;
        end
      end
    end
    foreach (answered[index]) begin
      if (request_open.first(oldest) && oldest < answered[index]) begin
        fail($sformatf("read of request %0d returned before request %0d was answered", answered[index], oldest));
      end
    end
    if (core_window()) begin
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      while (pending_reads[lane].size() > 0 && pending_reads[lane][0].latest < next_edge) begin
        entry = pending_reads[lane].pop_front();
        fail($sformatf("read of buffer %0d pixel %h lane %0d not returned by edge %0d",
                       entry.buffer, entry.addr, lane, entry.latest));
        request_open[entry.request]--;
        if (request_open[entry.request] == 0) begin
          request_open.delete(entry.request);
        end
      end
    end
  endfunction

  function automatic void blend_step(input longint next_edge);
    if (checks_on) begin
      blend_responses(next_edge);
    end

    if (!blend_presenting && blend_queue.size() > 0) begin
      if (blend_queue[0].gap > 0) begin
        blend_queue[0].gap--;
      end else begin
        blend_current = blend_queue.pop_front();
        blend_presenting = 1'b1;
      end
    end

    // idle payload is random, drawn in every cycle
    bp_req_valid = blend_presenting;
    bp_req_buf = 1'(next_random());
    bp_req_rd_en = 2'(next_random());
    bp_req_rd_addr = 20'(next_random());
    bp_req_wr_en = 2'(next_random());
    bp_req_wr_addr = 20'(next_random());
    bp_req_wr_color = {8{random_word()}};
    bp_req_wr_cov = 8'(next_random());
    bp_req_wr_pend = 8'(next_random());
    if (blend_presenting) begin
      bp_req_buf = blend_current.buffer;
      bp_req_rd_en = blend_current.rd_en;
      bp_req_rd_addr = blend_current.rd_addr;
      bp_req_wr_en = blend_current.wr_en;
      bp_req_wr_addr = blend_current.wr_addr;
      bp_req_wr_color = blend_current.wr_color;
      bp_req_wr_cov = blend_current.wr_cov;
      bp_req_wr_pend = blend_current.wr_pend;
    end

    if (checks_on && blend_presenting && bp_req_ready[blend_current.buffer]) begin
      blend_accept(blend_current, next_edge);
      blend_presenting = 1'b0;
    end
  endfunction

  // TILER LINK DRIVER

  typedef struct {
    logic [1:0] op;
    logic [15:0] tile;
    logic buffer;
    logic [9:0] beats;
    int expect_status;
  } tiler_command_t;

  tiler_command_t tiler_queue [$];
  tiler_command_t tiler_current;
  logic tiler_presenting = 1'b0;
  int commands_pushed = 0;
  int rsp_ready_percent = 100;
  int next_response = 0;
  int responses_seen = 0;
  logic rsp_waiting = 1'b0;
  logic [30:0] rsp_held = '0;

  initial begin
    tiler_current = '{op: '0, tile: '0, buffer: 1'b0, beats: '0, expect_status: -1};
  end

  function automatic int outstanding_commands();
    int count;
    count = 0;
    for (int id = next_response; id < cmds.size(); id++) begin
      if (!cmds[id].dropped && !cmds[id].responded) begin
        count++;
      end
    end
    return count;
  endfunction

  // commands not answered whose work is not seen to be done, so a command
  // that only waits for its response to be taken is not counted
  function automatic int running_commands();
    int count;
    count = 0;
    for (int id = next_response; id < cmds.size(); id++) begin
      if (!cmds[id].dropped && !cmds[id].responded) begin
        case (cmds[id].op)
          OP_SPILL: count += spill_complete(id) ? 0 : 1;
          OP_RESERVED: count += 0;
          default: count += cmds[id].rise_edge >= 0 ? 0 : 1;
        endcase
      end
    end
    return count;
  endfunction

  function automatic int spills_in_flight();
    int count;
    count = 0;
    foreach (cmds[id]) begin
      if (cmds[id].op == OP_SPILL && !cmds[id].dropped && !spill_complete(id)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic enable_possible(input real moment);
    int low;
    int high;
    low = config_at(moment - crossing_time());
    high = config_at(moment);
    for (int entry = low; entry <= high; entry++) begin
      if (configs[entry].enable) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void command_accept(input tiler_command_t request, input longint edge_number);
    command_t entry;
    int id;
    id = cmds.size();
    entry = new_command(request.op, request.tile, request.buffer, request.beats);
    entry.expect_status = request.expect_status;
    entry.accept_edge = edge_number;
    entry.accept_time = $realtime;
    entry.config_low = config_at($realtime - crossing_time());
    axi_idle = 1'b0;

    if (core_quiet()) begin
      fail("tiler command accepted while the core is in reset");
    end
    if (!enable_possible($realtime)) begin
      fail("tiler command accepted while CTRL.ENABLE is 0 at the core side");
    end
    if (running_commands() >= 4) begin
      fail("a fifth command accepted while four are waiting or running");
    end
    if (request.op == OP_SPILL && spills_in_flight() >= 4) begin
      fail("a SPILL accepted while four spills are in flight");
    end

    if (request.op == OP_REFILL) begin
      if (tile_spill.exists(request.tile)) begin
        entry.source_command = tile_spill[request.tile];
      end else if (tile_slot.exists(request.tile)) begin
        entry.content_slot = tile_slot[request.tile];
        entry.content_generation = tile_generation[request.tile];
      end
    end
    cmds.push_back(entry);

    if (request.op == OP_SPILL) begin
      tile_spill[request.tile] = id;
    end
    if (request.op != OP_RESERVED) begin
      buffer_queue[request.buffer].push_back(id);
      buffer_advance(request.buffer);
    end
  endfunction

  function automatic void refill_failed(input int id);
    int buffer;
    buffer = cmds[id].buffer;
    if (!cmds[id].taken) begin
      if (buffer_queue[buffer].size() > 0 && buffer_queue[buffer][0] == id && buffer_state[buffer] != BUFFER_BLEND) begin
        take_buffer(buffer, id, cycle);
      end else begin
        fail($sformatf("REFILL %0d failed before it could have taken buffer %0d", id, buffer));
        return;
      end
    end
    if (buffer_state[buffer] == BUFFER_ENGINE && buffer_command[buffer] == id) begin
      buffer_state[buffer] = BUFFER_FREE;
      shadow_known[buffer] = 1'b0;
    end
    buffer_advance(buffer);
  endfunction

  function automatic void command_response(input longint edge_number);
    int id;
    int expected_status;
    int length;
    logic [3:0] error_bit;
    response_time_t response;
    while (next_response < cmds.size() && cmds[next_response].dropped) begin
      next_response++;
    end
    if (next_response >= cmds.size()) begin
      fail("tl_rsp_valid with no command outstanding");
      return;
    end
    id = next_response;
    next_response++;

    if (tl_rsp_op != cmds[id].op || tl_rsp_tile != cmds[id].tile || tl_rsp_buf != cmds[id].buffer) begin
      fail($sformatf("response op %0d tile %h buffer %0d, expected command %0d: op %0d tile %h buffer %0d",
                     tl_rsp_op, tl_rsp_tile, tl_rsp_buf, id, cmds[id].op, cmds[id].tile, cmds[id].buffer));
    end

    if (cmds[id].op == OP_RESERVED) begin
      expected_status = 3;
    end else if (cmds[id].expect_status >= 0) begin
      expected_status = cmds[id].expect_status;
    end else if (cmds[id].op == OP_SPILL) begin
      expected_status = cmds[id].write_error ? 1 : 0;
    end else if (cmds[id].op == OP_REFILL) begin
      expected_status = cmds[id].read_error ? 1 : 0;
    end else begin
      expected_status = 0;
    end
    if (int'(tl_rsp_status) != expected_status) begin
      fail($sformatf("command %0d (op %0d tile %h) answered with status %0d, expected %0d",
                     id, cmds[id].op, cmds[id].tile, tl_rsp_status, expected_status));
    end

    length = command_length(id);
    case (cmds[id].op)
      OP_CLEAR: begin
        if (tl_rsp_beats != 0) begin
          fail($sformatf("CLEAR answered with %0d beats", tl_rsp_beats));
        end
      end
      OP_SPILL: begin
        if (length > 0 && int'(tl_rsp_beats) != length) begin
          fail($sformatf("SPILL of tile %h answered with %0d beats, record is %0d", cmds[id].tile, tl_rsp_beats, length));
        end
        if (!spill_complete(id) || cmds[id].bursts_issued == 0) begin
          fail($sformatf("SPILL of tile %h answered before every burst had its B response", cmds[id].tile));
        end
      end
      OP_REFILL: begin
        if (expected_status == 0 && length > 0 && int'(tl_rsp_beats) != length) begin
          fail($sformatf("REFILL of tile %h answered with %0d beats, record is %0d", cmds[id].tile, tl_rsp_beats, length));
        end
        if (expected_status == 0 && length > 0 && cmds[id].beats_received != length) begin
          fail($sformatf("REFILL of tile %h answered after %0d of %0d beats", cmds[id].tile, cmds[id].beats_received, length));
        end
      end
      default: begin
      end
    endcase

    cmds[id].responded = 1'b1;
    cmds[id].response_edge = edge_number;
    cmds[id].response_status = tl_rsp_status;
    responses_seen++;

    // The simulator rounds a real member of an assignment pattern to an
    // integer, so the fields are set one by one.
    response.sent = $realtime;
    response.due = $realtime + status_lag();
    response_times.push_back(response);

    if ((cmds[id].op == OP_REFILL || cmds[id].op == OP_CLEAR) && int'(tl_rsp_status) == 0 && cmds[id].rise_edge < 0) begin
      cmds[id].handback_deadline = edge_number + 64;
      handback_pending.push_back(id);
    end
    if (cmds[id].op == OP_REFILL && tl_rsp_status != 0) begin
      refill_failed(id);
    end
    if (cmds[id].op == OP_SPILL && buffer_state[cmds[id].buffer] == BUFFER_ENGINE
        && buffer_command[cmds[id].buffer] == id) begin
      buffer_state[cmds[id].buffer] = BUFFER_FREE;
      buffer_advance(cmds[id].buffer);
    end

    error_bit = '0;
    case (expected_status)
      1: error_bit = cmds[id].op == OP_SPILL ? ERROR_WRITE : ERROR_READ;
      2: error_bit = ERROR_FORMAT;
      3: error_bit = ERROR_COMMAND;
      default: error_bit = '0;
    endcase
    if (error_bit != 0) begin
      expected_error |= error_bit;
      expected_err_tile = {cmds[id].op, cmds[id].tile};
      error_pairs[expected_err_tile] = 1'b1;
    end
  endfunction

  function automatic void tiler_step(input longint next_edge);
    if (!tiler_presenting && tiler_queue.size() > 0) begin
      tiler_current = tiler_queue.pop_front();
      tiler_presenting = 1'b1;
    end
    tl_cmd_valid = tiler_presenting;
    tl_cmd_op = 2'(next_random());
    tl_cmd_tile = 16'(next_random());
    tl_cmd_buf = 1'(next_random());
    tl_cmd_beats = 10'(next_random());
    if (tiler_presenting) begin
      tl_cmd_op = tiler_current.op;
      tl_cmd_tile = tiler_current.tile;
      tl_cmd_buf = tiler_current.buffer;
      tl_cmd_beats = tiler_current.beats;
    end
    if (checks_on && tiler_presenting && tl_cmd_ready) begin
      command_accept(tiler_current, next_edge);
      tiler_presenting = 1'b0;
    end

    tl_rsp_ready = chance(rsp_ready_percent);
    if (!checks_on) begin
      return;
    end
    if (rsp_waiting && (!tl_rsp_valid || rsp_held != {tl_rsp_op, tl_rsp_tile, tl_rsp_buf, tl_rsp_status, tl_rsp_beats})) begin
      fail("tl_rsp_valid or payload changed before the transfer");
    end
    if (tl_rsp_valid && tl_rsp_ready) begin
      command_response(next_edge);
    end
    rsp_waiting = tl_rsp_valid && !tl_rsp_ready;
    rsp_held = {tl_rsp_op, tl_rsp_tile, tl_rsp_buf, tl_rsp_status, tl_rsp_beats};
  endfunction

  // AXI SCOREBOARD

  function automatic logic check_config(input int id, input int config_index, input logic [3:0] cache,
                                        input logic [2:0] prot, input logic read);
    logic [14:0] attr;
    if (cmds[id].config_used < 0) begin
      cmds[id].config_used = config_index;
    end
    attr = configs[config_index].attr;
    if (read ? (cache != attr[11:8] || prot != attr[14:12]) : (cache != attr[3:0] || prot != attr[6:4])) begin
      fail($sformatf("command %0d %s cache %h prot %h, AXI_ATTR gives %h", id, read ? "AR" : "AW", cache, prot, attr));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void write_address(input address_event_t event_record);
    int id;
    int beat;
    int config_index;
    int length;
    int beats;
    id = -1;
    beat = -1;
    foreach (cmds[index]) begin
      if (id < 0 && cmds[index].op == OP_SPILL && !cmds[index].dropped && !cmds[index].header_issued) begin
        beat = slot_beat(index, event_record.addr, config_index);
        if (beat >= 0) begin
          id = index;
        end
      end
    end
    if (id < 0) begin
      fail($sformatf("write burst at %h matches no spill that is writing", event_record.addr));
      return;
    end
    void'(check_config(id, config_index, event_record.cache, event_record.prot, 1'b0));

    beats = int'(event_record.len) + 1;
    if (beats > 4) begin
      fail($sformatf("write burst at %h has %0d beats", event_record.addr, beats));
    end
    if (int'(event_record.addr[6:0]) + 32 * beats > 128) begin
      fail($sformatf("write burst at %h of %0d beats crosses a 128-byte boundary", event_record.addr, beats));
    end
    if (!cmds[id].taken) begin
      fail($sformatf("SPILL of tile %h wrote before it took buffer %0d", cmds[id].tile, cmds[id].buffer));
    end

    length = command_length(id);
    if (beat == 0) begin
      if (beats != 2) begin
        fail($sformatf("header burst of tile %h has %0d beats", cmds[id].tile, beats));
      end
      if (length > 0 && cmds[id].next_data_beat != length) begin
        fail($sformatf("header of tile %h written after data beat %0d of %0d", cmds[id].tile, cmds[id].next_data_beat, length));
      end
      cmds[id].header_issued = 1'b1;
    end else if (beat >= 2) begin
      if (beat != cmds[id].next_data_beat) begin
        fail($sformatf("data burst of tile %h at beat %0d, expected beat %0d", cmds[id].tile, beat, cmds[id].next_data_beat));
      end
      cmds[id].next_data_beat = beat + beats;
      if (length > 0 && cmds[id].next_data_beat > length) begin
        fail($sformatf("data burst of tile %h ends at beat %0d, record is %0d beats", cmds[id].tile, cmds[id].next_data_beat, length));
      end
    end else begin
      fail($sformatf("write burst of tile %h starts at beat 1", cmds[id].tile));
    end

    // one tile
    for (int older = 0; older < id; older++) begin
      if (!cmds[older].dropped && cmds[older].tile == cmds[id].tile) begin
        if (cmds[older].op == OP_SPILL && !spill_complete(older)) begin
          fail($sformatf("SPILL %0d of tile %h wrote before the older SPILL %0d had every B", id, cmds[id].tile, older));
        end
        if (cmds[older].op == OP_REFILL && !refill_reads_finished(older)) begin
          fail($sformatf("SPILL %0d of tile %h wrote before the older REFILL %0d had its last read beat", id, cmds[id].tile, older));
        end
      end
    end

    cmds[id].bursts_issued++;
    write_burst_order.push_back('{command: id, addr: event_record.addr, beats: beats, header: beat == 0});
    response_order.push_back('{command: id, addr: event_record.addr, beats: beats, header: beat == 0});
  endfunction

  function automatic void write_data(input beat_event_t event_record);
    int id;
    int beat;
    int slot;
    if (write_burst_order.size() == 0 || write_burst_order[0].addr != event_record.burst_addr) begin
      fail($sformatf("write beat at %h does not follow its burst", event_record.addr));
      return;
    end
    id = write_burst_order[0].command;
    beat = int'((event_record.addr - slot_address(id, cmds[id].config_used)) >> 5);
    slot = cmds[id].content_slot;
    if (pool_valid(slot, cmds[id].content_generation)) begin
      if (event_record.data !== pool_data[slot][beat] || event_record.strobes !== pool_strobes[slot][beat]) begin
        fail($sformatf("SPILL of tile %h beat %0d: data %h strobes %h, expected %h strobes %h",
                       cmds[id].tile, beat, event_record.data, event_record.strobes,
                       pool_data[slot][beat], pool_strobes[slot][beat]));
      end
    end
    w_mid_burst = !event_record.last;
    if (write_burst_order[0].header && event_record.last) begin
      cmds[id].last_w_edge = event_record.edge_number;
    end
    write_burst_order[0].beats--;
    if (write_burst_order[0].beats == 0) begin
      void'(write_burst_order.pop_front());
    end
  endfunction

  function automatic void write_response(input response_event_t event_record);
    burst_record_t burst;
    if (response_order.size() == 0 || response_order[0].addr != event_record.burst_addr) begin
      fail($sformatf("B response for %h does not match a burst", event_record.burst_addr));
      return;
    end
    burst = response_order.pop_front();
    cmds[burst.command].bursts_answered++;
    if (event_record.resp >= 2) begin
      cmds[burst.command].write_error = 1'b1;
    end
    if (burst.header) begin
      cmds[burst.command].header_answered = 1'b1;
    end
  endfunction

  function automatic void read_address(input address_event_t event_record);
    int id;
    int beat;
    int config_index;
    int beats;
    int length;
    int buffer;
    logic [MAX_BEATS-1:0] requested;
    id = -1;
    beat = -1;
    foreach (cmds[index]) begin
      if (id < 0 && cmds[index].op == OP_REFILL && !cmds[index].dropped && !cmds[index].responded
          && !cmds[index].reads_complete) begin
        beat = slot_beat(index, event_record.addr, config_index);
        if (beat >= 0) begin
          id = index;
        end
      end
    end
    if (id < 0) begin
      fail($sformatf("read burst at %h matches no refill that is reading", event_record.addr));
      return;
    end
    void'(check_config(id, config_index, event_record.cache, event_record.prot, 1'b1));

    beats = int'(event_record.len) + 1;
    if (beats > 16) begin
      fail($sformatf("read burst at %h has %0d beats", event_record.addr, beats));
    end
    if (int'(event_record.addr[8:0]) + 32 * beats > 512) begin
      fail($sformatf("read burst at %h of %0d beats crosses a 512-byte boundary", event_record.addr, beats));
    end
    // ARVALID that rose at the edge of the error beat was set before the error could be seen
    if (cmds[id].read_error && ar_rise_edge > cmds[id].read_error_edge) begin
      fail($sformatf("REFILL of tile %h issued a read after a read error", cmds[id].tile));
    end

    buffer = cmds[id].buffer;
    if (!cmds[id].taken) begin
      if (buffer_queue[buffer].size() > 0 && buffer_queue[buffer][0] == id && buffer_state[buffer] != BUFFER_BLEND
          && !(buffer_state[buffer] == BUFFER_ENGINE && cmds[buffer_command[buffer]].op != OP_SPILL)) begin
        take_buffer(buffer, id, cycle);
      end else begin
        fail($sformatf("REFILL of tile %h read before buffer %0d was available to it", cmds[id].tile, buffer));
      end
    end

    length = command_length(id);
    requested = cmds[id].requested;
    for (int index = beat; index < beat + beats && index < MAX_BEATS; index++) begin
      if (requested[index]) begin
        fail($sformatf("REFILL of tile %h read beat %0d twice", cmds[id].tile, index));
      end
      if (index > 65 && requested[65:0] != {66{1'b1}}) begin
        fail($sformatf("REFILL of tile %h read beat %0d before beats 0 to 65", cmds[id].tile, index));
      end
      if (length > 0 && index >= length && cmds[id].expect_status != 2) begin
        fail($sformatf("REFILL of tile %h read beat %0d, record is %0d beats", cmds[id].tile, index, length));
      end
      requested[index] = 1'b1;
    end
    cmds[id].requested = requested;
    if (beat + beats > MAX_BEATS) begin
      fail($sformatf("REFILL of tile %h read past its slot", cmds[id].tile));
    end

    for (int older = 0; older < id; older++) begin
      if (!cmds[older].dropped && cmds[older].tile == cmds[id].tile && cmds[older].op == OP_SPILL
          && !spill_complete(older)) begin
        fail($sformatf("REFILL %0d of tile %h read before the older SPILL %0d had every B", id, cmds[id].tile, older));
      end
    end

    cmds[id].beats_requested += beats;
    read_burst_order.push_back('{command: id, addr: event_record.addr, beats: beats, header: beat == 0});
  endfunction

  // the words of a beat that its spill wrote; the rest of the slot is not defined
  function automatic logic same_words(input logic [255:0] data, input logic [255:0] expected, input logic [31:0] strobes);
    for (int lane = 0; lane < 32; lane++) begin
      if (strobes[lane] && data[8 * lane +: 8] !== expected[8 * lane +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void read_data(input beat_event_t event_record);
    int id;
    int beat;
    int slot;
    int length;
    if (read_burst_order.size() == 0 || read_burst_order[0].addr != event_record.burst_addr) begin
      fail($sformatf("read beat at %h does not follow its burst", event_record.addr));
      return;
    end
    id = read_burst_order[0].command;
    beat = int'((event_record.addr - slot_address(id, cmds[id].config_used)) >> 5);
    cmds[id].beats_received++;
    if (event_record.resp >= 2 && !cmds[id].read_error) begin
      cmds[id].read_error = 1'b1;
      cmds[id].read_error_edge = event_record.edge_number;
    end
    if (refill_source(id, slot)) begin
      if (beat < pool_length[slot] && !same_words(event_record.data, pool_data[slot][beat], pool_strobes[slot][beat])) begin
        fail($sformatf("REFILL %0d of tile %h read beat %0d that is not the record it must return", id, cmds[id].tile, beat));
      end
      length = pool_length[slot];
      if (cmds[id].beats_received == length && !cmds[id].read_error) begin
        cmds[id].reads_complete = 1'b1;
      end
    end
    read_burst_order[0].beats--;
    if (read_burst_order[0].beats == 0) begin
      void'(read_burst_order.pop_front());
    end
  endfunction

  function automatic void axi_events();
    axi_transfers += u_l2.aw_log.size() + u_l2.w_log.size() + u_l2.b_log.size() + u_l2.ar_log.size() + u_l2.r_log.size();
    while (u_l2.aw_log.size() > 0) begin
      write_address(u_l2.aw_log.pop_front());
    end
    while (u_l2.w_log.size() > 0) begin
      write_data(u_l2.w_log.pop_front());
    end
    while (u_l2.b_log.size() > 0) begin
      write_response(u_l2.b_log.pop_front());
    end
    while (u_l2.ar_log.size() > 0) begin
      read_address(u_l2.ar_log.pop_front());
    end
    while (u_l2.r_log.size() > 0) begin
      read_data(u_l2.r_log.pop_front());
    end
  endfunction

  // OWNERSHIP

  int handback_pending [$];

  function automatic void buffer_fall(input int buffer, input longint edge_number);
    int id;
    if (buffer_state[buffer] != BUFFER_BLEND) begin
      fail($sformatf("bp_buf_owned[%0d] fell while the blend port did not own it", buffer));
    end
    if (buffer_end_low[buffer] > edge_number) begin
      fail($sformatf("buffer %0d left the blend port before its last request could finish", buffer));
    end
    lines_invalidate(1'(buffer));
    if (buffer_queue[buffer].size() == 0) begin
      fail($sformatf("buffer %0d left the blend port with no command for it", buffer));
      buffer_state[buffer] = BUFFER_FREE;
      return;
    end
    id = buffer_queue[buffer][0];
    cmds[id].fall_edge = edge_number - 1;
    take_buffer(buffer, id, edge_number);
    buffer_advance(buffer);
  endfunction

  function automatic void buffer_rise(input int buffer, input longint edge_number);
    int id;
    int slot;
    if (buffer_state[buffer] == BUFFER_BLEND) begin
      fail($sformatf("bp_buf_owned[%0d] rose while the blend port owned it", buffer));
      return;
    end
    if (buffer_state[buffer] != BUFFER_ENGINE || cmds[buffer_command[buffer]].op == OP_SPILL) begin
      if (buffer_queue[buffer].size() == 0 || cmds[buffer_queue[buffer][0]].op == OP_SPILL) begin
        fail($sformatf("bp_buf_owned[%0d] rose with no REFILL or CLEAR for it", buffer));
        buffer_state[buffer] = BUFFER_BLEND;
        shadow_known[buffer] = 1'b0;
        return;
      end
      take_buffer(buffer, buffer_queue[buffer][0], edge_number);
    end
    id = buffer_command[buffer];
    cmds[id].rise_edge = edge_number - 1;
    if (cmds[id].op == OP_CLEAR) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        shadow[buffer][quad] = '0;
      end
      shadow_known[buffer] = 1'b1;
    end else begin
      if (cmds[id].responded && cmds[id].response_status != 0) begin
        fail($sformatf("buffer %0d handed back after its REFILL failed", buffer));
      end
      if (refill_source(id, slot)) begin
        for (int quad = 0; quad < QUADS; quad++) begin
          shadow[buffer][quad] = pool_quads[slot][quad];
        end
        shadow_known[buffer] = 1'b1;
        if (cmds[id].beats_received < pool_length[slot]) begin
          fail($sformatf("buffer %0d handed back after %0d of %0d beats of its REFILL", buffer,
                         cmds[id].beats_received, pool_length[slot]));
        end
      end else begin
        shadow_known[buffer] = 1'b0;
      end
    end
    buffer_state[buffer] = BUFFER_BLEND;
    buffer_command[buffer] = -1;
    buffer_advance(buffer);
  endfunction

  function automatic void ownership_step(input longint next_edge);
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (bp_req_ready[buffer] && !bp_buf_owned[buffer]) begin
        fail($sformatf("bp_req_ready[%0d] high while bp_buf_owned[%0d] is low", buffer, buffer));
      end
      if (bp_buf_owned[buffer] != owned_seen[buffer]) begin
        owned_seen[buffer] = bp_buf_owned[buffer];
        if (bp_buf_owned[buffer]) begin
          buffer_rise(buffer, next_edge);
        end else begin
          buffer_fall(buffer, next_edge);
        end
      end
    end
    for (int index = 0; index < handback_pending.size(); index++) begin
      if (cmds[handback_pending[index]].rise_edge >= 0 || cmds[handback_pending[index]].dropped) begin
        handback_pending.delete(index);
        index--;
      end else if (next_edge > cmds[handback_pending[index]].handback_deadline) begin
        fail($sformatf("buffer %0d not handed back within 64 cycles of its command's response",
                       cmds[handback_pending[index]].buffer));
        handback_pending.delete(index);
        index--;
      end
    end
  endfunction

  // CORE RESET IN THE BENCH
  // Applied at the third edge of rst_n, when the block drops its state.

  logic quiet_reported = 1'b0;

  function automatic void core_reset_bench();
    foreach (cmds[id]) begin
      if (!cmds[id].responded && !cmds[id].dropped) begin
        cmds[id].dropped = 1'b1;
        if (cmds[id].op == OP_SPILL) begin
          tile_spill.delete(cmds[id].tile);
          tile_slot[cmds[id].tile] = -1;
          tile_generation[cmds[id].tile] = 0;
        end
      end
    end
    write_burst_order.delete();
    response_order.delete();
    read_burst_order.delete();
    pending_reads[0].delete();
    pending_reads[1].delete();
    request_open.delete();
    handback_pending.delete();
    arbiter_reset();
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_state[buffer] = BUFFER_FREE;
      buffer_command[buffer] = -1;
      buffer_queue[buffer].delete();
      shadow_known[buffer] = 1'b0;
    end
    rsp_waiting = 1'b0;
  endfunction

  function automatic void check_quiet();
    if (bp_req_ready != 0 || tl_cmd_ready || tl_rsp_valid || bp_rsp_valid != 0 || m_axi_awvalid
        || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
      if (!quiet_reported) begin
        fail($sformatf("ready or valid high in core reset: bp_req_ready %b tl_cmd_ready %b tl_rsp_valid %b bp_rsp_valid %b aw %b w %b ar %b bready %b rready %b",
                       bp_req_ready, tl_cmd_ready, tl_rsp_valid, bp_rsp_valid, m_axi_awvalid, m_axi_wvalid,
                       m_axi_arvalid, m_axi_bready, m_axi_rready));
      end
      quiet_reported = 1'b1;
    end
  endfunction

  // BENCH CYCLE
  // Runs at every falling edge of clk. The block's outputs are stable until
  // the next rising edge, so every transfer at that edge is decided here and
  // the bench's inputs are driven half a cycle away from it.

  function automatic void bench_cycle();
    longint next_edge;
    next_edge = cycle + 1;

    if (!checks_on && !rst_n && core_low_edges >= 3 && !presetn && apb_low_edges >= 3) begin
      checks_on = 1'b1;
    end
    if (!rst_n && core_low_edges >= 3) begin
      if (!core_reset_applied) begin
        core_reset_applied = 1'b1;
        core_reset_bench();
      end
    end else if (rst_n) begin
      core_reset_applied = 1'b0;
    end
    if (rst_n && core_high_edges > 3) begin
      quiet_reported = 1'b0;
    end

    u_l2.step(next_edge);
    if (m_axi_arvalid && !ar_held) begin
      ar_rise_edge = cycle;
    end
    ar_held = m_axi_arvalid && !m_axi_arready;
    if (!checks_on) begin
      u_l2.aw_log.delete();
      u_l2.w_log.delete();
      u_l2.b_log.delete();
      u_l2.ar_log.delete();
      u_l2.r_log.delete();
      tiler_step(next_edge);
      blend_step(next_edge);
      return;
    end

    if (core_quiet()) begin
      check_quiet();
    end
    if (rst_n && axi_idle) begin
      check_axi_valids("after a core reset, before a command was accepted");
    end
    if (!core_window()) begin
      ownership_step(next_edge);
      if (!enable_possible($realtime) && tl_cmd_ready) begin
        fail("tl_cmd_ready high while CTRL.ENABLE is 0 at the core side");
      end
    end else if (core_reset_applied || core_quiet()) begin
      owned_seen[0] = bp_buf_owned[0];
      owned_seen[1] = bp_buf_owned[1];
    end
    if (rst_n && core_high_edges == 3 && bp_buf_owned != 0) begin
      fail("a buffer is owned by the blend port after a core reset");
    end
    axi_events();
    tiler_step(next_edge);
    blend_step(next_edge);
  endfunction

  // a run that waits for traffic which makes no progress is stopped
  longint progress_mark = 0;
  longint progress_edge = 0;

  function automatic void progress_check();
    longint mark;
    mark = cmds.size() + responses_seen + blend_requests + axi_transfers + apb_done + blend_answers;
    if (mark != progress_mark || !traffic_pending()) begin
      progress_mark = mark;
      progress_edge = cycle;
    end else if (cycle - progress_edge > 30000) begin
      fail($sformatf("no progress for 30000 cycles: %0d of %0d commands accepted, %0d answered, %0d blend requests queued, buffers %0d %0d, presenting %b %b to buffer %0d, valid aw %b w %b ar %b b %b r %b, ready %b %b",
                     cmds.size(), commands_pushed, responses_seen, blend_queue.size(), buffer_state[0], buffer_state[1],
                     tiler_presenting, blend_presenting, blend_current.buffer, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid,
                     m_axi_bvalid, m_axi_rvalid, m_axi_bready, m_axi_rready));
      finish_bench();
    end
  endfunction

  always @(negedge clk) begin
    bench_cycle();
    progress_check();
    if (error_count + u_l2.errors >= 25) begin
      $display("bench stopped after %0d errors", error_count + u_l2.errors);
      finish_bench();
    end
  end

  always @(negedge pclk) begin
    if (checks_on && apb_quiet() && apb_pready) begin
      fail("apb_pready high while the APB logic is in reset");
    end
  end

  // APB DRIVER

  real apb_complete_time = 0.0;
  longint apb_reset_edges = 0;           // pclk edges with presetn low, ever

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges <= apb_reset_edges + 1;
    end
  end

  // One process drives the APB port. Tests queue their accesses with what
  // each must return, and the process checks them in order.

  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;             // read bits to compare
    logic unmapped;                // must answer with pslverr
    int poll;                      // POLL_NONE, else what a read may return
  } apb_request_t;

  localparam int POLL_NONE = 0;
  localparam int POLL_ERR_TILE = 1;     // the {op, tile} of one error response, or the reset value
  localparam int POLL_DONE_COUNT = 2;   // a count that the crossing may lag

  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_done = 0;
  string apb_context = "";           // added to a failed read's message; a test changes it after apb_sync

  initial begin
    apb_request_t request;
    int waits;
    longint resets_before;
    logic near_reset;
    logic [31:0] data;
    logic error;
    forever begin
      @(negedge pclk);
      if (apb_requests.size() == 0) begin
        continue;
      end
      request = apb_requests.pop_front();
      resets_before = apb_reset_edges;
      near_reset = !presetn || apb_high_edges < 4;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.addr;
      data = random_word();
      apb_pwdata = request.write ? request.data : data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && waits <= 1000) begin
        @(negedge pclk);
        waits++;
      end
      if (waits > 1000) begin
        fail($sformatf("APB access to %h never completed", request.addr));
      end
      data = apb_prdata;
      error = apb_pslverr;
      apb_complete_time = $realtime + pclk_period / 2.0;
      if (waits > 0 && !near_reset && apb_reset_edges == resets_before) begin
        fail($sformatf("APB access to %h took %0d wait states outside a reset", request.addr, waits));
      end
      if (request.unmapped) begin
        if (!error || (!request.write && data != 32'h0)) begin
          fail($sformatf("APB %s of unmapped %h: pslverr %b data %h", request.write ? "write" : "read",
                         request.addr, error, data));
        end
      end else if (error) begin
        fail($sformatf("APB access to %h answered with pslverr", request.addr));
      end else if (request.write) begin
        apb_model_write(request.addr, request.data, apb_complete_time);
      end else if (request.poll != POLL_NONE) begin
        apb_poll_check(request, data, apb_complete_time);
      end else if ((data & request.mask) !== (request.data & request.mask)) begin
        fail($sformatf("APB register %h reads %h, expected %h (mask %h)%s", request.addr, data, request.data,
                       request.mask, apb_context));
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'(next_random());
      apb_paddr = 12'(next_random());
      apb_pwdata = random_word();
      apb_done++;
    end
  end

  function automatic void apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_requests.push_back('{write: 1'b1, addr: addr, data: data, mask: '0, unmapped: 1'b0, poll: POLL_NONE});
    apb_issued++;
  endfunction

  function automatic void apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    apb_requests.push_back('{write: 1'b0, addr: addr, data: expected, mask: mask, unmapped: 1'b0, poll: POLL_NONE});
    apb_issued++;
  endfunction

  function automatic void apb_unmapped(input logic [11:0] addr, input logic write);
    apb_requests.push_back('{write: write, addr: addr, data: '1, mask: '0, unmapped: 1'b1, poll: POLL_NONE});
    apb_issued++;
  endfunction

  function automatic void apb_poll(input logic [11:0] addr, input int poll);
    apb_requests.push_back('{write: 1'b0, addr: addr, data: '0, mask: '0, unmapped: 1'b0, poll: poll});
    apb_issued++;
  endfunction

  // A polled read may return any value that the register has held within
  // the status lag.
  function automatic void apb_poll_check(input apb_request_t request, input logic [31:0] data, input real done);
    int low;
    int high;
    int in_flight;
    real oldest;
    if (request.poll == POLL_ERR_TILE) begin
      if (data[31:18] != 0 || (data != 0 && !error_pairs.exists(data[17:0]))) begin
        fail($sformatf("ERR_TILE reads %h, which is no error response's op and tile", data));
      end
      return;
    end
    oldest = done - status_lag();
    low = done_count_settled;
    high = done_count_settled;
    in_flight = 0;
    foreach (response_times[index]) begin
      if (response_times[index].sent >= done_counted_from && response_times[index].due <= done) begin
        low++;
      end
      if (response_times[index].sent <= done) begin
        high++;
      end
      if (response_times[index].due > done && response_times[index].sent <= done) begin
        in_flight++;
      end
    end

    // A wrong count is reported once. Later reads are checked against the
    // count that was read, until the next presetn.
    low -= done_count_missing;
    high -= done_count_missing;
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("DONE_COUNT reads %0d, expected %0d to %0d%s", data, low + done_count_missing,
                     high + done_count_missing,
                     done_count_missing == 0 ? "" : $sformatf(", %0d missing already reported", done_count_missing)));
      done_count_missing += int'(data) < low ? low - int'(data) : high - int'(data);
    end

    // With no response in flight, the read settles every response before
    // the lag, the optional ones included. Otherwise an optional response
    // that was counted would hide a later loss. Responses held up by presetn
    // are captured within 6 pclk cycles of done_counted_from.
    if (in_flight == 0 && oldest >= done_counted_from + 6.0 * pclk_period) begin
      while (response_times.size() > 0 && response_times[0].due <= done) begin
        void'(response_times.pop_front());
      end
      done_count_settled = int'(data);
      done_count_missing = 0;
    end
  endfunction

  task automatic apb_sync();
    while (apb_done != apb_issued) begin
      @(posedge pclk);
    end
  endtask

  function automatic void apb_model_write(input logic [11:0] addr, input logic [31:0] data, input real written);
    logic changed;
    changed = 1'b0;
    case (addr)
      REG_CTRL: begin
        reg_ctrl = data & 32'h1;
        changed = 1'b1;
      end
      REG_BASE_LO: begin
        reg_base_lo = data & 32'hFFFF_F000;
        changed = 1'b1;
      end
      REG_BASE_HI: begin
        reg_base_hi = data & 32'hFF;
        changed = 1'b1;
      end
      REG_AXI_ATTR: begin
        reg_attr = data & 32'h7F7F;
        changed = 1'b1;
      end
      REG_ERROR: begin
        expected_error &= ~data[3:0];
      end
      default: begin
      end
    endcase
    if (changed) begin
      record_config(written);
    end
  endfunction

  // A response sent within the status lag before presetn, or while it is
  // applied, may or may not be counted after it, so it only widens the bound.
  function automatic void apb_model_reset(input real asserted, input real released);
    reg_ctrl = '0;
    reg_base_lo = '0;
    reg_base_hi = '0;
    reg_attr = ATTR_RESET;
    expected_error = '0;
    expected_err_tile = '0;
    record_config(released);
    while (response_times.size() > 0 && response_times[0].due < asserted) begin
      void'(response_times.pop_front());
    end
    done_counted_from = released + 3.0 * pclk_period;
    done_count_missing = 0;
    done_count_settled = 0;
  endfunction

  // A core reset alone keeps the status that has not yet crossed, and sends
  // it once the reset is over. The bench gives it until 30 pclk cycles after
  // the configuration has crossed again.
  function automatic void hold_status(input real asserted, input real released);
    real due;
    due = released + crossing_time() + 30.0 * pclk_period;
    foreach (response_times[index]) begin
      if (response_times[index].due > asserted && response_times[index].due < due) begin
        response_times[index].due = due;
      end
    end
  endfunction

  // RESET PULSES
  // Each reset is asserted a tenth of a period after a falling edge of its
  // own clock, unless a test places rst_n in the cycle itself, and held for
  // the given number of rising edges.

  task automatic pulse_core_reset(input int edges);
    @(negedge clk);
    #(clk_period * 0.1);
    hold_core_reset(edges);
  endtask

  // rst_n falls the given part of a cycle after a rising edge of clk
  task automatic pulse_core_reset_at(input real phase, input int edges);
    @(posedge clk);
    #(clk_period * phase);
    hold_core_reset(edges);
  endtask

  task automatic hold_core_reset(input int edges);
    real asserted;
    rst_n = 1'b0;
    asserted = $realtime;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b1;
    hold_status(asserted, $realtime);
  endtask

  task automatic pulse_apb_reset(input int edges);
    real asserted;
    @(negedge pclk);
    #(pclk_period * 0.1);
    presetn = 1'b0;
    asserted = $realtime;
    repeat (edges) @(posedge pclk);
    @(negedge pclk);
    #(pclk_period * 0.1);
    presetn = 1'b1;
    apb_model_reset(asserted, $realtime);
  endtask

  // rst_n falls within a clk cycle after presetn and rises long before it,
  // so the two overlap for the whole of the core reset
  task automatic pulse_both_resets(input int edges);
    fork
      pulse_apb_reset(edges);
      begin
        @(negedge presetn);
        pulse_core_reset(edges);
      end
    join
  endtask

  // TEST HELPERS

  localparam logic [39:0] BASE_DEFAULT = 40'h0C_A5F0_3000;
  localparam logic [14:0] ATTR_DEFAULT = 15'h5B23;
  localparam int CASE_RAW = 0;
  localparam int CASE_MIXED = 1;
  localparam int CASE_HALF = 2;
  localparam int CASE_BOUNDS = 3;
  localparam int CASE_RAW_LAST = 4;
  localparam int CASE_RAW_FIRST = 5;
  localparam int CASES = 6;

  quad_t case_quads [QUADS];
  logic [287:0] case_slot [MAX_BEATS];
  logic [15:0] case_lengths [CASES];
  int case_pool [CASES];
  int case_generation [CASES];
  real watchdog_ns = 0.0;

  initial begin
    for (int index = 0; index < CASES; index++) begin
      case_lengths[index] = '0;
      case_pool[index] = -1;
      case_generation[index] = 0;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      case_quads[quad] = '0;
    end
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      case_slot[beat] = '0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int issue(input logic [1:0] op, input logic [15:0] tile, input logic buffer,
                               input logic [9:0] beats = '0, input int expect_status = -1);
    tiler_queue.push_back('{op: op, tile: tile, buffer: buffer, beats: beats, expect_status: expect_status});
    commands_pushed++;
    return commands_pushed - 1;
  endfunction

  // The waits have no time-outs of their own: the bench cycle stops a run
  // that makes no progress.

  task automatic wait_command(input int id);
    while (!(id < cmds.size() && (cmds[id].responded || cmds[id].dropped))) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_blend_idle();
    while (blend_queue.size() > 0 || blend_presenting || pending_reads[0].size() > 0 || pending_reads[1].size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_owned(input int buffer);
    while (!(buffer_state[buffer] == BUFFER_BLEND && buffer_queue[buffer].size() == 0)) begin
      @(posedge clk);
    end
  endtask

  function automatic logic traffic_pending();
    return cmds.size() < commands_pushed || outstanding_commands() > 0 || tiler_presenting || tiler_queue.size() > 0
           || blend_queue.size() > 0 || blend_presenting || pending_reads[0].size() > 0 || pending_reads[1].size() > 0
           || u_l2.read_beats.size() > 0 || u_l2.write_responses.size() > 0 || u_l2.r_current || u_l2.b_current
           || apb_done != apb_issued;
  endfunction

  task automatic quiesce();
    while (traffic_pending()) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // BLEND TRAFFIC

  function automatic blend_request_t idle_request(input logic buffer);
    blend_request_t request;
    request.buffer = buffer;
    request.rd_en = '0;
    request.rd_addr = {10'(next_random()), 10'(next_random())};
    request.wr_en = '0;
    request.wr_addr = {10'(next_random()), 10'(next_random())};
    request.wr_color = {random_color(), random_color()};
    request.wr_cov = 8'(next_random());
    request.wr_pend = 8'(next_random());
    request.gap = 0;
    request.expect_cycles = 0;
    return request;
  endfunction

  function automatic void push_read(input logic buffer, input logic [9:0] first, input logic [9:0] second,
                                    input logic [1:0] enables = 2'b11, input int gap = 0);
    blend_request_t request;
    request = idle_request(buffer);
    request.rd_en = enables;
    request.rd_addr = {second, first};
    request.gap = gap;
    blend_queue.push_back(request);
  endfunction

  function automatic void push_write_quad(input logic buffer, input int quad, input quad_t value, input int gap = 0);
    blend_request_t request;
    for (int pair = 0; pair < 2; pair++) begin
      request = idle_request(buffer);
      request.wr_en = 2'b11;
      request.wr_addr = {pixel_address(quad, 2 * pair + 1), pixel_address(quad, 2 * pair)};
      request.wr_color = {value[128 * (2 * pair + 1) +: 128], value[128 * (2 * pair) +: 128]};
      request.wr_cov = {value[512 + 4 * (2 * pair + 1) +: 4], value[512 + 4 * (2 * pair) +: 4]};
      request.wr_pend = {value[528 + 4 * (2 * pair + 1) +: 4], value[528 + 4 * (2 * pair) +: 4]};
      request.gap = pair == 0 ? gap : 0;
      blend_queue.push_back(request);
    end
  endfunction

  function automatic void push_read_tile(input logic buffer);
    for (int quad = 0; quad < QUADS; quad++) begin
      push_read(buffer, pixel_address(quad, 0), pixel_address(quad, 1));
      push_read(buffer, pixel_address(quad, 2), pixel_address(quad, 3));
    end
  endfunction

  function automatic void push_write_work(input logic buffer);
    for (int quad = 0; quad < QUADS; quad++) begin
      push_write_quad(buffer, quad, work_quads[quad]);
    end
  endfunction

  task automatic read_back(input logic buffer);
    push_read_tile(buffer);
    wait_blend_idle();
  endtask

  // random reads and writes anywhere in the buffer, some on one macro
  function automatic blend_request_t random_request(input logic buffer);
    blend_request_t request;
    request = idle_request(buffer);
    request.rd_en = 2'(next_random());
    request.wr_en = 2'(next_random());
    if (chance(30)) begin
      request.wr_addr[19:10] = request.wr_addr[9:0];
    end
    if (chance(20)) begin
      request.rd_addr[9:0] = request.wr_addr[9:0];
    end
    if (chance(25)) begin
      request.rd_addr[9:0] = {request.rd_addr[9:6] ^ 4'h1, request.rd_addr[5], request.rd_addr[4:1] ^ 4'h2, request.rd_addr[0]};
      request.rd_addr[19:10] = {request.rd_addr[19:16], request.rd_addr[5], request.rd_addr[14:11], request.rd_addr[0]};
    end
    return request;
  endfunction

  // CONTENT

  function automatic quad_t random_quad(input int kind);
    return make_quad(kind, random_state);
  endfunction

  // a tile with classes in the given proportions (percent uniform, resolved, delta)
  function automatic void random_tile(input int uniform, input int resolved, input int delta);
    int roll;
    int kind;
    for (int quad = 0; quad < QUADS; quad++) begin
      roll = int'(pick(100));
      kind = roll < uniform ? 0 : roll < uniform + resolved ? 1 : roll < uniform + resolved + delta ? 2 : 3;
      work_quads[quad] = random_quad(kind);
    end
  endfunction

  function automatic string case_name(input int index);
    case (index)
      CASE_RAW: return "raw";
      CASE_MIXED: return "mixed";
      CASE_HALF: return "half";
      CASE_RAW_LAST: return "raw_last";
      CASE_RAW_FIRST: return "raw_first";
      default: return "bounds";
    endcase
  endfunction

  // reads a case of tests/cases and checks the bench's encoder against the model's slot image
  function automatic int load_case(input int index);
    string name;
    int slot;
    name = case_name(index);
    if (case_pool[index] >= 0 && pool_generation[case_pool[index]] == case_generation[index]) begin
      return case_pool[index];
    end
    $readmemh("tests/cases/lengths.hex", case_lengths);
    $readmemh({"tests/cases/", name, "_quads.hex"}, case_quads);
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      case_slot[beat] = '0;
    end
    $readmemh({"tests/cases/", name, "_slot.hex"}, case_slot);
    if (case_lengths[index] < 16'd66 || case_slot[0][287:256] != 32'hFFFF_FFFF) begin
      fail($sformatf("vectors of case %s not read", name));
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      work_quads[quad] = case_quads[quad];
    end
    slot = pool_store_work();
    if (pool_length[slot] != int'(case_lengths[index])) begin
      fail($sformatf("bench encoder gives %0d beats for case %s, the model %0d", pool_length[slot], name, case_lengths[index]));
    end
    for (int beat = 0; beat < pool_length[slot]; beat++) begin
      if ({pool_strobes[slot][beat], pool_data[slot][beat]} !== case_slot[beat]) begin
        fail($sformatf("bench encoder disagrees with the model on case %s beat %0d", name, beat));
        break;
      end
    end
    case_pool[index] = slot;
    case_generation[index] = pool_generation[slot];
    return slot;
  endfunction

  function automatic void preload(input logic [15:0] tile, input int slot);
    logic [39:0] base;
    base = {reg_base_hi[7:0], reg_base_lo[31:12], 12'h000} + 40'(tile) * 40'(SLOT_BYTES);
    for (int beat = 0; beat < pool_length[slot]; beat++) begin
      u_l2.memory[longint'((base >> 5) + 40'(beat))] = pool_data[slot][beat];
    end
    tile_spill.delete(tile);
    tile_slot[tile] = slot;
    tile_generation[tile] = pool_generation[slot];
  endfunction

  // BRING-UP

  task automatic configure(input logic [39:0] base, input logic [14:0] attr);
    apb_write(REG_BASE_LO, base[31:0]);
    apb_write(REG_BASE_HI, 32'(base[39:32]));
    apb_write(REG_AXI_ATTR, 32'(attr));
    apb_write(REG_CTRL, 32'h1);
    apb_sync();
    #(crossing_time());
  endtask

  // Only the two resets together clear the status state of the core side, so
  // at power-up both are held low for 120 ns (128 clk and 12 pclk cycles).
  task automatic start_bench();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(120.0);
    @(negedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b1;
    @(negedge pclk);
    #(pclk_period * 0.1);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    if (!checks_on) begin
      fail("resets did not act");
    end
  endtask

  task automatic bring_up();
    int first;
    int second;
    start_bench();
    configure(BASE_DEFAULT, ATTR_DEFAULT);
    first = issue(OP_CLEAR, 16'h0, 1'b0);
    second = issue(OP_CLEAR, 16'h0, 1'b1);
    wait_command(second);
    wait_owned(0);
    wait_owned(1);
  endtask

  task automatic ensure_owned(input logic buffer);
    int id;
    if (buffer_state[buffer] != BUFFER_BLEND || buffer_queue[buffer].size() != 0) begin
      id = issue(OP_CLEAR, 16'h0, buffer);
      wait_command(id);
      wait_owned(buffer);
    end
  endtask

  // one tile into a buffer through a refill of its preloaded slot
  task automatic refill_case(input int index, input logic [15:0] tile, input logic buffer, input logic give_length);
    int slot;
    int id;
    slot = load_case(index);
    preload(tile, slot);
    id = issue(OP_REFILL, tile, buffer, give_length ? 10'(pool_length[slot]) : 10'd0);
    wait_command(id);
    wait_owned(buffer);
  endtask

  // BACKGROUND BLEND TRAFFIC

  logic background_on = 1'b0;
  logic background_buffer = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (background_on && blend_queue.size() < 2 && buffer_state[background_buffer] == BUFFER_BLEND
          && buffer_queue[background_buffer].size() == 0) begin
        blend_queue.push_back(random_request(background_buffer));
      end
    end
  end

  task automatic background_stop();
    background_on = 1'b0;
    wait_blend_idle();
  endtask

  function automatic longint figure_start(input int id);
    return max_edge(cmds[id].accept_edge, cmds[id].fall_edge);
  endfunction

  // WORKLOAD
  // Refill, read back and spill each figure tile with blend traffic on the
  // other buffer. Each buffer is at the blend port when its command is
  // accepted, so every figure starts when bp_buf_owned falls.

  longint refill_figure [CASES];
  longint spill_figure [CASES];

  task automatic workload_round(input int index, input logic [15:0] tile, input logic buffer);
    int slot;
    int refill_id;
    int spill_id;
    int back_id;
    slot = load_case(index);
    preload(tile, slot);

    background_buffer = !buffer;
    background_on = 1'b1;
    refill_id = issue(OP_REFILL, tile, buffer, 10'(pool_length[slot]));
    wait_command(refill_id);
    wait_owned(buffer);
    background_stop();
    read_back(buffer);

    background_on = 1'b1;
    spill_id = issue(OP_SPILL, tile + 16'h0100, buffer);
    back_id = issue(OP_REFILL, tile + 16'h0100, buffer, 10'd0);
    wait_command(back_id);
    wait_owned(buffer);
    background_stop();
    read_back(buffer);

    if (cmds[refill_id].fall_edge < 0 || cmds[refill_id].rise_edge < 0 || cmds[spill_id].fall_edge < 0
        || cmds[spill_id].last_w_edge < 0) begin
      fail($sformatf("figures of case %0d not measured", index));
    end
    refill_figure[index] = cmds[refill_id].rise_edge - figure_start(refill_id);
    spill_figure[index] = cmds[spill_id].last_w_edge - figure_start(spill_id);
    note($sformatf("case %0d: refill %0d cycles (%0d beats), spill %0d cycles", index, refill_figure[index],
                   pool_length[slot], spill_figure[index]));
  endtask

  task automatic test_workload();
    int two_to_one [4];
    longint spill_2to1;
    longint refill_2to1;
    int spill_id;
    int back_id;
    bring_up();

    workload_round(CASE_RAW, 16'h0011, 1'b0);
    workload_round(CASE_MIXED, 16'h0012, 1'b1);
    workload_round(CASE_HALF, 16'h0013, 1'b0);
    workload_round(CASE_RAW_LAST, 16'h0014, 1'b1);
    workload_round(CASE_RAW_FIRST, 16'h0015, 1'b0);

    // blended content, ping-pong
    for (int round = 0; round < 4; round++) begin
      random_tile(25, 35, 20);
      push_write_work(1'(round));
      wait_blend_idle();
      background_buffer = !1'(round);
      background_on = 1'b1;
      spill_id = issue(OP_SPILL, 16'h0020 + 16'(round), 1'(round));
      back_id = issue(OP_REFILL, 16'h0020 + 16'(round), 1'(round), 10'd0);
      wait_command(back_id);
      wait_owned(round % 2);
      background_stop();
      read_back(1'(round));
    end
    quiesce();

    // each 2:1 figure is the worst of the 2:1 tiles
    two_to_one = '{CASE_MIXED, CASE_HALF, CASE_RAW_LAST, CASE_RAW_FIRST};
    spill_2to1 = 0;
    refill_2to1 = 0;
    foreach (two_to_one[index]) begin
      spill_2to1 = max_edge(spill_2to1, spill_figure[two_to_one[index]]);
      refill_2to1 = max_edge(refill_2to1, refill_figure[two_to_one[index]]);
    end
    for (int index = 0; index < CASES; index++) begin
      if (index != CASE_BOUNDS) begin
        $display("workload tile %s spill %0d refill %0d", case_name(index), spill_figure[index], refill_figure[index]);
      end
    end
    $display("FIGURE spill_2to1_cycles %0d", spill_2to1);
    $display("FIGURE refill_2to1_cycles %0d", refill_2to1);
    $display("FIGURE spill_raw_cycles %0d", spill_figure[CASE_RAW]);
    $display("FIGURE refill_raw_cycles %0d", refill_figure[CASE_RAW]);

    // The 2:1 goal of 300 cycles is judged by the sign-off from the FIGURE
    // lines, so a 2:1 tile over it does not fail the run.
    if (spill_figure[CASE_RAW] > 600 || refill_figure[CASE_RAW] > 600) begin
      fail("a raw figure is over its goal of 600 cycles");
    end
  endtask

  // CLASSES
  // Every model case is refilled from its slot image and read back quad by
  // quad, then spilled and checked beat by beat against the image.

  task automatic test_classes();
    int slot;
    int id;
    int spill_id;
    bring_up();

    for (int index = 0; index < 4; index++) begin
      refill_case(index, 16'h0030 + 16'(index), 1'(index), index != CASE_MIXED);
      read_back(1'(index));
      spill_id = issue(OP_SPILL, 16'h0040 + 16'(index), 1'(index));
      wait_command(spill_id);
      if (cmds[spill_id].content_slot < 0 || pool_length[cmds[spill_id].content_slot] != pool_length[case_pool[index]]) begin
        fail($sformatf("spill of case %0d does not have the case's length", index));
      end
      id = issue(OP_CLEAR, 16'h0, 1'(index));
      wait_command(id);
      wait_owned(index % 2);
    end

    // the same cases written through the blend port
    for (int index = 0; index < 4; index++) begin
      slot = load_case(index);
      for (int quad = 0; quad < QUADS; quad++) begin
        work_quads[quad] = pool_quads[slot][quad];
      end
      ensure_owned(1'(index));
      push_write_work(1'(index));
      wait_blend_idle();
      spill_id = issue(OP_SPILL, 16'h0050 + 16'(index), 1'(index));
      id = issue(OP_REFILL, 16'h0050 + 16'(index), !1'(index), 10'(pool_length[slot]));
      wait_command(id);
      wait_owned(!1'(index));
      read_back(!1'(index));
    end

    // the shortest record: a cleared buffer
    id = issue(OP_CLEAR, 16'h0, 1'b0);
    spill_id = issue(OP_SPILL, 16'h0060, 1'b0);
    id = issue(OP_REFILL, 16'h0060, 1'b1, 10'd66);
    wait_command(id);
    wait_owned(1);
    read_back(1'b1);

    // blended tiles of each class and of mixed classes
    for (int round = 0; round < 6; round++) begin
      case (round)
        0: random_tile(100, 0, 0);
        1: random_tile(0, 100, 0);
        2: random_tile(0, 0, 100);
        3: random_tile(10, 10, 10);
        default: random_tile(20, 30, 30);
      endcase
      ensure_owned(1'(round));
      push_write_work(1'(round));
      wait_blend_idle();
      spill_id = issue(OP_SPILL, 16'h0070 + 16'(round), 1'(round));
      id = issue(OP_REFILL, 16'h0070 + 16'(round), !1'(round), 10'd0);
      wait_command(id);
      wait_owned(!1'(round));
      read_back(!1'(round));
    end
    quiesce();
  endtask

  // BLEND PORT

  function automatic int formula_cycles(input int reads [4], input int writes [4]);
    int cycles;
    int own;
    cycles = 1;
    for (int position = 0; position < 4; position++) begin
      own = reads[position] + (writes[position] > 1 ? writes[position] - 1 : 0);
      cycles = own > cycles ? own : cycles;
    end
    return cycles;
  endfunction

  task automatic test_blend();
    blend_request_t request;
    int reads [4];
    int writes [4];
    int lanes [4];
    int first;
    int second;
    int id;
    int spill_id;
    int slot;
    logic [9:0] pixel;
    longint cycles;
    quad_t value;

    // a request to a buffer that is not owned is held off
    start_bench();
    configure(BASE_DEFAULT, ATTR_DEFAULT);
    push_read(1'b1, pixel_address(7, 3), pixel_address(7, 0));
    wait_cycles(200);
    if (!blend_presenting || blend_requests != 0) begin
      fail("a blend request to a free buffer was accepted");
    end
    first = issue(OP_CLEAR, 16'h0, 1'b0);
    second = issue(OP_CLEAR, 16'h0, 1'b1);
    wait_command(second);
    wait_owned(0);
    wait_owned(1);
    wait_blend_idle();

    // exact latency of a request without conflict
    request = idle_request(1'b0);
    request.rd_en = 2'b01;
    request.rd_addr[9:0] = pixel_address(5, 0);
    request.gap = 16;
    request.expect_cycles = 1;
    blend_queue.push_back(request);
    wait_blend_idle();

    // every pattern of positions over the four lanes, one quad a lane so the lines hit
    for (int quad = 40; quad < 44; quad++) begin
      push_read(1'b0, pixel_address(quad, 0), pixel_address(quad, 1), 2'b11, 16);
    end
    wait_blend_idle();
    for (int pattern = 0; pattern < 625; pattern++) begin
      lanes[0] = pattern % 5 - 1;
      lanes[1] = (pattern / 5) % 5 - 1;
      lanes[2] = (pattern / 25) % 5 - 1;
      lanes[3] = (pattern / 125) % 5 - 1;
      for (int position = 0; position < 4; position++) begin
        reads[position] = 0;
        writes[position] = 0;
      end
      request = idle_request(1'b0);
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane] >= 0) begin
          pixel = pixel_address(40 + lane, lanes[lane]);
          if (lane < 2) begin
            request.rd_en[lane] = 1'b1;
            request.rd_addr[10 * lane +: 10] = pixel;
            reads[lanes[lane]]++;
          end else begin
            request.wr_en[lane - 2] = 1'b1;
            request.wr_addr[10 * (lane - 2) +: 10] = pixel;
            writes[lanes[lane]]++;
          end
        end
      end
      request.gap = 8;
      request.expect_cycles = formula_cycles(reads, writes);
      blend_queue.push_back(request);
      if (blend_queue.size() > 16) begin
        wait_blend_idle();
      end
    end
    wait_blend_idle();

    // a write parked in its register, then a request right behind it
    for (int position = 0; position < 4; position++) begin
      for (int variant = 0; variant < 4; variant++) begin
        request = idle_request(1'b0);
        request.rd_en = 2'b01;
        request.rd_addr[9:0] = pixel_address(40, position);
        request.wr_en = 2'b01;
        request.wr_addr[9:0] = pixel_address(42, position);
        request.gap = 8;
        request.expect_cycles = 1;
        blend_queue.push_back(request);
        request = idle_request(1'b0);
        case (variant)
          0: begin
            request.wr_en = 2'b01;
            request.wr_addr[9:0] = pixel_address(43, position);
          end
          1: begin
            request.rd_en = 2'b01;
            request.rd_addr[9:0] = pixel_address(41, position);
            request.wr_en = 2'b01;
            request.wr_addr[9:0] = pixel_address(43, position);
          end
          2: begin
            request.rd_en = 2'b01;
            request.rd_addr[9:0] = pixel_address(42, position);
          end
          default: begin
            request.rd_en = 2'b11;
            request.rd_addr = {pixel_address(41, position), pixel_address(40, position)};
            request.wr_en = 2'b11;
            request.wr_addr = {pixel_address(43, position), pixel_address(42, position)};
          end
        endcase
        blend_queue.push_back(request);
        push_read(1'b0, pixel_address(42, position), pixel_address(43, position));
      end
    end
    wait_blend_idle();

    // one pixel twice in a request
    for (int position = 0; position < 4; position++) begin
      pixel = pixel_address(41, position);
      request = idle_request(1'b0);
      request.rd_en = 2'b01;
      request.rd_addr[9:0] = pixel;
      request.wr_en = 2'b01;
      request.wr_addr[9:0] = pixel;
      request.gap = 8;
      request.expect_cycles = 1;
      blend_queue.push_back(request);
      request = idle_request(1'b0);
      request.wr_en = 2'b11;
      request.wr_addr = {pixel, pixel};
      request.gap = 8;
      request.expect_cycles = 1;
      blend_queue.push_back(request);
      request = idle_request(1'b0);
      request.rd_en = 2'b11;
      request.rd_addr = {pixel, pixel};
      request.gap = 8;
      request.expect_cycles = 2;
      blend_queue.push_back(request);
    end
    wait_blend_idle();

    // dirty lines evicted by back-to-back misses
    for (int index = 0; index < 14; index++) begin
      request = idle_request(1'b0);
      request.wr_en = 2'b01;
      request.wr_addr[9:0] = pixel_address(120 + index, 0);
      request.gap = index == 0 ? 16 : 0;
      request.expect_cycles = index == 0 ? 1 : 0;
      blend_queue.push_back(request);
    end
    for (int index = 0; index < 14; index++) begin
      push_read(1'b0, pixel_address(120 + index, 0), pixel_address(120 + index, 1), 2'b11, index == 0 ? 16 : 0);
    end
    wait_blend_idle();

    // mask-line misses in two quads
    push_read(1'b0, pixel_address(100, 0), pixel_address(101, 1), 2'b11, 16);
    blend_queue[$].expect_cycles = 2;
    request = idle_request(1'b0);
    request.wr_en = 2'b11;
    request.wr_addr = {pixel_address(103, 1), pixel_address(102, 0)};
    request.gap = 16;
    request.expect_cycles = 2;
    blend_queue.push_back(request);
    request = idle_request(1'b0);
    request.rd_en = 2'b01;
    request.rd_addr[9:0] = pixel_address(104, 0);
    request.wr_en = 2'b01;
    request.wr_addr[9:0] = pixel_address(105, 3);
    request.gap = 16;
    request.expect_cycles = 2;
    blend_queue.push_back(request);
    push_read(1'b0, pixel_address(104, 2), pixel_address(106, 3), 2'b11, 16);
    wait_blend_idle();

    // a miss while the request uses the three oldest lines: eight fresh quads
    // are read in order, then one request hits the first three and misses
    for (int quad = 140; quad < 148; quad++) begin
      push_read(1'b0, pixel_address(quad, 0), pixel_address(quad, 0), 2'b01, quad == 140 ? 16 : 0);
    end
    request = idle_request(1'b0);
    request.rd_en = 2'b11;
    request.rd_addr = {pixel_address(141, 1), pixel_address(140, 0)};
    request.wr_en = 2'b11;
    request.wr_addr = {pixel_address(148, 3), pixel_address(142, 2)};
    blend_queue.push_back(request);
    for (int quad = 140; quad < 149; quad++) begin
      push_read(1'b0, pixel_address(quad, 2), pixel_address(quad, 3), 2'b11, quad == 140 ? 16 : 0);
    end
    wait_blend_idle();

    // random requests with conflicts
    for (int index = 0; index < 400; index++) begin
      blend_queue.push_back(random_request(1'(index / 50)));
    end
    wait_blend_idle();

    // sustained quad-ordered stream, writes eight requests behind the reads
    wait_cycles(16);
    stream_first_edge = -1;
    stream_requests = 0;
    stream_model_cycles = 0;
    for (int quad = 0; quad < QUADS + 4; quad++) begin
      for (int pair = 0; pair < 2; pair++) begin
        request = idle_request(1'b1);
        if (quad < QUADS) begin
          request.rd_en = 2'b11;
          request.rd_addr = {pixel_address(quad, 2 * pair + 1), pixel_address(quad, 2 * pair)};
        end
        if (quad >= 4) begin
          request.wr_en = 2'b11;
          request.wr_addr = {pixel_address(quad - 4, 2 * pair + 1), pixel_address(quad - 4, 2 * pair)};
        end
        blend_queue.push_back(request);
      end
    end
    wait_blend_idle();
    cycles = stream_last_edge - stream_first_edge + 1;
    note($sformatf("blend stream: %0d requests in %0d cycles, formula bound %0d", stream_requests, cycles,
                   stream_model_cycles));
    if (cycles * 16 > longint'(stream_requests) * 17) begin
      fail($sformatf("sustained blend stream took %0d cycles for %0d requests", cycles, stream_requests));
    end

    // hand-over right behind reads of one position with a write parked
    request = idle_request(1'b0);
    request.rd_en = 2'b11;
    request.rd_addr = {pixel_address(51, 2), pixel_address(50, 2)};
    request.wr_en = 2'b01;
    request.wr_addr[9:0] = pixel_address(52, 2);
    request.gap = 8;
    blend_queue.push_back(request);
    request = idle_request(1'b0);
    request.rd_en = 2'b11;
    request.rd_addr = {pixel_address(54, 2), pixel_address(53, 2)};
    blend_queue.push_back(request);
    wait_cycles(8);
    spill_id = issue(OP_SPILL, 16'h0080, 1'b0);
    first = issue(OP_REFILL, 16'h0080, 1'b1, 10'd0);
    second = issue(OP_REFILL, 16'h0080, 1'b0, 10'd0);
    wait_command(second);
    wait_owned(1);
    wait_owned(0);
    wait_blend_idle();
    read_back(1'b1);
    read_back(1'b0);

    // masks across a spill and a refill of one buffer
    for (int quad = 60; quad < 64; quad++) begin
      value = random_quad(3);
      push_write_quad(1'b0, quad, value);
      push_read(1'b0, pixel_address(quad, 0), pixel_address(quad, 3));
    end
    wait_blend_idle();
    spill_id = issue(OP_SPILL, 16'h0081, 1'b0);
    slot = load_case(CASE_BOUNDS);
    preload(16'h0082, slot);
    id = issue(OP_REFILL, 16'h0082, 1'b0, 10'd0);
    wait_command(id);
    wait_owned(0);
    for (int quad = 60; quad < 64; quad++) begin
      push_read(1'b0, pixel_address(quad, 0), pixel_address(quad, 3));
      push_read(1'b0, pixel_address(quad, 1), pixel_address(quad, 2));
    end
    request = idle_request(1'b0);
    request.wr_en = 2'b01;
    request.wr_addr[9:0] = pixel_address(60, 1);
    blend_queue.push_back(request);
    wait_blend_idle();
    spill_id = issue(OP_SPILL, 16'h0083, 1'b0);
    id = issue(OP_REFILL, 16'h0081, 1'b1, 10'd0);
    wait_command(id);
    wait_owned(1);
    read_back(1'b1);
    id = issue(OP_REFILL, 16'h0083, 1'b0, 10'd0);
    wait_command(id);
    wait_owned(0);
    read_back(1'b0);

    // a request held while its buffer is away, answered after the hand-back
    spill_id = issue(OP_SPILL, 16'h0084, 1'b0);
    while (!(spill_id < cmds.size() && cmds[spill_id].taken)) begin
      @(posedge clk);
    end
    push_read(1'b0, pixel_address(60, 1), pixel_address(200, 2));
    id = issue(OP_REFILL, 16'h0084, 1'b0, 10'd0);
    wait_command(id);
    wait_blend_idle();
    quiesce();
  endtask

  // REGISTER CHECKS

  task automatic check_errors();
    #(crossing_time());
    apb_expect(REG_ERROR, 32'(expected_error));
    if (expected_error != 0) begin
      apb_expect(REG_ERR_TILE, 32'(expected_err_tile));
    end
  endtask

  task automatic clear_errors();
    apb_write(REG_ERROR, 32'hF);
    apb_expect(REG_ERROR, 32'h0);
  endtask

  function automatic logic [39:0] slot_base(input logic [15:0] tile);
    return {reg_base_hi[7:0], reg_base_lo[31:12], 12'h000} + 40'(tile) * 40'(SLOT_BYTES);
  endfunction

  // takes exactly the response of command id, with tl_rsp_ready low before and after
  task automatic release_response(input int id);
    rsp_ready_percent = 100;
    while (!(id < cmds.size() && cmds[id].responded)) begin
      @(posedge clk);
    end
    rsp_ready_percent = 0;
  endtask

  task automatic check_done_count();
    #(crossing_time());
    apb_poll(REG_DONE_COUNT, POLL_DONE_COUNT);
    apb_sync();
  endtask

  task automatic check_status_idle();
    #(crossing_time());
    apb_expect(REG_STATUS, 32'h20 | 32'(bp_buf_owned));
    apb_poll(REG_DONE_COUNT, POLL_DONE_COUNT);
    apb_sync();
  endtask

  task automatic wait_reads_drained();
    int waited;
    waited = 0;
    while ((u_l2.read_beats.size() > 0 || u_l2.r_current) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail("a refill did not take every read beat that it requested");
    end
  endtask

  // AXI BACK-PRESSURE AND ERRORS

  task automatic error_spill(input logic [15:0] tile, input int burst_beat, input logic [1:0] resp, input int status);
    logic [39:0] slot;
    int id;
    random_tile(20, 20, 20);
    push_write_work(1'b0);
    wait_blend_idle();
    slot = {reg_base_hi[7:0], reg_base_lo[31:12], 12'h000} + 40'(tile) * 40'(SLOT_BYTES);
    u_l2.b_error[longint'(slot + 40'(32 * burst_beat))] = resp;
    id = issue(OP_SPILL, tile, 1'b0);
    wait_command(id);
    u_l2.b_error.delete();
    if (int'(cmds[id].response_status) != status) begin
      fail($sformatf("SPILL with BRESP %0d on beat %0d answered %0d, expected %0d", resp, burst_beat,
                     cmds[id].response_status, status));
    end
    id = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(id);
    wait_owned(0);
    check_errors();
    clear_errors();
  endtask

  task automatic error_refill(input int index, input logic [15:0] tile, input int beat, input logic [1:0] resp,
                              input int status);
    int slot;
    int id;
    logic [39:0] base;
    slot = load_case(index);
    preload(tile, slot);
    base = {reg_base_hi[7:0], reg_base_lo[31:12], 12'h000} + 40'(tile) * 40'(SLOT_BYTES);
    if (beat < 0) begin
      beat = pool_length[slot] - 1;
    end
    u_l2.r_error[longint'(base + 40'(32 * beat))] = resp;
    id = issue(OP_REFILL, tile, 1'b1, 10'd0);
    wait_command(id);
    wait_reads_drained();
    u_l2.r_error.delete();
    if (int'(cmds[id].response_status) != status) begin
      fail($sformatf("REFILL with RRESP %0d on beat %0d answered %0d, expected %0d", resp, beat,
                     cmds[id].response_status, status));
    end
    if (status != 0) begin
      wait_cycles(32);
      if (bp_buf_owned[1]) begin
        fail("buffer 1 owned by the blend port after its REFILL failed");
      end
      #(crossing_time());
      apb_expect(REG_STATUS, 32'h0, 32'h0000_000A);
      id = issue(OP_CLEAR, 16'h0, 1'b1);
      wait_command(id);
    end
    wait_owned(1);
    read_back(1'b1);
    check_errors();
    clear_errors();
  endtask

  task automatic test_axi();
    int spill_id;
    int id;
    bring_up();
    u_l2.aw_ready_percent = 60;
    u_l2.w_ready_percent = 55;
    u_l2.ar_ready_percent = 60;
    u_l2.r_gap_percent = 30;
    u_l2.b_extra_max = 24;
    rsp_ready_percent = 60;

    for (int index = 0; index < 4; index++) begin
      refill_case(index, 16'h0090 + 16'(index), 1'(index), index != CASE_HALF);
      read_back(1'(index));
      spill_id = issue(OP_SPILL, 16'h00A0 + 16'(index), 1'(index));
      id = issue(OP_REFILL, 16'h00A0 + 16'(index), !1'(index), 10'd0);
      wait_command(id);
      wait_owned(!1'(index));
      read_back(!1'(index));
    end

    // a spill that starts while the one before it still has beats for W
    for (int index = 0; index < 2; index++) begin
      ensure_owned(1'(index));
      random_tile(5, 5, 10);
      push_write_work(1'(index));
    end
    wait_blend_idle();
    u_l2.w_ready_percent = 10;
    spill_id = issue(OP_SPILL, 16'h00C0, 1'b0);
    id = issue(OP_SPILL, 16'h00C1, 1'b1);
    wait_command(id);
    u_l2.w_ready_percent = 55;
    spill_id = issue(OP_REFILL, 16'h00C1, 1'b0, 10'd0);
    id = issue(OP_REFILL, 16'h00C0, 1'b1, 10'd0);
    wait_command(id);
    wait_owned(0);
    wait_owned(1);
    read_back(1'b0);
    read_back(1'b1);

    error_spill(16'h00B0, 2, 2'd2, 1);
    error_spill(16'h00B1, 4, 2'd3, 1);
    error_spill(16'h00B2, 0, 2'd3, 1);
    error_spill(16'h00B3, 2, 2'd1, 0);
    error_refill(CASE_RAW, 16'h00B4, 10, 2'd2, 1);
    error_refill(CASE_MIXED, 16'h00B5, -1, 2'd3, 1);
    error_refill(CASE_BOUNDS, 16'h00B6, 1, 2'd2, 1);
    error_refill(CASE_HALF, 16'h00B7, 3, 2'd1, 0);
    quiesce();
    check_status_idle();
  endtask

  // REFILL HOLD AND ORDERING

  task automatic test_ordering();
    int slot;
    int first;
    int second;
    int third;
    int fourth;
    int fifth;
    int id;
    bring_up();

    // REFILL t right behind SPILL t with no length and slow B responses
    random_tile(20, 30, 30);
    push_write_work(1'b0);
    wait_blend_idle();
    u_l2.b_latency = 60;
    first = issue(OP_SPILL, 16'h0150, 1'b0);
    second = issue(OP_REFILL, 16'h0150, 1'b1, 10'd0);
    wait_command(second);
    wait_owned(1);
    read_back(1'b1);
    u_l2.b_latency = 4;

    // SPILL t accepted while the reads of REFILL t are outstanding
    slot = load_case(CASE_MIXED);
    preload(16'h0151, slot);
    third = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(third);
    wait_owned(0);
    random_tile(10, 10, 10);
    push_write_work(1'b0);
    wait_blend_idle();
    u_l2.read_latency = 60;
    first = issue(OP_REFILL, 16'h0151, 1'b1, 10'(pool_length[slot]));
    second = issue(OP_SPILL, 16'h0151, 1'b0);
    wait_command(second);
    wait_owned(1);
    read_back(1'b1);
    u_l2.read_latency = 8;
    third = issue(OP_REFILL, 16'h0151, 1'b1, 10'd0);
    wait_command(third);
    wait_owned(1);
    read_back(1'b1);

    // two SPILL t in flight with slow B responses
    third = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(third);
    wait_owned(0);
    random_tile(0, 50, 50);
    push_write_work(1'b0);
    random_tile(50, 0, 0);
    push_write_work(1'b1);
    wait_blend_idle();
    u_l2.b_latency = 80;
    first = issue(OP_SPILL, 16'h0152, 1'b0);
    second = issue(OP_SPILL, 16'h0152, 1'b1);
    third = issue(OP_REFILL, 16'h0152, 1'b0, 10'd0);
    wait_command(third);
    wait_owned(0);
    read_back(1'b0);
    u_l2.b_latency = 4;

    // a spill that waits for its buffer, with a refill of its tile behind it
    third = issue(OP_CLEAR, 16'h0, 1'b1);
    wait_command(third);
    slot = load_case(CASE_RAW);
    preload(16'h0153, slot);
    u_l2.read_latency = 40;
    first = issue(OP_REFILL, 16'h0153, 1'b0, 10'd0);
    second = issue(OP_SPILL, 16'h0154, 1'b0);
    third = issue(OP_REFILL, 16'h0154, 1'b1, 10'd0);
    wait_command(third);
    wait_owned(1);
    read_back(1'b1);
    u_l2.read_latency = 8;

    // four spills in flight hold off a fifth
    u_l2.b_latency = 300;
    first = issue(OP_SPILL, 16'h0155, 1'b0);
    second = issue(OP_SPILL, 16'h0156, 1'b1);
    third = issue(OP_SPILL, 16'h0157, 1'b0);
    fourth = issue(OP_SPILL, 16'h0158, 1'b1);
    fifth = issue(OP_SPILL, 16'h0159, 1'b0);
    while (cmds.size() <= fourth) begin
      @(posedge clk);
    end
    wait_cycles(100);
    if (cmds.size() > fifth) begin
      fail("a fifth SPILL was accepted while four were in flight");
    end
    if (tl_cmd_ready) begin
      fail("tl_cmd_ready high with four spills in flight and a SPILL waiting");
    end
    wait_command(fifth);
    u_l2.b_latency = 4;
    third = issue(OP_REFILL, 16'h0159, 1'b1, 10'd0);
    first = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(first);
    wait_owned(0);
    wait_owned(1);
    read_back(1'b1);

    // format errors leave the buffer free
    slot = load_case(CASE_MIXED);
    preload(16'h015A, slot);
    first = issue(OP_REFILL, 16'h015A, 1'b0, 10'(pool_length[slot] + 3), 2);
    wait_command(first);
    wait_reads_drained();
    wait_cycles(32);
    if (bp_buf_owned[0] || buffer_state[0] != BUFFER_FREE) begin
      fail("buffer 0 not free after a REFILL with a format error");
    end
    #(crossing_time());
    apb_expect(REG_STATUS, 32'h0, 32'h0000_0005);
    check_errors();
    second = issue(OP_REFILL, 16'h015A, 1'b0, 10'd66, 2);
    wait_command(second);
    wait_reads_drained();
    third = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(third);
    wait_owned(0);
    check_errors();

    // reserved op
    first = issue(OP_RESERVED, 16'h015B, 1'b1);
    wait_command(first);
    if (!bp_buf_owned[1] || buffer_state[1] != BUFFER_BLEND) begin
      fail("reserved op changed the owner of its buffer");
    end
    check_errors();
    clear_errors();
    quiesce();
    check_status_idle();
  endtask

  // APB REGISTERS AND CONFIGURATION CROSSING

  task automatic test_apb();
    logic [11:0] unmapped [8];
    int first;
    int second;
    int third;
    int commands_before;
    int slot;
    logic [15:0] tile;
    start_bench();

    // reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_BASE_LO, 32'h0);
    apb_expect(REG_BASE_HI, 32'h0);
    apb_expect(REG_AXI_ATTR, ATTR_RESET);
    apb_expect(REG_ERROR, 32'h0);
    apb_expect(REG_ERR_TILE, 32'h0);
    apb_expect(REG_DONE_COUNT, 32'h0);
    #(crossing_time());
    apb_expect(REG_STATUS, 32'h20);

    // fields
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_BASE_LO, 32'hFFFF_FFFF);
    apb_expect(REG_BASE_LO, 32'hFFFF_F000);
    apb_write(REG_BASE_LO, 32'hA5A5_A5A5);
    apb_expect(REG_BASE_LO, 32'hA5A5_A000);
    apb_write(REG_BASE_HI, 32'hFFFF_FFFF);
    apb_expect(REG_BASE_HI, 32'h0000_00FF);
    apb_write(REG_BASE_HI, 32'h1234_565A);
    apb_expect(REG_BASE_HI, 32'h0000_005A);
    apb_write(REG_AXI_ATTR, 32'hFFFF_FFFF);
    apb_expect(REG_AXI_ATTR, 32'h0000_7F7F);
    apb_write(REG_AXI_ATTR, 32'h0000_1234);
    apb_expect(REG_AXI_ATTR, 32'h0000_1234);
    apb_write(REG_CTRL, 32'h0000_0001);
    apb_expect(REG_CTRL, 32'h1);

    // read-only fields ignore writes
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_ERR_TILE, 32'hFFFF_FFFF);
    apb_write(REG_DONE_COUNT, 32'h0000_1234);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ERR_TILE, 32'h0);
    apb_expect(REG_DONE_COUNT, 32'h0);

    // addresses outside the map
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[index]) begin
      apb_unmapped(unmapped[index], 1'b1);
      apb_unmapped(unmapped[index], 1'b0);
    end
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_BASE_LO, 32'hA5A5_A000);
    apb_expect(REG_BASE_HI, 32'h0000_005A);
    apb_expect(REG_AXI_ATTR, 32'h0000_1234);
    apb_expect(REG_ERROR, 32'h0);

    configure(BASE_DEFAULT, ATTR_DEFAULT);
    first = issue(OP_CLEAR, 16'h0, 1'b0);
    second = issue(OP_CLEAR, 16'h0, 1'b1);
    wait_command(second);
    wait_owned(0);
    wait_owned(1);
    check_status_idle();

    // STATUS while a spill waits for its B responses
    u_l2.b_latency = 400;
    first = issue(OP_SPILL, 16'h0200, 1'b0);
    while (cmds.size() <= first) begin
      @(posedge clk);
    end
    wait_cycles(300);
    apb_expect(REG_STATUS, 32'h30, 32'h30);
    wait_command(first);
    u_l2.b_latency = 4;
    check_status_idle();

    // a BASE change between commands reaches later commands only
    first = issue(OP_CLEAR, 16'h0, 1'b0);
    second = issue(OP_SPILL, 16'h0201, 1'b1);
    wait_command(second);
    configure(40'h55_0000_0000 + BASE_DEFAULT, 15'h2A14);
    third = issue(OP_SPILL, 16'h0202, 1'b0);
    wait_command(third);
    if (configs[cmds[second].config_used].base != BASE_DEFAULT || cmds[third].config_used != configs.size() - 1) begin
      fail("BASE change did not take effect at the next command only");
    end
    first = issue(OP_CLEAR, 16'h0, 1'b1);
    wait_command(first);
    wait_owned(1);

    // a BASE change while a raw spill is running
    random_tile(0, 0, 0);
    push_write_work(1'b1);
    wait_blend_idle();
    u_l2.w_ready_percent = 40;
    first = issue(OP_SPILL, 16'h0203, 1'b1);
    while (!(first < cmds.size() && cmds[first].bursts_issued > 4)) begin
      @(posedge clk);
    end
    apb_write(REG_BASE_LO, 32'h7770_0000);
    apb_write(REG_AXI_ATTR, 32'h0000_4321);
    second = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(first);
    u_l2.w_ready_percent = 100;
    apb_sync();
    #(crossing_time());
    third = issue(OP_SPILL, 16'h0204, 1'b0);
    wait_command(third);
    if (cmds[first].config_used == cmds[third].config_used || configs[cmds[third].config_used].base[31:0] != 32'h7770_0000) begin
      fail("a running spill or the next command took the wrong configuration");
    end

    // ENABLE cleared while commands run
    u_l2.b_latency = 150;
    first = issue(OP_SPILL, 16'h0205, 1'b0);
    second = issue(OP_CLEAR, 16'h0, 1'b1);
    third = issue(OP_SPILL, 16'h0206, 1'b1);
    while (cmds.size() <= third) begin
      @(posedge clk);
    end
    apb_write(REG_CTRL, 32'h0);
    apb_sync();
    #(crossing_time());
    commands_before = cmds.size();
    first = issue(OP_CLEAR, 16'h0, 1'b0);
    second = issue(OP_CLEAR, 16'h0, 1'b1);
    wait_command(third);
    wait_cycles(400);
    if (cmds.size() != commands_before) begin
      fail("a command was accepted after ENABLE was cleared");
    end
    apb_write(REG_CTRL, 32'h1);
    wait_command(second);
    u_l2.b_latency = 4;
    wait_owned(0);
    wait_owned(1);

    // RW1C and the latest error
    first = issue(OP_RESERVED, 16'h0207, 1'b0);
    wait_command(first);
    check_errors();
    slot = load_case(CASE_MIXED);
    preload(16'h0208, slot);
    first = issue(OP_REFILL, 16'h0208, 1'b0, 10'd500, 2);
    wait_command(first);
    wait_reads_drained();
    check_errors();
    apb_write(REG_ERROR, 32'h0);
    apb_expect(REG_ERROR, 32'(ERROR_FORMAT | ERROR_COMMAND));
    apb_write(REG_ERROR, 32'(ERROR_FORMAT));
    apb_expect(REG_ERROR, 32'(ERROR_COMMAND));
    apb_write(REG_ERROR, 32'(ERROR_COMMAND));
    apb_expect(REG_ERROR, 32'h0);
    first = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(first);
    wait_owned(0);

    // Two error responses of different ops, the second one 1 to 91 cycles
    // after the first, so that it falls in every cycle of a status transfer.
    // ERR_TILE must always pair the op and tile of one response.
    rsp_ready_percent = 0;
    for (int step = 0; step < 16; step++) begin
      tile = 16'h0A00 + 16'(step);
      u_l2.b_error[longint'(slot_base(tile))] = 2'd2;
      first = issue(OP_SPILL, tile, 1'b0);
      second = issue(OP_RESERVED, 16'h0B00 + 16'(step), 1'b1);
      while (!(second < cmds.size() && spill_complete(first) && tl_rsp_valid)) begin
        @(posedge clk);
      end
      for (int index = 0; index < 12; index++) begin
        apb_poll(REG_ERR_TILE, POLL_ERR_TILE);
        apb_poll(REG_DONE_COUNT, POLL_DONE_COUNT);
      end
      release_response(first);
      wait_cycles(1 + 6 * step);
      release_response(second);
      apb_sync();
      u_l2.b_error.delete();
    end
    rsp_ready_percent = 100;
    check_errors();
    clear_errors();

    // a reserved op in every cycle, so error events meet the cycles in which status is sent
    for (int index = 0; index < 10; index++) begin
      apb_poll(REG_DONE_COUNT, POLL_DONE_COUNT);
    end
    for (int index = 0; index < 96; index++) begin
      first = issue(OP_RESERVED, 16'h0C00 + 16'(index), 1'(index));
    end
    wait_command(first);
    check_errors();
    clear_errors();
    check_status_idle();

    first = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(first);
    quiesce();
    check_status_idle();
  endtask

  // RESETS

  task automatic test_reset();
    int id;
    int first;
    int second;
    int slot;
    longint accepted;
    real fall_phase [3];

    bring_up();

    // rst_n alone in mid-burst on W, with a command, a blend request and an APB read behind it
    random_tile(0, 0, 20);
    push_write_work(1'b0);
    wait_blend_idle();
    u_l2.w_ready_percent = 30;
    id = issue(OP_SPILL, 16'h0300, 1'b0);
    while (!(id < cmds.size() && cmds[id].bursts_issued >= 3 && w_mid_burst)) begin
      @(posedge clk);
    end
    fork
      pulse_core_reset(8);
      begin
        @(negedge rst_n);
        repeat (3) @(posedge clk);
        first = issue(OP_CLEAR, 16'h0, 1'b0);
        push_read(1'b0, pixel_address(3, 0), pixel_address(3, 1));
        apb_expect(REG_BASE_LO, BASE_DEFAULT[31:0]);
        @(posedge rst_n);
        apb_expect(REG_CTRL, 32'h1);
      end
    join
    u_l2.w_ready_percent = 100;
    wait_command(first);
    wait_owned(0);
    wait_blend_idle();
    random_tile(20, 20, 20);
    push_write_work(1'b0);
    wait_blend_idle();
    id = issue(OP_SPILL, 16'h0300, 1'b0);
    second = issue(OP_REFILL, 16'h0300, 1'b1, 10'd0);
    wait_command(second);
    wait_owned(1);
    read_back(1'b1);

    // rst_n alone in mid-refill
    slot = load_case(CASE_RAW);
    preload(16'h0301, slot);
    id = issue(OP_REFILL, 16'h0301, 1'b1, 10'd0);
    while (!(id < cmds.size() && cmds[id].beats_received > 100)) begin
      @(posedge clk);
    end
    fork
      pulse_core_reset(8);
      begin
        @(negedge rst_n);
        repeat (3) @(posedge clk);
        first = issue(OP_CLEAR, 16'h0, 1'b1);
        second = issue(OP_CLEAR, 16'h0, 1'b0);
        push_read(1'b1, pixel_address(9, 2), pixel_address(10, 3));
      end
    join
    wait_command(second);
    wait_owned(0);
    wait_owned(1);
    wait_blend_idle();
    id = issue(OP_REFILL, 16'h0301, 1'b0, 10'(pool_length[slot]));
    wait_command(id);
    wait_owned(0);
    read_back(1'b0);

    // rst_n alone in mid-blend
    for (int index = 0; index < 300; index++) begin
      blend_queue.push_back(random_request(1'(index % 2)));
    end
    accepted = blend_requests;
    while (blend_requests < accepted + 60) begin
      @(posedge clk);
    end
    fork
      pulse_core_reset(8);
      begin
        @(negedge rst_n);
        repeat (3) @(posedge clk);
        blend_queue.delete();
        push_read(1'b1, pixel_address(20, 0), pixel_address(21, 1));
        first = issue(OP_CLEAR, 16'h0, 1'b1);
        second = issue(OP_CLEAR, 16'h0, 1'b0);
      end
    join
    wait_command(second);
    wait_owned(0);
    wait_owned(1);
    wait_blend_idle();

    // presetn alone with a spill running and blend traffic on the other buffer;
    // an APB write started in the reset is stretched
    random_tile(10, 10, 10);
    push_write_work(1'b0);
    wait_blend_idle();
    u_l2.w_ready_percent = 50;
    id = issue(OP_SPILL, 16'h0302, 1'b0);
    while (!(id < cmds.size() && cmds[id].bursts_issued >= 2)) begin
      @(posedge clk);
    end
    background_buffer = 1'b1;
    background_on = 1'b1;
    fork
      pulse_apb_reset(8);
      begin
        @(negedge presetn);
        repeat (2) @(posedge pclk);
        apb_write(REG_BASE_LO, 32'h4440_0000);
      end
    join
    wait_command(id);
    u_l2.w_ready_percent = 100;
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_BASE_LO, 32'h4440_0000);
    apb_expect(REG_BASE_HI, 32'h0);
    apb_expect(REG_AXI_ATTR, ATTR_RESET);
    apb_expect(REG_ERROR, 32'h0);
    apb_sync();
    check_done_count();

    // presetn alone, then an APB access, a command and a blend request in the first cycle after it
    fork
      pulse_apb_reset(8);
      begin
        @(posedge presetn);
        first = issue(OP_CLEAR, 16'h0, 1'b0);
        background_on = 1'b0;
        push_read(1'b1, pixel_address(30, 0), pixel_address(31, 3));
        apb_expect(REG_ID, ID_VALUE);
      end
    join
    wait_cycles(300);
    check_done_count();
    configure(BASE_DEFAULT, ATTR_DEFAULT);
    wait_command(first);
    wait_owned(0);
    wait_blend_idle();
    random_tile(20, 20, 20);
    push_write_work(1'b0);
    wait_blend_idle();
    id = issue(OP_SPILL, 16'h0303, 1'b0);
    second = issue(OP_REFILL, 16'h0303, 1'b0, 10'd0);
    wait_command(second);
    wait_owned(0);
    read_back(1'b0);
    check_done_count();

    // both resets together, in mid-traffic
    slot = load_case(CASE_HALF);
    preload(16'h0304, slot);
    id = issue(OP_SPILL, 16'h0305, 1'b0);
    second = issue(OP_REFILL, 16'h0304, 1'b1, 10'd0);
    while (!(second < cmds.size() && cmds[second].beats_received > 20)) begin
      @(posedge clk);
    end
    for (int index = 0; index < 40; index++) begin
      blend_queue.push_back(random_request(1'b1));
    end
    fork
      pulse_both_resets(8);
      begin
        @(negedge rst_n);
        repeat (3) @(posedge clk);
        blend_queue.delete();
        first = issue(OP_CLEAR, 16'h0, 1'b0);
        @(posedge presetn);
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_CTRL, 32'h0);
      end
    join
    configure(BASE_DEFAULT, ATTR_DEFAULT);
    id = issue(OP_REFILL, 16'h0304, 1'b1, 10'd0);
    wait_command(id);
    wait_owned(0);
    wait_owned(1);
    wait_blend_idle();
    read_back(1'b1);
    quiesce();
    check_status_idle();

    // rst_n alone while AW and W wait, then while AR waits, early, midway and late in a clk cycle
    fall_phase = '{0.1, 0.45, 0.9};
    foreach (fall_phase[index]) begin
      ensure_owned(1'b0);
      u_l2.aw_ready_percent = 0;
      u_l2.w_ready_percent = 0;
      id = issue(OP_SPILL, 16'h0310 + 16'(index), 1'b0);
      while (!(m_axi_awvalid && m_axi_wvalid)) begin
        @(posedge clk);
      end
      pulse_core_reset_at(fall_phase[index], 8);
      u_l2.aw_ready_percent = 100;
      u_l2.w_ready_percent = 100;

      slot = load_case(CASE_MIXED);
      preload(16'h0318 + 16'(index), slot);
      u_l2.ar_ready_percent = 0;
      id = issue(OP_REFILL, 16'h0318 + 16'(index), 1'b1, 10'd0);
      while (!m_axi_arvalid) begin
        @(posedge clk);
      end
      pulse_core_reset_at(fall_phase[index], 8);
      u_l2.ar_ready_percent = 100;
    end
    ensure_owned(1'b0);
    random_tile(20, 20, 20);
    push_write_work(1'b0);
    wait_blend_idle();
    id = issue(OP_SPILL, 16'h0310, 1'b0);
    second = issue(OP_REFILL, 16'h0310, 1'b1, 10'd0);
    wait_command(second);
    wait_owned(1);
    read_back(1'b1);

    // rst_n alone right after a response, with a command behind it
    id = issue(OP_CLEAR, 16'h0, 1'b0);
    wait_command(id);
    pulse_core_reset(8);
    first = issue(OP_CLEAR, 16'h0, 1'b1);
    wait_command(first);
    wait_owned(1);
    quiesce();
    check_status_idle();
  endtask

  // ERROR EVENTS ACROSS A CORE RESET
  // A spill whose header B answers SLVERR has its response taken at edge E,
  // and rst_n is first sampled low at edge E + offset, so at offsets 0 to -2
  // the response is taken in the first three edges of the reset. Once the
  // configuration has crossed again and 30 pclk cycles have passed, ERROR,
  // ERR_TILE and DONE_COUNT must hold the response. A response still waiting
  // when rst_n falls is dropped and must change none of them. The pause
  // before each spill moves its response through the phases of the status
  // handshake.

  task automatic error_across_reset(input logic [15:0] tile, input int offset, input logic taken);
    logic buffer;
    int id;
    buffer = 1'(offset);
    ensure_owned(buffer);
    wait_cycles((37 * int'(tile)) % 71);
    rsp_ready_percent = 0;
    u_l2.b_error[longint'(slot_base(tile))] = 2'd2;
    id = issue(OP_SPILL, tile, buffer);
    while (!(id < cmds.size() && spill_complete(id) && tl_rsp_valid)) begin
      @(posedge clk);
    end
    u_l2.b_error.delete();

    fork
      begin
        repeat (offset > 0 ? offset : 0) @(posedge clk);
        pulse_core_reset(8);
      end
      begin
        if (taken) begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          rsp_ready_percent = 100;
          @(posedge clk);
          rsp_ready_percent = 0;
        end
      end
    join
    if (cmds[id].responded != taken) begin
      fail($sformatf("the response of SPILL %h was %0staken, offset %0d", tile, taken ? "not " : "", offset));
    end

    wait_cycles(2);
    while (!tl_cmd_ready) begin
      @(posedge clk);
    end
    repeat (30) @(posedge pclk);
    if (taken) begin
      apb_context = $sformatf(", rst_n sampled low %0d edges after the response of SPILL %h", offset, tile);
      apb_expect(REG_ERROR, 32'(ERROR_WRITE));
      apb_expect(REG_ERR_TILE, 32'({OP_SPILL, tile}));
    end else begin
      apb_context = $sformatf(", SPILL %h dropped by the core reset", tile);
      apb_expect(REG_ERROR, 32'h0);
      apb_expect(REG_ERR_TILE, 32'(expected_err_tile));
    end
    apb_sync();
    apb_context = "";
    clear_errors();
    check_done_count();
    rsp_ready_percent = 100;
  endtask

  // RESETS ACROSS THE CONFIGURATION HANDSHAKE
  // A new BASE_LO starts a transfer, and a reset follows it after a swept
  // offset. Afterwards a refill must address its slot with the BASE that
  // the APB side holds.

  task automatic test_reset_sweep();
    int id;
    int zero_slot;
    int steps;
    logic [31:0] value;
    bring_up();
    for (int offset = -2; offset <= 80; offset++) begin
      error_across_reset(16'h0700 + 16'(offset + 2), offset, 1'b1);
    end
    error_across_reset(16'h07FF, 4, 1'b0);

    for (int quad = 0; quad < QUADS; quad++) begin
      work_quads[quad] = '0;
    end
    zero_slot = pool_store_work();

    for (int kind = 0; kind < 3; kind++) begin
      steps = kind == 0 ? 128 : 14;
      for (int step = 0; step < steps; step++) begin
        value = 32'h0100_0000 + 32'(kind << 20) + 32'(step << 12);
        apb_write(REG_BASE_LO, value);
        apb_sync();
        if (kind == 0) begin
          repeat (step) @(posedge clk);
        end else begin
          repeat (step) @(posedge pclk);
        end
        case (kind)
          0: pulse_core_reset(8);
          1: pulse_apb_reset(8);
          default: pulse_both_resets(8);
        endcase
        if (kind != 0) begin
          apb_write(REG_BASE_LO, value);
          apb_write(REG_BASE_HI, 32'(BASE_DEFAULT[39:32]));
          apb_write(REG_AXI_ATTR, 32'(ATTR_DEFAULT));
          apb_write(REG_CTRL, 32'h1);
        end
        apb_sync();
        if ($realtime < apb_complete_time + crossing_time()) begin
          #(apb_complete_time + crossing_time() - $realtime);
        end
        preload(16'h0400 + 16'(step), zero_slot);
        id = issue(OP_REFILL, 16'h0400 + 16'(step), 1'b0, 10'd0);
        wait_command(id);
        wait_owned(0);
        if (cmds[id].config_used < 0 || configs[cmds[id].config_used].base[31:0] != value) begin
          fail($sformatf("after reset kind %0d at step %0d the refill did not use BASE_LO %h", kind, step, value));
        end
        apb_poll(REG_DONE_COUNT, POLL_DONE_COUNT);
      end
    end
    read_back(1'b0);

    // rst_n 0 to 127 cycles after a response. The pause before each command
    // moves its response through the phases of the free-running status
    // handshake, which would otherwise repeat.
    for (int step = 0; step < 128; step++) begin
      wait_cycles((37 * step) % 71);
      id = issue(OP_CLEAR, 16'h0, 1'(step % 2));
      wait_command(id);
      repeat (step) @(posedge clk);
      pulse_core_reset(8);
      check_done_count();
    end

    // A response held and then taken at each edge of one status handshake
    // round (64 clk cycles, exactly 6 pclk cycles), with rst_n 74 or 69
    // cycles after it. Each trial starts at the same phase of both clocks.
    for (int step = 0; step < 128; step++) begin
      #(3.0 * pclk_period - ($realtime - 3.0 * pclk_period * $floor($realtime / (3.0 * pclk_period))));
      pulse_core_reset(8);
      rsp_ready_percent = 0;
      id = issue(OP_CLEAR, 16'h0, 1'(step % 2));
      wait_cycles(400 + step % 64);
      if (!(id < cmds.size() && !cmds[id].responded && tl_rsp_valid)) begin
        fail($sformatf("the response of command %0d was not waiting at step %0d", id, step));
      end
      release_response(id);
      wait_cycles(step < 64 ? 74 : 69);
      pulse_core_reset(8);
      check_done_count();
    end
    rsp_ready_percent = 100;
    quiesce();
    check_status_idle();
  endtask

  // RANDOM TRAFFIC

  task automatic test_random();
    logic [15:0] tiles [10];
    int buffer;
    int id;
    int slot;
    int waited;
    logic [15:0] tile;
    int choice;
    bring_up();
    tiles = '{16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0500, 16'h0501, 16'h0502, 16'hFFFF, 16'h8000};
    for (int index = 0; index < 3; index++) begin
      slot = load_case(index + 1);
      preload(tiles[5 + index], slot);
    end

    for (int iteration = 0; iteration < 60; iteration++) begin
      if (chance(30)) begin
        u_l2.aw_ready_percent = fixed_or_random(100, 40, 60);
        u_l2.w_ready_percent = fixed_or_random(100, 40, 60);
        u_l2.ar_ready_percent = fixed_or_random(100, 40, 60);
        u_l2.r_gap_percent = fixed_or_random(0, 0, 40);
        u_l2.b_extra_max = fixed_or_random(0, 0, 60);
        u_l2.read_latency = 8 + pick(3) * pick(20);
        rsp_ready_percent = fixed_or_random(100, 30, 70);
      end

      while (cmds.size() < commands_pushed) begin
        @(posedge clk);
      end
      buffer = -1;
      waited = 0;
      while (buffer < 0) begin
        buffer = pick(2);
        if (buffer_queue[buffer].size() != 0 || buffer_state[buffer] == BUFFER_ENGINE) begin
          buffer = 1 - buffer;
        end
        if (buffer_queue[buffer].size() != 0 || buffer_state[buffer] == BUFFER_ENGINE) begin
          buffer = -1;
          @(posedge clk);
          waited++;
          if (waited > 20000) begin
            fail("random run found no buffer to use");
            finish_bench();
          end
        end
      end

      if (buffer_state[buffer] == BUFFER_FREE) begin
        wait_blend_idle();
        choice = pick(10);
        tile = tiles[choice];
        if (chance(50) && (tile_spill.exists(tile) || (tile_slot.exists(tile) && tile_slot[tile] >= 0))) begin
          id = issue(OP_REFILL, tile, 1'(buffer), 10'd0);
        end else begin
          id = issue(OP_CLEAR, 16'h0, 1'(buffer));
        end
        continue;
      end

      case (pick(8))
        0: begin
          random_tile(pick(40), pick(40), pick(40));
          push_write_work(1'(buffer));
        end
        1: begin
          for (int index = 0; index < 32; index++) begin
            push_write_quad(1'(buffer), pick(QUADS), random_quad(pick(4)));
          end
        end
        2: begin
          for (int index = 0; index < 96; index++) begin
            blend_queue.push_back(random_request(1'(buffer)));
          end
        end
        3, 4: begin
          wait_blend_idle();
          choice = pick(10);
          tile = tiles[choice];
          id = issue(OP_SPILL, tile, 1'(buffer));
          if (chance(70)) begin
            id = issue(OP_REFILL, tile, chance(50) ? 1'(buffer) : !1'(buffer), 10'd0);
          end
        end
        5: begin
          wait_blend_idle();
          choice = pick(10);
          tile = tiles[choice];
          if (tile_spill.exists(tile) || (tile_slot.exists(tile) && tile_slot[tile] >= 0)) begin
            id = issue(OP_REFILL, tile, 1'(buffer), 10'd0);
          end else begin
            id = issue(OP_CLEAR, 16'h0, 1'(buffer));
          end
        end
        6: begin
          push_read_tile(1'(buffer));
        end
        default: begin
          wait_blend_idle();
          id = issue(OP_CLEAR, 16'h0, 1'(buffer));
        end
      endcase
    end

    quiesce();
    u_l2.aw_ready_percent = 100;
    u_l2.w_ready_percent = 100;
    u_l2.ar_ready_percent = 100;
    u_l2.r_gap_percent = 0;
    u_l2.b_extra_max = 0;
    rsp_ready_percent = 100;
    for (int index = 0; index < 2; index++) begin
      if (buffer_state[index] == BUFFER_BLEND) begin
        read_back(1'(index));
      end
    end
    quiesce();
    check_status_idle();
  endtask

  // SEQUENCER MODEL COUNTEREXAMPLES
  // One case for each rule of the sequencer model whose removal gave a
  // counterexample, as commands and L2 events.

  task automatic fill_buffer(input logic buffer, input int uniform);
    ensure_owned(buffer);
    random_tile(uniform, 100 - uniform, 0);
    push_write_work(buffer);
    wait_blend_idle();
  endtask

  task automatic test_sequencer();
    int slot;
    int first;
    int second;
    int third;
    int length;
    logic [15:0] tile;
    bring_up();

    // older marks: REFILL t, then SPILL t of another buffer, with slow reads
    slot = load_case(CASE_MIXED);
    preload(16'h0600, slot);
    fill_buffer(1'b1, 30);
    u_l2.read_latency = 40;
    first = issue(OP_REFILL, 16'h0600, 1'b0, 10'd0);
    second = issue(OP_SPILL, 16'h0600, 1'b1);
    wait_command(second);
    wait_command(first);
    u_l2.read_latency = 8;
    wait_owned(0);
    read_back(1'b0);
    third = issue(OP_REFILL, 16'h0600, 1'b0, 10'd0);
    wait_command(third);
    wait_owned(0);
    read_back(1'b0);

    // last bit: the count of SPILL t reaches zero while it still has bursts to send
    fill_buffer(1'b0, 60);
    u_l2.aw_pause_after_next = 40;
    first = issue(OP_SPILL, 16'h0601, 1'b0);
    second = issue(OP_REFILL, 16'h0601, 1'b1, 10'd0);
    wait_command(second);
    wait_owned(1);
    read_back(1'b1);

    // entry at acceptance: REFILL t accepted while SPILL t waits for the spill engine
    fill_buffer(1'b0, 40);
    fill_buffer(1'b1, 70);
    first = issue(OP_SPILL, 16'h0602, 1'b0);
    second = issue(OP_SPILL, 16'h0603, 1'b1);
    third = issue(OP_REFILL, 16'h0603, 1'b0, 10'd0);
    wait_command(third);
    wait_owned(0);
    read_back(1'b0);

    // two SPILL t in flight with B held back, then REFILL t
    fill_buffer(1'b0, 20);
    fill_buffer(1'b1, 80);
    u_l2.b_latency = 40;
    first = issue(OP_SPILL, 16'h0604, 1'b0);
    second = issue(OP_SPILL, 16'h0604, 1'b1);
    third = issue(OP_REFILL, 16'h0604, 1'b0, 10'd0);
    wait_command(third);
    u_l2.b_latency = 4;
    wait_owned(0);
    read_back(1'b0);

    // REFILL t swept over the header B of an older SPILL t, another SPILL t behind it
    tile = 16'h0605;
    for (int step = 0; step < 13; step++) begin
      ensure_owned(1'b1);
      push_write_quad(1'b1, pick(QUADS), random_quad(pick(4)));
      wait_blend_idle();
      first = issue(OP_SPILL, tile, 1'b1);
      while (!(first < cmds.size() && cmds[first].header_issued)) begin
        @(posedge clk);
      end
      wait_cycles(step);
      second = issue(OP_REFILL, tile, 1'b0, 10'd0);
      third = issue(OP_SPILL, tile, 1'b0);
      wait_command(third);
    end
    third = issue(OP_REFILL, tile, 1'b1, 10'd0);
    wait_command(third);
    wait_owned(1);
    read_back(1'b1);

    // SPILL t swept over the last read beat of an older REFILL t
    fill_buffer(1'b0, 100);
    first = issue(OP_SPILL, 16'h0606, 1'b0);
    wait_command(first);
    length = command_length(first);
    for (int step = 0; step < 18; step++) begin
      second = issue(OP_REFILL, 16'h0606, 1'b1, 10'd0);
      while (!(second < cmds.size() && (cmds[second].beats_received >= length - 14 + step || cmds[second].responded))) begin
        @(posedge clk);
      end
      third = issue(OP_SPILL, 16'h0606, 1'b0);
      wait_command(third);
      wait_command(second);
    end
    wait_owned(1);
    read_back(1'b1);
    quiesce();
    check_status_idle();
  endtask

  // RUN
  // Each test is its own process, which keeps the generated code of each
  // one apart.

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    u_l2.random_state = random_state ^ 32'h5BD1_E995;
    if (!(test_name inside {"workload", "classes", "blend", "axi", "ordering", "apb", "reset", "reset_sweep", "random", "sequencer"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "classes") begin
      test_classes();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "blend") begin
      test_blend();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "axi") begin
      test_axi();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "ordering") begin
      test_ordering();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "apb") begin
      test_apb();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "reset") begin
      test_reset();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "sequencer") begin
      test_sequencer();
      finish_bench();
    end
  end

  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish within 400 us");
    finish_bench();
  end

endmodule
