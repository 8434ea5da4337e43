module iecc
  import iecc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // subordinate port
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [31:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // manager port
  output logic [5:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [5:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [5:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // resets and clocks
  logic core_rst_n;
  logic port_rst_n;
  logic sub_clk;
  logic lookup_clk;
  logic tracker_clk;
  logic cache_clk;
  logic read_clk;
  logic write_clk;
  logic sweep_clk;
  logic mgr_clk;
  logic regs_clk;
  logic sub_enable;
  logic lookup_enable;
  logic tracker_enable;
  logic cache_enable;
  logic read_enable;
  logic write_enable;
  logic sweep_enable;
  logic mgr_enable;
  logic regs_enable;
  logic [16:0] unused_scan_in;
  logic        in_reset;

  // register crossing
  logic        core_req;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_irq;

  // subordinate side
  logic                     sub_ar_valid;
  logic                     sub_ar_ready;
  logic [31:0]              sub_ar_addr;
  logic [PAYLOAD_WIDTH-1:0] sub_ar_payload;
  logic                     sub_aw_valid;
  logic                     sub_aw_ready;
  logic [31:0]              sub_aw_addr;
  logic [PAYLOAD_WIDTH-1:0] sub_aw_payload;
  logic                     sub_w_valid;
  logic                     sub_w_ready;
  logic [127:0]             sub_w_data;
  logic [15:0]              sub_w_strb;
  logic                     sub_r_push;
  logic [3:0]               sub_r_id;
  logic [127:0]             sub_r_data;
  logic [1:0]               sub_r_resp;
  logic                     sub_r_last;
  logic [2:0]               sub_r_count;
  logic                     sub_b_push;
  logic [3:0]               sub_b_id;
  logic [1:0]               sub_b_resp;
  logic                     sub_b_space;
  logic                     sub_reads_quiet;
  logic                     sub_writes_quiet;
  logic                     sub_busy;

  // lookup
  logic                     tab_valid;
  logic                     tab_ready;
  logic                     tab_we;
  logic [11:0]              tab_addr;
  logic [31:0]              tab_wdata;
  logic                     tab_done;
  logic [31:0]              tab_rdata;
  logic                     rd_pop;
  logic                     wr_pop;
  logic                     res_valid;
  logic                     res_write;
  logic [31:0]              res_addr;
  logic [PAYLOAD_WIDTH-1:0] res_payload;
  logic [4:0]               res_region;
  logic                     res_checked;
  logic                     res_private;
  logic [31:0]              res_offset;
  logic                     lookup_writes_idle;
  logic                     lookup_busy;

  // tracker entries
  logic [OUTSTANDING-1:0]         rd_live;
  logic [OUTSTANDING-1:0][1:0]    rd_mode;
  logic [OUTSTANDING-1:0][31:6]   rd_piece;
  logic [OUTSTANDING-1:0][1:0]    rd_first;
  logic [OUTSTANDING-1:0][1:0]    rd_last_beat;
  logic [OUTSTANDING-1:0]         rd_last_piece;
  logic [OUTSTANDING-1:0][3:0]    rd_id;
  logic [OUTSTANDING-1:0][4:0]    rd_region;
  logic [OUTSTANDING-1:0][31:3]   rd_check_addr;
  logic [COUNT_BITS-1:0]          rd_count;
  logic                           rd_alloc;
  logic [ENTRY_BITS-1:0]          rd_alloc_index;
  logic                           rd_free;
  logic [ENTRY_BITS-1:0]          rd_oldest;
  logic [OUTSTANDING-1:0]         rd_data_in;
  logic [OUTSTANDING-1:0]         rd_check_in;
  logic [OUTSTANDING-1:0]         wr_reads_checked;
  logic [ENTRY_BITS-1:0]          wr_oldest;
  logic                           ar_waiting;
  logic [OUTSTANDING-1:0]         wr_live;
  logic [OUTSTANDING-1:0][1:0]    wr_mode;
  logic [OUTSTANDING-1:0][31:6]   wr_piece;
  logic [OUTSTANDING-1:0][1:0]    wr_first;
  logic [OUTSTANDING-1:0][1:0]    wr_last_beat;
  logic [OUTSTANDING-1:0][4:0]    wr_region;
  logic [OUTSTANDING-1:0][31:3]   wr_check_addr;
  logic [OUTSTANDING-1:0][3:0]    wr_cache;
  logic [OUTSTANDING-1:0][2:0]    wr_prot;
  logic [OUTSTANDING-1:0][3:0]    wr_qos;
  logic                           wr_alloc;
  logic [ENTRY_BITS-1:0]          wr_alloc_index;
  logic [OUTSTANDING-1:0]         wr_deps_clear;
  logic [OUTSTANDING-1:0]         wr_write_deps_clear;
  logic [OUTSTANDING-1:0]         wr_b_done;
  logic [OUTSTANDING-1:0]         wr_final;
  logic [OUTSTANDING-1:0]         wr_final_seen;
  logic [OUTSTANDING-1:0]         wr_data_done;
  logic [OUTSTANDING-1:0]         wr_poisoned;
  logic [OUTSTANDING-1:0][7:0]    wr_written;
  logic [OUTSTANDING-1:0][7:0]    wr_mixed;
  logic [OUTSTANDING-1:0][63:0]   wr_check;
  logic [OUTSTANDING-1:0]         wr_line_ready;
  logic                           wr_merged;
  logic [ENTRY_BITS-1:0]          wr_merged_index;
  logic                           wr_merged_lost;
  logic                           aw_cur_valid;
  logic [31:6]                    aw_cur_piece;
  logic                           aw_gen_valid;
  logic [31:6]                    aw_gen_piece;
  logic                           aw_res_valid;
  logic [31:6]                    aw_res_piece;
  logic                           tracker_idle;
  logic                           tracker_writes_idle;
  logic                           write_err_valid;
  logic [31:0]                    write_err_addr;
  logic [4:0]                     write_err_region;

  // manager side
  logic                           live_ar_valid;
  logic                           live_ar_ready;
  logic [31:0]                    live_ar_addr;
  logic [1:0]                     live_ar_len;
  logic [ENTRY_BITS-1:0]          live_ar_index;
  logic [3:0]                     live_ar_cache;
  logic [2:0]                     live_ar_prot;
  logic [3:0]                     live_ar_qos;
  logic                           fill_ar_valid;
  logic                           fill_ar_ready;
  logic [4:0]                     fill_ar_index;
  logic [31:0]                    fill_ar_addr;
  logic                           rmw_ar_valid;
  logic                           rmw_ar_ready;
  logic [4:0]                     rmw_ar_index;
  logic [31:0]                    rmw_ar_addr;
  logic [1:0]                     rmw_ar_len;
  logic                           sweep_ar_valid;
  logic                           sweep_ar_ready;
  logic [4:0]                     sweep_ar_index;
  logic [31:0]                    sweep_ar_addr;
  logic                           mgr_aw_push;
  logic [5:0]                     mgr_aw_id;
  logic [31:0]                    mgr_aw_addr;
  logic [1:0]                     mgr_aw_len;
  logic [3:0]                     mgr_aw_cache;
  logic [2:0]                     mgr_aw_prot;
  logic [3:0]                     mgr_aw_qos;
  logic                           mgr_aw_space;
  logic                           mgr_w_push;
  logic [127:0]                   mgr_w_data;
  logic [15:0]                    mgr_w_strb;
  logic                           mgr_w_last;
  logic [2:0]                     mgr_w_count;
  logic                           mgr_r_valid;
  logic [5:0]                     mgr_r_id;
  logic [127:0]                   mgr_r_data;
  logic [1:0]                     mgr_r_resp;
  logic [OUTSTANDING-1:0]         mgr_r_live_entry;
  logic [OUTSTANDING-1:0]         mgr_r_rmw_entry;
  logic                           mgr_b_valid;
  logic [5:0]                     mgr_b_id;
  logic [1:0]                     mgr_b_resp;
  logic                           mgr_busy;
  logic                           live_b_valid;

  // check cache
  logic                           chk_set;
  logic [ENTRY_BITS-1:0]          chk_index;
  logic [63:0]                    chk_bytes;
  logic                           chk_fill_error;
  logic                           rmw_fetch_valid;
  logic                           rmw_fetch_ready;
  logic [ENTRY_BITS-1:0]          rmw_fetch_index;
  logic                           rmw_chk_valid;
  logic [ENTRY_BITS-1:0]          rmw_chk_index;
  logic [63:0]                    rmw_chk_bytes;
  logic                           rmw_chk_error;
  logic [OUTSTANDING-1:0]         wr_check_error;
  logic                           wb_aw_valid;
  logic                           wb_aw_ready;
  logic [1:0]                     wb_aw_slot;
  logic [31:0]                    wb_aw_addr;
  logic [1:0]                     wb_data_slot;
  logic [1:0]                     wb_data_beat;
  logic [127:0]                   wb_data;
  logic [15:0]                    wb_strobe;
  logic                           flush_start;
  logic                           flush_done;
  logic                           fill_err_valid;
  logic [31:0]                    fill_err_addr;
  logic                           wb_err_valid;
  logic [31:0]                    wb_err_addr;
  logic                           cache_busy;

  // read path
  logic                           rmw_next_valid;
  logic [ENTRY_BITS-1:0]          rmw_next_index;
  logic [1:0]                     rmw_next_beat;
  logic                           rmw_valid;
  logic [ENTRY_BITS-1:0]          rmw_index;
  logic [1:0]                     rmw_beat;
  logic [127:0]                   rmw_data;
  logic [1:0]                     rmw_bad;
  logic                           decode_valid;
  logic [1:0]                     decode_corrected;
  logic [1:0]                     decode_uncorrected;
  logic [31:0]                    decode_addr;
  logic [7:0]                     decode_syndrome;
  logic                           decode_ue;
  logic                           decode_dram;
  logic                           decode_from_write;
  logic [4:0]                     decode_region;
  logic                           read_busy;
  logic                           write_busy;

  // sweep
  logic                           sweep_start;
  logic [4:0]                     sweep_start_region;
  logic [15:0]                    sweep_base;
  logic [15:0]                    sweep_limit;
  logic [31:6]                    sweep_carve;
  logic                           sweep_stop;
  logic                           sweeping;
  logic [4:0]                     sweep_region;
  logic [31:6]                    watermark;
  logic                           watermark_held;
  logic [31:6]                    watermark_piece;
  logic [31:6]                    sweep_next;
  logic                           sweep_all_issued;
  logic                           sweep_done;
  logic                           sweep_idle;
  logic                           sweep_quiet;
  logic                           sweep_busy;
  logic [SWEEP_ENTRIES-1:0][31:3] sw_check_addr;
  logic                           sw_alloc;
  logic [1:0]                     sw_alloc_index;
  logic                           sw_merge_valid;
  logic [1:0]                     sw_merge_index;
  logic [63:0]                    sw_merge_bytes;
  logic                           sw_merge_keep;
  logic                           sw_merged;
  logic                           sweep_err_valid;
  logic [31:0]                    sweep_err_addr;

  // registers
  logic                           global_enable;
  logic [31:0]                    region_protected;
  logic                           draining;
  logic                           hold_reads;
  logic                           writes_idle;
  logic                           engine_idle;
  logic                           regs_wake;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  iecc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  iecc_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  assign in_reset = !core_rst_n;

  // unit clock gates: a unit runs while it holds work or work arrives for it, and throughout reset
  // so that every register sees a clock edge while the reset is held
  assign sub_enable = in_reset || sub_busy || sub_r_push || !tracker_idle;
  assign lookup_enable = in_reset || lookup_busy || sub_ar_valid || sub_aw_valid || tab_valid || !tracker_idle;
  assign tracker_enable = in_reset || !tracker_idle || res_valid;
  assign cache_enable = in_reset || cache_busy || ar_waiting || aw_cur_valid || sweep_busy || flush_start
                        || sw_merge_valid || rmw_fetch_valid;
  assign read_enable = in_reset || read_busy || mgr_r_valid || chk_set || ar_waiting;
  assign write_enable = in_reset || write_busy || aw_cur_valid || wb_aw_valid || rmw_next_valid || rmw_valid;
  assign sweep_enable = in_reset || sweep_busy || sweep_start;
  assign mgr_enable = in_reset || mgr_busy || fill_ar_valid || rmw_ar_valid || !tracker_idle || sweep_busy
                      || write_busy || cache_busy;
  assign regs_enable = in_reset || regs_wake;

  iecc_clock_gate u_sub_gate (.clk (clk), .enable (sub_enable), .test_enable (scan_en), .gclk (sub_clk));
  iecc_clock_gate u_lookup_gate (.clk (clk), .enable (lookup_enable), .test_enable (scan_en), .gclk (lookup_clk));
  iecc_clock_gate u_tracker_gate (.clk (clk), .enable (tracker_enable), .test_enable (scan_en), .gclk (tracker_clk));
  iecc_clock_gate u_cache_gate (.clk (clk), .enable (cache_enable), .test_enable (scan_en), .gclk (cache_clk));
  iecc_clock_gate u_read_gate (.clk (clk), .enable (read_enable), .test_enable (scan_en), .gclk (read_clk));
  iecc_clock_gate u_write_gate (.clk (clk), .enable (write_enable), .test_enable (scan_en), .gclk (write_clk));
  iecc_clock_gate u_sweep_gate (.clk (clk), .enable (sweep_enable), .test_enable (scan_en), .gclk (sweep_clk));
  iecc_clock_gate u_mgr_gate (.clk (clk), .enable (mgr_enable), .test_enable (scan_en), .gclk (mgr_clk));
  iecc_clock_gate u_regs_gate (.clk (clk), .enable (regs_enable), .test_enable (scan_en), .gclk (regs_clk));

  // register port
  iecc_reg_port u_reg_port (
    .clk       (reg_clk),
    .rst_n     (port_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .req       (core_req),
    .we        (core_we),
    .addr      (core_addr),
    .wdata     (core_wdata),
    .busy      (core_busy),
    .ack       (core_ack),
    .rdata     (core_rdata),
    .irq       (core_irq)
  );

  iecc_axi_sub u_axi_sub (
    .clk            (clk),
    .gclk           (sub_clk),
    .rst_n          (core_rst_n),
    .external_rst_n (rst_n),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awcache  (s_axi_awcache),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awqos    (s_axi_awqos),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arcache  (s_axi_arcache),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arqos    (s_axi_arqos),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .hold_writes    (draining),
    .hold_reads     (hold_reads),
    .ar_valid       (sub_ar_valid),
    .ar_ready       (sub_ar_ready),
    .ar_addr        (sub_ar_addr),
    .ar_payload     (sub_ar_payload),
    .aw_valid       (sub_aw_valid),
    .aw_ready       (sub_aw_ready),
    .aw_addr        (sub_aw_addr),
    .aw_payload     (sub_aw_payload),
    .w_valid        (sub_w_valid),
    .w_ready        (sub_w_ready),
    .w_data         (sub_w_data),
    .w_strb         (sub_w_strb),
    .r_push         (sub_r_push),
    .r_id           (sub_r_id),
    .r_data         (sub_r_data),
    .r_resp         (sub_r_resp),
    .r_last         (sub_r_last),
    .r_count        (sub_r_count),
    .b_push         (sub_b_push),
    .b_id           (sub_b_id),
    .b_resp         (sub_b_resp),
    .b_space        (sub_b_space),
    .reads_quiet    (sub_reads_quiet),
    .writes_quiet   (sub_writes_quiet),
    .busy           (sub_busy)
  );

  iecc_lookup #(
    .PAYLOAD_WIDTH (PAYLOAD_WIDTH),
    .QUEUE_DEPTH   (QUEUE_DEPTH)
  ) u_lookup (
    .clk            (lookup_clk),
    .rst_n          (core_rst_n),
    .external_rst_n (rst_n),
    .global_enable  (global_enable),
    .ar_valid       (sub_ar_valid),
    .ar_ready       (sub_ar_ready),
    .ar_addr        (sub_ar_addr),
    .ar_payload     (sub_ar_payload),
    .aw_valid       (sub_aw_valid),
    .aw_ready       (sub_aw_ready),
    .aw_addr        (sub_aw_addr),
    .aw_payload     (sub_aw_payload),
    .tab_valid      (tab_valid),
    .tab_ready      (tab_ready),
    .tab_we         (tab_we),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .tab_done       (tab_done),
    .tab_rdata      (tab_rdata),
    .rd_pop         (rd_pop),
    .wr_pop         (wr_pop),
    .res_valid      (res_valid),
    .res_write      (res_write),
    .res_addr       (res_addr),
    .res_payload    (res_payload),
    .res_region     (res_region),
    .res_checked    (res_checked),
    .res_private    (res_private),
    .res_offset     (res_offset),
    .writes_idle    (lookup_writes_idle),
    .busy           (lookup_busy)
  );

  iecc_tracker u_tracker (
    .clk                 (tracker_clk),
    .rst_n               (core_rst_n),
    .external_rst_n      (rst_n),
    .res_valid           (res_valid),
    .res_write           (res_write),
    .res_addr            (res_addr),
    .res_payload         (res_payload),
    .res_region          (res_region),
    .res_checked         (res_checked),
    .res_private         (res_private),
    .res_offset          (res_offset),
    .rd_pop              (rd_pop),
    .wr_pop              (wr_pop),
    .region_protected    (region_protected),
    .sweeping            (sweeping),
    .sweep_region        (sweep_region),
    .watermark_held      (watermark_held),
    .watermark_piece     (watermark_piece),
    .sweep_next          (sweep_next),
    .sweep_all_issued    (sweep_all_issued),
    .rd_live             (rd_live),
    .rd_mode             (rd_mode),
    .rd_piece            (rd_piece),
    .rd_first            (rd_first),
    .rd_last_beat        (rd_last_beat),
    .rd_last_piece       (rd_last_piece),
    .rd_id               (rd_id),
    .rd_region           (rd_region),
    .rd_check_addr       (rd_check_addr),
    .rd_count            (rd_count),
    .rd_alloc            (rd_alloc),
    .rd_alloc_index      (rd_alloc_index),
    .rd_oldest           (rd_oldest),
    .rd_free             (rd_free),
    .rd_data_in          (rd_data_in),
    .rd_check_in         (rd_check_in),
    .ar_waiting          (ar_waiting),
    .live_ar_valid       (live_ar_valid),
    .live_ar_ready       (live_ar_ready),
    .live_ar_addr        (live_ar_addr),
    .live_ar_len         (live_ar_len),
    .live_ar_index       (live_ar_index),
    .live_ar_cache       (live_ar_cache),
    .live_ar_prot        (live_ar_prot),
    .live_ar_qos         (live_ar_qos),
    .wr_live             (wr_live),
    .wr_mode             (wr_mode),
    .wr_piece            (wr_piece),
    .wr_first            (wr_first),
    .wr_last_beat        (wr_last_beat),
    .wr_region           (wr_region),
    .wr_check_addr       (wr_check_addr),
    .wr_cache            (wr_cache),
    .wr_prot             (wr_prot),
    .wr_qos              (wr_qos),
    .wr_alloc            (wr_alloc),
    .wr_alloc_index      (wr_alloc_index),
    .wr_oldest           (wr_oldest),
    .wr_deps_clear       (wr_deps_clear),
    .wr_reads_checked    (wr_reads_checked),
    .wr_write_deps_clear (wr_write_deps_clear),
    .wr_b_done           (wr_b_done),
    .wr_final_seen       (wr_final_seen),
    .wr_final            (wr_final),
    .wr_data_done        (wr_data_done),
    .wr_poisoned         (wr_poisoned),
    .wr_merged           (wr_merged),
    .wr_merged_index     (wr_merged_index),
    .wr_merged_lost      (wr_merged_lost),
    .live_b_valid        (live_b_valid),
    .live_b_index        (mgr_b_id[ENTRY_BITS-1:0]),
    .live_b_resp         (mgr_b_resp),
    .sub_b_valid         (sub_b_push),
    .sub_b_ready         (sub_b_space),
    .sub_b_id            (sub_b_id),
    .sub_b_resp          (sub_b_resp),
    .aw_cur_valid        (aw_cur_valid),
    .aw_cur_piece        (aw_cur_piece),
    .aw_gen_valid        (aw_gen_valid),
    .aw_gen_piece        (aw_gen_piece),
    .aw_res_valid        (aw_res_valid),
    .aw_res_piece        (aw_res_piece),
    .b_err_valid         (write_err_valid),
    .b_err_addr          (write_err_addr),
    .b_err_region        (write_err_region),
    .writes_idle         (tracker_writes_idle),
    .idle                (tracker_idle)
  );

  assign live_b_valid = mgr_b_valid && !mgr_b_id[5];

  iecc_check_cache u_check_cache (
    .clk              (cache_clk),
    .rst_n            (core_rst_n),
    .external_rst_n   (rst_n),
    .rd_mode          (rd_mode),
    .rd_check_addr    (rd_check_addr),
    .rd_alloc         (rd_alloc),
    .rd_alloc_index   (rd_alloc_index),
    .rd_oldest        (rd_oldest),
    .rd_check_in      (rd_check_in),
    .wr_mode          (wr_mode),
    .wr_check_addr    (wr_check_addr),
    .wr_alloc         (wr_alloc),
    .wr_alloc_index   (wr_alloc_index),
    .wr_data_done     (wr_data_done),
    .wr_b_done        (wr_b_done),
    .wr_reads_checked (wr_reads_checked),
    .wr_oldest        (wr_oldest),
    .wr_written       (wr_written),
    .wr_check         (wr_check),
    .wr_merged        (wr_merged),
    .wr_merged_index  (wr_merged_index),
    .wr_merged_lost   (wr_merged_lost),
    .wr_line_ready    (wr_line_ready),
    .chk_set          (chk_set),
    .chk_index        (chk_index),
    .chk_bytes        (chk_bytes),
    .chk_fill_error   (chk_fill_error),
    .rmw_fetch_valid  (rmw_fetch_valid),
    .rmw_fetch_ready  (rmw_fetch_ready),
    .rmw_fetch_index  (rmw_fetch_index),
    .rmw_chk_valid    (rmw_chk_valid),
    .rmw_chk_index    (rmw_chk_index),
    .rmw_chk_bytes    (rmw_chk_bytes),
    .rmw_chk_error    (rmw_chk_error),
    .sw_check_addr    (sw_check_addr),
    .sw_alloc         (sw_alloc),
    .sw_alloc_index   (sw_alloc_index),
    .sw_merge_valid   (sw_merge_valid),
    .sw_merge_index   (sw_merge_index),
    .sw_merge_bytes   (sw_merge_bytes),
    .sw_merge_keep    (sw_merge_keep),
    .sw_merged        (sw_merged),
    .fill_ar_valid    (fill_ar_valid),
    .fill_ar_ready    (fill_ar_ready),
    .fill_ar_index    (fill_ar_index),
    .fill_ar_addr     (fill_ar_addr),
    .wb_aw_valid      (wb_aw_valid),
    .wb_aw_ready      (wb_aw_ready),
    .wb_aw_slot       (wb_aw_slot),
    .wb_aw_addr       (wb_aw_addr),
    .wb_data_slot     (wb_data_slot),
    .wb_data_beat     (wb_data_beat),
    .wb_data          (wb_data),
    .wb_strobe        (wb_strobe),
    .r_valid          (mgr_r_valid),
    .r_id             (mgr_r_id),
    .r_data           (mgr_r_data),
    .r_resp           (mgr_r_resp),
    .b_valid          (mgr_b_valid),
    .b_id             (mgr_b_id),
    .b_resp           (mgr_b_resp),
    .flush_start      (flush_start),
    .flush_done       (flush_done),
    .fill_err_valid   (fill_err_valid),
    .fill_err_addr    (fill_err_addr),
    .wb_err_valid     (wb_err_valid),
    .wb_err_addr      (wb_err_addr),
    .busy             (cache_busy)
  );

  iecc_read_path u_read_path (
    .clk             (read_clk),
    .rst_n           (core_rst_n),
    .rd_live         (rd_live),
    .rd_mode         (rd_mode),
    .rd_piece        (rd_piece),
    .rd_first        (rd_first),
    .rd_last_beat    (rd_last_beat),
    .rd_last_piece   (rd_last_piece),
    .rd_id           (rd_id),
    .rd_region       (rd_region),
    .rd_alloc        (rd_alloc),
    .rd_alloc_index  (rd_alloc_index),
    .rd_free         (rd_free),
    .rd_data_in      (rd_data_in),
    .chk_set         (chk_set),
    .chk_index       (chk_index),
    .chk_bytes       (chk_bytes),
    .chk_fill_error  (chk_fill_error),
    .r_id            (mgr_r_id),
    .r_data          (mgr_r_data),
    .r_resp          (mgr_r_resp),
    .r_live_entry    (mgr_r_live_entry),
    .r_rmw_entry     (mgr_r_rmw_entry),
    .wr_check        (wr_check),
    .wr_check_error  (wr_check_error),
    .wr_mixed        (wr_mixed),
    .wr_piece        (wr_piece),
    .wr_first        (wr_first),
    .wr_last_beat    (wr_last_beat),
    .wr_region       (wr_region),
    .rmw_next_valid  (rmw_next_valid),
    .rmw_next_index  (rmw_next_index),
    .rmw_next_beat   (rmw_next_beat),
    .rmw_valid       (rmw_valid),
    .rmw_index       (rmw_index),
    .rmw_beat        (rmw_beat),
    .rmw_data        (rmw_data),
    .rmw_bad         (rmw_bad),
    .sub_r_push      (sub_r_push),
    .sub_r_id        (sub_r_id),
    .sub_r_data      (sub_r_data),
    .sub_r_resp      (sub_r_resp),
    .sub_r_last      (sub_r_last),
    .sub_r_count     (sub_r_count),
    .log_valid       (decode_valid),
    .log_corrected   (decode_corrected),
    .log_uncorrected (decode_uncorrected),
    .log_addr        (decode_addr),
    .log_syndrome    (decode_syndrome),
    .log_ue          (decode_ue),
    .log_dram        (decode_dram),
    .log_from_write  (decode_from_write),
    .log_region      (decode_region),
    .busy            (read_busy)
  );

  iecc_write_path u_write_path (
    .clk                 (write_clk),
    .rst_n               (core_rst_n),
    .wr_mode             (wr_mode),
    .wr_piece            (wr_piece),
    .wr_first            (wr_first),
    .wr_last_beat        (wr_last_beat),
    .wr_cache            (wr_cache),
    .wr_prot             (wr_prot),
    .wr_qos              (wr_qos),
    .wr_alloc            (wr_alloc),
    .wr_alloc_index      (wr_alloc_index),
    .wr_deps_clear       (wr_deps_clear),
    .wr_write_deps_clear (wr_write_deps_clear),
    .wr_final_seen       (wr_final_seen),
    .wr_data_done        (wr_data_done),
    .wr_final            (wr_final),
    .wr_poisoned         (wr_poisoned),
    .wr_written          (wr_written),
    .wr_mixed            (wr_mixed),
    .wr_check            (wr_check),
    .wr_check_error      (wr_check_error),
    .w_valid             (sub_w_valid),
    .w_ready             (sub_w_ready),
    .w_data              (sub_w_data),
    .w_strb              (sub_w_strb),
    .wr_line_ready       (wr_line_ready),
    .rmw_fetch_valid     (rmw_fetch_valid),
    .rmw_fetch_ready     (rmw_fetch_ready),
    .rmw_fetch_index     (rmw_fetch_index),
    .rmw_chk_valid       (rmw_chk_valid),
    .rmw_chk_index       (rmw_chk_index),
    .rmw_chk_bytes       (rmw_chk_bytes),
    .rmw_chk_error       (rmw_chk_error),
    .rmw_ar_valid        (rmw_ar_valid),
    .rmw_ar_ready        (rmw_ar_ready),
    .rmw_ar_index        (rmw_ar_index),
    .rmw_ar_addr         (rmw_ar_addr),
    .rmw_ar_len          (rmw_ar_len),
    .rmw_next_valid      (rmw_next_valid),
    .rmw_next_index      (rmw_next_index),
    .rmw_next_beat       (rmw_next_beat),
    .rmw_valid           (rmw_valid),
    .rmw_index           (rmw_index),
    .rmw_beat            (rmw_beat),
    .rmw_data            (rmw_data),
    .rmw_bad             (rmw_bad),
    .wb_aw_valid         (wb_aw_valid),
    .wb_aw_ready         (wb_aw_ready),
    .wb_aw_slot          (wb_aw_slot),
    .wb_aw_addr          (wb_aw_addr),
    .wb_data_slot        (wb_data_slot),
    .wb_data_beat        (wb_data_beat),
    .wb_data             (wb_data),
    .wb_strobe           (wb_strobe),
    .aw_push             (mgr_aw_push),
    .aw_id               (mgr_aw_id),
    .aw_addr             (mgr_aw_addr),
    .aw_len              (mgr_aw_len),
    .aw_cache            (mgr_aw_cache),
    .aw_prot             (mgr_aw_prot),
    .aw_qos              (mgr_aw_qos),
    .aw_space            (mgr_aw_space),
    .m_w_push            (mgr_w_push),
    .m_w_data            (mgr_w_data),
    .m_w_strb            (mgr_w_strb),
    .m_w_last            (mgr_w_last),
    .m_w_count           (mgr_w_count),
    .busy                (write_busy)
  );

  iecc_sweep u_sweep (
    .clk             (sweep_clk),
    .rst_n           (core_rst_n),
    .start           (sweep_start),
    .start_region    (sweep_start_region),
    .start_base      (sweep_base),
    .start_limit     (sweep_limit),
    .start_carve     (sweep_carve),
    .hold            (draining),
    .stop            (sweep_stop),
    .sweeping        (sweeping),
    .sweep_region    (sweep_region),
    .watermark       (watermark),
    .watermark_held  (watermark_held),
    .watermark_piece (watermark_piece),
    .sweep_next      (sweep_next),
    .all_issued      (sweep_all_issued),
    .done            (sweep_done),
    .idle            (sweep_idle),
    .quiet           (sweep_quiet),
    .rd_waiting      (ar_waiting),
    .rd_count        (rd_count),
    .wr_live         (wr_live),
    .wr_piece        (wr_piece),
    .aw_cur_valid    (aw_cur_valid),
    .aw_cur_piece    (aw_cur_piece),
    .aw_gen_valid    (aw_gen_valid),
    .aw_gen_piece    (aw_gen_piece),
    .aw_res_valid    (aw_res_valid),
    .aw_res_piece    (aw_res_piece),
    .sweep_ar_valid  (sweep_ar_valid),
    .sweep_ar_ready  (sweep_ar_ready),
    .sweep_ar_index  (sweep_ar_index),
    .sweep_ar_addr   (sweep_ar_addr),
    .r_valid         (mgr_r_valid),
    .r_id            (mgr_r_id),
    .r_data          (mgr_r_data),
    .r_resp          (mgr_r_resp),
    .sw_check_addr   (sw_check_addr),
    .sw_alloc        (sw_alloc),
    .sw_alloc_index  (sw_alloc_index),
    .sw_merge_valid  (sw_merge_valid),
    .sw_merge_index  (sw_merge_index),
    .sw_merge_bytes  (sw_merge_bytes),
    .sw_merge_keep   (sw_merge_keep),
    .sw_merged       (sw_merged),
    .err_valid       (sweep_err_valid),
    .err_addr        (sweep_err_addr),
    .busy            (sweep_busy)
  );

  iecc_axi_mgr u_axi_mgr (
    .clk            (clk),
    .gclk           (mgr_clk),
    .rst_n          (core_rst_n),
    .external_rst_n (rst_n),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .fill_ar_valid  (fill_ar_valid),
    .fill_ar_ready  (fill_ar_ready),
    .fill_ar_index  (fill_ar_index),
    .fill_ar_addr   (fill_ar_addr),
    .rmw_ar_valid   (rmw_ar_valid),
    .rmw_ar_ready   (rmw_ar_ready),
    .rmw_ar_index   (rmw_ar_index),
    .rmw_ar_addr    (rmw_ar_addr),
    .rmw_ar_len     (rmw_ar_len),
    .live_ar_valid  (live_ar_valid),
    .live_ar_ready  (live_ar_ready),
    .live_ar_index  (5'(live_ar_index)),
    .live_ar_addr   (live_ar_addr),
    .live_ar_len    (live_ar_len),
    .live_ar_cache  (live_ar_cache),
    .live_ar_prot   (live_ar_prot),
    .live_ar_qos    (live_ar_qos),
    .sweep_ar_valid (sweep_ar_valid),
    .sweep_ar_ready (sweep_ar_ready),
    .sweep_ar_index (sweep_ar_index),
    .sweep_ar_addr  (sweep_ar_addr),
    .aw_push        (mgr_aw_push),
    .aw_id          (mgr_aw_id),
    .aw_addr        (mgr_aw_addr),
    .aw_len         (mgr_aw_len),
    .aw_cache       (mgr_aw_cache),
    .aw_prot        (mgr_aw_prot),
    .aw_qos         (mgr_aw_qos),
    .aw_space       (mgr_aw_space),
    .w_push         (mgr_w_push),
    .w_data         (mgr_w_data),
    .w_strb         (mgr_w_strb),
    .w_last         (mgr_w_last),
    .w_count        (mgr_w_count),
    .r_valid        (mgr_r_valid),
    .r_id           (mgr_r_id),
    .r_data         (mgr_r_data),
    .r_resp         (mgr_r_resp),
    .r_live_entry   (mgr_r_live_entry),
    .r_rmw_entry    (mgr_r_rmw_entry),
    .b_valid        (mgr_b_valid),
    .b_id           (mgr_b_id),
    .b_resp         (mgr_b_resp),
    .busy           (mgr_busy)
  );

  assign writes_idle = sub_writes_quiet && lookup_writes_idle && tracker_writes_idle && !write_busy;
  assign engine_idle = sub_reads_quiet && sub_writes_quiet && !lookup_busy && tracker_idle && !write_busy;

  iecc_regs u_regs (
    .clk                (clk),
    .gclk               (regs_clk),
    .rst_n              (core_rst_n),
    .req                (core_req),
    .we                 (core_we),
    .addr               (core_addr),
    .wdata              (core_wdata),
    .busy               (core_busy),
    .ack                (core_ack),
    .rdata              (core_rdata),
    .irq                (core_irq),
    .tab_valid          (tab_valid),
    .tab_ready          (tab_ready),
    .tab_we             (tab_we),
    .tab_addr           (tab_addr),
    .tab_wdata          (tab_wdata),
    .tab_done           (tab_done),
    .tab_rdata          (tab_rdata),
    .global_enable      (global_enable),
    .region_protected   (region_protected),
    .draining           (draining),
    .hold_reads         (hold_reads),
    .sweep_start        (sweep_start),
    .sweep_start_region (sweep_start_region),
    .sweep_base         (sweep_base),
    .sweep_limit        (sweep_limit),
    .sweep_carve        (sweep_carve),
    .sweep_stop         (sweep_stop),
    .sweep_idle         (sweep_idle),
    .sweep_quiet        (sweep_quiet),
    .sweeping           (sweeping),
    .sweep_region       (sweep_region),
    .watermark          (watermark),
    .sweep_done         (sweep_done),
    .writes_idle        (writes_idle),
    .engine_idle        (engine_idle),
    .flush_start        (flush_start),
    .flush_done         (flush_done),
    .decode_valid       (decode_valid),
    .decode_corrected   (decode_corrected),
    .decode_uncorrected (decode_uncorrected),
    .decode_addr        (decode_addr),
    .decode_syndrome    (decode_syndrome),
    .decode_ue          (decode_ue),
    .decode_dram        (decode_dram),
    .decode_from_write  (decode_from_write),
    .decode_region      (decode_region),
    .fill_err_valid     (fill_err_valid),
    .fill_err_addr      (fill_err_addr),
    .sweep_err_valid    (sweep_err_valid),
    .sweep_err_addr     (sweep_err_addr),
    .write_err_valid    (write_err_valid),
    .write_err_addr     (write_err_addr),
    .write_err_region   (write_err_region),
    .wb_err_valid       (wb_err_valid),
    .wb_err_addr        (wb_err_addr),
    .wake               (regs_wake)
  );

endmodule
