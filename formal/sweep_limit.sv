// The register file and the sweep with their clock gates as the top forms them, on a free clock and
// reset, with every other input free. The sweep's last piece is loaded from the register file's
// sweep limit when a sweep starts and is read only while the sweep is active, so the proof shows that
// the limit holds its value throughout an active sweep.
module sweep_limit #(
  parameter bit FETCH_WITHOUT_IDLE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          req,
  input  logic                          we,
  input  logic [11:0]                   addr,
  input  logic [31:0]                   wdata,
  input  logic                          tab_ready,
  input  logic                          tab_done,
  input  logic [31:0]                   tab_rdata,
  input  logic                          writes_idle,
  input  logic                          engine_idle,
  input  logic                          flush_done,
  input  logic                          decode_valid,
  input  logic [1:0]                    decode_corrected,
  input  logic [1:0]                    decode_uncorrected,
  input  logic [31:0]                   decode_addr,
  input  logic [7:0]                    decode_syndrome,
  input  logic                          decode_ue,
  input  logic                          decode_dram,
  input  logic                          decode_from_write,
  input  logic [4:0]                    decode_region,
  input  logic                          fill_err_valid,
  input  logic [31:0]                   fill_err_addr,
  input  logic                          write_err_valid,
  input  logic [31:0]                   write_err_addr,
  input  logic [4:0]                    write_err_region,
  input  logic                          wb_err_valid,
  input  logic [31:0]                   wb_err_addr,
  input  logic                          rd_waiting,
  input  logic [4:0]                    rd_count,
  input  logic [13:0]                   wr_live,
  input  logic [13:0][31:6]             wr_piece,
  input  logic                          aw_cur_valid,
  input  logic [31:6]                   aw_cur_piece,
  input  logic                          aw_gen_valid,
  input  logic [31:6]                   aw_gen_piece,
  input  logic                          aw_res_valid,
  input  logic [31:6]                   aw_res_piece,
  input  logic                          sweep_ar_ready,
  input  logic                          r_valid,
  input  logic [5:0]                    r_id,
  input  logic [127:0]                  r_data,
  input  logic [1:0]                    r_resp,
  input  logic                          sw_merged
);

  logic        regs_clk;
  logic        sweep_clk;
  logic        wake;
  logic        draining;
  logic        sweep_start;
  logic [4:0]  sweep_start_region;
  logic [15:0] sweep_base;
  logic [15:0] sweep_limit;
  logic [31:6] sweep_carve;
  logic        sweep_stop;
  logic        sweeping;
  logic [4:0]  sweep_region;
  logic [31:6] watermark;
  logic        sweep_done;
  logic        sweep_idle;
  logic        sweep_quiet;
  logic        sweep_err_valid;
  logic [31:0] sweep_err_addr;
  logic        sweep_busy;

  iecc_clock_gate u_regs_gate (.clk (clk), .enable (!rst_n || wake), .test_enable (1'b0), .gclk (regs_clk));
  iecc_clock_gate u_sweep_gate (
    .clk (clk), .enable (!rst_n || sweep_busy || sweep_start), .test_enable (1'b0), .gclk (sweep_clk)
  );

  iecc_regs u_regs (
    .clk (clk), .gclk (regs_clk), .rst_n (rst_n),
    .req (req), .we (we), .addr (addr), .wdata (wdata),
    .busy (), .ack (), .rdata (), .irq (),
    .tab_valid (), .tab_ready (tab_ready), .tab_we (), .tab_addr (), .tab_wdata (), .tab_done (tab_done),
    .tab_rdata (tab_rdata),
    .global_enable (), .region_protected (), .draining (draining), .hold_reads (),
    .sweep_start (sweep_start), .sweep_start_region (sweep_start_region), .sweep_base (sweep_base),
    .sweep_limit (sweep_limit), .sweep_carve (sweep_carve), .sweep_stop (sweep_stop),
    .sweep_idle (sweep_idle || FETCH_WITHOUT_IDLE), .sweep_quiet (sweep_quiet), .sweeping (sweeping),
    .sweep_region (sweep_region), .watermark (watermark), .sweep_done (sweep_done),
    .writes_idle (writes_idle), .engine_idle (engine_idle), .flush_start (), .flush_done (flush_done),
    .decode_valid (decode_valid), .decode_corrected (decode_corrected),
    .decode_uncorrected (decode_uncorrected), .decode_addr (decode_addr),
    .decode_syndrome (decode_syndrome), .decode_ue (decode_ue), .decode_dram (decode_dram),
    .decode_from_write (decode_from_write), .decode_region (decode_region),
    .fill_err_valid (fill_err_valid), .fill_err_addr (fill_err_addr),
    .sweep_err_valid (sweep_err_valid), .sweep_err_addr (sweep_err_addr),
    .write_err_valid (write_err_valid), .write_err_addr (write_err_addr),
    .write_err_region (write_err_region), .wb_err_valid (wb_err_valid), .wb_err_addr (wb_err_addr),
    .wake (wake)
  );

  iecc_sweep u_sweep (
    .clk (sweep_clk), .rst_n (rst_n),
    .start (sweep_start), .start_region (sweep_start_region), .start_base (sweep_base),
    .start_limit (sweep_limit), .start_carve (sweep_carve), .hold (draining), .stop (sweep_stop),
    .sweeping (sweeping), .sweep_region (sweep_region), .watermark (watermark), .watermark_held (),
    .watermark_piece (), .sweep_next (), .done (sweep_done), .idle (sweep_idle), .quiet (sweep_quiet),
    .rd_waiting (rd_waiting), .rd_count (rd_count), .wr_live (wr_live), .wr_piece (wr_piece),
    .aw_cur_valid (aw_cur_valid), .aw_cur_piece (aw_cur_piece), .aw_gen_valid (aw_gen_valid),
    .aw_gen_piece (aw_gen_piece), .aw_res_valid (aw_res_valid), .aw_res_piece (aw_res_piece),
    .sweep_ar_valid (), .sweep_ar_ready (sweep_ar_ready), .sweep_ar_index (), .sweep_ar_addr (),
    .r_valid (r_valid), .r_id (r_id), .r_data (r_data), .r_resp (r_resp),
    .sw_check_addr (), .sw_alloc (), .sw_alloc_index (), .sw_merge_valid (), .sw_merge_index (),
    .sw_merge_bytes (), .sw_merged (sw_merged), .err_valid (sweep_err_valid), .err_addr (sweep_err_addr),
    .busy (sweep_busy)
  );

  logic started = 1'b0;
  (* gclk *) logic formal_clock;

  always_ff @(posedge formal_clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && u_sweep.active) begin
      limit_held: assert (u_sweep.last_piece == {sweep_limit, 10'h3ff});
    end
  end

endmodule
