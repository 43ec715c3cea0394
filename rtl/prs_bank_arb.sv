// Blend port arbiter with bank conflict scheduling, color write registers and the mask-line buffer.
module prs_bank_arb (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         bp_req_valid,
  output logic [1:0]   bp_req_ready,
  input  logic         bp_req_buf,
  input  logic [1:0]   bp_req_rd_en,
  input  logic [19:0]  bp_req_rd_addr,
  input  logic [1:0]   bp_req_wr_en,
  input  logic [19:0]  bp_req_wr_addr,
  input  logic [255:0] bp_req_wr_color,
  input  logic [7:0]   bp_req_wr_cov,
  input  logic [7:0]   bp_req_wr_pend,
  output logic [1:0]   bp_rsp_valid,
  output logic [255:0] bp_rsp_color,
  output logic [7:0]   bp_rsp_cov,
  output logic [7:0]   bp_rsp_pend,
  output logic [1:0]   bp_buf_owned,
  input  logic [1:0]   own_blend,
  input  logic [1:0]   release_req,
  output logic [1:0]   release_done,
  output logic [3:0]   bl_ce,
  output logic [3:0]   bl_we,
  output logic [3:0]   bl_buf,
  output logic [31:0]  bl_addr,
  output logic [511:0] bl_wdata,
  output logic         bl_mce,
  output logic         bl_mwe,
  output logic         bl_mbuf,
  output logic [7:0]   bl_maddr,
  output logic [31:0]  bl_mwdata,
  input  logic [511:0] bl_rdata,
  input  logic [31:0]  bl_mrdata
);

  localparam int REQ_BITS = 317;

  // Request registers
  logic [REQ_BITS-1:0] req_in;
  logic [REQ_BITS-1:0] skid_req;
  logic [REQ_BITS-1:0] current_req;
  logic                skid_valid;
  logic                skid_valid_next;
  logic                current_valid;
  logic                accept;
  logic [1:0]          req_ready_q;
  logic                finish;
  logic                current_free;
  logic                current_load;
  logic                skid_load;
  logic                skid_clk;
  logic                current_clk;
  logic [3:0]          slot;           // one-hot, zero from slot 4 on
  logic                first_slot;

  // Lanes 0 and 1 are the reads, 2 and 3 the writes
  logic                req_buf;
  logic [3:0]          lane_en;
  logic [39:0]         lane_addr;
  logic [31:0]         lane_quad;
  logic [7:0]          lane_pos;
  logic [255:0]        write_color;
  logic [15:0]         write_bits;     // per write lane: pending 7:4, covered 3:0
  logic [15:0]         quad_same;      // 4 * lane + lane

  // Color macros, per position
  logic [7:0]          read_on;        // 2 * position + read lane
  logic [7:0]          write_on;       // 2 * position + write lane
  logic [7:0]          read_count;
  logic [3:0]          held;
  logic [11:0]         cost;
  logic [2:0]          cost_max;
  logic [3:0]          first_read;
  logic [3:0]          first_old;
  logic [3:0]          first_pair;
  logic [3:0]          first_busy;
  logic [3:0]          first_keep;
  logic [3:0]          next_read;
  logic [11:0]         next_old;       // 3 * position + slot - 1, slots 1 to 3
  logic [11:0]         next_pair;
  logic [11:0]         next_busy;
  logic [11:0]         next_keep;
  logic [3:0]          plan_read;
  logic [11:0]         plan_old;
  logic [11:0]         plan_pair;
  logic [11:0]         plan_busy;
  logic [11:0]         plan_keep;
  logic [2:0]          plan_cost;
  logic                color_last;
  logic [3:0]          read_now;
  logic [3:0]          read_lane;
  logic [3:0]          old_now;
  logic [3:0]          pair_now;
  logic [3:0]          pair_data;
  logic [3:0]          busy;
  logic [3:0]          keep_now;
  logic [3:0]          drain_buf;
  logic [3:0]          drain_now;
  logic [3:0]          target_buf;
  logic [3:0]          bypass_now;

  // Write registers, index 4 * buffer + position
  logic [7:0]          write_reg_valid;
  logic [7:0]          write_reg_load;
  logic [7:0]          write_reg_clear;
  logic [7:0]          write_reg_clk;
  logic [7:0]          write_reg_quad [8];
  logic [127:0]        write_reg_color [8];
  logic [31:0]         keep_quad;
  logic [511:0]        keep_color;

  // Mask-line buffer
  logic                line_clk;
  logic [7:0]          line_data_clk;
  logic [7:0]          line_valid;
  logic [7:0]          line_dirty;
  logic [7:0]          line_buf;
  logic [63:0]         line_quad;
  logic [31:0]         line_mask [8];
  logic [31:0]         line_mask_next [8];
  logic [7:0]          line_pending;
  logic [7:0]          line_match;
  logic [7:0]          replace_ptr;    // one-hot, oldest line
  logic [31:0]         ptr_at;         // replace_ptr rotated by 0 to 3
  logic [31:0]         hit;            // 8 * lane + line
  logic [3:0]          lane_miss;
  logic                any_miss;
  logic [3:0]          fill_first;
  logic [7:0]          fill_quad;
  logic [3:0]          fill_lane;
  logic                other_miss;
  logic [7:0]          protect;
  logic [2:0]          protect_at;
  logic [3:0]          dirty_at;
  logic [7:0]          victim;
  logic                victim_dirty;
  logic [8:0]          victim_tag;
  logic                evict_pending;
  logic [7:0]          evict_line;
  logic                evict_buf;
  logic [7:0]          evict_quad;
  logic                evict_now;
  logic                fill_now;
  logic [7:0]          idle_candidate;
  logic [7:0]          idle_line;
  logic                idle_now;
  logic [7:0]          out_line;
  logic                mask_last;
  logic                merge_now;
  logic [15:0]         merge_line;     // 8 * write lane + line
  logic [7:0]          invalidate;
  logic [1:0]          release_quiet;
  logic                release_busy;

  // Read lanes
  logic                read_same_pos;
  logic [1:0]          color_now;
  logic [1:0]          color_done;
  logic [1:0]          mask_now;
  logic [1:0]          mask_done;
  logic [1:0]          respond_now;
  logic [7:0]          pick_macro;     // 4 * lane + position
  logic [15:0]         pick_reg;       // 8 * lane + write register

  // Return stage, one cycle behind the macro access
  logic [1:0]          return_color_en;
  logic [3:0]          return_pos;
  logic [7:0]          return_pick_macro;
  logic [15:0]         return_pick_reg;
  logic [1:0]          return_mask_en;
  logic [1:0]          return_mask_fill;
  logic [15:0]         return_mask_line;
  logic [1:0]          return_valid;
  logic [7:0]          return_fill;
  logic [15:0]         return_merge;
  logic [3:0]          return_write_pos;
  logic [15:0]         return_write_bits;
  logic [255:0]        read_color;
  logic [63:0]         lane_mask;
  logic [1:0]          rsp_clk;

  // REQUEST INTAKE

  assign req_in = {bp_req_wr_color, bp_req_wr_pend, bp_req_wr_cov, bp_req_wr_addr, bp_req_rd_addr,
                   bp_req_wr_en, bp_req_rd_en, bp_req_buf};

  // The register still holds 1 in the first cycle of a reset, so the reset masks it.
  assign bp_req_ready = req_ready_q & {2{!reset}};
  assign accept = bp_req_valid & bp_req_ready[bp_req_buf];
  assign current_free = !current_valid | finish;
  assign current_load = current_free & (skid_valid | accept);
  assign skid_load = accept & !current_free;
  assign skid_valid_next = (skid_valid & !current_free) | skid_load;

  prs_clock_gate u_gate_skid (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (skid_clk)
  );

  prs_clock_gate u_gate_current (
    .clk     (clk),
    .enable  (current_load),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (current_clk)
  );

  // Ready is registered, so one request can arrive while the current one turns out to
  // conflict. It waits in the skid register until the current one finishes.
  always_ff @(posedge skid_clk) begin
    skid_req <= req_in;
  end

  always_ff @(posedge current_clk) begin
    current_req <= skid_valid ? skid_req : req_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      current_valid <= 1'b0;
      slot <= 4'd1;
    end else begin
      skid_valid <= skid_valid_next;
      current_valid <= !current_free | skid_valid | accept;
      slot <= (finish | !current_valid) ? 4'd1 : {slot[2:0], 1'b0};
    end
  end

  assign first_slot = current_valid & slot[0];

  // LANE DECODE

  assign req_buf = current_req[0];
  assign lane_en = current_req[4:1];
  assign lane_addr = current_req[44:5];
  assign write_color = current_req[316:61];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_quad[8 * k +: 4] = lane_addr[10 * k + 1 +: 4];
      lane_quad[8 * k + 4 +: 4] = lane_addr[10 * k + 6 +: 4];
      lane_pos[2 * k] = lane_addr[10 * k];
      lane_pos[2 * k + 1] = lane_addr[10 * k + 5];
    end
    for (int w = 0; w < 2; w++) begin
      write_bits[8 * w +: 4] = current_req[45 + 4 * w +: 4];
      write_bits[8 * w + 4 +: 4] = current_req[53 + 4 * w +: 4];
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        quad_same[4 * k + j] = lane_quad[8 * k +: 8] == lane_quad[8 * j +: 8];
      end
    end
  end

  // COLOR SCHEDULE

  // A position takes its reads first, then every write of the request and the parked write
  // except the newest, which stays in the write register. Later slots are free for drains.
  // The write register counts as held when the request reaches its first slot. That slot
  // is decoded straight from the request. Slots 1 to 3 use a plan registered in the first
  // slot, which keeps the macro pins a few gates from the flops.
  always_comb begin
    cost_max = 3'd1;
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 2; l++) begin
        read_on[2 * p + l] = lane_en[l] & (lane_pos[2 * l +: 2] == 2'(p));
        write_on[2 * p + l] = lane_en[2 + l] & (lane_pos[2 * (2 + l) +: 2] == 2'(p));
      end
      read_count[2 * p +: 2] = {read_on[2 * p] & read_on[2 * p + 1], read_on[2 * p] ^ read_on[2 * p + 1]};
      held[p] = write_reg_valid[4 * req_buf + p];
      if (write_on[2 * p] & write_on[2 * p + 1]) begin
        cost[3 * p +: 3] = {1'b0, read_count[2 * p +: 2]} + 3'd1 + {2'd0, held[p]};
      end else if (write_on[2 * p] | write_on[2 * p + 1]) begin
        cost[3 * p +: 3] = {1'b0, read_count[2 * p +: 2]} + {2'd0, held[p]};
      end else begin
        cost[3 * p +: 3] = {1'b0, read_count[2 * p +: 2]};
      end
      if (cost[3 * p +: 3] > cost_max) begin
        cost_max = cost[3 * p +: 3];
      end
      first_read[p] = read_on[2 * p] | read_on[2 * p + 1];
      first_old[p] = !first_read[p] & held[p] & (write_on[2 * p] | write_on[2 * p + 1]);
      first_pair[p] = !first_read[p] & !held[p] & write_on[2 * p] & write_on[2 * p + 1];
      first_busy[p] = cost[3 * p +: 3] != 3'd0;
      first_keep[p] = (write_on[2 * p] | write_on[2 * p + 1]) & (cost[3 * p +: 3] <= 3'd1);
      next_read[p] = read_on[2 * p] & read_on[2 * p + 1];
      for (int k = 1; k < 4; k++) begin
        next_old[3 * p + k - 1] = held[p] & (write_on[2 * p] | write_on[2 * p + 1])
                                  & (read_count[2 * p +: 2] == 2'(k));
        next_pair[3 * p + k - 1] = write_on[2 * p] & write_on[2 * p + 1]
                                   & ({1'b0, read_count[2 * p +: 2]} + {2'd0, held[p]} == 3'(k));
        next_busy[3 * p + k - 1] = cost[3 * p +: 3] > 3'(k);
        next_keep[3 * p + k - 1] = (write_on[2 * p] | write_on[2 * p + 1]) & (cost[3 * p +: 3] == 3'(k + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_slot) begin
      plan_read <= next_read;
      plan_old <= next_old;
      plan_pair <= next_pair;
      plan_busy <= next_busy;
      plan_keep <= next_keep;
      plan_cost <= cost_max;
    end
  end

  always_comb begin
    if (first_slot) begin
      color_last = cost_max == 3'd1;
    end else if (slot[1]) begin
      color_last = plan_cost <= 3'd2;
    end else if (slot[2]) begin
      color_last = plan_cost <= 3'd3;
    end else begin
      color_last = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      if (first_slot) begin
        read_now[p] = first_read[p];
        read_lane[p] = !read_on[2 * p];
        old_now[p] = first_old[p];
        pair_now[p] = first_pair[p];
        pair_data[p] = !held[p] & write_on[2 * p] & write_on[2 * p + 1];
        busy[p] = first_busy[p];
        keep_now[p] = first_keep[p];
      end else begin
        read_now[p] = current_valid & slot[1] & plan_read[p];
        read_lane[p] = 1'b1;
        old_now[p] = current_valid & |(slot[3:1] & plan_old[3 * p +: 3]);
        pair_now[p] = current_valid & |(slot[3:1] & plan_pair[3 * p +: 3]);
        pair_data[p] = pair_now[p];
        busy[p] = current_valid & |(slot[3:1] & plan_busy[3 * p +: 3]);
        keep_now[p] = current_valid & |(slot[3:1] & plan_keep[3 * p +: 3]);
      end
      if (current_valid) begin
        drain_buf[p] = write_reg_valid[4 * req_buf + p] ? req_buf : !req_buf;
      end else begin
        drain_buf[p] = !write_reg_valid[p];
      end
      drain_now[p] = !busy[p] & write_reg_valid[4 * drain_buf[p] + p];
      target_buf[p] = busy[p] ? req_buf : drain_buf[p];
      bypass_now[p] = read_now[p] & write_reg_valid[4 * req_buf + p]
                      & (write_reg_quad[4 * req_buf + p] == lane_quad[8 * read_lane[p] +: 8]);
    end
  end

  // COLOR MACRO PINS

  // A write from a register while the position is busy is the parked write of the request's
  // own buffer, which is also the drain candidate, so the drain buffer selects its data. The
  // first slot picks lane 0 data without looking at the reads, because a read ignores it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bl_ce[p] = busy[p] | drain_now[p];
      bl_we[p] = !read_now[p];
      bl_buf[p] = target_buf[p];
      if (read_now[p]) begin
        bl_addr[8 * p +: 8] = lane_quad[8 * read_lane[p] +: 8];
      end else if (pair_now[p]) begin
        bl_addr[8 * p +: 8] = lane_quad[23:16];
      end else begin
        bl_addr[8 * p +: 8] = write_reg_quad[4 * drain_buf[p] + p];
      end
      bl_wdata[128 * p +: 128] = ({128{pair_data[p]}} & write_color[127:0])
                                 | ({128{!pair_data[p] & !drain_buf[p]}} & write_reg_color[p])
                                 | ({128{!pair_data[p] & drain_buf[p]}} & write_reg_color[4 + p]);
    end
  end

  // WRITE REGISTERS

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      keep_quad[8 * p +: 8] = write_on[2 * p + 1] ? lane_quad[31:24] : lane_quad[23:16];
      keep_color[128 * p +: 128] = ({128{write_on[2 * p + 1]}} & write_color[255:128])
                                   | ({128{write_on[2 * p] & !write_on[2 * p + 1]}} & write_color[127:0]);
      for (int b = 0; b < 2; b++) begin
        write_reg_load[4 * b + p] = keep_now[p] & (req_buf == 1'(b));
        write_reg_clear[4 * b + p] = (old_now[p] | drain_now[p]) & (target_buf[p] == 1'(b));
      end
    end
  end

  for (genvar r = 0; r < 8; r++) begin : gen_write_reg
    logic [7:0]   quad;
    logic [127:0] color;

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_reg_load[r]),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (write_reg_clk[r])
    );

    always_ff @(posedge write_reg_clk[r]) begin
      quad <= keep_quad[8 * (r % 4) +: 8];
      color <= keep_color[128 * (r % 4) +: 128];
    end

    assign write_reg_quad[r] = quad;
    assign write_reg_color[r] = color;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_reg_valid <= '0;
    end else begin
      write_reg_valid <= write_reg_load | (write_reg_valid & ~write_reg_clear);
    end
  end

  // MASK-LINE LOOKUP

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line_match[i] = line_valid[i] & (line_buf[i] == req_buf);
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        hit[8 * k + i] = lane_en[k] & line_match[i] & (line_quad[8 * i +: 8] == lane_quad[8 * k +: 8]);
      end
      lane_miss[k] = current_valid & lane_en[k] & !(|hit[8 * k +: 8]);
    end
    any_miss = |lane_miss;
    protect = hit[7:0] | hit[15:8] | hit[23:16] | hit[31:24];
  end

  // The first missing lane picks the quad to fill, and every lane of that quad is served by it
  always_comb begin
    fill_first[0] = lane_miss[0];
    fill_first[1] = lane_miss[1] & !lane_miss[0];
    fill_first[2] = lane_miss[2] & !lane_miss[1] & !lane_miss[0];
    fill_first[3] = lane_miss[3] & !lane_miss[2] & !lane_miss[1] & !lane_miss[0];
    fill_quad = '0;
    for (int k = 0; k < 4; k++) begin
      fill_quad = fill_quad | ({8{fill_first[k]}} & lane_quad[8 * k +: 8]);
      fill_lane[k] = lane_miss[k] & |(fill_first & quad_same[4 * k +: 4]);
    end
    other_miss = |(lane_miss & ~fill_lane);
  end

  // VICTIM SELECTION

  // The victim is the oldest line that the request does not use. At most three lines are in
  // use while a quad misses, so the search covers the four oldest.
  always_comb begin
    ptr_at[7:0] = replace_ptr;
    ptr_at[15:8] = {replace_ptr[6:0], replace_ptr[7]};
    ptr_at[23:16] = {replace_ptr[5:0], replace_ptr[7:6]};
    ptr_at[31:24] = {replace_ptr[4:0], replace_ptr[7:5]};
    for (int k = 0; k < 3; k++) begin
      protect_at[k] = |(protect & ptr_at[8 * k +: 8]);
    end
    for (int k = 0; k < 4; k++) begin
      dirty_at[k] = |(ptr_at[8 * k +: 8] & line_valid & line_dirty);
    end
    if (!protect_at[0]) begin
      victim = ptr_at[7:0];
      victim_dirty = dirty_at[0];
    end else if (!protect_at[1]) begin
      victim = ptr_at[15:8];
      victim_dirty = dirty_at[1];
    end else if (!protect_at[2]) begin
      victim = ptr_at[23:16];
      victim_dirty = dirty_at[2];
    end else begin
      victim = ptr_at[31:24];
      victim_dirty = dirty_at[3];
    end
    victim_tag = '0;
    for (int i = 0; i < 8; i++) begin
      victim_tag = victim_tag | ({9{victim[i]}} & {line_buf[i], line_quad[8 * i +: 8]});
    end
  end

  // MASK MACRO SCHEDULE

  // One mask access a slot: the write-back of the line evicted in the slot before, else a
  // fill, else a write-back of any dirty line whose data is not being updated this cycle
  assign evict_now = current_valid & evict_pending;
  assign fill_now = current_valid & !evict_pending & any_miss;
  assign line_pending = return_fill | return_merge[7:0] | return_merge[15:8];
  assign idle_candidate = line_valid & line_dirty & ~line_pending;

  always_comb begin
    idle_line = '0;
    for (int i = 7; i >= 0; i--) begin
      if (idle_candidate[i]) begin
        idle_line = 8'd1 << i;
      end
    end
  end

  assign idle_now = !evict_now & !fill_now & (|idle_candidate);
  assign out_line = evict_now ? evict_line : idle_line;

  always_comb begin
    bl_mce = evict_now | fill_now | idle_now;
    bl_mwe = !fill_now;
    bl_mbuf = (evict_now & evict_buf) | (fill_now & req_buf) | (!evict_now & !any_miss & |(idle_line & line_buf));
    bl_maddr = {8{evict_now}} & evict_quad;
    for (int k = 0; k < 4; k++) begin
      bl_maddr = bl_maddr | ({8{!evict_pending & fill_first[k]}} & lane_quad[8 * k +: 8]);
    end
    for (int i = 0; i < 8; i++) begin
      bl_maddr = bl_maddr | ({8{!evict_pending & !any_miss & idle_line[i]}} & line_quad[8 * i +: 8]);
    end
    bl_mwdata = '0;
    for (int i = 0; i < 8; i++) begin
      bl_mwdata = bl_mwdata | ({32{out_line[i]}} & line_mask[i]);
    end
  end

  assign mask_last = evict_now ? !any_miss : (!fill_now | (!other_miss & !victim_dirty));

  // Writes merge once every quad of the request is present: in the first slot when all hit,
  // else in the slot of the last fill. Reads have taken their mask bits by then.
  assign merge_now = current_valid & ((first_slot & !any_miss) | (fill_now & !other_miss));

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (!merge_now) begin
        merge_line[8 * w +: 8] = '0;
      end else if (fill_now & fill_lane[2 + w]) begin
        merge_line[8 * w +: 8] = victim;
      end else begin
        merge_line[8 * w +: 8] = hit[8 * (2 + w) +: 8];
      end
    end
  end

  // RELEASE

  // While a buffer is being released, neither buffer takes requests, so the parked writes
  // and dirty lines of the released one find idle macro cycles and the release always ends
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_quiet[b] = release_req[b] & !(current_valid & (req_buf == 1'(b)))
                         & !(skid_valid & (skid_req[0] == 1'(b))) & !(accept & (bp_req_buf == 1'(b)));
    end
    for (int i = 0; i < 8; i++) begin
      invalidate[i] = line_valid[i] & release_quiet[line_buf[i]] & !line_dirty[i] & !line_pending[i];
    end
  end

  assign release_busy = |(release_req & ~release_done);

  // MASK-LINE STATE

  prs_clock_gate u_gate_line (
    .clk     (clk),
    .enable  (current_valid | (|line_pending) | (|(line_valid & line_dirty)) | (|release_req)),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line_valid <= '0;
      line_dirty <= '0;
      replace_ptr <= 8'd1;
      evict_pending <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (fill_now & victim[i]) begin
          line_valid[i] <= 1'b1;
          line_dirty[i] <= merge_line[i] | merge_line[8 + i];
        end else begin
          line_valid[i] <= line_valid[i] & !invalidate[i];
          line_dirty[i] <= (line_dirty[i] & !(idle_now & idle_line[i])) | merge_line[i] | merge_line[8 + i];
        end
      end
      if (fill_now) begin
        replace_ptr <= {victim[6:0], victim[7]};
        evict_pending <= victim_dirty;
      end else if (evict_now) begin
        evict_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge line_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (fill_now & victim[i]) begin
        line_buf[i] <= req_buf;
        line_quad[8 * i +: 8] <= fill_quad;
      end
    end
    if (fill_now) begin
      evict_line <= victim;
      evict_buf <= victim_tag[8];
      evict_quad <= victim_tag[7:0];
    end
  end

  // Mask data of a fill, with the request's writes applied in lane order
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [31:0] old_word;
      old_word = line_mask[i];
      for (int q = 0; q < 4; q++) begin
        logic merge0;
        logic merge1;
        merge1 = return_merge[8 + i] & (return_write_pos[3:2] == 2'(q));
        merge0 = return_merge[i] & (return_write_pos[1:0] == 2'(q)) & !merge1;
        line_mask_next[i][4 * q +: 4] = ({4{merge1}} & return_write_bits[11:8])
                                        | ({4{merge0}} & return_write_bits[3:0])
                                        | ({4{!merge0 & !merge1 & return_fill[i]}} & bl_mrdata[4 * q +: 4])
                                        | ({4{!merge0 & !merge1 & !return_fill[i]}} & old_word[4 * q +: 4]);
        line_mask_next[i][16 + 4 * q +: 4] = ({4{merge1}} & return_write_bits[15:12])
                                             | ({4{merge0}} & return_write_bits[7:4])
                                             | ({4{!merge0 & !merge1 & return_fill[i]}} & bl_mrdata[16 + 4 * q +: 4])
                                             | ({4{!merge0 & !merge1 & !return_fill[i]}} & old_word[16 + 4 * q +: 4]);
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : gen_line_data
    logic [31:0] mask;

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (line_pending[i]),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (line_data_clk[i])
    );

    always_ff @(posedge line_data_clk[i]) begin
      mask <= line_mask_next[i];
    end

    assign line_mask[i] = mask;
  end

  // READ LANES

  // A read lane answers once both its color and its mask bits have been taken. They can come
  // in different slots, so each half of the response register loads on its own.
  assign read_same_pos = lane_en[0] & lane_en[1] & (lane_pos[1:0] == lane_pos[3:2]);
  assign color_now[0] = lane_en[0] & first_slot;
  assign color_now[1] = current_valid & lane_en[1] & (read_same_pos ? slot[1] : slot[0]);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      mask_now[l] = current_valid & lane_en[l] & !(mask_done[l] & !first_slot)
                    & ((|hit[8 * l +: 8]) | (fill_now & fill_lane[l]));
      respond_now[l] = (color_now[l] | (color_done[l] & !first_slot))
                       & (mask_now[l] | (mask_done[l] & !first_slot))
                       & !(color_done[l] & mask_done[l] & !first_slot);
    end
  end

  assign finish = current_valid & color_last & mask_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      color_done <= '0;
      mask_done <= '0;
    end else begin
      color_done <= color_now | (color_done & {2{!first_slot}});
      mask_done <= mask_now | (mask_done & {2{!first_slot}});
    end
  end

  // Each lane takes its color from one macro output or from the write register that holds
  // the pixel. The selects are registered one-hot, so the late macro data see one AND-OR.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        pick_macro[4 * l + p] = color_now[l] & (lane_pos[2 * l +: 2] == 2'(p)) & !bypass_now[p];
        for (int b = 0; b < 2; b++) begin
          pick_reg[8 * l + 4 * b + p] = color_now[l] & (lane_pos[2 * l +: 2] == 2'(p)) & bypass_now[p]
                                        & (req_buf == 1'(b));
        end
      end
    end
  end

  // RETURN STAGE

  always_ff @(posedge clk) begin
    if (reset) begin
      return_color_en <= '0;
      return_mask_en <= '0;
      return_valid <= '0;
      return_fill <= '0;
      return_merge <= '0;
    end else begin
      return_color_en <= color_now;
      return_mask_en <= mask_now;
      return_valid <= respond_now;
      return_fill <= fill_now ? victim : 8'd0;
      return_merge <= merge_line;
    end
  end

  always_ff @(posedge clk) begin
    return_pos <= lane_pos[3:0];
    return_pick_macro <= pick_macro;
    return_pick_reg <= pick_reg;
    return_mask_fill <= {fill_now & fill_lane[1], fill_now & fill_lane[0]};
    return_mask_line <= hit[15:0];
    return_write_pos <= lane_pos[7:4];
    return_write_bits <= write_bits;
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      read_color[128 * l +: 128] = '0;
      for (int p = 0; p < 4; p++) begin
        read_color[128 * l +: 128] = read_color[128 * l +: 128]
                                     | ({128{return_pick_macro[4 * l + p]}} & bl_rdata[128 * p +: 128]);
      end
      for (int r = 0; r < 8; r++) begin
        read_color[128 * l +: 128] = read_color[128 * l +: 128]
                                     | ({128{return_pick_reg[8 * l + r]}} & write_reg_color[r]);
      end
      if (return_mask_fill[l]) begin
        lane_mask[32 * l +: 32] = bl_mrdata;
      end else begin
        lane_mask[32 * l +: 32] = '0;
        for (int i = 0; i < 8; i++) begin
          lane_mask[32 * l +: 32] = lane_mask[32 * l +: 32] | ({32{return_mask_line[8 * l + i]}} & line_mask[i]);
        end
      end
    end
  end

  // RESPONSE REGISTERS

  for (genvar l = 0; l < 2; l++) begin : gen_rsp
    logic [127:0] color;

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (return_color_en[l]),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (rsp_clk[l])
    );

    always_ff @(posedge rsp_clk[l]) begin
      color <= read_color[128 * l +: 128];
    end

    assign bp_rsp_color[128 * l +: 128] = color;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (return_mask_en[l]) begin
        bp_rsp_cov[4 * l +: 4] <= lane_mask[32 * l + 4 * return_pos[2 * l +: 2] +: 4];
        bp_rsp_pend[4 * l +: 4] <= lane_mask[32 * l + 16 + 4 * return_pos[2 * l +: 2] +: 4];
      end
    end
  end

  // PORT CONTROL

  always_ff @(posedge clk) begin
    if (reset) begin
      bp_rsp_valid <= '0;
      req_ready_q <= '0;
      bp_buf_owned <= '0;
      release_done <= '0;
    end else begin
      bp_rsp_valid <= return_valid;
      bp_buf_owned <= own_blend;
      for (int b = 0; b < 2; b++) begin
        req_ready_q[b] <= own_blend[b] & !release_req[b] & !release_busy & !skid_valid_next;
        release_done[b] <= release_quiet[b] & !(|write_reg_valid[4 * b +: 4])
                           & !(|(line_valid & (b == 1 ? line_buf : ~line_buf)))
                           & !(evict_pending & (evict_buf == 1'(b)));
      end
    end
  end

endmodule
