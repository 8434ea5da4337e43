// The lookup on the free clock, as it runs with its gate held open, and its gate enable as the top
// forms it. Where the enable is low, the gate would remove the edge, so the proof shows that such an
// edge changes no flop of the unit and starts no access of its SRAM macros. The piece generators
// supply the queue pops. The count of live entries is free, which only lowers the enable more often.
module lookup_gate #(
  parameter bit WITHOUT_TABLE_TERM = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        global_enable,
  input  logic        ar_valid,
  input  logic [31:0] ar_addr,
  input  logic [27:0] ar_payload,
  input  logic        aw_valid,
  input  logic [31:0] aw_addr,
  input  logic [27:0] aw_payload,
  input  logic        tab_valid,
  input  logic        tab_we,
  input  logic [11:0] tab_addr,
  input  logic [31:0] tab_wdata,
  input  logic        rd_take,
  input  logic        wr_take,
  input  logic        entries_idle
);

  logic        rd_pop;
  logic        wr_pop;
  logic        res_valid;
  logic        res_write;
  logic [31:0] res_addr;
  logic [27:0] res_payload;
  logic [4:0]  res_region;
  logic        res_checked;
  logic        res_private;
  logic [31:0] res_offset;
  logic        lookup_busy;
  logic        ar_busy;
  logic        aw_busy;
  logic        tracker_idle;
  logic        enable;

  // the same-word and overflow assertions are switched off with their reset pin
  iecc_lookup u_lookup (
    .clk (clk), .rst_n (rst_n), .external_rst_n (1'b0), .global_enable (global_enable),
    .ar_valid (ar_valid), .ar_ready (), .ar_addr (ar_addr), .ar_payload (ar_payload),
    .aw_valid (aw_valid), .aw_ready (), .aw_addr (aw_addr), .aw_payload (aw_payload),
    .tab_valid (tab_valid), .tab_ready (), .tab_we (tab_we), .tab_addr (tab_addr),
    .tab_wdata (tab_wdata), .tab_done (), .tab_rdata (),
    .rd_pop (rd_pop), .wr_pop (wr_pop),
    .res_valid (res_valid), .res_write (res_write), .res_addr (res_addr), .res_payload (res_payload),
    .res_region (res_region), .res_checked (res_checked), .res_private (res_private),
    .res_offset (res_offset), .writes_idle (), .busy (lookup_busy)
  );

  iecc_piece_gen u_ar_pieces (
    .clk (clk), .rst_n (rst_n), .external_rst_n (1'b0),
    .in_valid (res_valid && !res_write), .in_addr (res_addr), .in_payload (res_payload),
    .in_region (res_region), .in_checked (res_checked), .in_private (res_private),
    .in_offset (res_offset), .pop (rd_pop), .take (rd_take),
    .cur_valid (), .cur_piece (), .cur_first (), .cur_last_beat (), .cur_last_piece (), .cur_id (),
    .cur_cache (), .cur_prot (), .cur_qos (), .cur_region (), .cur_checked (), .cur_private (),
    .cur_unsupported (), .cur_offset (), .load_res (), .load_gen (), .gen_valid (), .gen_piece (),
    .res_piece (), .busy (ar_busy)
  );

  iecc_piece_gen u_aw_pieces (
    .clk (clk), .rst_n (rst_n), .external_rst_n (1'b0),
    .in_valid (res_valid && res_write), .in_addr (res_addr), .in_payload (res_payload),
    .in_region (res_region), .in_checked (res_checked), .in_private (res_private),
    .in_offset (res_offset), .pop (wr_pop), .take (wr_take),
    .cur_valid (), .cur_piece (), .cur_first (), .cur_last_beat (), .cur_last_piece (), .cur_id (),
    .cur_cache (), .cur_prot (), .cur_qos (), .cur_region (), .cur_checked (), .cur_private (),
    .cur_unsupported (), .cur_offset (), .load_res (), .load_gen (), .gen_valid (), .gen_piece (),
    .res_piece (), .busy (aw_busy)
  );

  assign tracker_idle = !ar_busy && !aw_busy && entries_idle;
  assign enable = !rst_n || lookup_busy || ar_valid || aw_valid || (tab_valid && !WITHOUT_TABLE_TERM)
                  || !tracker_idle;

  logic started = 1'b0;
  logic closed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    closed <= !enable;
  end

  // the requests come from the subordinate port's skid registers and the register file's access
  // and fetch states, which the same reset clears
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!ar_valid && !aw_valid && !tab_valid);
    end
  end

  // In a closed cycle no macro port is enabled and no wrapper waits for read data, so the macros
  // latch no access and the wrappers' data registers hold.
  always_comb begin
    if (started && !enable) begin
      granule_idle: assert (!u_lookup.granule_p0_en && !u_lookup.granule_p1_en);
      descriptor_idle: assert (!u_lookup.descriptor_p0_en && !u_lookup.s2_valid);
      granule_read_flags: assert (!u_lookup.u_granule_map.p0_read_q && !u_lookup.u_granule_map.p1_read_q);
      descriptor_read_flags: assert (!u_lookup.u_descriptor.p0_read_q && !u_lookup.u_descriptor.p1_read_q);
    end
  end

  // every flop of the lookup and its SRAM wrappers keeps its value over an edge that the gate removes
  logic [5:0]   arbitration;
  logic [8:0]   valids;
  logic [104:0] stage1;
  logic [104:0] stage2;
  logic [82:0]  stage3;
  logic [82:0]  stage4;
  logic [81:0]  wrappers;

  assign arbitration = {u_lookup.last_grant, u_lookup.read_credit, u_lookup.write_credit};
  assign valids = {u_lookup.s1_valid, u_lookup.s1_table, u_lookup.s2_valid, u_lookup.s2_table, u_lookup.s3_valid,
                   u_lookup.s3_table, u_lookup.s4_valid, u_lookup.s4_table, u_lookup.tab_done};
  assign stage1 = {u_lookup.s1_write, u_lookup.s1_addr, u_lookup.s1_payload, u_lookup.s1_table_we,
                   u_lookup.s1_table_granule, u_lookup.s1_table_descriptor, u_lookup.s1_table_word,
                   u_lookup.s1_table_wdata};
  assign stage2 = {u_lookup.s2_write, u_lookup.s2_addr, u_lookup.s2_payload, u_lookup.s2_table_we,
                   u_lookup.s2_table_granule, u_lookup.s2_table_descriptor, u_lookup.s2_table_word,
                   u_lookup.s2_table_wdata};
  assign stage3 = {u_lookup.s3_write, u_lookup.s3_addr, u_lookup.s3_payload, u_lookup.s3_region, u_lookup.s3_mapped,
                   u_lookup.s3_private, u_lookup.s3_table_granule, u_lookup.s3_table_descriptor,
                   u_lookup.s3_granule_entry};
  assign stage4 = {u_lookup.s4_write, u_lookup.s4_addr, u_lookup.s4_payload, u_lookup.s4_region, u_lookup.s4_mapped,
                   u_lookup.s4_private, u_lookup.s4_table_granule, u_lookup.s4_table_descriptor,
                   u_lookup.s4_granule_entry};
  assign wrappers = {u_lookup.u_granule_map.p0_read_q, u_lookup.u_granule_map.p1_read_q,
                     u_lookup.u_granule_map.p0_rdata, u_lookup.u_granule_map.p1_rdata,
                     u_lookup.u_descriptor.p0_read_q, u_lookup.u_descriptor.p1_read_q,
                     u_lookup.u_descriptor.p0_rdata, u_lookup.u_descriptor.p1_rdata};

  // a reset that asserts in the closed cycle acts without a clock edge, as it does with the gate open
  always_ff @(posedge clk) begin
    if (started && closed && rst_n) begin
      arbitration_held: assert (arbitration == $past(arbitration));
      valids_held: assert (valids == $past(valids));
      stage1_held: assert (stage1 == $past(stage1));
      stage2_held: assert (stage2 == $past(stage2));
      stage3_held: assert (stage3 == $past(stage3));
      stage4_held: assert (stage4 == $past(stage4));
      table_data_held: assert (u_lookup.tab_rdata == $past(u_lookup.tab_rdata));
      wrappers_held: assert (wrappers == $past(wrappers));
    end
  end

endmodule

// the macros, with free read data
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic [0:0] wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
endmodule
