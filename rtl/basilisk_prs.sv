// Top level of Basilisk-PRS, the partial-render color saver.
module basilisk_prs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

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

  input  logic         tl_cmd_valid,
  output logic         tl_cmd_ready,
  input  logic [1:0]   tl_cmd_op,
  input  logic [15:0]  tl_cmd_tile,
  input  logic         tl_cmd_buf,
  input  logic [9:0]   tl_cmd_beats,
  output logic         tl_rsp_valid,
  input  logic         tl_rsp_ready,
  output logic [1:0]   tl_rsp_op,
  output logic [15:0]  tl_rsp_tile,
  output logic         tl_rsp_buf,
  output logic [1:0]   tl_rsp_status,
  output logic [9:0]   tl_rsp_beats,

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

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // RESETS
  logic reset;
  logic preset;

  prs_reset_sync u_reset_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  prs_reset_sync u_reset_apb (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (preset)
  );

  // The core side sees presetn only to clear its status send at power-up
  logic preset_core;

  prs_reset_sync u_reset_apb_core (
    .clk        (clk),
    .reset_n_in (presetn),
    .reset      (preset_core)
  );

  // CONFIGURATION AND STATUS
  logic         cfg_loaded;
  logic         cfg_enable;
  logic [39:12] cfg_base;
  logic [14:0]  cfg_attr;
  logic [1:0]   st_own_blend;
  logic [1:0]   st_own_engine;
  logic         st_pending;
  logic         ev_err_valid;
  logic [3:0]   ev_err_bits;
  logic [15:0]  ev_err_tile;
  logic [1:0]   ev_err_op;
  logic         ev_done;

  // BUFFER OWNERSHIP
  logic [1:0]   own_blend;
  logic [1:0]   release_req;
  logic [1:0]   release_done;

  // BLEND SIDE OF THE TILE BUFFER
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

  // SPILL PATH
  logic         sp_rd_valid;
  logic         sp_rd_buf;
  logic [7:0]   sp_rd_addr;
  logic         sp_rd_last;
  logic         sp_q_valid;
  logic         sp_q_last;
  logic [511:0] sp_q_color;
  logic [31:0]  sp_q_mask;
  logic         pk_quad_ready;
  logic         rec_valid;
  logic         rec_last;
  logic [1:0]   rec_class;
  logic [4:0]   rec_nwords;
  logic [543:0] rec_words;
  logic         rec_stall;
  logic         wb_valid;
  logic         wb_ready;
  logic [255:0] wb_data;
  logic [31:0]  wb_strb;
  logic         wb_header;
  logic         wb_last;

  // AXI MANAGER SIDE
  logic         wr_start;
  logic [39:0]  wr_slot;
  logic [6:0]   wr_attr;
  logic         wr_aw_enable;
  logic         aw_fire;
  logic         aw_header;
  logic [7:0]   aw_len;
  logic         b_fire;
  logic         b_err;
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

  // REFILL PATH
  logic         rf_start;
  logic         rf_buf;
  logic         rf_abort;
  logic         hdr_valid;
  logic [9:0]   hdr_beats;
  logic         urec_valid;
  logic         urec_ready;
  logic [3:0][1:0] urec_class;
  logic [543:0] urec_words;
  logic         urec_last;
  logic         rf_wr_valid;
  logic         rf_wr_buf;
  logic [7:0]   rf_wr_addr;
  logic [511:0] rf_wr_color;
  logic [31:0]  rf_wr_mask;
  logic         rf_done;

  // CLEAR
  logic         cl_wr_valid;
  logic         cl_wr_buf;
  logic [7:0]   cl_wr_addr;

  prs_bank_arb u_bank_arb (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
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
    .sp_rd_valid (sp_rd_valid),
    .sp_rd_buf   (sp_rd_buf),
    .sp_rd_addr  (sp_rd_addr),
    .sp_rd_last  (sp_rd_last),
    .sp_q_valid  (sp_q_valid),
    .sp_q_last   (sp_q_last),
    .sp_q_color  (sp_q_color),
    .sp_q_mask   (sp_q_mask),
    .rf_wr_valid (rf_wr_valid),
    .rf_wr_buf   (rf_wr_buf),
    .rf_wr_addr  (rf_wr_addr),
    .rf_wr_color (rf_wr_color),
    .rf_wr_mask  (rf_wr_mask),
    .cl_wr_valid (cl_wr_valid),
    .cl_wr_buf   (cl_wr_buf),
    .cl_wr_addr  (cl_wr_addr)
  );

  prs_comp #(
    .LANES (LANES)
  ) u_comp (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .sp_q_valid (sp_q_valid),
    .sp_q_last  (sp_q_last),
    .sp_q_color (sp_q_color),
    .sp_q_mask  (sp_q_mask),
    .rec_valid  (rec_valid),
    .rec_last   (rec_last),
    .rec_class  (rec_class),
    .rec_nwords (rec_nwords),
    .rec_words  (rec_words),
    .rec_stall  (rec_stall)
  );

  prs_pack u_pack (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sp_issue      (sp_rd_valid),
    .pk_quad_ready (pk_quad_ready),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_class     (rec_class),
    .rec_nwords    (rec_nwords),
    .rec_words     (rec_words),
    .rec_stall     (rec_stall),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_strb       (wb_strb),
    .wb_header     (wb_header),
    .wb_last       (wb_last)
  );

  prs_unpack u_unpack (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .rf_start   (rf_start),
    .rf_abort   (rf_abort),
    .rb_valid   (rb_valid),
    .rb_ready   (rb_ready),
    .rb_data    (rb_data),
    .hdr_valid  (hdr_valid),
    .hdr_beats  (hdr_beats),
    .urec_valid (urec_valid),
    .urec_ready (urec_ready),
    .urec_class (urec_class),
    .urec_words (urec_words),
    .urec_last  (urec_last)
  );

  prs_decomp #(
    .LANES (LANES)
  ) u_decomp (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .rf_start    (rf_start),
    .rf_buf      (rf_buf),
    .urec_valid  (urec_valid),
    .urec_ready  (urec_ready),
    .urec_class  (urec_class),
    .urec_words  (urec_words),
    .urec_last   (urec_last),
    .rf_wr_valid (rf_wr_valid),
    .rf_wr_buf   (rf_wr_buf),
    .rf_wr_addr  (rf_wr_addr),
    .rf_wr_color (rf_wr_color),
    .rf_wr_mask  (rf_wr_mask),
    .rf_done     (rf_done)
  );

  prs_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk           (clk),
    .reset         (reset),
    .tl_cmd_valid  (tl_cmd_valid),
    .tl_cmd_ready  (tl_cmd_ready),
    .tl_cmd_op     (tl_cmd_op),
    .tl_cmd_tile   (tl_cmd_tile),
    .tl_cmd_buf    (tl_cmd_buf),
    .tl_cmd_beats  (tl_cmd_beats),
    .tl_rsp_valid  (tl_rsp_valid),
    .tl_rsp_ready  (tl_rsp_ready),
    .tl_rsp_op     (tl_rsp_op),
    .tl_rsp_tile   (tl_rsp_tile),
    .tl_rsp_buf    (tl_rsp_buf),
    .tl_rsp_status (tl_rsp_status),
    .tl_rsp_beats  (tl_rsp_beats),
    .cfg_loaded    (cfg_loaded),
    .cfg_enable    (cfg_enable),
    .cfg_base      (cfg_base),
    .cfg_attr      (cfg_attr),
    .own_blend     (own_blend),
    .release_req   (release_req),
    .release_done  (release_done),
    .sp_rd_valid   (sp_rd_valid),
    .sp_rd_buf     (sp_rd_buf),
    .sp_rd_addr    (sp_rd_addr),
    .sp_rd_last    (sp_rd_last),
    .pk_quad_ready (pk_quad_ready),
    .wr_start      (wr_start),
    .wr_slot       (wr_slot),
    .wr_attr       (wr_attr),
    .wr_aw_enable  (wr_aw_enable),
    .aw_fire       (aw_fire),
    .aw_header     (aw_header),
    .aw_len        (aw_len),
    .b_fire        (b_fire),
    .b_err         (b_err),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_len        (rd_len),
    .rd_attr       (rd_attr),
    .r_fire        (r_fire),
    .r_err         (r_err),
    .rf_start      (rf_start),
    .rf_buf        (rf_buf),
    .rf_abort      (rf_abort),
    .hdr_valid     (hdr_valid),
    .hdr_beats     (hdr_beats),
    .rf_done       (rf_done),
    .cl_wr_valid   (cl_wr_valid),
    .cl_wr_buf     (cl_wr_buf),
    .cl_wr_addr    (cl_wr_addr),
    .st_own_blend  (st_own_blend),
    .st_own_engine (st_own_engine),
    .st_pending    (st_pending),
    .ev_err_valid  (ev_err_valid),
    .ev_err_bits   (ev_err_bits),
    .ev_err_tile   (ev_err_tile),
    .ev_err_op     (ev_err_op),
    .ev_done       (ev_done)
  );

  prs_axi_mgr u_axi_mgr (
    .clk           (clk),
    .reset         (reset),
    .aresetn       (rst_n),
    .scan_en       (scan_en),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .wr_start      (wr_start),
    .wr_slot       (wr_slot),
    .wr_attr       (wr_attr),
    .wr_aw_enable  (wr_aw_enable),
    .aw_fire       (aw_fire),
    .aw_header     (aw_header),
    .aw_len        (aw_len),
    .b_fire        (b_fire),
    .b_err         (b_err),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_strb       (wb_strb),
    .wb_header     (wb_header),
    .wb_last       (wb_last),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_len        (rd_len),
    .rd_attr       (rd_attr),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_data       (rb_data),
    .r_fire        (r_fire),
    .r_err         (r_err)
  );

  prs_apb_regs u_apb_regs (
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
    .reset         (reset),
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

endmodule
