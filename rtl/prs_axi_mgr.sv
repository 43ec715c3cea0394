// AXI4 manager for the spill write bursts and the refill reads.
module prs_axi_mgr (
  input  logic         clk,
  input  logic         reset,
  input  logic         aresetn,
  input  logic         scan_en,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         wr_start,
  input  logic [39:0]  wr_slot,
  input  logic [6:0]   wr_attr,
  input  logic         wr_aw_enable,
  output logic         aw_fire,
  output logic         aw_header,
  output logic [7:0]   aw_len,
  output logic         b_fire,
  output logic         b_err,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [255:0] wb_data,
  input  logic [31:0]  wb_strb,
  input  logic         wb_header,
  input  logic         wb_last,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [39:0]  rd_addr,
  input  logic [7:0]   rd_len,
  input  logic [6:0]   rd_attr,
  output logic         rb_valid,
  input  logic         rb_ready,
  output logic [255:0] rb_data,
  output logic         r_fire,
  output logic         r_err
);

  localparam int WB_DEPTH = 5;
  localparam int RB_DEPTH = 4;
  localparam int RB_BITS = 2;                // log2 of RB_DEPTH
  localparam int RL_DEPTH = 8;

  // One-hot pointers move by rotation
  function automatic logic [WB_DEPTH-1:0] rotate(input logic [WB_DEPTH-1:0] onehot, input int step);
    logic [WB_DEPTH-1:0] moved;
    for (int i = 0; i < WB_DEPTH; i++) begin
      moved[(i + step) % WB_DEPTH] = onehot[i];
    end
    return moved;
  endfunction

  // VALIDS IN RESET
  // The AXI reset rule holds every valid low while ARESETn is low, from its
  // fall, so the raw rst_n masks them on their way out. Nothing inside reads
  // the masked valids, so rst_n reaches no register but its synchronizer,
  // and the registers are cleared by the synchronized reset before rst_n can
  // rise again.
  logic awvalid_q;
  logic wvalid_q;
  logic arvalid_q;

  assign m_axi_awvalid = awvalid_q & aresetn;
  assign m_axi_wvalid = wvalid_q & aresetn;
  assign m_axi_arvalid = arvalid_q & aresetn;

  // PORT INPUT REGISTERS
  logic awready_q;
  logic awvalid_d;
  logic bvalid_q;
  logic bresp_q;
  logic bready_d;
  logic rvalid_q;
  logic rresp_q;
  logic rlast_q;
  logic rready_d;
  logic rready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      awready_q <= 1'b0;
      awvalid_d <= 1'b0;
      bvalid_q <= 1'b0;
      bready_d <= 1'b0;
      rvalid_q <= 1'b0;
      rready_d <= 1'b0;
    end else begin
      awready_q <= m_axi_awready;
      awvalid_d <= awvalid_q;
      bvalid_q <= m_axi_bvalid;
      bready_d <= m_axi_bready;
      rvalid_q <= m_axi_rvalid;
      rready_d <= m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    bresp_q <= m_axi_bresp[1];
    rresp_q <= m_axi_rresp[1];
    rlast_q <= m_axi_rlast;
  end

  // WRITE BEAT FIFO
  // Beats are pushed at wb_wr, grouped into bursts at wb_formed and loaded into the W register at wb_rd.
  logic [WB_DEPTH-1:0] wb_wr;
  logic [WB_DEPTH-1:0] wb_formed;
  logic [WB_DEPTH-1:0] wb_rd;
  logic [2:0] wb_total;            // beats held
  logic [2:0] wb_unformed;         // beats not yet in a burst
  logic [2:0] wb_pending;          // beats in bursts, not yet in the W register
  logic [WB_DEPTH-1:0][255:0] wb_fifo_data;
  logic [WB_DEPTH-1:0][7:0] wb_fifo_words;
  logic [WB_DEPTH-1:0] wb_fifo_header;
  logic [WB_DEPTH-1:0] wb_fifo_last;
  logic [WB_DEPTH-1:0] wb_entry_clk;
  logic wb_push;

  assign wb_ready = wb_total != 3'(WB_DEPTH);
  assign wb_push = wb_valid & wb_ready;

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_wb_entry
    logic [255:0] data;
    logic [7:0] words;
    logic header;

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (wb_push & wb_wr[i]),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (wb_entry_clk[i])
    );

    always_ff @(posedge wb_entry_clk[i]) begin
      data <= wb_data;
      header <= wb_header;
      for (int w = 0; w < 8; w++) begin
        words[w] <= wb_strb[4*w];
      end
    end

    assign wb_fifo_data[i] = data;
    assign wb_fifo_words[i] = words;
    assign wb_fifo_header[i] = header;
  end

  // SPILL SLOT
  // The sequencer starts a spill only after the header address of the one before it has been sent,
  // and the slot is freed earlier, when that header burst is formed. One slot is therefore enough.
  logic spill_active;
  logic [39:12] slot_current;
  logic [6:0] attr_current;
  logic slot_switch;
  logic form_header;

  assign slot_switch = form_header | (!spill_active & wr_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_active <= 1'b0;
    end else if (slot_switch) begin
      spill_active <= wr_start;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_switch) begin
      slot_current <= wr_slot[39:12];
      attr_current <= wr_attr;
    end
  end

  // BURST FORMING
  // A data burst ends at a 128-byte boundary or at the first header beat
  logic [39:12] data_page;
  logic [39:12] data_page_next;
  logic [6:0] data_offset;
  logic [2:0] need;
  logic [3:0] present;
  logic [3:0] header_at;
  logic [3:1] header_before;
  logic full_burst;
  logic [3:1] data_end;
  logic form_data;
  logic form_allowed;
  logic form;
  logic [2:0] data_beats;
  logic [2:0] form_beats;
  logic [7:0] offset_sum;
  logic closing;
  logic settle;

  assign need = 3'd4 - {1'b0, data_offset[1:0]};

  for (genvar k = 0; k < 4; k++) begin : g_look
    assign present[k] = wb_unformed > 3'(k);
    assign header_at[k] = present[k] & |(rotate(wb_formed, k) & wb_fifo_header);
  end

  assign header_before[1] = header_at[0];
  assign header_before[2] = header_at[0] | header_at[1];
  assign header_before[3] = header_at[0] | header_at[1] | header_at[2];

  for (genvar k = 1; k < 4; k++) begin : g_end
    assign data_end[k] = header_at[k] & !header_before[k];
  end

  always_comb begin
    case (data_offset[1:0])
      2'd1: full_burst = present[2] & !header_before[3];
      2'd2: full_burst = present[1] & !header_before[2];
      2'd3: full_burst = present[0] & !header_before[1];
      default: full_burst = present[3] & !header_before[3] & !header_at[3];
    endcase
  end

  always_comb begin
    data_beats = need;
    if (!full_burst) begin
      data_beats = data_end[1] ? 3'd1 : data_end[2] ? 3'd2 : 3'd3;
    end
  end

  assign form_data = full_burst | data_end[1] | data_end[2] | data_end[3];
  assign form_allowed = spill_active & wr_aw_enable & !closing & !settle & !awvalid_q;
  assign form_header = form_allowed & header_at[0] & present[1];
  assign form = form_header | (form_allowed & form_data);
  assign form_beats = header_at[0] ? 3'd2 : data_beats;
  assign offset_sum = {1'b0, data_offset} + {5'b0, form_beats};

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_formed <= WB_DEPTH'(1);
      closing <= 1'b0;
      settle <= 1'b0;
    end else begin
      if (form) begin
        case (form_beats)
          3'd1: wb_formed <= rotate(wb_formed, 1);
          3'd2: wb_formed <= rotate(wb_formed, 2);
          3'd3: wb_formed <= rotate(wb_formed, 3);
          default: wb_formed <= rotate(wb_formed, 4);
        endcase
      end
      // The sequencer recomputes wr_aw_enable for the next spill only after the header is reported.
      if (form_header) begin
        closing <= 1'b1;
      end else if (aw_fire && aw_header) begin
        closing <= 1'b0;
      end
      settle <= aw_fire & aw_header;
    end
  end

  // A data burst crosses into the next 4 KiB page at most every 32 bursts, so the incremented page is prepared a cycle ahead
  always_ff @(posedge clk) begin
    data_page_next <= data_page + 28'd1;
  end

  always_ff @(posedge clk) begin
    if (slot_switch) begin
      data_page <= wr_slot[39:12];
      data_offset <= 7'd2;
    end else if (form && !header_at[0]) begin
      data_offset <= offset_sum[6:0];
      if (offset_sum[7]) begin
        data_page <= data_page_next;
      end
    end
  end

  // Last beat of each burst, marked when the burst is formed
  logic [WB_DEPTH-1:0] burst_end;

  always_comb begin
    case (form_beats)
      3'd1: burst_end = wb_formed;
      3'd2: burst_end = rotate(wb_formed, 1);
      3'd3: burst_end = rotate(wb_formed, 2);
      default: burst_end = rotate(wb_formed, 3);
    endcase
  end

  always_ff @(posedge clk) begin
    wb_fifo_last <= (wb_fifo_last & ~(wb_wr & {WB_DEPTH{wb_push}})) | (burst_end & {WB_DEPTH{form}});
  end

  // AW CHANNEL
  logic aw_is_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      awvalid_q <= 1'b0;
    end else if (form) begin
      awvalid_q <= 1'b1;
    end else if (m_axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  // The payload follows the candidate while no address is waiting, to keep form off its enables.
  always_ff @(posedge clk) begin
    if (!awvalid_q) begin
      m_axi_awaddr <= header_at[0] ? {slot_current, 12'h000} : {data_page, data_offset, 5'b00000};
      m_axi_awlen <= {5'b00000, form_beats - 3'd1};
      m_axi_awcache <= attr_current[3:0];
      m_axi_awprot <= attr_current[6:4];
      aw_is_header <= header_at[0];
    end
  end

  // The AW register is not reloaded in the cycle after a transfer, so it still describes the burst reported here.
  assign aw_fire = awvalid_d & awready_q;
  assign aw_header = aw_is_header;
  assign aw_len = m_axi_awlen;

  // W CHANNEL
  // W beats of a burst are loaded no earlier than its AW, at the same edge at the soonest.
  // wready only selects whether the W register, the read pointer and the counts take their next values.
  logic w_candidate;
  logic w_candidate_last;
  logic w_take;
  logic w_load;
  logic w_clk;
  logic [255:0] w_data_next;
  logic [7:0] w_words_next;
  logic [2:0] formed_beats;

  assign formed_beats = form ? form_beats : 3'd0;
  assign w_candidate = (wb_pending != 3'd0) | form;
  assign w_candidate_last = (wb_pending != 3'd0) ? |(wb_fifo_last & wb_rd) : (form_beats == 3'd1);
  assign w_take = !wvalid_q | m_axi_wready;
  assign w_load = w_candidate & w_take;

  always_comb begin
    w_data_next = '0;
    w_words_next = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      w_data_next = w_data_next | (wb_fifo_data[i] & {256{wb_rd[i]}});
      w_words_next = w_words_next | (wb_fifo_words[i] & {8{wb_rd[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_wr <= WB_DEPTH'(1);
      wb_rd <= WB_DEPTH'(1);
      wb_total <= '0;
      wb_unformed <= '0;
      wb_pending <= '0;
      wvalid_q <= 1'b0;
    end else begin
      if (wb_push) begin
        wb_wr <= rotate(wb_wr, 1);
      end
      wb_unformed <= wb_unformed + {2'b00, wb_push} - formed_beats;
      if (w_load) begin
        wb_rd <= rotate(wb_rd, 1);
        wb_total <= wb_total + {2'b00, wb_push} - 3'd1;
        wb_pending <= wb_pending + formed_beats - 3'd1;
      end else begin
        wb_total <= wb_total + {2'b00, wb_push};
        wb_pending <= wb_pending + formed_beats;
      end
      if (!wvalid_q || m_axi_wready) begin
        wvalid_q <= w_candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      m_axi_wlast <= w_candidate_last;
    end
  end

  // The gate opens on any waiting beat and wready decides at the D pins, so
  // that no input port reaches the gate's enable, whose clock comes early.
  prs_clock_gate u_gate_wdata (
    .clk     (clk),
    .enable  (w_candidate),
    .scan_en (scan_en),
    .reset   (reset),
    .gclk    (w_clk)
  );

  // Strobes are kept per word, since the packer only ever clears whole words.
  always_ff @(posedge w_clk) begin
    if (w_take) begin
      m_axi_wdata <= w_data_next;
      for (int w = 0; w < 8; w++) begin
        m_axi_wstrb[4*w +: 4] <= {4{w_words_next[w]}};
      end
    end
  end

  // B CHANNEL
  logic bready_q;

  always_ff @(posedge clk) begin
    bready_q <= !reset;
  end

  // The registers still hold 1 in the first cycle of a reset, so the reset masks them.
  assign m_axi_bready = bready_q & !reset;
  assign m_axi_rready = rready_q & !reset;

  assign b_fire = bvalid_q & bready_d;
  assign b_err = b_fire & bresp_q;

  // AR CHANNEL
  logic [3:0] rl_wr_ptr;
  logic [3:0] rl_rd_ptr;
  logic [3:0] rl_len [RL_DEPTH];
  logic rl_full;
  logic rl_outstanding;
  logic rd_accept;

  assign rl_full = (rl_wr_ptr[2:0] == rl_rd_ptr[2:0]) & (rl_wr_ptr[3] != rl_rd_ptr[3]);
  assign rl_outstanding = rl_wr_ptr != rl_rd_ptr;
  assign rd_ready = !arvalid_q & !rl_full;
  assign rd_accept = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      arvalid_q <= 1'b0;
    end else if (rd_accept) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_accept) begin
      m_axi_araddr <= rd_addr;
      m_axi_arlen <= rd_len;
      m_axi_arcache <= rd_attr[3:0];
      m_axi_arprot <= rd_attr[6:4];
      rl_len[rl_wr_ptr[2:0]] <= rd_len[3:0];
    end
  end

  // R CHANNEL
  // Beats are counted against the burst lengths; an rlast in the wrong place is reported as a read error.
  logic r_taken;
  logic r_beat;
  logic [3:0] r_count;
  logic r_expect_last;

  assign r_taken = rvalid_q & rready_d;
  assign r_beat = r_taken & rl_outstanding;
  assign r_expect_last = r_count == rl_len[rl_rd_ptr[2:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      rl_wr_ptr <= '0;
      rl_rd_ptr <= '0;
      r_count <= '0;
      r_fire <= 1'b0;
      r_err <= 1'b0;
    end else begin
      if (rd_accept) begin
        rl_wr_ptr <= rl_wr_ptr + 4'd1;
      end
      if (r_beat && r_expect_last) begin
        rl_rd_ptr <= rl_rd_ptr + 4'd1;
        r_count <= '0;
      end else if (r_beat) begin
        r_count <= r_count + 4'd1;
      end
      r_fire <= r_beat;
      r_err <= r_beat & (rresp_q | (rlast_q != r_expect_last));
    end
  end

  // READ BEAT BUFFER
  // R data goes straight from the port into the entry after the last one taken, in every cycle with rready high.
  // A cycle in which no beat comes leaves that entry free, because the pointers move only on r_beat.
  logic [RB_BITS:0] rb_wr_ptr;
  logic [RB_BITS:0] rb_rd_ptr;
  logic [RB_BITS-1:0] rb_capture;
  logic [RB_DEPTH-1:0][255:0] rb_buffer;
  logic [RB_DEPTH-1:0] rb_entry_clk;
  logic [RB_BITS:0] rb_count;
  logic [RB_BITS+1:0] rb_committed;
  logic rb_pop;

  assign rb_count = rb_wr_ptr - rb_rd_ptr;
  assign rb_capture = rb_wr_ptr[RB_BITS-1:0] + RB_BITS'(r_beat);
  assign rb_valid = rb_count != '0;
  assign rb_data = rb_buffer[rb_rd_ptr[RB_BITS-1:0]];
  assign rb_pop = rb_valid & rb_ready;

  for (genvar i = 0; i < RB_DEPTH; i++) begin : g_rb_entry
    logic [255:0] data;

    prs_clock_gate u_gate (
      .clk     (clk),
      .enable  (m_axi_rready && rb_capture == RB_BITS'(i)),
      .scan_en (scan_en),
      .reset   (reset),
      .gclk    (rb_entry_clk[i])
    );

    always_ff @(posedge rb_entry_clk[i]) begin
      data <= m_axi_rdata;
    end

    assign rb_buffer[i] = data;
  end

  // rready is registered, so the count also holds the beat that may arrive in this cycle.
  assign rb_committed = {1'b0, rb_count} + (RB_BITS+2)'(r_beat) + (RB_BITS+2)'(m_axi_rready) - (RB_BITS+2)'(rb_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      rb_wr_ptr <= '0;
      rb_rd_ptr <= '0;
      rready_q <= 1'b0;
    end else begin
      if (r_beat) begin
        rb_wr_ptr <= rb_wr_ptr + 1'b1;
      end
      if (rb_pop) begin
        rb_rd_ptr <= rb_rd_ptr + 1'b1;
      end
      rready_q <= (rb_committed < (RB_BITS+2)'(RB_DEPTH)) & (rl_outstanding | rd_accept);
    end
  end

endmodule
