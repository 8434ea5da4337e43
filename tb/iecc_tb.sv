`timescale 1ns/1ps

module iecc_tb;
  import iecc_tb_pkg::*;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic [3:0]   s_axi_awid;
  logic [31:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_arid;
  logic [31:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic [3:0]   s_axi_arcache;
  logic [2:0]   s_axi_arprot;
  logic [3:0]   s_axi_arqos;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic [5:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [5:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  iecc dut (.*);

  iecc_tb_axi u_axi (
    .clk, .rst_n,
    .awid(s_axi_awid), .awaddr(s_axi_awaddr), .awlen(s_axi_awlen), .awsize(s_axi_awsize),
    .awburst(s_axi_awburst), .awcache(s_axi_awcache), .awprot(s_axi_awprot), .awqos(s_axi_awqos),
    .awvalid(s_axi_awvalid), .awready(s_axi_awready),
    .wdata(s_axi_wdata), .wstrb(s_axi_wstrb), .wlast(s_axi_wlast), .wvalid(s_axi_wvalid), .wready(s_axi_wready),
    .bid(s_axi_bid), .bresp(s_axi_bresp), .bvalid(s_axi_bvalid), .bready(s_axi_bready),
    .arid(s_axi_arid), .araddr(s_axi_araddr), .arlen(s_axi_arlen), .arsize(s_axi_arsize),
    .arburst(s_axi_arburst), .arcache(s_axi_arcache), .arprot(s_axi_arprot), .arqos(s_axi_arqos),
    .arvalid(s_axi_arvalid), .arready(s_axi_arready),
    .rid(s_axi_rid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .rlast(s_axi_rlast), .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  iecc_tb_dram u_dram (
    .clk, .rst_n,
    .awid(m_axi_awid), .awaddr(m_axi_awaddr), .awlen(m_axi_awlen), .awsize(m_axi_awsize),
    .awburst(m_axi_awburst), .awcache(m_axi_awcache), .awprot(m_axi_awprot), .awqos(m_axi_awqos),
    .awvalid(m_axi_awvalid), .awready(m_axi_awready),
    .wdata(m_axi_wdata), .wstrb(m_axi_wstrb), .wlast(m_axi_wlast), .wvalid(m_axi_wvalid), .wready(m_axi_wready),
    .bid(m_axi_bid), .bresp(m_axi_bresp), .bvalid(m_axi_bvalid), .bready(m_axi_bready),
    .arid(m_axi_arid), .araddr(m_axi_araddr), .arlen(m_axi_arlen), .arsize(m_axi_arsize),
    .arburst(m_axi_arburst), .arcache(m_axi_arcache), .arprot(m_axi_arprot), .arqos(m_axi_arqos),
    .arvalid(m_axi_arvalid), .arready(m_axi_arready),
    .rid(m_axi_rid), .rdata(m_axi_rdata), .rresp(m_axi_rresp), .rlast(m_axi_rlast), .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  iecc_tb_reg u_reg (
    .reg_clk, .reg_rst_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // clocks
  real    period_ns = 12.5;
  longint cyc = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #25.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // run bookkeeping
  string  test = "basic";
  string  only = "";
  int     seed = 1;
  int     errors = 0;
  string  current = "";
  int     test_errors_at = 0;
  int     tests_failed = 0;
  int     tests_run = 0;
  longint watchdog_cycles = 3000000;
  logic [31:0] rng = 32'h0BAD_5EED;

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rand32() % 32'(hi - lo + 1));
  endfunction

  function automatic int total_errors();
    return errors + u_axi.errors + u_dram.errors + u_reg.errors;
  endfunction

  task automatic fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR: %0t [%s] %s", $time, current, msg);
  endtask

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  task automatic test_begin(string name);
    current = name;
    test_errors_at = total_errors();
    tests_run++;
    $display("TEST %s start at %0t ns", name, $time);
  endtask

  task automatic test_end();
    int n = total_errors() - test_errors_at;
    if (n != 0) tests_failed++;
    $display("TEST %s %s (%0d errors) at %0t ns", current, n == 0 ? "PASS" : "FAIL", n, $time);
    current = "";
  endtask

  task automatic finish_run();
    int n = total_errors();
    $display("SUMMARY test=%s seed=%0d tests=%0d failed=%0d errors=%0d cycles=%0d", test, seed, tests_run,
             tests_failed, n, cyc);
    if (n == 0 && tests_run > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog: a run that stops moving fails
  initial begin
    longint limit;
    if ($value$plusargs("watchdog=%d", limit)) watchdog_cycles = limit;
    forever begin
      @(posedge clk);
      if (cyc > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cyc));
        $display("ERROR: watchdog expired in test %s", current);
        finish_run();
      end
      if (!u_axi.idle() && rst_n && u_axi.cycle - u_axi.last_progress > 30000) begin
        fail($sformatf("subordinate port stalled: %0d reads and %0d writes outstanding",
                       u_axi.reads_outstanding(), u_axi.writes_outstanding()));
        $display("ERROR: hang in test %s", current);
        finish_run();
      end
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // reset behaviour at the ports
  // From a random start the reset held since time 0 has no falling edge and acts only at the first
  // clock edge, so nothing is judged before that edge has passed.
  // Each edge samples the level of the cycle before it. The two synchronizer cycles after the release
  // end at the third edge, so the port must still be idle in the samples of the first three edges.
  int since_release = 0;
  bit reset_acted = 0;
  always @(posedge clk) begin
    if (!rst_n) since_release <= 0;
    else if (since_release < 1000) since_release <= since_release + 1;
    if (!rst_n) reset_acted <= 1;
    if (reset_acted && (!rst_n || since_release < 3)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("subordinate ready or valid during core reset: aw %b w %b ar %b b %b r %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
        fail($sformatf("manager valid during core reset: aw %b w %b ar %b", m_axi_awvalid, m_axi_wvalid,
                       m_axi_arvalid));
    end
    if (rst_n && since_release >= 4 && (m_axi_rready !== 1'b1 || m_axi_bready !== 1'b1))
      fail($sformatf("manager RREADY %b BREADY %b outside reset", m_axi_rready, m_axi_bready));
  end

  // interrupt output follows status and enable
  logic [31:0] irq_enable_shadow = 0;

  // registers



  // write entries of the tracker (OUTSTANDING)
  localparam int WRITE_ENTRIES = 14;

  // reads held by a flush of an idle engine whose cache has no dirty line
  localparam int FLUSH_CLEAN_CYCLES = 136;

  // address map
  localparam logic [31:0] PASS_BASE  = 32'h8100_0000;   // granule 0x204, unmapped
  localparam logic [31:0] CARVE_MAIN = 32'h8400_0000;   // granule 0x210, private
  localparam logic [31:0] CARVE_AUX  = 32'h8440_0000;   // granule 0x211, private
  localparam logic [31:0] GAP_BASE   = 32'h8080_0000;   // granule 0x202 below region 2
  localparam logic [31:0] UNMAP_BASE = 32'h8200_0000;   // granule 0x208 inside region 4 but not mapped
  localparam logic [31:0] HIGH_BASE  = 32'h8600_0000;   // granules 0x218 to 0x21B, regions 9, 18, 27, 31

  logic [31:0] rg_base  [8];
  logic [31:0] rg_size  [8];
  logic [31:0] rg_carve [8];
  logic [31:0] region_en = 0;
  bit          poisoned [bit [28:0]];

  function automatic void region_map(int r0_size);
    rg_base[0] = 32'h8000_0000; rg_size[0] = 32'(r0_size);  rg_carve[0] = CARVE_MAIN;
    rg_base[1] = 32'h8040_0000; rg_size[1] = 32'h0001_0000; rg_carve[1] = CARVE_MAIN + 32'h4000;
    rg_base[2] = 32'h8081_0000; rg_size[2] = 32'h0001_0000; rg_carve[2] = CARVE_MAIN + 32'h6000;
    rg_base[3] = 32'h80C0_0000; rg_size[3] = 32'h0001_0000; rg_carve[3] = CARVE_AUX;
    rg_base[4] = 32'h81FF_0000; rg_size[4] = 32'h0002_0000; rg_carve[4] = CARVE_MAIN + 32'h8000;
  endfunction

  function automatic logic [31:0] carve_addr(int r, logic [31:0] addr);
    return rg_carve[r] + ((addr - rg_base[r]) >> 3);
  endfunction

  function automatic int region_of(logic [31:0] addr);
    for (int r = 0; r < 5; r++)
      if (region_en[r] && addr >= rg_base[r] && addr - rg_base[r] < rg_size[r] &&
          !(r == 4 && addr >= UNMAP_BASE))
        return r;
    return -1;
  endfunction









  // After a flush, every word of a protected region must have its encoding in the carve-out.


  // the scoreboard takes words of abandoned writes from DRAM

  // random bursts
  typedef struct packed {
    logic [31:0] base;
    logic [31:0] size;
  } area_t;

  area_t areas[$];
  int    hot_pct = 25;
  int    narrow_pct = 8;
  int    wrap_pct = 12;
  int    long_pct = 5;
  int    partial_pct = 40;
  bit    gen_stop = 0;
  int    gen_running = 0;

  function automatic void add_area(logic [31:0] base, logic [31:0] size);
    area_t a;
    a.base = base;
    a.size = size;
    areas.push_back(a);
  endfunction




  // keeps up to max_out bursts of each kind queued or in flight until n have been issued or gen_stop


  // reads every word written so far in the given window and compares with the shadow

  // fills a window with full writes so that scoreboard and DRAM agree on every word

  // core reset at a random phase; the memory model and the bench's manager reset with the core


  // common start: tables, global enable and the given regions protected




  // full rewrite of one beat, so that data and check byte are fresh again

  //
  // basic run
  //






  // MAPPED, the reserved bit and the descriptor bounds decide what is checked



  //
  // errors run
  //






  // counters stop at 0xFFFF

  //
  // resets run
  //
  int reg_edges_in_core_reset = 0;
  logic reg_ack_q = 0;
  always @(posedge reg_clk) begin
    if (!rst_n) reg_edges_in_core_reset <= reg_edges_in_core_reset + 1;
    else reg_edges_in_core_reset <= 0;
    if (!rst_n && reg_edges_in_core_reset >= 3 && reg_ack && !reg_ack_q)
      fail("REG_ACK rose while the core was in reset");
    reg_ack_q <= reg_ack;
  end

  logic [31:0] probe_r, probe_w;

  // core reset with the first accesses queued while it is asserted, so that they go out in the first
  // cycle after the release



  // reg_rst_n alone, asserted in each cycle of a register transfer

  // rst_n alone while a register request waits: the request is held and then carried out

  //
  // review run
  //

  // same-ID write pairs and read-write races on one piece under a reordering memory

  // a full-write miss followed by a partial write to the same piece, with a fast B and a slow fill

  // fills per check line in a sequential stream, and a set with both ways in use

  // granule map rewrites under a live protected stream

  // the write tracker full of slow writes while the sweep passes the pieces of waiting writes

  // short unaligned bursts: two pieces each

  // a burst that waits for entries must not use a line evicted meanwhile

  // partial write with late data into a set whose ways are both dirty

  // writes just above the watermark while sweep pieces return out of order

  // disabling a region and reusing its carve-out

  // copy DMA whose write data comes from its own reads
  bit         dma_active = 0;
  logic [3:0] dma_rid = 0;
  int         dma_beats = 0;
  int         dma_len = 0;

  always @(posedge clk)
    if (dma_active && s_axi_rvalid && s_axi_rready && s_axi_rid == dma_rid) begin
      u_axi.push_w(s_axi_rdata, 16'hFFFF, dma_beats == dma_len);
      dma_beats++;
    end


  // a register port reset while a table access waits behind traffic

  //
  // random run
  //

  //
  // workload run
  //
  int     win_len = 0;
  bit     win_active = 0;
  longint win_n = 0, win_r = 0, win_w = 0, win_own_r = 0;

  always @(posedge clk)
    if (win_active) begin
      win_n <= win_n + 1;
      if (s_axi_rvalid && s_axi_rready) win_r <= win_r + 1;
      if (s_axi_wvalid && s_axi_wready) win_w <= win_w + 1;
      if (m_axi_arvalid && m_axi_arready && m_axi_arid[5]) win_own_r <= win_own_r + 1;
      if (win_n + 1 >= longint'(win_len)) win_active <= 0;
    end


  bit  feed_on = 0;
  int  feed_len = 15;
  logic [31:0] feed_rd_base, feed_rd_size, feed_wr_base, feed_wr_size, feed_step;

  // keeps both request queues topped up



  //
  // runs
  //
  // the tests and their helpers are methods, so that each is compiled once
  class bench_tests;
    logic [127:0] f1_beats [$];

    task rw(logic [11:0] addr, logic [31:0] data);
      u_reg.write(addr, data);
      if (addr == R_IRQ_ENABLE) irq_enable_shadow = data;
    endtask

    task rr(logic [11:0] addr, output logic [31:0] data);
      u_reg.read(addr, data);
    endtask

    task expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1, string what = "");
      logic [31:0] data;
      rr(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register %h %s: read %h, expected %h under mask %h", addr, what, data, value, mask));
    endtask

    task write_descriptor(int r);
      logic [31:0] limit = rg_base[r] + rg_size[r] - 1;
      rw(R_DESC + 12'(8 * r), {limit[31:16], rg_base[r][31:16]});
      rw(R_DESC + 12'(8 * r + 1), {rg_carve[r][31:6], 6'h15});
    endtask

    task program_tables(bit with_region4 = 0);
      rw(R_GRANULE + 12'h200, G_MAPPED | 8'd0);
      rw(R_GRANULE + 12'h201, 8'h80 | G_MAPPED | 8'd1);
      rw(R_GRANULE + 12'h202, G_MAPPED | 8'd2);
      rw(R_GRANULE + 12'h203, G_MAPPED | 8'd3);
      rw(R_GRANULE + 12'h204, 8'h00);
      rw(R_GRANULE + 12'h205, 8'h00);
      rw(R_GRANULE + 12'h207, G_MAPPED | 8'd4);
      rw(R_GRANULE + 12'h208, 8'd4);
      rw(R_GRANULE + 12'h210, G_PRIVATE);
      rw(R_GRANULE + 12'h211, G_PRIVATE);
      for (int r = 0; r < (with_region4 ? 5 : 4); r++) write_descriptor(r);
      u_dram.live_forbid_lo = CARVE_MAIN;
      u_dram.live_forbid_hi = CARVE_AUX + 32'h0040_0000;
    endtask

    task global_enable(bit on);
      rw(R_CTRL, {31'd0, on});
      if (!on) begin
        u_dram.live_forbid_lo = 0;
        u_dram.live_forbid_hi = 0;
      end else begin
        u_dram.live_forbid_lo = CARVE_MAIN;
        u_dram.live_forbid_hi = CARVE_AUX + 32'h0040_0000;
      end
    endtask

    task wait_protected(logic [31:0] mask, int limit = 400000);
      logic [31:0] v;
      longint start = cyc;
      do begin
        rr(R_REGION_PROT, v);
        if ((v & mask) == mask) break;
        wait_cycles(20);
      end while (cyc - start < limit);
      if ((v & mask) != mask) fail($sformatf("regions %h not protected after %0d cycles (protected %h)", mask, limit, v));
    endtask

    task enable_regions(logic [31:0] mask, bit wait_done = 1);
      region_en |= mask;
      rw(R_REGION_EN, region_en);
      if (wait_done) wait_protected(mask);
    endtask

    task wait_draining_done(int limit = 100000);
      logic [31:0] v;
      longint start = cyc;
      do begin
        rr(R_STATUS, v);
        if (!v[1]) break;
        wait_cycles(10);
      end while (cyc - start < limit);
      if (v[1]) fail("STATUS.DRAINING still set");
    endtask

    task disable_regions(logic [31:0] mask);
      logic [31:0] v;
      longint start;
      rw(R_IRQ_STATUS, 32'h1 << IRQ_DISABLE_DONE);
      region_en &= ~mask;
      rw(R_REGION_EN, region_en);
      start = cyc;
      do begin
        rr(R_IRQ_STATUS, v);
        if (v[IRQ_DISABLE_DONE]) break;
        wait_cycles(10);
      end while (cyc - start < 100000);
      if (!v[IRQ_DISABLE_DONE]) fail($sformatf("no DISABLE_DONE after disabling %h", mask));
      expect_reg(R_STATUS, 0, 32'h2, "DRAINING after DISABLE_DONE");
      expect_reg(R_REGION_PROT, 0, mask, "protected bits of disabled regions");
    endtask

    task flush();
      u_axi.wait_idle();
      rw(R_CTRL, 32'h3);
      wait_draining_done();
      expect_reg(R_CTRL, 32'h1, 32'h3, "FLUSH reads 0");
    endtask

    task check_storage(int r);
      int bad = 0;
      for (logic [31:0] a = rg_base[r]; a - rg_base[r] < rg_size[r]; a += 8) begin
        logic [63:0] data = u_dram.peek_word(a);
        logic [7:0]  check = u_dram.peek_byte(carve_addr(r, a));
        logic [7:0]  want = hsiao_encode(data) ^ (poisoned.exists(a[31:3]) ? 8'h03 : 8'h00);
        if (r == 4 && a >= UNMAP_BASE) break;
        if (check != want) begin
          bad++;
          if (bad <= 5) fail($sformatf("region %0d: check byte of %h is %h, encoding of %h is %h", r, a, check, data, want));
        end
        if (u_axi.sb_known(a) && !u_axi.sb_ue(a) && data != u_axi.sb_value(a)) begin
          bad++;
          if (bad <= 5) fail($sformatf("region %0d: DRAM word %h is %h, written %h", r, a, data, u_axi.sb_value(a)));
        end
      end
      if (bad > 5) fail($sformatf("region %0d: %0d check storage mismatches", r, bad));
    endtask

    task check_all_storage();
      for (int r = 0; r < 5; r++) if (region_en[r]) check_storage(r);
    endtask

    task resync();
      foreach (u_axi.shadow[w]) if (u_axi.shadow[w].unknown) u_axi.sb_set({w, 3'b000}, u_dram.peek_word({w, 3'b000}));
    endtask

    task pick_burst(output logic [31:0] addr, output logic [7:0] len, output logic [2:0] size,
                              output logic [1:0] burst);
      area_t ar = areas[urange(0, areas.size() - 1)];
      int kind = urange(0, 99);
      logic [31:0] span = ar.size;
      logic [31:0] base = ar.base;
      if (urange(0, 99) < hot_pct) begin
        span = 32'h400;
        base = ar.base + ((32'(seed) * 32'h1000) % ar.size);
      end
      size = 3'd4;
      burst = INCR;
      if (kind < narrow_pct) begin
        size = 3'(urange(0, 3));
        len = 0;
        addr = base + ((rand32() % span) & ~((32'h1 << size) - 1));
      end else if (kind < narrow_pct + wrap_pct) begin
        int l = urange(0, 3);
        len = l == 0 ? 8'd1 : l == 1 ? 8'd3 : l == 2 ? 8'd7 : 8'd15;
        burst = WRAP;
        addr = base + ((rand32() % span) & ~32'hF);
        if (span < 32'(int'(len) + 1) * 16) addr = base;
      end else begin
        int l = urange(0, 99);
        len = l < 40 ? 8'(urange(0, 3)) : l < 100 - long_pct ? 8'(urange(4, 31)) : 8'(urange(32, 255));
        addr = base + ((rand32() % span) & ~32'hF);
        if (32'(addr[11:0]) + (32'(len) + 1) * 16 > 32'h1000) len = 8'((32'h1000 - 32'(addr[11:0])) / 16 - 1);
        if (addr + (32'(len) + 1) * 16 > ar.base + ar.size) len = 8'((ar.base + ar.size - addr) / 16 - 1);
      end
    endtask

    task random_write(logic [3:0] id);
      logic [31:0] addr;
      logic [7:0] len;
      logic [2:0] size;
      logic [1:0] burst;
      pick_burst(addr, len, size, burst);
      if (size < 4) begin
        logic [15:0] lanes = 16'((32'h1 << (32'h1 << size)) - 1) << addr[3:0];
        u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, lanes);
        u_axi.write(id, addr, len, size, burst);
      end else begin
        int p = urange(0, 99);
        u_axi.write(id, addr, len, size, burst, K_NORMAL, OKAY, p < partial_pct / 2 ? 2 : p < partial_pct ? 1 : 0);
      end
    endtask

    task random_read(logic [3:0] id);
      logic [31:0] addr;
      logic [7:0] len;
      logic [2:0] size;
      logic [1:0] burst;
      pick_burst(addr, len, size, burst);
      u_axi.read(id, addr, len, size, burst);
    endtask

    task random_traffic(int n, int max_out = 6, int write_pct = 50);
      int issued = 0;
      gen_running++;
      while (issued < n && !gen_stop) begin
        if (urange(0, 99) < write_pct) begin
          if (u_axi.writes_outstanding() < max_out) begin
            random_write(4'(urange(0, 15)));
            issued++;
          end
        end else if (u_axi.reads_outstanding() < max_out) begin
          random_read(4'(urange(0, 15)));
          issued++;
        end
        @(posedge clk);
      end
      gen_running--;
    endtask

    task stop_traffic();
      gen_stop = 1;
      while (gen_running != 0) @(posedge clk);
      gen_stop = 0;
    endtask

    task read_back(logic [31:0] base, logic [31:0] size, logic [7:0] len = 8'd15);
      for (logic [31:0] a = base; a - base < size; a += (32'(len) + 1) * 16) begin
        while (u_axi.reads_outstanding() > 8) @(posedge clk);
        u_axi.read(4'(a[11:8]), a, len);
      end
      u_axi.wait_idle();
    endtask

    task write_fill(logic [31:0] base, logic [31:0] size, logic [3:0] id = 4'd1);
      for (logic [31:0] a = base; a - base < size; a += 256) begin
        while (u_axi.writes_outstanding() > 8) @(posedge clk);
        u_axi.write(id, a, 8'd15);
      end
      u_axi.wait_idle();
    endtask

    task core_reset(int cycles);
      #(period_ns * real'(urange(5, 95)) / 100.0);
      rst_n = 0;
      u_axi.abandon();
      #1;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid || s_axi_bvalid || m_axi_awvalid ||
          m_axi_wvalid || m_axi_arvalid)
        fail("port not idle 1 ns after the core reset asserted");
      wait_cycles(cycles);
      @(negedge clk);
      rst_n = 1;
      region_en = 0;
    endtask

    task reg_reset(int cycles);
      @(negedge reg_clk);
      #(real'(urange(1, 20)));
      reg_rst_n = 0;
      repeat (cycles) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1;
    endtask

    task bring_up(logic [31:0] mask, int r0_size = 32'h1_0000, bit with_region4 = 0);
      region_map(r0_size);
      program_tables(with_region4);
      global_enable(1);
      enable_regions(mask);
    endtask

    task clear_error_state();
      rw(R_CE_COUNT, 0);
      rw(R_UE_COUNT, 0);
      rw(R_IRQ_STATUS, 32'h1F);
    endtask

    task expect_logged(logic [31:0] addr, logic [7:0] syndrome, bit ue, bit from_write, int region,
                                 int ce_count, int ue_count, string what);
      expect_reg(R_CE_COUNT, 32'(ce_count), 32'hFFFF, {what, ": CE_COUNT"});
      expect_reg(R_UE_COUNT, 32'(ue_count), 32'hFFFF, {what, ": UE_COUNT"});
      expect_reg(R_ERR_ADDR, {addr[31:3], 3'b000}, '1, {what, ": ERR_ADDR"});
      expect_reg(R_ERR_INFO, {11'd0, 5'(region), 4'd0, 1'b0, from_write, 1'b0, ue, syndrome}, 32'h001F_0FFF,
                 {what, ": ERR_INFO"});
      expect_reg(R_IRQ_STATUS, ue ? 32'h2 : 32'h1, 32'h3, {what, ": IRQ_STATUS"});
    endtask

    task expect_dram_error_logged(logic [31:0] lo, logic [31:0] hi, bit from_sweep, string what);
      logic [31:0] v;
      expect_reg(R_IRQ_STATUS, 32'h4, 32'h4, {what, ": IRQ_STATUS.DRAM_ERROR"});
      expect_reg(R_ERR_INFO, {20'd0, from_sweep, 1'b0, 1'b1, 9'd0}, 32'h0000_0A00, {what, ": ERR_INFO"});
      rr(R_ERR_ADDR, v);
      if (v < (lo & ~32'h7) || v >= hi || v[2:0] != 0)
        fail($sformatf("%s: ERR_ADDR %h outside the failing transaction %h..%h", what, v, lo, hi - 1));
    endtask

    task repair(logic [31:0] addr);
      u_axi.write(4'd9, {addr[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      poisoned.delete(addr[31:3]);
    endtask

    task t_register_map();
      logic [31:0] v;
      test_begin("register_map");
      expect_reg(R_ID, 32'h1ECC_0100, '1, "ID");
      for (int a = 1; a <= 11; a++) expect_reg(12'(a), 0, '1, "reset value");
      rw(R_ID, 32'hFFFF_FFFF);
      expect_reg(R_ID, 32'h1ECC_0100, '1, "ID after write");
      for (int i = 0; i < 7; i++) begin
        logic [11:0] a = i == 0 ? 12'h00C : i == 1 ? 12'h0FF : i == 2 ? 12'h3FF : i == 3 ? 12'h200 :
                         i == 4 ? 12'h500 : i == 5 ? 12'hC00 : 12'hFFF;
        rw(a, 32'hA5A5_5A5A);
        expect_reg(a, 0, '1, "unlisted address");
      end
      for (int a = 2; a <= 11; a++) if (a != 4 && a != 5) rw(12'(a), 32'hFFFF_FFFF);
      expect_reg(R_STATUS, 0, '1, "STATUS after write");
      expect_reg(R_REGION_PROT, 0, '1, "REGION_PROTECTED after write");
      expect_reg(R_WATERMARK, 0, '1, "WATERMARK after write");
      expect_reg(R_ERR_ADDR, 0, '1, "ERR_ADDR after write");
      expect_reg(R_ERR_INFO, 0, '1, "ERR_INFO after write");
      expect_reg(R_CTRL, 0, '1, "CTRL");
      expect_reg(R_REGION_EN, 0, '1, "REGION_ENABLE");
      rw(R_IRQ_ENABLE, 32'h1F);
      expect_reg(R_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE");
      if (reg_irq !== 1'b0) fail("REG_IRQ high with no status bit");
      rw(R_IRQ_ENABLE, 0);
      expect_reg(R_IRQ_ENABLE, 0, 32'h1F, "IRQ_ENABLE");
      for (int k = 0; k < 4; k++) begin
        int r = k == 0 ? 0 : k == 1 ? 7 : k == 2 ? 20 : 31;
        for (int w = 0; w < 8; w++) rw(R_DESC + 12'(8 * r + w), 32'h1357_9BDF ^ (32'(r) << 24) ^ (32'(w) * 32'h0101_0101));
        for (int w = 0; w < 8; w++)
          expect_reg(R_DESC + 12'(8 * r + w), 32'h1357_9BDF ^ (32'(r) << 24) ^ (32'(w) * 32'h0101_0101), '1, "descriptor");
      end
      for (int k = 0; k < 6; k++) begin
        logic [11:0] g = k == 0 ? 12'h000 : k == 1 ? 12'h3FF : k == 2 ? 12'h123 : k == 3 ? 12'h2AA : k == 4 ? 12'h155 : 12'h300;
        rw(R_GRANULE + g, 32'(8'hC3 ^ g[7:0]));
      end
      for (int k = 0; k < 6; k++) begin
        logic [11:0] g = k == 0 ? 12'h000 : k == 1 ? 12'h3FF : k == 2 ? 12'h123 : k == 3 ? 12'h2AA : k == 4 ? 12'h155 : 12'h300;
        expect_reg(R_GRANULE + g, 32'(8'hC3 ^ g[7:0]), 32'hFF, "granule entry");
      end
      $display("FIGURE reg_access_cycles %0d", u_reg.max_cycles);
      test_end();
    endtask

    // every register of the generated map: reset value, writable and read-only bits, write-one-to-clear
    function automatic logic [31:0] rm_after_write(int i, logic [31:0] previous, logic [31:0] data);
      return (data & RM_MAP[i].rw_mask) | (previous & RM_MAP[i].ro_mask) | (previous & ~data & RM_MAP[i].w1c_mask);
    endfunction

    task rm_write_check(int i, logic [11:0] a, logic [31:0] data, inout logic [31:0] previous, input string what);
      logic [31:0] found;
      rw(a, data);
      // a flush or a disable raises DRAINING; the next read waits until the drain is over
      if (a == R_CTRL || a == R_REGION_EN) wait_draining_done();
      rr(a, found);
      if (found !== rm_after_write(i, previous, data))
        fail($sformatf("%s at %h after writing %h over %h: read %h, expected %h", what, a, data, previous, found,
                       rm_after_write(i, previous, data)));
      previous = found;
    endtask

    task t_registers();
      logic [31:0] v;
      test_begin("register_description");

      // reset values, before any write
      for (int i = 0; i < RM_REGISTERS; i++)
        if (RM_MAP[i].has_reset) expect_reg(RM_MAP[i].address, RM_MAP[i].reset, '1, {rm_name(i), " reset value"});

      // addresses that no register covers
      for (int h = 0; h < RM_HOLES; h++)
        for (int k = 0; k < 3; k++) begin
          logic [11:0] a = k == 0 ? RM_HOLE_FIRST[h] : k == 1 ? RM_HOLE_LAST[h] :
                           RM_HOLE_FIRST[h] + (RM_HOLE_LAST[h] - RM_HOLE_FIRST[h]) / 2;
          rw(a, '1);
          expect_reg(a, 0, '1, "unlisted address");
        end

      // tables: entry 0, the last and every power of two, so that an index bit that aliases shows
      for (int i = 0; i < RM_REGISTERS; i++) begin
        int entries[$];
        if (RM_MAP[i].count == 1) continue;
        entries.push_back(0);
        for (int e = 1; e < RM_MAP[i].count; e *= 2) entries.push_back(e);
        entries.push_back(RM_MAP[i].count - 1);
        foreach (entries[k]) begin
          logic [11:0] a = RM_MAP[i].address + 12'(entries[k]);
          v = 0;
          rm_write_check(i, a, 0, v, {rm_name(i), " entry"});
          rm_write_check(i, a, '1, v, {rm_name(i), " entry"});
          rm_write_check(i, a, 0, v, {rm_name(i), " entry"});
        end
        foreach (entries[k]) rw(RM_MAP[i].address + 12'(entries[k]), 32'h5A3C_96E1 ^ (32'(k) * 32'h0101_0101));
        foreach (entries[k])
          expect_reg(RM_MAP[i].address + 12'(entries[k]), (32'h5A3C_96E1 ^ (32'(k) * 32'h0101_0101)) & RM_MAP[i].rw_mask,
                     '1, {rm_name(i), " entry among others"});
      end

      // Enabling every region starts a sweep that reads descriptor words 0 and 1, so each region gets a
      // 64 KB block of its own and a carve-out in a private granule before REGION_ENABLE is written.
      for (int r = 0; r < 32; r++) begin
        logic [31:0] base = 32'h9000_0000 + 32'(r) * 32'h1_0000;
        rw(R_DESC + 12'(8 * r), {base[31:16], base[31:16]});
        rw(R_DESC + 12'(8 * r + 1), 32'h9400_0000 + 32'(r) * 32'h2000);
      end
      rw(R_GRANULE + 12'h250, G_PRIVATE);

      // a pass-through read that DRAM refuses sets IRQ_STATUS.DRAM_ERROR, ERR_ADDR and ERR_INFO
      u_dram.add_error(PASS_BASE, PASS_BASE + 64, 0, 0, SLVERR, 1);
      u_axi.read(4'd2, PASS_BASE, 8'd3, 3'd4, INCR, K_RESP, SLVERR);
      u_axi.wait_idle();
      u_dram.clear_rules();

      // Zeros, ones and zeros again over each register. CTRL's ones start a flush, which raises
      // DISABLE_DONE beside DRAM_ERROR, and IRQ_STATUS then clears one bit at a time.
      for (int i = 0; i < RM_REGISTERS; i++) begin
        if (RM_MAP[i].count != 1) continue;
        rr(RM_MAP[i].address, v);
        if (RM_MAP[i].w1c_mask != 0 && (v & RM_MAP[i].w1c_mask) == 0)
          fail($sformatf("%s: no bit set to clear (read %h)", rm_name(i), v));
        rm_write_check(i, RM_MAP[i].address, 0, v, rm_name(i));
        for (int b = 0; b < 32; b++)
          if (RM_MAP[i].w1c_mask[b]) rm_write_check(i, RM_MAP[i].address, 32'h1 << b, v, rm_name(i));
        rm_write_check(i, RM_MAP[i].address, '1, v, rm_name(i));
        rm_write_check(i, RM_MAP[i].address, 0, v, rm_name(i));
      end
      test_end();
    endtask

    task t_passthrough();
      int reads0, writes0;
      test_begin("passthrough");
      region_map(32'h1_0000);
      areas.delete();
      add_area(PASS_BASE, 32'h1_0000);
      add_area(rg_base[0], 32'h1_0000);
      add_area(CARVE_MAIN, 32'h4000);
      fork random_traffic(400); join
      u_axi.wait_idle();

      // WRAP bursts and their pieces
      for (int l = 0; l < 4; l++) begin
        logic [7:0] len = l == 0 ? 8'd1 : l == 1 ? 8'd3 : l == 2 ? 8'd7 : 8'd15;
        for (int off = 0; off < (int'(len) + 1); off += (l == 3 ? 5 : 1)) begin
          logic [31:0] a = PASS_BASE + 32'h2000 + 32'(l) * 32'h400 + 32'(off) * 16;
          u_axi.write(4'(off), a, len, 3'd4, WRAP, K_NORMAL, OKAY, 1);
          u_axi.read(4'(off + 1), a, len, 3'd4, WRAP);
        end
      end
      u_axi.wait_idle();
      reads0 = u_dram.live_reads;
      u_axi.read(4'd3, PASS_BASE + 32'h30, 8'd3, 3'd4, WRAP);
      u_axi.wait_idle();
      if (u_dram.live_reads - reads0 != 2) fail($sformatf("WRAP of 4 beats at offset 0x30 gave %0d pieces, expected 2",
                                                           u_dram.live_reads - reads0));
      reads0 = u_dram.live_reads;
      u_axi.read(4'd3, PASS_BASE + 32'h130, 8'd15);
      u_axi.wait_idle();
      if (u_dram.live_reads - reads0 != 5) fail($sformatf("INCR of 16 beats at offset 0x30 gave %0d pieces, expected 5",
                                                           u_dram.live_reads - reads0));

      // narrow single beats, INCR and WRAP
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 4; k++) begin
          logic [31:0] a = PASS_BASE + 32'h3000 + 32'(s * 64 + k * 16) + ((32'(k) * 32'h5) & ~((32'h1 << s) - 1) & 32'hF);
          logic [15:0] lanes = 16'((32'h1 << (32'h1 << s)) - 1) << a[3:0];
          u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, lanes);
          u_axi.write(4'(k), a, 8'd0, 3'(s), k[0] ? WRAP : INCR);
          u_axi.read(4'(k + 4), a, 8'd0, 3'(s), k[0] ? WRAP : INCR);
        end
      u_axi.wait_idle();
      read_back(PASS_BASE, 32'h1_0000);
      test_end();
    endtask

    task t_unsupported();
      int r0, w0;
      test_begin("unsupported_bursts");
      u_axi.wait_idle();
      r0 = u_dram.live_reads;
      w0 = u_dram.live_writes;
      for (int k = 0; k < 2; k++) begin
        logic [31:0] base = k == 0 ? PASS_BASE + 32'h4000 : rg_base[0] + 32'h4000;
        u_axi.read(4'd1, base, 8'd0, 3'd4, FIXED, K_ERRZERO);
        u_axi.read(4'd2, base, 8'd3, 3'd4, FIXED, K_ERRZERO);
        u_axi.read(4'd3, base, 8'd0, 3'd5, INCR, K_ERRZERO);
        u_axi.read(4'd4, base, 8'd1, 3'd7, INCR, K_ERRZERO);
        u_axi.read(4'd5, base, 8'd3, 3'd2, INCR, K_ERRZERO);
        u_axi.read(4'd6, base + 32'h8, 8'd3, 3'd4, WRAP, K_ERRZERO);
        u_axi.read(4'd7, base, 8'd7, 3'd0, INCR, K_ERRZERO);
        u_axi.write(4'd1, base, 8'd0, 3'd4, FIXED, K_ERRZERO, SLVERR);
        u_axi.write(4'd2, base, 8'd2, 3'd4, FIXED, K_ERRZERO, SLVERR);
        u_axi.write(4'd3, base, 8'd0, 3'd6, INCR, K_ERRZERO, SLVERR);
        u_axi.write(4'd4, base, 8'd3, 3'd3, INCR, K_ERRZERO, SLVERR);
        u_axi.write(4'd5, base + 32'h4, 8'd1, 3'd4, WRAP, K_ERRZERO, SLVERR);
        // one legal burst of each kind, inside one 64-byte block so that it is one manager burst
        u_axi.write(4'd6, base + 32'h40, 8'd3, 3'd4, INCR);
        u_axi.read(4'd7, base + 32'h40, 8'd3);
      end
      u_axi.wait_idle();
      if (u_dram.live_reads - r0 != 2 || u_dram.live_writes - w0 != 2)
        fail($sformatf("refused bursts reached DRAM: %0d reads and %0d writes for 2 and 2 allowed",
                       u_dram.live_reads - r0, u_dram.live_writes - w0));
      test_end();
    endtask

    task t_private();
      int r0, w0;
      test_begin("private_granule");
      u_axi.wait_idle();
      r0 = u_dram.live_reads;
      w0 = u_dram.live_writes;
      for (int k = 0; k < 6; k++) begin
        logic [31:0] a = (k < 3 ? CARVE_MAIN : CARVE_AUX) + 32'(k) * 32'h1230 & ~32'hF;
        u_axi.read(4'(k), a, 8'(k * 5), 3'd4, INCR, K_ERRZERO);
        u_axi.write(4'(k), a, 8'(k * 3), 3'd4, INCR, K_ERRZERO, SLVERR, k % 3);
        u_axi.read(4'(k), a, 8'd3, 3'd4, WRAP, K_ERRZERO);
      end
      u_axi.wait_idle();
      if (u_dram.live_reads != r0 || u_dram.live_writes != w0)
        fail("accesses to a private granule reached DRAM");
      test_end();
    endtask

    task poll_sweep(logic [31:0] mask, ref int order[$]);
      logic [31:0] st, st_after, prot, wm, last_wm;
      int last_region = -1;
      longint start = cyc;
      last_wm = 0;
      do begin
        // the watermark belongs to the sweeping region only when STATUS reads the same on both sides of it
        rr(R_STATUS, st);
        rr(R_WATERMARK, wm);
        rr(R_STATUS, st_after);
        rr(R_REGION_PROT, prot);
        if (wm[5:0] != 0) fail($sformatf("WATERMARK %h has low bits set", wm));
        if (st[0] && st_after == st) begin
          int r = int'(st[12:8]);
          if (r != last_region) begin
            order.push_back(r);
            last_region = r;
            last_wm = 0;
          end
          if (wm != 0 && r < 5 && (wm < rg_base[r] || wm > rg_base[r] + rg_size[r]))
            fail($sformatf("WATERMARK %h outside region %0d", wm, r));
          if (wm < last_wm) fail($sformatf("WATERMARK fell from %h to %h", last_wm, wm));
          last_wm = wm;
        end
      end while ((prot & mask) != mask && cyc - start < 600000);
      if ((prot & mask) != mask) fail($sformatf("sweep of %h did not finish", mask));
    endtask

    task t_sweep();
      int order[$];
      logic [31:0] v;
      test_begin("sweep_order");
      program_tables(1);
      global_enable(1);
      rw(R_IRQ_ENABLE, 32'h8);
      areas.delete();
      add_area(rg_base[0], rg_size[0]);
      add_area(rg_base[1], rg_size[1]);
      add_area(rg_base[2], rg_size[2]);
      add_area(PASS_BASE, 32'h1_0000);
      add_area(GAP_BASE, 32'h1_0000);
      fork random_traffic(100000, 4); join_none
      enable_regions(32'h4, 0);
      wait_cycles(200);
      enable_regions(32'h3, 0);
      poll_sweep(32'h7, order);
      if (order.size() == 0 || order[0] != 2) fail("region 2 was not swept first");
      for (int i = 1; i < order.size(); i++)
        if (order[i] <= order[i - 1] && !(i == 1 && order[0] == 2)) fail($sformatf("sweep order %p", order));
      if (order.size() != 3 || order[1] != 0 || order[2] != 1) fail($sformatf("sweep order %p, expected 2 0 1", order));
      expect_reg(R_IRQ_STATUS, 32'h8, 32'h8, "SWEEP_DONE");
      wait_cycles(20);
      if (reg_irq !== 1'b1) fail("REG_IRQ low with SWEEP_DONE enabled and set");
      rw(R_IRQ_STATUS, 32'h8);
      expect_reg(R_IRQ_STATUS, 0, 32'h8, "SWEEP_DONE after clear");
      wait_cycles(20);
      if (reg_irq !== 1'b0) fail("REG_IRQ high after clearing SWEEP_DONE");
      rw(R_IRQ_ENABLE, 0);
      wait_cycles(2000);
      stop_traffic();
      u_axi.wait_idle();
      expect_reg(R_STATUS, 0, 32'h3, "STATUS after the sweeps");
      flush();
      check_all_storage();
      read_back(rg_base[1], rg_size[1]);
      test_end();
    endtask

    task t_mapping();
      logic [31:0] a;
      test_begin("region_mapping");
      enable_regions(32'h10);
      clear_error_state();
      flush();
      // checked: single-bit errors are corrected
      for (int k = 0; k < 3; k++) begin
        a = k == 0 ? rg_base[4] + 32'h100 : k == 1 ? rg_base[1] + 32'h200 : rg_base[2] + 32'h300;
        u_dram.flip_bit(a, 5);
        u_axi.read(4'd1, a, 8'd0);
        u_axi.wait_idle();
        expect_reg(R_CE_COUNT, 32'(k + 1), 32'hFFFF, "CE_COUNT in a checked region");
        repair(a);
      end
      // passed through: the flipped bit comes back
      for (int k = 0; k < 3; k++) begin
        a = k == 0 ? UNMAP_BASE + 32'h100 : k == 1 ? GAP_BASE + 32'h200 : rg_base[1] + rg_size[1] + 32'h300;
        u_dram.flip_bit(a, 9);
        u_axi.sb_set(a, u_dram.peek_word(a));
        u_axi.read(4'd2, a, 8'd0);
        u_axi.wait_idle();
      end
      expect_reg(R_CE_COUNT, 32'd3, 32'hFFFF, "CE_COUNT after pass-through reads");
      areas.delete();
      add_area(rg_base[4], rg_size[4]);
      fork random_traffic(200); join
      flush();
      check_storage(4);
      test_end();
    endtask

    task t_protected_traffic(int n);
      test_begin("protected_traffic");
      areas.delete();
      add_area(rg_base[0], rg_size[0]);
      add_area(rg_base[1], rg_size[1]);
      add_area(rg_base[2], rg_size[2]);
      add_area(PASS_BASE, 32'h1_0000);
      fork
        random_traffic(n, 6);
      join
      u_axi.wait_idle();
      flush();
      check_all_storage();
      read_back(rg_base[2], rg_size[2]);
      test_end();
    endtask

    task t_disable();
      logic [31:0] st;
      test_begin("region_disable");
      areas.delete();
      add_area(rg_base[0], rg_size[0]);
      add_area(rg_base[2], rg_size[2]);
      fork random_traffic(100000, 6); join_none
      wait_cycles(1500);
      disable_regions(32'h4);
      u_dram.forbid_lo = rg_carve[2];
      u_dram.forbid_hi = rg_carve[2] + (rg_size[2] >> 3);
      wait_cycles(1500);
      stop_traffic();
      u_axi.wait_idle();
      // region 2 now passes through
      u_dram.flip_bit(rg_base[2] + 32'h48, 3);
      u_axi.sb_set(rg_base[2] + 32'h48, u_dram.peek_word(rg_base[2] + 32'h48));
      u_axi.read(4'd0, rg_base[2] + 32'h40, 8'd0);
      u_axi.wait_idle();
      flush();
      check_storage(0);
      u_dram.forbid_lo = 0;
      u_dram.forbid_hi = 0;
      // sweeping again protects it
      enable_regions(32'h4);
      flush();
      check_storage(2);

      // disabling a region while it sweeps stops the sweep
      write_descriptor(3);
      enable_regions(32'h8, 0);
      for (int i = 0; i < 400; i++) begin
        rr(R_STATUS, st);
        if (st[0] && st[12:8] == 5'd3) break;
      end
      if (!(st[0] && st[12:8] == 5'd3)) fail("region 3 never seen sweeping");
      disable_regions(32'h8);
      expect_reg(R_STATUS, 0, 32'h3, "STATUS after disabling the sweeping region");
      test_end();
    endtask

    task t_err_read();
      logic [31:0] a;
      int ce = 0, ue = 0;
      test_begin("error_read");
      rw(R_IRQ_ENABLE, 32'h3);
      clear_error_state();
      flush();
      // single-bit errors in data
      for (int k = 0; k < 4; k++) begin
        int b = k == 0 ? 0 : k == 1 ? 63 : urange(1, 62);
        a = rg_base[1] + 32'h1000 + 32'(k) * 32'h48;
        u_dram.flip_bit(a + 32'(b / 8), b % 8);
        u_axi.read(4'(k), {a[31:4], 4'h0}, 8'd0);
        u_axi.wait_idle();
        ce++;
        expect_logged(a, HSIAO_COL[b], 0, 0, 1, ce, ue, "data single-bit");
        if (reg_irq !== 1'b1) fail("REG_IRQ low after a corrected error");
        rw(R_IRQ_STATUS, 32'h1);
        wait_cycles(10);
        if (reg_irq !== 1'b0) fail("REG_IRQ high after clearing CORRECTED");
        repair(a);
      end
      // double-bit errors in data
      for (int k = 0; k < 3; k++) begin
        int b0 = urange(0, 31), b1 = urange(32, 63);
        a = rg_base[1] + 32'h2000 + 32'(k) * 32'h88;
        u_dram.flip_bit(a + 32'(b0 / 8), b0 % 8);
        u_dram.flip_bit(a + 32'(b1 / 8), b1 % 8);
        u_axi.sb_set_ue(a, u_dram.peek_word(a));
        u_axi.read(4'(k), {a[31:4], 4'h0}, 8'd0);
        u_axi.wait_idle();
        ue++;
        expect_logged(a, HSIAO_COL[b0] ^ HSIAO_COL[b1], 1, 0, 1, ce, ue, "data double-bit");
        rw(R_IRQ_STATUS, 32'h2);
        repair(a);
      end
      flush();
      // errors in check bytes, fetched by a fill
      for (int k = 0; k < 4; k++) begin
        int j0 = urange(0, 7), j1 = (j0 + urange(1, 7)) % 8;
        a = rg_base[1] + 32'h3000 + 32'(k) * 32'h208;
        u_dram.flip_bit(carve_addr(1, a), j0);
        if (k >= 2) begin
          u_dram.flip_bit(carve_addr(1, a), j1);
          u_axi.sb_set_ue(a, u_dram.peek_word(a));
          ue++;
        end else ce++;
        u_axi.read(4'(k), {a[31:4], 4'h0}, 8'd0);
        u_axi.wait_idle();
        expect_logged(a, k >= 2 ? 8'(1 << j0) | 8'(1 << j1) : 8'(1 << j0), k >= 2, 0, 1, ce, ue, "check byte");
        rw(R_IRQ_STATUS, 32'h3);
        repair(a);
      end
      // several corrected words in one burst count once each
      flush();
      clear_error_state();
      for (int k = 0; k < 8; k++) u_dram.flip_bit(rg_base[1] + 32'h4000 + 32'(k) * 8, k);
      u_axi.read(4'd5, rg_base[1] + 32'h4000, 8'd3);
      u_axi.wait_idle();
      expect_reg(R_CE_COUNT, 8, 32'hFFFF, "CE_COUNT after one burst with eight corrected words");
      expect_reg(R_ERR_ADDR, rg_base[1] + 32'h4038, '1, "ERR_ADDR of the last corrected word");
      rw(R_CE_COUNT, 32'h1234);
      expect_reg(R_CE_COUNT, 0, 32'hFFFF, "CE_COUNT after a write");
      for (int k = 0; k < 4; k++) repair(rg_base[1] + 32'h4000 + 32'(k) * 16);
      rw(R_IRQ_ENABLE, 0);
      clear_error_state();
      flush();
      check_storage(1);
      test_end();
    endtask

    task t_err_rmw();
      logic [31:0] a;
      logic [63:0] raw;
      test_begin("error_rmw");
      clear_error_state();
      flush();
      // corrected, then merged
      a = rg_base[1] + 32'h5008;
      u_dram.flip_bit(a + 2, 6);
      u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, 16'h0F00);
      u_axi.write(4'd2, {a[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      expect_logged(a, HSIAO_COL[22], 0, 1, 1, 1, 0, "RMW single-bit");
      u_axi.read(4'd3, {a[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      expect_reg(R_CE_COUNT, 1, 32'hFFFF, "no error left after the RMW");
      // uncorrectable, then merged and poisoned
      clear_error_state();
      a = rg_base[1] + 32'h5100;
      u_dram.flip_bit(a + 1, 0);
      u_dram.flip_bit(a + 6, 7);
      raw = u_dram.peek_word(a);
      u_axi.sb_set_ue(a, raw);
      u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, 16'h00F0);
      u_axi.write(4'd4, a, 8'd0, 3'd4, INCR, K_NORMAL, SLVERR);
      u_axi.wait_idle();
      expect_logged(a, HSIAO_COL[8] ^ HSIAO_COL[55], 1, 1, 1, 0, 1, "RMW double-bit");
      poisoned[a[31:3]] = 1;
      u_axi.read(4'd4, a, 8'd0);
      u_axi.wait_idle();
      flush();
      check_storage(1);
      if (u_dram.peek_word(a) != u_axi.shadow[a[31:3]].ue_raw)
        fail($sformatf("merged word %h is %h, expected %h", a, u_dram.peek_word(a), u_axi.shadow[a[31:3]].ue_raw));
      // a full write clears the poison
      repair(a);
      u_axi.read(4'd4, a, 8'd0);
      u_axi.wait_idle();
      // a full write over an uncorrectable word needs no merge
      clear_error_state();
      a = rg_base[1] + 32'h5200;
      u_dram.flip_bit(a, 1);
      u_dram.flip_bit(a, 2);
      // the read waits for the write's response, since a read outstanding with the write may see either word
      u_axi.write(4'd5, a, 8'd0);
      u_axi.wait_idle();
      u_axi.read(4'd5, a, 8'd0);
      u_axi.wait_idle();
      expect_reg(R_UE_COUNT, 0, 32'hFFFF, "UE_COUNT after a full write over a bad word");
      flush();
      check_storage(1);
      test_end();
    endtask

    task t_err_fill();
      logic [31:0] a, line;
      test_begin("error_fill");
      for (int k = 0; k < 2; k++) begin
        clear_error_state();
        flush();
        a = rg_base[1] + 32'h6000 + 32'(k) * 32'h1000;
        line = carve_addr(1, a) & ~32'h3F;
        u_dram.add_error(line, line + 64, 0, 1, k == 0 ? SLVERR : DECERR, 1);
        u_axi.read(4'd1, a, 8'd0, 3'd4, INCR, K_RESP, SLVERR);
        u_axi.wait_idle();
        expect_reg(R_IRQ_STATUS, 32'h4, 32'h4, "fill error: IRQ_STATUS.DRAM_ERROR");
        u_dram.clear_rules();
        flush();
        u_axi.read(4'd1, a, 8'd3);
        u_axi.wait_idle();
      end
      test_end();
    endtask

    task t_err_writeback();
      logic [31:0] a, line;
      test_begin("error_writeback");
      clear_error_state();
      flush();
      a = rg_base[1] + 32'h7000;
      line = carve_addr(1, a) & ~32'h3F;
      u_axi.write(4'd1, a, 8'd3);
      u_axi.wait_idle();
      u_dram.add_error(line, line + 64, 1, 1, SLVERR, 1);
      flush();
      expect_dram_error_logged(line, line + 64, 0, "write-back");
      u_dram.clear_rules();
      write_fill(rg_base[1] + 32'h7000, 32'h200);
      // a data bit that flips while its check line is dirty is caught after the write-back
      clear_error_state();
      a = rg_base[1] + 32'h7410;
      u_axi.write(4'd2, {a[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      u_dram.flip_bit(a + 7, 2);
      flush();
      u_axi.read(4'd2, {a[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      expect_logged(a, HSIAO_COL[58], 0, 0, 1, 1, 0, "flip under a dirty line");
      repair(a);
      flush();
      check_storage(1);
      test_end();
    endtask

    task t_err_sweep();
      logic [31:0] wm, below_ce, below_ue, above, bad_piece;
      test_begin("error_sweep");
      disable_regions(32'h2);
      clear_error_state();
      above = rg_base[1] + 32'hC008;
      bad_piece = rg_base[1] + 32'h8000;
      u_dram.flip_bit(above, 4);
      u_axi.sb_set(above, u_dram.peek_word(above));
      u_dram.add_error(bad_piece, bad_piece + 64, 0, 1, SLVERR, 1);
      enable_regions(32'h2, 0);
      for (int i = 0; i < 2000; i++) begin
        rr(R_WATERMARK, wm);
        if (wm >= rg_base[1] + 32'h1000) break;
      end
      below_ce = rg_base[1] + 32'h10;
      below_ue = rg_base[1] + 32'h28;
      u_dram.flip_bit(below_ce + 3, 3);
      u_dram.flip_bit(below_ue, 0);
      u_dram.flip_bit(below_ue + 4, 0);
      u_axi.sb_set_ue(below_ue, u_dram.peek_word(below_ue));
      wait_protected(32'h2);
      expect_dram_error_logged(bad_piece, bad_piece + 64, 1, "sweep read");
      u_dram.clear_rules();
      u_axi.read(4'd1, {above[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      expect_reg(R_CE_COUNT, 0, 32'hFFFF, "word changed before the sweep reached it reads clean");
      u_axi.read(4'd1, {below_ce[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      expect_logged(below_ce, HSIAO_COL[27], 0, 0, 1, 1, 0, "flip below the watermark");
      // IRQ_STATUS is sticky: clear the corrected bit of the previous step
      rw(R_IRQ_STATUS, 32'h3);
      u_axi.read(4'd1, {below_ue[31:4], 4'h0}, 8'd0);
      u_axi.wait_idle();
      expect_logged(below_ue, HSIAO_COL[0] ^ HSIAO_COL[32], 1, 0, 1, 1, 1, "double flip below the watermark");
      repair(below_ce);
      repair(below_ue);
      for (int i = 0; i < 4; i++) begin
        u_axi.sb_unknown(bad_piece + 32'(16 * i));
        u_axi.sb_unknown(bad_piece + 32'(16 * i + 8));
      end
      write_fill(bad_piece, 64);
      flush();
      check_storage(1);
      test_end();
    endtask

    task t_err_dram_live();
      logic [31:0] a;
      test_begin("error_dram_response");
      for (int k = 0; k < 4; k++) begin
        logic [1:0] code = k[0] ? DECERR : SLVERR;
        clear_error_state();
        a = (k < 2 ? rg_base[1] + 32'h9000 : PASS_BASE + 32'h9000) + 32'(k) * 32'h100;
        u_dram.add_error(a, a + 64, 0, 0, code, 1);
        u_axi.read(4'd2, a, 8'd3, 3'd4, INCR, K_RESP, code);
        u_axi.wait_idle();
        expect_dram_error_logged(a, a + 64, 0, "live read");
        u_dram.clear_rules();
        clear_error_state();
        u_dram.add_error(a, a + 64, 1, 0, code, 1);
        u_axi.write(4'd3, a, 8'd3, 3'd4, INCR, K_RESP, code);
        u_axi.wait_idle();
        expect_dram_error_logged(a, a + 64, 0, "live write");
        u_dram.clear_rules();
        write_fill(a, 64);
      end
      // a burst takes the worst response of its pieces
      a = PASS_BASE + 32'hA000;
      u_dram.add_error(a, a + 64, 1, 0, SLVERR, 1);
      u_dram.add_error(a + 64, a + 128, 1, 0, DECERR, 1);
      u_axi.write(4'd4, a, 8'd7, 3'd4, INCR, K_RESP, DECERR);
      u_dram.add_error(a + 256, a + 320, 1, 0, SLVERR, 1);
      u_axi.write(4'd5, a + 256, 8'd11, 3'd4, INCR, K_RESP, SLVERR);
      u_axi.wait_idle();
      u_dram.clear_rules();
      write_fill(a, 32'h200);
      write_fill(rg_base[1] + 32'h9000, 32'h400);
      clear_error_state();
      flush();
      check_storage(1);
      test_end();
    endtask

    task t_err_saturate();
      test_begin("counter_saturation");
      clear_error_state();
      flush();
      for (int k = 0; k < 512; k++) u_dram.flip_bit(rg_base[1] + 32'hE000 + 32'(k) * 8, k % 64);
      for (int n = 0; n < 129; n++) begin
        while (u_axi.reads_outstanding() > 6) @(posedge clk);
        u_axi.read(4'(n), rg_base[1] + 32'hE000, 8'd255);
      end
      u_axi.wait_idle();
      expect_reg(R_CE_COUNT, 32'hFFFF, 32'hFFFF, "saturated CE_COUNT");
      write_fill(rg_base[1] + 32'hE000, 32'h1000);
      clear_error_state();
      test_end();
    endtask

    // partial writes over bad words in regions whose numbers use bits 3 and 4
    task t_err_region_numbers();
      int          number [4] = '{9, 18, 27, 31};
      logic [31:0] mask = 0, a, v;
      logic [31:0] bunch [8];
      int          ue = 0;
      test_begin("error_region_numbers");

      // tables: one 64 KB region per granule from 0x218, check bytes in the auxiliary carve-out
      for (int k = 0; k < 4; k++) begin
        logic [31:0] base = HIGH_BASE + 32'(k) * 32'h0040_0000;
        logic [31:0] carve = CARVE_AUX + 32'(k + 1) * 32'h4000;
        rw(R_GRANULE + 12'(base[31:22]), G_MAPPED | 8'(number[k]));
        rw(R_DESC + 12'(8 * number[k]), {base[31:16], base[31:16]});
        rw(R_DESC + 12'(8 * number[k] + 1), {carve[31:6], 6'h2A});
        mask[number[k]] = 1'b1;
      end
      enable_regions(mask);
      clear_error_state();

      for (int k = 0; k < 4; k++) begin
        logic [31:0] base = HIGH_BASE + 32'(k) * 32'h0040_0000;
        int b0, b1;

        // one write at a time, more than there are write entries
        for (int n = 0; n < 16; n++) begin
          b0 = urange(0, 31);
          b1 = urange(32, 63);
          a = base + 32'(n) * 32'h48;
          u_dram.flip_bit(a + 32'(b0 / 8), b0 % 8);
          u_dram.flip_bit(a + 32'(b1 / 8), b1 % 8);
          u_axi.sb_set_ue(a, u_dram.peek_word(a));
          u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, a[3] ? 16'h0F00 : 16'h00F0);
          u_axi.write(4'(n), {a[31:4], 4'h0}, 8'd0, 3'd4, INCR, K_NORMAL, SLVERR);
          u_axi.wait_idle();
          ue++;
          expect_reg(R_ERR_ADDR, {a[31:3], 3'b000}, '1, $sformatf("region %0d write %0d: ERR_ADDR", number[k], n));
          expect_reg(R_ERR_INFO, {11'd0, 5'(number[k]), 4'd0, 4'b0101, HSIAO_COL[b0] ^ HSIAO_COL[b1]},
                     32'h001F_0FFF, $sformatf("region %0d write %0d: ERR_INFO", number[k], n));
        end

        // eight writes in flight, same syndrome on every word
        b0 = urange(0, 31);
        b1 = urange(32, 63);
        for (int n = 0; n < 8; n++) begin
          a = base + 32'h1000 + 32'(n) * 32'h48;
          bunch[n] = {a[31:3], 3'b000};
          u_dram.flip_bit(a + 32'(b0 / 8), b0 % 8);
          u_dram.flip_bit(a + 32'(b1 / 8), b1 % 8);
          u_axi.sb_set_ue(a, u_dram.peek_word(a));
          u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, a[3] ? 16'h3C00 : 16'h003C);
          u_axi.write(4'(n), {a[31:4], 4'h0}, 8'd0, 3'd4, INCR, K_NORMAL, SLVERR);
        end
        u_axi.wait_idle();
        ue += 8;
        expect_reg(R_UE_COUNT, 32'(ue), 32'hFFFF, $sformatf("region %0d: UE_COUNT", number[k]));
        expect_reg(R_ERR_INFO, {11'd0, 5'(number[k]), 4'd0, 4'b0101, HSIAO_COL[b0] ^ HSIAO_COL[b1]},
                   32'h001F_0FFF, $sformatf("region %0d writes in flight: ERR_INFO", number[k]));
        rr(R_ERR_ADDR, v);
        if (!(v inside {bunch}))
          fail($sformatf("region %0d writes in flight: ERR_ADDR %h is none of the bad words", number[k], v));
      end
      expect_reg(R_CE_COUNT, 0, 32'hFFFF, "CE_COUNT after partial writes over bad words");
      disable_regions(mask);
      clear_error_state();
      test_end();
    endtask

    // A partial write over an uncorrectable word at every word position of a piece, each position once
    // in every write entry, so that each poison bit of each entry is set once. The writes go one at a
    // time, so that each takes the next entry of the ring.
    task t_err_poison_positions();
      logic [31:0] base = rg_base[0] + 32'h8000;
      logic [31:0] bad [$];
      int ue = 0;
      test_begin("poison_every_word");
      clear_error_state();
      flush();
      for (int w = 0; w < 8; w++)
        for (int n = 0; n < WRITE_ENTRIES; n++) begin
          logic [31:0] a = base + 32'(w * WRITE_ENTRIES + n) * 64 + 32'(8 * w);
          int b0 = urange(0, 31), b1 = urange(32, 63);
          u_dram.flip_bit(a + 32'(b0 / 8), b0 % 8);
          u_dram.flip_bit(a + 32'(b1 / 8), b1 % 8);
          u_axi.sb_set_ue(a, u_dram.peek_word(a));
          u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, a[3] ? 16'h3C00 : 16'h003C);
          u_axi.write(4'(n), {a[31:4], 4'h0}, 8'd0, 3'd4, INCR, K_NORMAL, SLVERR);
          u_axi.wait_idle();
          poisoned[a[31:3]] = 1;
          bad.push_back(a);
          ue++;
        end
      expect_reg(R_UE_COUNT, 32'(ue), 32'hFFFF, "UE_COUNT after partial writes over bad words");

      // each merged word reads back as uncorrectable, and its check byte in DRAM is poisoned
      foreach (bad[k]) begin
        while (u_axi.reads_outstanding() > 8) @(posedge clk);
        u_axi.read(4'(k), {bad[k][31:4], 4'h0}, 8'd0);
      end
      u_axi.wait_idle();
      flush();
      check_storage(0);

      foreach (bad[k]) repair(bad[k]);
      clear_error_state();
      flush();
      check_storage(0);
      test_end();
    endtask

    task core_reset_probe(int cycles, bit also_reg = 0);
      stop_traffic();
      #(period_ns * real'(urange(5, 95)) / 100.0);
      rst_n = 0;
      if (also_reg) reg_rst_n = 0;
      u_axi.abandon();
      #1;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid || s_axi_bvalid || m_axi_awvalid ||
          m_axi_wvalid || m_axi_arvalid)
        fail("port not idle 1 ns after the core reset asserted");
      u_axi.read(4'd7, probe_r, 8'd1);
      u_axi.write(4'd8, probe_w, 8'd1);
      if (also_reg) begin
        repeat (cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1;
      end else wait_cycles(cycles);
      @(negedge clk);
      rst_n = 1;
      region_en = 0;
      u_dram.live_forbid_lo = 0;
      u_dram.live_forbid_hi = 0;
    endtask

    task check_after_core_reset();
      logic [31:0] limit = rg_base[1] + rg_size[1] - 1;
      u_axi.wait_idle();
      expect_reg(R_CTRL, 0, 32'h1, "CTRL.ENABLE after core reset");
      expect_reg(R_REGION_EN, 0, '1, "REGION_ENABLE after core reset");
      expect_reg(R_REGION_PROT, 0, '1, "REGION_PROTECTED after core reset");
      expect_reg(R_STATUS, 0, 32'h3, "STATUS after core reset");
      expect_reg(R_DESC + 12'(8 * 1), {limit[31:16], rg_base[1][31:16]}, '1, "descriptor kept over core reset");
      expect_reg(R_DESC + 12'(8 * 1 + 1), {rg_carve[1][31:6], 6'h15}, '1, "descriptor kept over core reset");
      expect_reg(R_GRANULE + 12'h201, 32'hA1, 32'hFF, "granule entry kept over core reset");
      resync();
    endtask

    task t_core_reset(int iterations, bit both = 0);
      test_begin(both ? "both_resets_traffic" : "core_reset_traffic");
      for (int it = 0; it < iterations; it++) begin
        probe_r = PASS_BASE + 32'hF000 + 32'(it) * 32'h40;
        probe_w = PASS_BASE + 32'hF800 + 32'(it) * 32'h40;
        areas.delete();
        add_area(rg_base[1], rg_size[1]);
        add_area(PASS_BASE, 32'h8000);
        partial_pct = it == 3 ? 100 : 40;
        if (it == 3) begin
          u_dram.random_mode = 1;
          u_dram.random_extra = 30;
        end
        fork random_traffic(100000, 8); join_none
        wait_cycles(urange(300, 1500));
        if (it == 1) rw(R_CTRL, 32'h3);
        if (it == 2) begin
          rw(R_REGION_EN, 0);
          wait_cycles(urange(0, 300));
        end
        if (both) begin
          fork
            begin
              logic [31:0] d;
              bit ok;
              u_reg.access(1, R_DESC + 12'(8 * 24 + 2), 32'h600D_0000 + 32'(it), d, ok);
            end
            core_reset_probe(8, 1);
          join
        end else core_reset_probe(4);
        u_dram.random_mode = 0;
        partial_pct = 40;
        check_after_core_reset();
        if (both) begin
          logic [31:0] d;
          bit ok;
          u_reg.access(1, R_DESC + 12'(8 * 24 + 3), 32'h0B0E_0000 + 32'(it), d, ok);
          if (!ok) fail("register write right after both resets did not complete");
          expect_reg(R_DESC + 12'(8 * 24 + 3), 32'h0B0E_0000 + 32'(it), '1, "register write right after both resets");
        end
        global_enable(1);
        enable_regions(32'h2);
        fork random_traffic(150, 6); join
        flush();
        check_storage(1);
      end
      test_end();
    endtask

    task t_reg_reset_each_cycle();
      test_begin("reg_reset_each_cycle");
      for (int variant = 0; variant < 4; variant++) begin
        for (int k = 0; k < 16; k++) begin
          bit we = variant % 2 == 0;
          logic [11:0] a1 = variant < 2 ? R_DESC + 12'(8 * 20 + 3) : R_IRQ_ENABLE;
          logic [11:0] a2 = variant < 2 ? R_DESC + 12'(8 * 21 + 4) : R_DESC + 12'(8 * 21 + 5);
          logic [31:0] mask = variant < 2 ? '1 : 32'h1F;
          logic [31:0] old1 = rand32() & mask, new1 = rand32() & mask, old2 = rand32(), new2 = rand32();
          logic [31:0] n0 = rand32(), n1 = rand32(), d, v;
          bit ok;
          if (new1 == old1) new1 = ~old1 & mask;
          rw(a1, old1);
          rw(a2, old2);
          rw(R_DESC + 12'(8 * 20 + 2), n0);
          rw(R_DESC + 12'(8 * 20 + 4), n1);
          fork
            u_reg.access(we, a1, new1, d, ok);
            begin
              repeat (k) @(posedge reg_clk);
              reg_reset(8);
            end
          join
          if (ok && !we && d != old1) fail($sformatf("read of %h completed with %h, expected %h", a1, d, old1));
          // the next request goes out in the first cycle after the release
          u_reg.access(we, a2, new2, d, ok, 1);
          if (!ok) fail($sformatf("access to %h right after the register reset did not complete", a2));
          else if (!we && d != old2)
            fail($sformatf("read of %h right after the register reset (k %0d) returned %h, expected %h", a2, k, d, old2));
          else if (u_reg.last_cycles > 40)
            fail($sformatf("access right after the register reset took %0d cycles", u_reg.last_cycles));
          rr(a1, v);
          if ((v & mask) != old1 && !(we && (v & mask) == new1))
            fail($sformatf("register reset in cycle %0d of a %s: %h holds %h (old %h new %h)", k, we ? "write" : "read",
                           a1, v, old1, new1));
          expect_reg(a2, we ? new2 : old2, '1, $sformatf("after register reset in cycle %0d", k));
          expect_reg(R_DESC + 12'(8 * 20 + 2), n0, '1, "neighbour word");
          expect_reg(R_DESC + 12'(8 * 20 + 4), n1, '1, "neighbour word");
        end
      end
      rw(R_IRQ_ENABLE, 0);
      test_end();
    endtask

    // The second review's case: a table access held up by stalled traffic while reg_rst_n is pulsed for
    // its minimum of 8 cycles, and a new request in the first cycle after the release. Phase 0 stops the
    // memory, so the tracker, the queues and the lookup credits fill up; phase 1 keeps the memory running
    // so that bursts compete with the table access for lookup slots.
    task t_reg_reset_busy_hold();
      test_begin("reg_reset_busy_hold");
      areas.delete();
      add_area(rg_base[1], rg_size[1]);
      add_area(PASS_BASE, 32'h1_0000);
      for (int phase = 0; phase < 2; phase++) begin
        int usual = 0;
        if (phase == 0) begin
          u_dram.random_mode = 1;
          u_dram.ready_pct = 0;
        end
        fork random_traffic(100000, 12); join_none
        wait_cycles(300);
        if (phase == 0 && u_axi.reads_outstanding() + u_axi.writes_outstanding() < 12)
          fail($sformatf("only %0d bursts outstanding with the memory stopped",
                         u_axi.reads_outstanding() + u_axi.writes_outstanding()));
        for (int k = 0; k < 8; k++) begin
          bit we = k < 4;
          logic [11:0] a1 = R_DESC + 12'(8 * 26 + 2 + k % 3);
          logic [11:0] a2 = k % 4 < 2 ? R_IRQ_ENABLE : R_DESC + 12'(8 * 26 + 6);
          logic [31:0] old1 = rand32(), new1 = rand32(), new2 = rand32() & (k % 4 < 2 ? 32'h1F : '1), d, v;
          bit ok;

          // the usual time of a table access under this traffic
          rw(a1, old1);
          if (u_reg.last_cycles > usual) usual = u_reg.last_cycles;
          rr(a1, v);
          if (u_reg.last_cycles > usual) usual = u_reg.last_cycles;
          if (v != old1) fail($sformatf("table word %h holds %h, written %h", a1, v, old1));

          // The port passes a request on at the second reg_clk edge after it is raised, so the pulse
          // starts one edge before that or up to two edges after.
          fork
            u_reg.access(we, a1, new1, d, ok);
            begin
              repeat (k % 4 + 1) @(posedge reg_clk);
              reg_reset(8);
            end
          join
          u_reg.access(1, a2, new2, d, ok, 1);
          if (!ok) fail($sformatf("write of %h in the first cycle after the register reset did not complete", a2));
          else if (u_reg.last_cycles > usual + 6)
            fail($sformatf("write in the first cycle after the register reset took %0d cycles, usual %0d",
                           u_reg.last_cycles, usual));
          expect_reg(a2, new2, '1, "write in the first cycle after a register reset during a table access");
          rr(a1, v);
          if (v != old1 && !(we && v == new1))
            fail($sformatf("table word %h holds %h after a register reset (old %h new %h)", a1, v, old1, new1));
        end

        // The port first reads the core's busy level at the second reg_clk edge after its reset
        // synchronizer releases, at least 500 ns after reg_rst_n asserts. An access acknowledged n cycles
        // after its request had the core's acknowledge up at most 50 (n - 4) ns after the port passed it
        // on, so up to 13 cycles it is up a whole reg_clk cycle before that sample.
        $display("register table access under traffic, phase %0d: at most %0d reg_clk cycles", phase, usual);
        if (usual > 13) fail($sformatf("a table access took %0d reg_clk cycles, more than the reset covers", usual));

        if (phase == 0) begin
          u_dram.random_mode = 0;
          u_dram.ready_pct = 100;
        end
        stop_traffic();
        u_axi.wait_idle();
      end
      rw(R_IRQ_ENABLE, 0);
      flush();
      check_storage(1);
      test_end();
    endtask

    task t_core_reset_reg_pending();
      test_begin("core_reset_reg_pending");
      for (int k = 0; k < 12; k++) begin
        bit is_table = k % 2 == 0;
        logic [11:0] a = is_table ? R_DESC + 12'(8 * 22 + 2) : R_IRQ_ENABLE;
        logic [31:0] mask = is_table ? '1 : 32'h1F;
        logic [31:0] value = rand32() & mask, d;
        bit ok;
        bit acked = 0;
        bit acked_before_reset = 0;
        rw(a, ~value & mask);
        fork
          begin
            u_reg.access(1, a, value, d, ok);
            acked = 1;
          end
          begin
            repeat (k) @(posedge reg_clk);
            #(real'(urange(0, 49)));
            acked_before_reset = acked || reg_ack;
            rst_n = 0;
            u_axi.abandon();
            wait_cycles(k < 6 ? 4 : 40);
            @(negedge clk);
            rst_n = 1;
          end
        join
        if (!ok) fail($sformatf("register write held over a core reset in cycle %0d did not complete", k));
        // a control write acknowledged before the reset is then cleared by it; a table keeps its word
        if (acked_before_reset && !is_table)
          expect_reg(a, 0, mask, $sformatf("write done before a core reset in cycle %0d", k));
        else
          expect_reg(a, value, mask, $sformatf("write held over a core reset in cycle %0d", k));
        // a read held over a core reset returns the right word
        rw(R_DESC + 12'(8 * 22 + 3), value ^ 32'h5555_AAAA);
        fork
          u_reg.access(0, R_DESC + 12'(8 * 22 + 3), 0, d, ok);
          begin
            repeat (k) @(posedge reg_clk);
            #(real'(urange(0, 49)));
            rst_n = 0;
            u_axi.abandon();
            wait_cycles(4);
            @(negedge clk);
            rst_n = 1;
          end
        join
        if (!ok || d != (value ^ 32'h5555_AAAA))
          fail($sformatf("read held over a core reset in cycle %0d: ok %0d data %h", k, ok, d));
      end
      region_en = 0;
      rw(R_IRQ_ENABLE, 0);
      test_end();
    endtask

    task dram_random(bit on, int extra = 40);
      u_dram.random_mode = on;
      u_dram.random_extra = on ? extra : 0;
      u_dram.ready_pct = on ? 80 : 100;
      u_dram.rgap_pct = on ? 10 : 0;
    endtask

    task t_r2_races();
      test_begin("r2_reorder_races");
      dram_random(1, 60);
      for (int it = 0; it < 240; it++) begin
        logic [31:0] piece = rg_base[0] + 32'h2000 + 32'(urange(0, 7)) * 64;
        logic [3:0] id = 4'(urange(0, 15));
        int kind = urange(0, 3);
        while (u_axi.writes_outstanding() + u_axi.reads_outstanding() > 10) @(posedge clk);
        case (kind)
          0: begin
            u_axi.write(id, piece, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, urange(0, 2));
            u_axi.write(id, piece + 32'(urange(0, 3)) * 16, 8'd0, 3'd4, INCR, K_NORMAL, OKAY, urange(0, 2));
          end
          1: begin
            u_axi.write(id, piece, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, urange(0, 2));
            u_axi.read(id + 4'd1, piece, 8'd3);
          end
          2: begin
            u_axi.read(id, piece, 8'd3);
            u_axi.write(id + 4'd3, piece + 32'h10, 8'd1, 3'd4, INCR, K_NORMAL, OKAY, urange(0, 2));
            u_axi.read(id + 4'd5, piece, 8'd3);
          end
          default: begin
            u_axi.write(id, piece, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, 2);
            u_axi.write(id + 4'd1, piece, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, 1);
            u_axi.read(id + 4'd2, piece, 8'd3);
            u_axi.write(id, piece, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, 0);
          end
        endcase
        if (urange(0, 9) == 0) wait_cycles(urange(0, 80));
      end
      u_axi.wait_idle();
      dram_random(0);
      read_back(rg_base[0] + 32'h2000, 32'h200, 8'd3);
      flush();
      check_storage(0);
      test_end();
    endtask

    task t_r3_full_then_partial();
      int write_latency = u_dram.write_latency;
      test_begin("r3_full_miss_then_partial");
      u_dram.write_latency = 2;
      u_dram.add_latency(rg_carve[0], rg_carve[0] + (rg_size[0] >> 3), 0, 1, 150);
      for (int it = 0; it < 8; it++) begin
        logic [31:0] p = rg_base[0] + 32'h4000 + 32'(it) * 32'h240;
        flush();
        u_axi.write(4'd1, p, 8'd3);
        u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, it[0] ? 16'h0FF0 : 16'h3C3C);
        u_axi.write(it[1] ? 4'd1 : 4'd2, p + 32'(it % 4) * 16, 8'd0);
        u_axi.read(4'd3, p, 8'd3);
        u_axi.wait_idle();
      end
      u_dram.write_latency = write_latency;
      u_dram.clear_rules();
      read_back(rg_base[0] + 32'h4000, 32'h1200, 8'd3);
      flush();
      check_storage(0);
      test_end();
    endtask

    task t_r4_fills();
      int bad = 0;
      logic [31:0] same_set [6];
      test_begin("r4_fills_per_line");
      flush();
      u_dram.clear_fills();
      u_dram.fill_lo = rg_carve[0];
      u_dram.fill_hi = rg_carve[0] + (rg_size[0] >> 3);
      for (logic [31:0] a = rg_base[0]; a < rg_base[0] + 32'h8000; a += 256) begin
        while (u_axi.reads_outstanding() > 8) @(posedge clk);
        u_axi.read(4'(a[11:8]), a, 8'd15);
      end
      u_axi.wait_idle();
      for (logic [31:0] a = rg_base[0]; a < rg_base[0] + 32'h8000; a += 512) begin
        bit [25:0] line = carve_addr(0, a) >> 6;
        int n = u_dram.fill_count.exists(line) ? u_dram.fill_count[line] : 0;
        if (n != 1) begin
          bad++;
          if (bad <= 4) fail($sformatf("check line %h of a read stream filled %0d times", carve_addr(0, a), n));
        end
      end
      u_dram.clear_fills();
      for (logic [31:0] a = rg_base[0] + 32'h8000; a < rg_base[0] + 32'hC000; a += 256) begin
        while (u_axi.writes_outstanding() > 8) @(posedge clk);
        u_axi.write(4'(a[11:8]), a, 8'd15);
      end
      u_axi.wait_idle();
      for (logic [31:0] a = rg_base[0] + 32'h8000; a < rg_base[0] + 32'hC000; a += 512) begin
        bit [25:0] line = carve_addr(0, a) >> 6;
        int n = u_dram.fill_count.exists(line) ? u_dram.fill_count[line] : 0;
        if (n > 1) fail($sformatf("check line %h of a write stream filled %0d times", carve_addr(0, a), n));
      end
      u_dram.fill_hi = 0;
      // six lines whose check addresses agree in bits 11:6
      same_set[0] = rg_base[0] + 32'h1000;
      same_set[1] = rg_base[0] + 32'h9000;
      same_set[2] = rg_base[1] + 32'h1000;
      same_set[3] = rg_base[1] + 32'h9000;
      same_set[4] = rg_base[2] + 32'h1000;
      same_set[5] = rg_base[2] + 32'h9000;
      for (int it = 0; it < 300; it++) begin
        logic [31:0] a = same_set[urange(0, 5)] + 32'(urange(0, 7)) * 64;
        while (u_axi.writes_outstanding() + u_axi.reads_outstanding() > 12) @(posedge clk);
        if (urange(0, 1) == 0) u_axi.read(4'(it), a, 8'(urange(0, 3)));
        else u_axi.write(4'(it), a, 8'(urange(0, 3)), 3'd4, INCR, K_NORMAL, OKAY, urange(0, 2));
      end
      u_axi.wait_idle();
      flush();
      check_storage(0);
      check_storage(1);
      check_storage(2);
      test_end();
    endtask

    task t_r5_granule_rewrite();
      test_begin("r5_granule_rewrite");
      areas.delete();
      add_area(rg_base[0], rg_size[0]);
      long_pct = 30;
      fork
        random_traffic(100000, 8);
        begin
          for (int i = 0; i < 40; i++) begin
            rw(R_GRANULE + 12'h200, G_MAPPED | 8'd0);
            rw(R_GRANULE + 12'h206, 8'(i));
            rw(R_DESC + 12'(8 * 25 + 2 + i % 6), rand32());
            rr(R_GRANULE + 12'h200, probe_r);
            if (probe_r[7:0] != (G_MAPPED | 8'd0)) fail($sformatf("granule entry reads %h", probe_r));
          end
          stop_traffic();
        end
      join
      long_pct = 5;
      u_axi.wait_idle();
      flush();
      check_storage(0);
      test_end();
    endtask

    task t_r6_tracker_full();
      logic [31:0] wm, prot;
      int rounds = 0;
      test_begin("r6_tracker_full_sweep");
      disable_regions(32'h2);
      u_dram.add_latency(PASS_BASE, PASS_BASE + 32'h1_0000, 1, 0, 700);
      enable_regions(32'h2, 0);
      do begin
        rr(R_WATERMARK, wm);
        for (int i = 0; i < 24; i++) u_axi.write(4'(i), PASS_BASE + 32'(i) * 64 + 32'(rounds) * 32'h1000, 8'd0);
        for (int j = 0; j < 24; j++) begin
          logic [31:0] a = (wm < rg_base[1] ? rg_base[1] : wm) + 32'(j) * 192;
          if (a < rg_base[1] + rg_size[1]) u_axi.write(4'(j), a, 8'(j % 4), 3'd4, INCR, K_NORMAL, OKAY, j % 3);
        end
        u_axi.wait_idle();
        rr(R_REGION_PROT, prot);
        rounds++;
      end while (!prot[1] && rounds < 40);
      wait_protected(32'h2);
      u_dram.clear_rules();
      flush();
      check_storage(1);
      read_back(rg_base[1], rg_size[1]);
      test_end();
    endtask

    task t_r8_short();
      test_begin("r8_short_unaligned");
      for (int i = 0; i < 200; i++) begin
        logic [31:0] a = rg_base[0] + 32'h6000 + 32'(urange(0, 62)) * 64 + 32'h30;
        while (u_axi.writes_outstanding() + u_axi.reads_outstanding() > 12) @(posedge clk);
        if (i % 2 == 0) u_axi.read(4'(i), a, 8'd1);
        else u_axi.write(4'(i), a, 8'd1, 3'd4, INCR, K_NORMAL, OKAY, urange(0, 1));
      end
      u_axi.wait_idle();
      flush();
      check_storage(0);
      test_end();
    endtask

    task t_s1_evicted_line();
      logic [31:0] L = rg_base[0] + 32'h1000;
      logic [31:0] M [3];
      M[0] = rg_base[0] + 32'h9000;
      M[1] = rg_base[1] + 32'h1000;
      M[2] = rg_base[1] + 32'h9000;
      test_begin("s1_evicted_line_reuse");
      for (int it = 0; it < 4; it++) begin
        flush();
        u_axi.read(4'd0, L, 8'd31);
        u_axi.wait_idle();
        u_axi.r_hold = 1;
        for (int i = 0; i < 14; i++) u_axi.read(4'(i), rg_base[0] + 32'h4000 + 32'(i) * 64, 8'd3);
        if (it % 2 == 0) u_axi.read(4'd14, L, 8'd31);
        else begin
          u_axi.w_pct = 20;
          u_axi.write(4'd14, L, 8'd31, 3'd4, INCR, K_NORMAL, OKAY, it == 3 ? 1 : 0);
        end
        wait_cycles(100);
        for (int k = 0; k < 3; k++) u_axi.write(4'(k), M[k] + 32'(it) * 64, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, k == 1 ? 2 : 0);
        wait_cycles(400);
        u_axi.r_hold = 0;
        u_axi.wait_idle();
        u_axi.w_pct = 100;
      end
      read_back(L, 32'h200, 8'd31);
      flush();
      check_storage(0);
      check_storage(1);
      test_end();
    endtask

    task t_s2_late_partial();
      logic [31:0] A = rg_base[0] + 32'h1000, B = rg_base[0] + 32'h9000, P = rg_base[1] + 32'h1000;
      logic [31:0] Q = rg_base[1] + 32'h9000;
      test_begin("s2_late_partial_write");
      for (int it = 0; it < 4; it++) begin
        logic [127:0] data [4];
        logic [15:0] strb [4];
        flush();
        u_axi.write(4'd1, A + 32'(it) * 64, 8'd3);
        u_axi.write(4'd2, B + 32'(it) * 64, 8'd3);
        u_axi.wait_idle();
        for (int b = 0; b < 4; b++) begin
          data[b] = {rand32(), rand32(), rand32(), rand32()};
          strb[b] = b == 1 ? 16'hF00F : it[0] ? 16'hFFFF : 16'h0FF0;
          u_axi.stage_beat(data[b], strb[b]);
        end
        u_axi.write(4'd3, P + 32'(it) * 64, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, 0, 1);
        u_axi.read(4'd4, Q + 32'(it) * 64, 8'd3);
        wait_cycles(150 + 50 * it);
        for (int b = 0; b < 4; b++) u_axi.push_w(data[b], strb[b], b == 3);
        u_axi.wait_idle();
      end
      read_back(P, 32'h100, 8'd3);
      flush();
      check_storage(0);
      check_storage(1);
      test_end();
    endtask

    task t_s3_sweep_reorder();
      logic [31:0] wm, prot;
      int rounds = 0;
      test_begin("s3_sweep_reorder");
      disable_regions(32'h2);
      dram_random(1, 60);
      enable_regions(32'h2, 0);
      do begin
        rr(R_WATERMARK, wm);
        if (wm >= rg_base[1] && wm < rg_base[1] + rg_size[1])
          for (int j = 0; j < 6; j++) begin
            logic [31:0] a = wm + 32'(j) * 64 + 32'(urange(0, 3)) * 16;
            if (a < rg_base[1] + rg_size[1]) u_axi.write(4'(j), a, 8'd0, 3'd4, INCR, K_NORMAL, OKAY, urange(0, 2));
          end
        wait_cycles(urange(5, 40));
        rounds++;
        if (rounds % 8 == 0) rr(R_REGION_PROT, prot);
      end while (!prot[1] && rounds < 3000);
      u_axi.wait_idle();
      wait_protected(32'h2);
      dram_random(0);
      flush();
      check_storage(1);
      read_back(rg_base[1], rg_size[1]);
      test_end();
    endtask

    task t_s4_disable_reuse();
      test_begin("s4_disable_then_reuse");
      enable_regions(32'h8);
      areas.delete();
      add_area(rg_base[3], rg_size[3]);
      fork random_traffic(300, 8); join
      write_fill(rg_base[3] + 32'h2000, 32'h2000);
      disable_regions(32'h8);
      check_storage(3);
      u_dram.forbid_lo = rg_carve[3];
      u_dram.forbid_hi = rg_carve[3] + (rg_size[3] >> 3);
      rw(R_GRANULE + 12'h211, 0);
      u_dram.live_forbid_hi = CARVE_MAIN + 32'h0040_0000;
      write_fill(rg_carve[3], rg_size[3] >> 3);
      areas.delete();
      add_area(rg_base[0], rg_size[0]);
      add_area(rg_base[1], rg_size[1]);
      add_area(rg_base[2], rg_size[2]);
      fork random_traffic(500, 8); join
      flush();
      read_back(rg_carve[3], rg_size[3] >> 3);
      u_dram.forbid_lo = 0;
      u_dram.forbid_hi = 0;
      rw(R_GRANULE + 12'h211, G_PRIVATE);
      u_dram.live_forbid_hi = CARVE_AUX + 32'h0040_0000;
      test_end();
    endtask

    task t_s5_copy_dma();
      test_begin("s5_copy_dma");
      for (int it = 0; it < 3; it++) begin
        logic [31:0] src = rg_base[0] + 32'h8000 + 32'(it) * 32'h1000;
        logic [31:0] dst = it == 2 ? PASS_BASE + 32'h4000 : rg_base[1] + 32'h4000 + 32'(it) * 32'h1000;
        for (int b = 0; b < 256; b++)
          u_axi.stage_beat({u_axi.sb_value(src + 32'(16 * b) + 8), u_axi.sb_value(src + 32'(16 * b))}, 16'hFFFF);
        dma_rid = 4'd5;
        dma_beats = 0;
        dma_len = 255;
        dma_active = 1;
        u_axi.write(4'd6, dst, 8'd255, 3'd4, INCR, K_NORMAL, OKAY, 0, 1);
        u_axi.read(4'd5, src, 8'd255);
        u_axi.wait_idle();
        dma_active = 0;
        read_back(dst, 32'h1000);
      end
      flush();
      check_storage(1);
      test_end();
    endtask

    task t_s6_reg_reset_table_wait();
      test_begin("s6_reg_reset_table_wait");
      areas.delete();
      add_area(rg_base[0], rg_size[0]);
      add_area(PASS_BASE, 32'h1_0000);
      long_pct = 30;
      fork random_traffic(100000, 10); join_none
      for (int k = 0; k < 8; k++) begin
        logic [11:0] a1 = R_DESC + 12'(8 * 23 + 2), a2 = k % 2 ? R_DESC + 12'(8 * 23 + 3) : R_IRQ_ENABLE;
        logic [31:0] old1 = rand32(), new1 = rand32(), new2 = rand32() & (k % 2 ? '1 : 32'h1F), d, v;
        bit ok;
        rw(a1, old1);
        fork
          u_reg.access(k >= 4, a1, new1, d, ok);
          begin
            repeat (k % 4 + 1) @(posedge reg_clk);
            reg_reset(8);
          end
        join
        u_reg.access(1, a2, new2, d, ok, 1);
        if (!ok) fail("write right after the register reset did not complete");
        expect_reg(a2, new2, '1, "write right after a register reset during a table access");
        rr(a1, v);
        if (v != old1 && !(k >= 4 && v == new1)) fail($sformatf("table word %h holds %h (old %h new %h)", a1, v, old1, new1));
      end
      stop_traffic();
      long_pct = 5;
      rw(R_IRQ_ENABLE, 0);
      u_axi.wait_idle();
      flush();
      check_storage(0);
      test_end();
    endtask

    // A table access that reaches the table state while the sweep's descriptor fetch is offered takes
    // the fetch's grant and read data as its own, so a write is never made and a read returns a
    // descriptor word of the region about to sweep. Here the fetch starts as a flush ends with region 3
    // queued behind it, while table writes and reads follow each other. Fails on the current RTL.
    task t_fetch_grant();
      int lost = 0;
      test_begin("table_access_during_descriptor_fetch");
      flush();
      for (int trial = 0; trial < 20; trial++) begin
        logic [31:0] v, st = 0;
        int n = 0;

        // dirty check lines and slow write-backs, so that the flush is still running when region 3 queues
        write_fill(rg_base[0] + 32'(trial) * 32'h400, 32'h400);
        u_dram.add_latency(CARVE_MAIN, CARVE_AUX + 32'h40_0000, 1, 1, 300);
        rw(R_CTRL, 32'h3);
        enable_regions(32'h8, 0);
        wait_cycles(urange(0, 63));
        do begin
          logic [31:0] value = rand32();
          rw(R_DESC + 12'(8 * 30 + 5), value);
          rr(R_DESC + 12'(8 * 30 + 5), v);
          if (v != value) begin
            logic [31:0] again;
            string how;
            rr(R_DESC + 12'(8 * 30 + 5), again);
            if (again == value) how = "the read took the fetch's data";
            else how = "the write was not made";
            lost++;
            fail($sformatf("trial %0d: table word %h written %h reads %h, then %h (%s)", trial, R_DESC + 12'(8 * 30 + 5),
                           value, v, again, how));
          end
          n++;
          if (n % 4 == 0) rr(R_STATUS, st);
        end while (!(st[0] && st[12:8] == 5'd3) && n < 400);
        if (n >= 400) fail($sformatf("trial %0d: region 3 did not start its sweep", trial));
        u_dram.clear_rules();
        disable_regions(32'h8);
      end
      $display("table accesses that took the descriptor fetch's place: %0d", lost);
      test_end();
    endtask

    // The walk of a flush takes one line a cycle and stops only at dirty lines, so on a cache with no
    // dirty line the port holds read requests for the 128 steps and the end of the drain. The hold shows
    // as ARREADY low, whether or not a read is offered.
    task t_flush_walk();
      int most = 0;
      test_begin("flush_walk_time");
      for (int trial = 0; trial < 4; trial++) begin
        int n = 0, waited = 0;
        flush();
        if (trial % 2 == 1) read_back(rg_base[trial / 2] + 32'h1000, 32'h1000);
        if (s_axi_arready !== 1'b1) fail("ARREADY low with the engine idle");
        fork
          rw(R_CTRL, 32'h3);
          begin
            while (s_axi_arready && waited < 1000) begin
              @(posedge clk);
              waited++;
            end
            while (!s_axi_arready && n < 100000) begin
              @(posedge clk);
              n++;
            end
          end
        join
        if (waited >= 1000) fail("ARREADY did not fall after the flush request");
        wait_draining_done();
        if (trial % 2 == 1) $display("flush of a cache with clean lines: ARREADY low for %0d cycles", n);
        else $display("flush of an empty cache: ARREADY low for %0d cycles", n);
        if (n > most) most = n;
      end
      if (most > FLUSH_CLEAN_CYCLES)
        fail($sformatf("a flush without dirty lines held reads for %0d cycles, more than %0d", most, FLUSH_CLEAN_CYCLES));
      test_end();
    endtask

    // Two writes with slow responses hold both ways of a check set, and reads of four other lines of that
    // set then miss and wait. The first of them to wait reserves the set, so it takes the first way that
    // frees and its line is the next check line fetched, whichever waiting read is retried first.
    task t_reserved_set();
      logic [31:0] line [6];
      logic [25:0] want [3];
      test_begin("reserved_set_first_way");
      line[0] = rg_base[0] + 32'h1000;
      line[1] = rg_base[0] + 32'h9000;
      line[2] = rg_base[1] + 32'h1000;
      line[3] = rg_base[1] + 32'h9000;
      line[4] = rg_base[2] + 32'h1000;
      line[5] = rg_base[2] + 32'h9000;
      for (int trial = 0; trial < 4; trial++) begin
        logic [31:0] piece = 32'(trial) * 64;
        flush();
        u_dram.clear_fills();
        u_dram.fill_lo = CARVE_MAIN;
        u_dram.fill_hi = CARVE_MAIN + 32'h8000;

        // both ways held by writes until their responses, the second much later than the first
        u_dram.add_latency(line[0] + piece, line[0] + piece + 64, 1, 0, 300 + 37 * trial);
        u_dram.add_latency(line[1] + piece, line[1] + piece + 64, 1, 0, 900);
        u_axi.write(4'd1, line[0] + piece, 8'd3);
        u_axi.write(4'd2, line[1] + piece, 8'd3);
        wait_cycles(150);

        // the first read to miss, then three more that keep the retries going round
        u_axi.read(4'd3, line[2] + piece, 8'd3);
        wait_cycles(20);
        for (int k = 3; k < 6; k++) u_axi.read(4'(k + 1), line[k] + piece, 8'd3);
        u_axi.wait_idle();
        u_dram.clear_rules();
        u_dram.fill_hi = 0;

        want[0] = 26'(carve_addr(0, line[0]) >> 6);
        want[1] = 26'(carve_addr(0, line[1]) >> 6);
        want[2] = 26'(carve_addr(1, line[2]) >> 6);
        if (u_dram.fill_order.size() < 3 || u_dram.fill_order[0] != want[0] || u_dram.fill_order[1] != want[1])
          fail($sformatf("trial %0d: the writes did not take both ways first (fills %p)", trial, u_dram.fill_order));
        else if (u_dram.fill_order[2] != want[2])
          fail($sformatf("trial %0d: check line %h fetched after the ways freed, expected %h of the first waiting read",
                         trial, {u_dram.fill_order[2], 6'd0}, {want[2], 6'd0}));
      end
      flush();
      check_storage(0);
      check_storage(1);
      check_storage(2);
      test_end();
    endtask

    // cycles between the manager AWs of the two single-beat pieces of a 2-beat burst at 0x30 of a piece
    task piece_aw_gap(logic [31:0] addr, output int gap);
      longint first = -1;
      gap = -1;
      u_axi.write(4'd5, addr, 8'd1);
      for (int n = 0; n < 2000 && gap < 0; n++) begin
        @(posedge clk);
        if (m_axi_awvalid && m_axi_awready && !m_axi_awid[5]) begin
          if (first < 0) first = cyc;
          else gap = int'(cyc - first);
        end
      end
      u_axi.wait_idle();
    endtask

    // A write piece below the watermark is checked and never waits (mode table of the allocation), also
    // while the sweep has pieces in flight, so the second piece of a burst is allocated as it would be on
    // a protected region. Each burst goes into the 1 KB block of the watermark, below it.
    task t_write_below_watermark();
      int usual, gap, trials = 0;
      logic [31:0] wm, prot;
      test_begin("write_below_watermark");
      flush();
      piece_aw_gap(rg_base[0] + 32'h5030, usual);
      disable_regions(32'h2);
      enable_regions(32'h2, 0);
      do begin
        rr(R_WATERMARK, wm);
        if (wm >= rg_base[1] + 32'h400 && wm < rg_base[1] + rg_size[1] && wm[9:8] == 2'd1) begin
          piece_aw_gap({wm[31:10], 10'h030}, gap);
          if (gap != usual)
            fail($sformatf("pieces of a write at %h, below the watermark %h, went out %0d cycles apart, %0d on a protected region",
                           {wm[31:10], 10'h030}, wm, gap, usual));
          trials++;
        end
        rr(R_REGION_PROT, prot);
      end while (!prot[1]);
      $display("writes below the watermark of a sweeping region: %0d, pieces %0d cycles apart", trials, usual);
      if (trials < 8) fail($sformatf("only %0d writes placed below the watermark", trials));
      flush();
      check_storage(1);
      test_end();
    endtask

    // counterexamples of the message and pipeline models
    task t_model_findings();
      logic [31:0] a, b, c, v;
      logic [127:0] data [4];
      test_begin("model_counterexamples");

      // F1: two write pieces whose data waits for a read of a third line of the same set
      for (int it = 0; it < 2; it++) begin
        a = rg_base[0] + 32'h1000 + 32'(it) * 64;
        b = rg_base[0] + 32'h9000 + 32'(it) * 64;
        c = rg_base[1] + 32'h1000 + 32'(it) * 64;
        flush();
        for (int k = 0; k < 2; k++) begin
          for (int i = 0; i < 4; i++) begin
            data[i] = {rand32(), rand32(), rand32(), rand32()};
            u_axi.stage_beat(data[i], 16'hFFFF);
          end
          u_axi.write(4'(k + 1), k == 0 ? a : b, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, 0, 1);
          for (int i = 0; i < 4; i++) f1_beats.push_back(data[i]);
        end
        u_axi.read(4'd3, c, 8'd3);
        while (u_axi.reads_outstanding() != 0) @(posedge clk);
        for (int i = 0; i < 8; i++) u_axi.push_w(f1_beats[i], 16'hFFFF, i % 4 == 3);
        f1_beats.delete();
        u_axi.wait_idle();
      end

      // F2: a partial write behind a full write with a slow B, line cached
      clear_error_state();
      for (int it = 0; it < 3; it++) begin
        a = rg_base[0] + 32'h2400 + 32'(it) * 64;
        u_axi.read(4'd1, a, 8'd3);
        u_axi.wait_idle();
        u_dram.add_latency(a, a + 64, 1, 0, 100);
        u_axi.write(4'd1, a, 8'd3);
        u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, 16'h0001);
        u_axi.write(4'd2, a + 32'(16 * it), 8'd0);
        u_axi.wait_idle();
        u_dram.clear_rules();
        u_axi.read(4'd3, a, 8'd3);
        u_axi.wait_idle();
      end
      expect_reg(R_UE_COUNT, 0, 32'hFFFF, "UE_COUNT after partial writes behind full writes");
      expect_reg(R_CE_COUNT, 0, 32'hFFFF, "CE_COUNT after partial writes behind full writes");

      // F3: a disable while a copy's write waits for the read issued after it
      rw(R_IRQ_STATUS, 32'h1 << IRQ_DISABLE_DONE);
      a = rg_base[0] + 32'h3000;
      b = rg_base[0] + 32'h3400;
      for (int i = 0; i < 4; i++)
        u_axi.stage_beat({u_axi.sb_value(a + 32'(16 * i) + 8), u_axi.sb_value(a + 32'(16 * i))}, 16'hFFFF);
      u_axi.write(4'd6, b, 8'd3, 3'd4, INCR, K_NORMAL, OKAY, 0, 1);
      while (u_axi.writes_outstanding() != 0 && u_axi.wr_exp.size() == 0) @(posedge clk);
      region_en &= ~32'h4;
      rw(R_REGION_EN, region_en);
      dma_rid = 4'd5;
      dma_beats = 0;
      dma_len = 3;
      dma_active = 1;
      u_axi.read(4'd5, a, 8'd3);
      u_axi.wait_idle();
      dma_active = 0;
      for (int i = 0; i < 400; i++) begin
        rr(R_IRQ_STATUS, v);
        if (v[IRQ_DISABLE_DONE]) break;
      end
      if (!v[IRQ_DISABLE_DONE]) fail("no DISABLE_DONE after a disable during a copy");
      expect_reg(R_STATUS, 0, 32'h2, "DRAINING after the disable during a copy");
      enable_regions(32'h4);

      // F4: a read and a write of one uncached check line, their lookups a few cycles apart
      for (int it = 0; it < 8; it++) begin
        a = rg_base[0] + 32'h5000 + 32'(it) * 512;
        flush();
        u_axi.read(4'(it), a + 32'(64 * (it % 4)), 8'd3);
        wait_cycles(it % 4);
        u_axi.write(4'(it), a + 32'(64 * (it % 4 + 2)), 8'd3, 3'd4, INCR, K_NORMAL, OKAY, it % 3);
        u_axi.read(4'(it + 1), a + 32'h100, 8'd3);
        u_axi.wait_idle();
        read_back(a, 32'h200, 8'd3);
      end
      flush();
      check_storage(0);
      check_storage(1);
      check_storage(2);
      test_end();
    endtask

    task t_random(int n);
      test_begin("random_traffic");
      dram_random(1, 30);
      u_axi.ar_pct = 80;
      u_axi.aw_pct = 80;
      u_axi.w_pct = 75;
      u_axi.r_pct = 85;
      u_axi.b_pct = 85;
      areas.delete();
      add_area(rg_base[0], rg_size[0]);
      add_area(rg_base[1], rg_size[1]);
      add_area(rg_base[2], rg_size[2]);
      add_area(PASS_BASE, 32'h1_0000);
      add_area(GAP_BASE, 32'h1_0000);
      fork
        random_traffic(n, 8);
        begin
          wait_cycles(urange(2000, 4000));
          rw(R_CTRL, 32'h3);
          wait_cycles(urange(2000, 4000));
          region_en &= ~32'h4;
          rw(R_REGION_EN, region_en);
          wait_cycles(urange(1000, 3000));
          region_en |= 32'h4;
          rw(R_REGION_EN, region_en);
          wait_cycles(urange(2000, 4000));
          rw(R_CTRL, 32'h3);
        end
      join
      u_axi.wait_idle();
      dram_random(0);
      u_axi.ar_pct = 100;
      u_axi.aw_pct = 100;
      u_axi.w_pct = 100;
      u_axi.r_pct = 100;
      u_axi.b_pct = 100;
      wait_protected(32'h7);
      flush();
      check_all_storage();
      read_back(rg_base[0] + ((32'(seed) * 32'h1000) % rg_size[0]), 32'h400, 8'd3);
      test_end();
    endtask

    task measure_window(int cycles);
      win_n <= 0;
      win_r <= 0;
      win_w <= 0;
      win_own_r <= 0;
      win_len = cycles;
      @(posedge clk);
      win_active <= 1;
      @(posedge clk);
      while (win_active) @(posedge clk);
    endtask

    task feed();
      logic [31:0] ra = 0, wa = 0;
      int n = 0;
      while (feed_on) begin
        if (u_axi.ar_q.size() < 4 && feed_rd_size != 0) begin
          u_axi.read(4'(n), feed_rd_base + ra, 8'(feed_len));
          ra = (ra + feed_step) % feed_rd_size;
          // an AXI4 burst never crosses a 4 KB page
          if (((feed_rd_base + ra) & 32'hFFF) + (32'(feed_len) + 1) * 16 > 32'h1000) ra = (ra + feed_step) % feed_rd_size;
          n++;
        end
        if (u_axi.aw_q.size() < 4 && feed_wr_size != 0) begin
          u_axi.write(4'(n), feed_wr_base + wa, 8'(feed_len));
          wa = (wa + feed_step) % feed_wr_size;
          if (((feed_wr_base + wa) & 32'hFFF) + (32'(feed_len) + 1) * 16 > 32'h1000) wa = (wa + feed_step) % feed_wr_size;
          n++;
        end
        @(posedge clk);
      end
    endtask

    task stream(bit is_write, logic [31:0] base, logic [31:0] size, output real rate);
      longint log [$];
      int k1 = 136, k2 = 248;
      u_axi.r_period.delete();
      u_axi.w_period.delete();
      u_axi.r_log_count = 0;
      u_axi.w_log_count = 0;
      u_axi.log_periods = 1;
      for (logic [31:0] a = base; a - base < size; a += 256) begin
        if (is_write) begin
          while (u_axi.aw_q.size() >= 4) @(posedge clk);
          u_axi.write(4'(a[11:8]), a, 8'd15);
        end else begin
          while (u_axi.ar_q.size() >= 4) @(posedge clk);
          u_axi.read(4'(a[11:8]), a, 8'd15);
        end
      end
      u_axi.wait_idle();
      u_axi.log_periods = 0;
      log = is_write ? u_axi.w_period : u_axi.r_period;
      if (log.size() <= k2) begin
        fail($sformatf("stream logged %0d periods", log.size()));
        rate = 0;
      end else rate = real'(32 * (k2 - k1)) / real'(log[k2] - log[k1]);
    endtask

    task t_workload();
      int n, addr_lat, read_lat;
      real rate;
      real full_start, full_end, idle_start, idle_end;
      test_begin("workload");
      bring_up(32'h3, 32'h2_0000);

      // latency of a lone protected read whose check line is cached
      u_axi.read(4'd0, rg_base[0] + 32'h100, 8'd0);
      u_axi.wait_idle();
      wait_cycles(20);
      u_axi.read(4'd0, rg_base[0] + 32'h110, 8'd0);
      do @(posedge clk); while (!(s_axi_arvalid && s_axi_arready));
      n = 0;
      do begin
        @(posedge clk);
        n++;
      end while (!m_axi_arvalid && n < 1000);
      addr_lat = n - 1;
      do @(posedge clk); while (!(m_axi_rvalid && m_axi_rready));
      n = 0;
      do begin
        @(posedge clk);
        n++;
      end while (!s_axi_rvalid && n < 1000);
      read_lat = n - 1;
      u_axi.wait_idle();
      $display("FIGURE address_latency_cycles %0d", addr_lat);
      $display("FIGURE read_latency_cycles %0d", read_lat);

      // hits: reads and writes at once on cached lines
      read_back(rg_base[0], 32'h8000);
      feed_rd_base = rg_base[0];
      feed_rd_size = 32'h4000;
      feed_wr_base = rg_base[0] + 32'h4000;
      feed_wr_size = 32'h4000;
      feed_step = 256;
      feed_len = 15;
      feed_on = 1;
      fork feed(); join_none
      wait_cycles(600);
      full_start = $realtime;
      measure_window(2400);
      full_end = $realtime;
      $display("FIGURE hit_read_beats_per_cycle %0.6f", real'(win_r) / real'(win_n));
      $display("FIGURE hit_write_beats_per_cycle %0.6f", real'(win_w) / real'(win_n));
      $display("FIGURE full_start_ns %0d", longint'(full_start));
      $display("FIGURE full_end_ns %0d", longint'(full_end));
      if (win_own_r != 0) $display("NOTE %0d engine reads during the hit window", win_own_r);
      feed_on = 0;
      u_axi.wait_idle();

      // short unaligned bursts, two pieces each
      feed_rd_base = rg_base[0] + 32'h30;
      feed_wr_base = rg_base[0] + 32'h4030;
      feed_step = 64;
      feed_len = 1;
      feed_rd_size = 32'h3FC0;
      feed_wr_size = 32'h3FC0;
      feed_on = 1;
      fork feed(); join_none
      wait_cycles(300);
      measure_window(1200);
      $display("FIGURE short_read_beats_per_cycle %0.6f", real'(win_r) / real'(win_n));
      $display("FIGURE short_write_beats_per_cycle %0.6f", real'(win_w) / real'(win_n));
      feed_on = 0;
      u_axi.wait_idle();

      // one sequential stream alone
      stream(0, rg_base[0], rg_size[0], rate);
      $display("FIGURE stream_read_beats_per_cycle %0.6f", rate);
      stream(1, rg_base[0], rg_size[0], rate);
      $display("FIGURE stream_write_beats_per_cycle %0.6f", rate);

      flush();
      check_storage(0);
      check_storage(1);

      // idle with every enabled region protected
      expect_reg(R_REGION_PROT, 32'h3, 32'h3, "regions protected before the idle window");
      wait_cycles(100);
      idle_start = $realtime;
      wait_cycles(240);
      idle_end = $realtime;
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      test_end();
    endtask

  endclass

  bench_tests tests = new;

  initial begin
    $timeformat(-9, 0, "", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("only=%s", only));
    rng = 32'h0BAD_5EED ^ (32'(seed) * 32'h2C1B_3C6D);
    if (rng == 0) rng = 1;
    u_axi.seed(seed);
    u_dram.rng = 32'h7E57_0001 ^ (32'(seed) * 32'h297A_2D39);
    rst_n = 0;
    reg_rst_n = 0;
    region_map(32'h1_0000);
    repeat (10) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_cycles(4);

    case (test)
      "basic": begin
        if (selected("register_map")) tests.t_register_map();
        tests.t_passthrough();
        tests.t_sweep();
        tests.t_mapping();
        tests.t_unsupported();
        tests.t_private();
        tests.t_protected_traffic(600);
        tests.t_disable();
      end
      "errors": begin
        tests.bring_up(32'h3);
        if (selected("read")) tests.t_err_read();
        if (selected("rmw")) tests.t_err_rmw();
        if (selected("fill")) tests.t_err_fill();
        if (selected("writeback")) tests.t_err_writeback();
        if (selected("sweep")) tests.t_err_sweep();
        if (selected("dram")) tests.t_err_dram_live();
        if (selected("saturate")) tests.t_err_saturate();
        if (selected("regions")) tests.t_err_region_numbers();
        if (selected("poison")) tests.t_err_poison_positions();
      end
      "resets": begin
        tests.bring_up(32'h2);
        if (selected("reg")) tests.t_reg_reset_each_cycle();
        if (selected("busy")) tests.t_reg_reset_busy_hold();
        if (selected("pending")) tests.t_core_reset_reg_pending();
        region_map(32'h1_0000);
        if (selected("core")) tests.t_core_reset(4);
        if (selected("both")) tests.t_core_reset(2, 1);
      end
      "review": begin
        tests.bring_up(32'h7);
        if (selected("r2")) tests.t_r2_races();
        if (selected("r3")) tests.t_r3_full_then_partial();
        if (selected("r4")) tests.t_r4_fills();
        if (selected("r5")) tests.t_r5_granule_rewrite();
        if (selected("r8")) tests.t_r8_short();
        if (selected("s1")) tests.t_s1_evicted_line();
        if (selected("s2")) tests.t_s2_late_partial();
        if (selected("s5")) tests.t_s5_copy_dma();
        if (selected("s6")) tests.t_s6_reg_reset_table_wait();
        if (selected("s4")) tests.t_s4_disable_reuse();
        if (selected("r6")) tests.t_r6_tracker_full();
        if (selected("s3")) tests.t_s3_sweep_reorder();
        if (selected("model")) tests.t_model_findings();
        if (selected("flush")) tests.t_flush_walk();
        if (selected("reserve")) tests.t_reserved_set();
        if (selected("watermark")) tests.t_write_below_watermark();
      end
      "random": begin
        tests.bring_up(32'h7);
        tests.t_random(1500);
      end
      "registers": tests.t_registers();
      "findings": begin
        tests.bring_up(32'h1);
        if (selected("fetch")) tests.t_fetch_grant();
      end
      "workload": tests.t_workload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
