// The register file and the lookup on one ungated clock, with every other input free. The clock gates
// of both units are enabled throughout an access (request, access state, table request and lookup
// pipeline are among their enable terms), so the gates remove no edge that the property depends on.
module busy_bound #(
  parameter int LIMIT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  input  logic        ar_valid,
  input  logic [31:0] ar_addr,
  input  logic [27:0] ar_payload,
  input  logic        aw_valid,
  input  logic [31:0] aw_addr,
  input  logic [27:0] aw_payload,
  input  logic        rd_pop,
  input  logic        wr_pop,
  input  logic        sweep_idle,
  input  logic        sweep_quiet,
  input  logic        sweeping,
  input  logic [4:0]  sweep_region,
  input  logic [31:6] watermark,
  input  logic        sweep_done,
  input  logic        writes_idle,
  input  logic        engine_idle,
  input  logic        flush_done,
  input  logic        decode_valid,
  input  logic [1:0]  decode_corrected,
  input  logic [1:0]  decode_uncorrected,
  input  logic [31:0] decode_addr,
  input  logic [7:0]  decode_syndrome,
  input  logic        decode_ue,
  input  logic        decode_dram,
  input  logic        decode_from_write,
  input  logic [4:0]  decode_region,
  input  logic        fill_err_valid,
  input  logic [31:0] fill_err_addr,
  input  logic        sweep_err_valid,
  input  logic [31:0] sweep_err_addr,
  input  logic        write_err_valid,
  input  logic [31:0] write_err_addr,
  input  logic [4:0]  write_err_region,
  input  logic        wb_err_valid,
  input  logic [31:0] wb_err_addr
);

  logic        busy;
  logic        ack;
  logic        tab_valid;
  logic        tab_ready;
  logic        tab_we;
  logic [11:0] tab_addr;
  logic [31:0] tab_wdata;
  logic        tab_done;
  logic [31:0] tab_rdata;
  logic        global_enable;

  iecc_regs u_regs (
    .clk (clk), .gclk (clk), .rst_n (rst_n),
    .req (req), .we (we), .addr (addr), .wdata (wdata),
    .busy (busy), .ack (ack), .rdata (), .irq (),
    .tab_valid (tab_valid), .tab_ready (tab_ready), .tab_we (tab_we), .tab_addr (tab_addr),
    .tab_wdata (tab_wdata), .tab_done (tab_done), .tab_rdata (tab_rdata),
    .global_enable (global_enable), .region_protected (), .draining (), .hold_reads (),
    .sweep_start (), .sweep_start_region (), .sweep_base (), .sweep_limit (), .sweep_carve (),
    .sweep_stop (), .sweep_idle (sweep_idle), .sweep_quiet (sweep_quiet), .sweeping (sweeping),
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
    .wake ()
  );

  // the same-word and credit assertions of the lookup are switched off with their reset pin
  iecc_lookup u_lookup (
    .clk (clk), .rst_n (rst_n), .external_rst_n (1'b0), .global_enable (global_enable),
    .ar_valid (ar_valid), .ar_ready (), .ar_addr (ar_addr), .ar_payload (ar_payload),
    .aw_valid (aw_valid), .aw_ready (), .aw_addr (aw_addr), .aw_payload (aw_payload),
    .tab_valid (tab_valid), .tab_ready (tab_ready), .tab_we (tab_we), .tab_addr (tab_addr),
    .tab_wdata (tab_wdata), .tab_done (tab_done), .tab_rdata (tab_rdata),
    .rd_pop (rd_pop), .wr_pop (wr_pop),
    .res_valid (), .res_write (), .res_addr (), .res_payload (), .res_region (), .res_checked (),
    .res_private (), .res_offset (), .writes_idle (), .busy ()
  );

  // cycles in which the core is busy with an access and has not yet acknowledged it
  logic       started = 1'b0;
  logic [6:0] waiting;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (busy && !ack) begin
      waiting <= waiting == 7'h7f ? waiting : waiting + 7'd1;
    end else begin
      waiting <= '0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
      bounded: assert (waiting <= 7'(LIMIT));
    end
  end

endmodule

// the table SRAMs, with free read data: no timing of the lookup depends on what they hold
module iecc_sram_8x1024 (
  input  logic       clk,
  input  logic       external_rst_n,
  input  logic       p0_en,
  input  logic       p0_we,
  input  logic [0:0] p0_wmask,
  input  logic [9:0] p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,
  input  logic       p1_en,
  input  logic [9:0] p1_addr,
  output logic [7:0] p1_rdata
);
endmodule

module iecc_sram_32x256 (
  input  logic        clk,
  input  logic        external_rst_n,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);
endmodule
