--- a/tb/iecc_tb.sv
+++ b/tb/iecc_tb.sv
@@ -467,6 +467,25 @@
 
 
   //
+  // error log run
+  //
+  // reg_clk cycles from a timed trial's reference edge to its write of IRQ_STATUS, and the clk cycles
+  // swept on the error's side
+  localparam int LOG_LEAD = 16;
+  localparam int LOG_SPAN = 48;
+
+  // in clk cycles from a timed trial's reference edge: the uncorrectable beat at the subordinate port
+  // and the first live B response at the manager port
+  longint trial_start = 0;
+  longint trial_r = -1, trial_b = -1;
+
+  // blocking, since the trials clear these from their tasks
+  always @(posedge clk) begin
+    if (s_axi_rvalid && s_axi_rready && s_axi_rid == 4'd1 && trial_r < 0) trial_r = cyc - trial_start;
+    if (m_axi_bvalid && m_axi_bready && !m_axi_bid[5] && trial_b < 0) trial_b = cyc - trial_start;
+  end
+
+  //
   // runs
   //
   // the tests and their helpers are methods, so that each is compiled once
@@ -761,10 +780,10 @@
     task t_register_map();
       logic [31:0] v;
       test_begin("register_map");
-      expect_reg(R_ID, 32'h1ECC_0100, '1, "ID");
+      expect_reg(R_ID, 32'h1ECC_0102, '1, "ID");
       for (int a = 1; a <= 11; a++) expect_reg(12'(a), 0, '1, "reset value");
       rw(R_ID, 32'hFFFF_FFFF);
-      expect_reg(R_ID, 32'h1ECC_0100, '1, "ID after write");
+      expect_reg(R_ID, 32'h1ECC_0102, '1, "ID after write");
       for (int i = 0; i < 7; i++) begin
         logic [11:0] a = i == 0 ? 12'h00C : i == 1 ? 12'h0FF : i == 2 ? 12'h3FF : i == 3 ? 12'h200 :
                          i == 4 ? 12'h500 : i == 5 ? 12'hC00 : 12'hFFF;
@@ -1342,6 +1361,15 @@
       u_axi.read(4'd1, {above[31:4], 4'h0}, 8'd0);
       u_axi.wait_idle();
       expect_reg(R_CE_COUNT, 0, 32'hFFFF, "word changed before the sweep reached it reads clean");
+
+      // the sweep's record is held over a corrected error until DRAM_ERROR is cleared
+      u_axi.read(4'd1, {below_ce[31:4], 4'h0}, 8'd0);
+      u_axi.wait_idle();
+      expect_dram_error_logged(bad_piece, bad_piece + 64, 1, "sweep read held over a corrected error");
+      expect_reg(R_CE_COUNT, 1, 32'hFFFF, "corrected error under a held record");
+      expect_reg(R_IRQ_STATUS, 32'h5, 32'h7, "corrected error under a held record");
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_DRAM_ERROR | 32'h1 << IRQ_CORRECTED);
+      rw(R_CE_COUNT, 0);
       u_axi.read(4'd1, {below_ce[31:4], 4'h0}, 8'd0);
       u_axi.wait_idle();
       expect_logged(below_ce, HSIAO_COL[27], 0, 0, 1, 1, 0, "flip below the watermark");
@@ -1444,6 +1472,8 @@
           b0 = urange(0, 31);
           b1 = urange(32, 63);
           a = base + 32'(n) * 32'h48;
+          // the previous record stays held until its bit is cleared
+          rw(R_IRQ_STATUS, 32'h1 << IRQ_UNCORRECTED);
           u_dram.flip_bit(a + 32'(b0 / 8), b0 % 8);
           u_dram.flip_bit(a + 32'(b1 / 8), b1 % 8);
           u_axi.sb_set_ue(a, u_dram.peek_word(a));
@@ -1457,6 +1487,7 @@
         end
 
         // eight writes in flight, same syndrome on every word
+        rw(R_IRQ_STATUS, 32'h1 << IRQ_UNCORRECTED);
         b0 = urange(0, 31);
         b1 = urange(32, 63);
         for (int n = 0; n < 8; n++) begin
@@ -2404,6 +2435,540 @@
       test_end();
     endtask
 
+    // error log
+
+    function automatic logic [31:0] ue_info(logic [7:0] syndrome, bit from_write = 0);
+      return {11'd0, 5'd1, 4'd0, 1'b0, from_write, 1'b0, 1'b1, syndrome};
+    endfunction
+
+    function automatic logic [31:0] ce_info(logic [7:0] syndrome);
+      return {11'd0, 5'd1, 4'd0, 4'b0000, syndrome};
+    endfunction
+
+    // flips one data bit of the word at a, or two; returns the syndrome
+    function automatic logic [7:0] spoil(logic [31:0] a, int b0, int b1 = -1);
+      u_dram.flip_bit(a + 32'(b0 / 8), b0 % 8);
+      if (b1 < 0) return HSIAO_COL[b0];
+      u_dram.flip_bit(a + 32'(b1 / 8), b1 % 8);
+      u_axi.sb_set_ue(a, u_dram.peek_word(a));
+      return HSIAO_COL[b0] ^ HSIAO_COL[b1];
+    endfunction
+
+    task read_beat(logic [31:0] a);
+      u_axi.read(4'd1, {a[31:4], 4'h0}, 8'd0);
+      u_axi.wait_idle();
+    endtask
+
+    task dram_read_error(logic [31:0] a);
+      u_dram.add_error(a, a + 64, 0, 0, SLVERR, 1);
+      u_axi.read(4'd2, a, 8'd3, 3'd4, INCR, K_RESP, SLVERR);
+      u_axi.wait_idle();
+      u_dram.clear_rules();
+    endtask
+
+    task dram_write_error(logic [31:0] a);
+      u_dram.add_error(a, a + 64, 1, 0, SLVERR, 1);
+      u_axi.write(4'd3, a, 8'd3, 3'd4, INCR, K_RESP, SLVERR);
+      u_axi.wait_idle();
+      u_dram.clear_rules();
+    endtask
+
+    task expect_record(logic [31:0] addr, logic [31:0] info, string what);
+      expect_reg(R_ERR_ADDR, {addr[31:3], 3'b000}, '1, {what, ": ERR_ADDR"});
+      expect_reg(R_ERR_INFO, info, 32'h001F_0FFF, {what, ": ERR_INFO"});
+    endtask
+
+    task expect_dram_record(logic [31:0] lo, string what);
+      logic [31:0] v;
+      expect_reg(R_ERR_INFO, 32'h0000_0200, 32'h0000_0F00, {what, ": ERR_INFO"});
+      rr(R_ERR_ADDR, v);
+      if (v < lo || v >= lo + 64 || v[2:0] != 0)
+        fail($sformatf("%s: ERR_ADDR %h outside the failing transaction %h..%h", what, v, lo, lo + 63));
+    endtask
+
+    task expect_counts(int ce, int ue, logic [2:0] irq, string what);
+      expect_reg(R_CE_COUNT, 32'(ce), 32'hFFFF, {what, ": CE_COUNT"});
+      expect_reg(R_UE_COUNT, 32'(ue), 32'hFFFF, {what, ": UE_COUNT"});
+      expect_reg(R_IRQ_STATUS, 32'(irq), 32'h7, {what, ": IRQ_STATUS"});
+    endtask
+
+    task t_log_id();
+      test_begin("error_log_id");
+      expect_reg(R_ID, 32'h1ECC_0102, '1, "ID of release 1.2");
+      rw(R_ID, 32'h0);
+      expect_reg(R_ID, 32'h1ECC_0102, '1, "ID after a write");
+      test_end();
+    endtask
+
+    task t_log_hold_uncorrected();
+      logic [31:0] h = rg_base[1] + 32'hC000, p = PASS_BASE + 32'hB000;
+      logic [31:0] a = h, a2 = h + 32'h88, c1 = h + 32'h48, c2 = h + 32'hC0;
+      logic [7:0]  sa, sa2, sc1, sc2;
+      test_begin("error_log_hold_uncorrected");
+      clear_error_state();
+      sa = spoil(a, 5, 40);
+      sa2 = spoil(a2, 12, 50);
+      sc1 = spoil(c1, 17);
+      sc2 = spoil(c2, 33);
+
+      read_beat(a);
+      expect_record(a, ue_info(sa), "uncorrectable record");
+      expect_counts(0, 1, 3'b010, "uncorrectable record");
+
+      // later errors are counted and raise their bits, and the record stays
+      read_beat(c1);
+      expect_record(a, ue_info(sa), "held over a corrected error");
+      expect_counts(1, 1, 3'b011, "held over a corrected error");
+      read_beat(a2);
+      expect_record(a, ue_info(sa), "held over an uncorrectable error");
+      expect_counts(1, 2, 3'b011, "held over an uncorrectable error");
+      dram_read_error(p);
+      expect_record(a, ue_info(sa), "held over a DRAM error");
+      expect_counts(1, 2, 3'b111, "held over a DRAM error");
+
+      // clearing the other bits
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_DRAM_ERROR);
+      read_beat(c1);
+      expect_record(a, ue_info(sa), "held after DRAM_ERROR is cleared");
+      expect_counts(2, 2, 3'b011, "held after DRAM_ERROR is cleared");
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_CORRECTED);
+      read_beat(c1);
+      expect_record(a, ue_info(sa), "held after CORRECTED is cleared");
+      expect_counts(3, 2, 3'b011, "held after CORRECTED is cleared");
+
+      // clearing UNCORRECTED releases it, whatever DRAM_ERROR holds
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_CORRECTED);
+      dram_read_error(p);
+      expect_counts(3, 2, 3'b110, "DRAM error before the release");
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_UNCORRECTED);
+      expect_record(a, ue_info(sa), "released record before the next error");
+      read_beat(c1);
+      expect_record(c1, ce_info(sc1), "corrected error after the release");
+      expect_counts(4, 2, 3'b101, "corrected error after the release");
+
+      // a corrected record is never held; the next uncorrectable one is
+      read_beat(c2);
+      expect_record(c2, ce_info(sc2), "corrected error over a corrected record");
+      read_beat(a2);
+      read_beat(c1);
+      expect_record(a2, ue_info(sa2), "second uncorrectable record");
+      expect_counts(6, 3, 3'b111, "second uncorrectable record");
+
+      clear_error_state();
+      repair(a);
+      repair(a2);
+      repair(c1);
+      repair(c2);
+      test_end();
+    endtask
+
+    task t_log_hold_dram();
+      logic [31:0] h = rg_base[1] + 32'hC400, p = PASS_BASE + 32'hB000, q = PASS_BASE + 32'hB400;
+      logic [31:0] a = h + 32'h8, c1 = h + 32'h40;
+      logic [7:0]  sc1;
+      test_begin("error_log_hold_dram");
+      clear_error_state();
+      void'(spoil(a, 2, 47));
+      sc1 = spoil(c1, 58);
+
+      dram_read_error(p);
+      expect_dram_record(p, "DRAM error record");
+      expect_counts(0, 0, 3'b100, "DRAM error record");
+
+      // later errors are counted and raise their bits, and the record stays
+      read_beat(c1);
+      expect_dram_record(p, "held over a corrected error");
+      expect_counts(1, 0, 3'b101, "held over a corrected error");
+      read_beat(a);
+      expect_dram_record(p, "held over an uncorrectable error");
+      expect_counts(1, 1, 3'b111, "held over an uncorrectable error");
+      dram_write_error(q);
+      expect_dram_record(p, "held over a second DRAM error");
+      expect_counts(1, 1, 3'b111, "held over a second DRAM error");
+
+      // clearing the other bits
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_UNCORRECTED);
+      read_beat(a);
+      expect_dram_record(p, "held after UNCORRECTED is cleared");
+      expect_counts(1, 2, 3'b111, "held after UNCORRECTED is cleared");
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_CORRECTED);
+      read_beat(c1);
+      expect_dram_record(p, "held after CORRECTED is cleared");
+      expect_counts(2, 2, 3'b111, "held after CORRECTED is cleared");
+
+      // clearing DRAM_ERROR releases it, whatever UNCORRECTED holds
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_CORRECTED);
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_DRAM_ERROR);
+      expect_dram_record(p, "released record before the next error");
+      expect_counts(2, 2, 3'b010, "released record before the next error");
+      read_beat(c1);
+      expect_record(c1, ce_info(sc1), "corrected error after the release");
+      expect_counts(3, 2, 3'b011, "corrected error after the release");
+
+      clear_error_state();
+      repair(a);
+      repair(c1);
+      write_fill(q, 64);
+      test_end();
+    endtask
+
+    // two words with errors in one beat, read and merged by a partial write
+    task t_log_beat_words();
+      logic [31:0] y = rg_base[1] + 32'hB000;
+      logic [31:0] late = y + 32'h48;
+      logic [7:0]  s [12];
+      logic [7:0]  s_late;
+      test_begin("error_log_beat_words");
+      clear_error_state();
+      s[0] = spoil(y, 3, 44);
+      s[1] = spoil(y + 32'h08, 21);
+      s[2] = spoil(y + 32'h10, 9);
+      s[3] = spoil(y + 32'h18, 30, 61);
+      s[4] = spoil(y + 32'h20, 2);
+      s[5] = spoil(y + 32'h28, 60);
+      s[6] = spoil(y + 32'h30, 0, 63);
+      s[7] = spoil(y + 32'h38, 31, 32);
+      s[8] = spoil(y + 32'h100, 13, 35);
+      s[9] = spoil(y + 32'h108, 7);
+      s[10] = spoil(y + 32'h110, 24);
+      s[11] = spoil(y + 32'h118, 1, 49);
+      s_late = spoil(late, 14);
+
+      // uncorrectable lower word, corrected upper word
+      read_beat(y);
+      expect_record(y, ue_info(s[0]), "uncorrectable lower word beside a corrected upper word");
+      expect_counts(1, 1, 3'b011, "uncorrectable lower word beside a corrected upper word");
+      read_beat(late);
+      expect_record(y, ue_info(s[0]), "lower word's record after a later corrected error");
+      expect_counts(2, 1, 3'b011, "lower word's record after a later corrected error");
+      rw(R_IRQ_STATUS, 32'h3);
+
+      // corrected lower word, uncorrectable upper word
+      read_beat(y + 32'h10);
+      expect_record(y + 32'h18, ue_info(s[3]), "uncorrectable upper word beside a corrected lower word");
+      expect_counts(3, 2, 3'b011, "uncorrectable upper word beside a corrected lower word");
+      read_beat(late);
+      expect_record(y + 32'h18, ue_info(s[3]), "upper word's record after a later corrected error");
+      expect_counts(4, 2, 3'b011, "upper word's record after a later corrected error");
+      rw(R_IRQ_STATUS, 32'h3);
+
+      // both words of one kind: the upper one
+      read_beat(y + 32'h20);
+      expect_record(y + 32'h28, ce_info(s[5]), "two corrected words");
+      expect_counts(6, 2, 3'b001, "two corrected words");
+      read_beat(y + 32'h30);
+      expect_record(y + 32'h38, ue_info(s[7]), "two uncorrectable words");
+      expect_counts(6, 4, 3'b011, "two uncorrectable words");
+      rw(R_IRQ_STATUS, 32'h3);
+
+      // the merge of a partial write over both words of a beat
+      u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, 16'h0FF0);
+      u_axi.write(4'd4, y + 32'h100, 8'd0, 3'd4, INCR, K_NORMAL, SLVERR);
+      u_axi.wait_idle();
+      poisoned[(y + 32'h100) >> 3] = 1;
+      expect_record(y + 32'h100, ue_info(s[8], 1), "merge: uncorrectable lower word beside a corrected upper word");
+      expect_counts(7, 5, 3'b011, "merge: uncorrectable lower word beside a corrected upper word");
+      read_beat(late);
+      expect_record(y + 32'h100, ue_info(s[8], 1), "merge: lower word's record after a later corrected error");
+      rw(R_IRQ_STATUS, 32'h3);
+      u_axi.stage_beat({rand32(), rand32(), rand32(), rand32()}, 16'h0FF0);
+      u_axi.write(4'd4, y + 32'h110, 8'd0, 3'd4, INCR, K_NORMAL, SLVERR);
+      u_axi.wait_idle();
+      poisoned[(y + 32'h118) >> 3] = 1;
+      expect_record(y + 32'h118, ue_info(s[11], 1), "merge: uncorrectable upper word beside a corrected lower word");
+      expect_counts(9, 6, 3'b011, "merge: uncorrectable upper word beside a corrected lower word");
+      read_beat(late);
+      expect_record(y + 32'h118, ue_info(s[11], 1), "merge: upper word's record after a later corrected error");
+
+      clear_error_state();
+      for (int k = 0; k < 4; k++) repair(y + 32'(16 * k));
+      repair(late);
+      repair(y + 32'h100);
+      repair(y + 32'h118);
+      flush();
+      check_storage(1);
+      test_end();
+    endtask
+
+    // Timed trials: the IRQ_STATUS write rises LOG_LEAD reg_clk cycles after a falling reg_clk edge, and
+    // the failing burst is queued a chosen count of clk cycles after that edge. With the clocks in fixed
+    // phase and the engine idle, the write acts in the same cycle in every trial and the error moves one
+    // cycle per step, which the ports confirm. With the record released, the first offset at which the
+    // error's bit survives the write is the one whose error lands in the write's own cycle.
+    longint cal_ue_r [LOG_SPAN];
+    longint cal_dram_b [LOG_SPAN];
+    int     meet_ue = -1, meet_dram = -1;
+    int     timed_ack = -1;
+
+    // an uncorrectable read of read_addr and a write to write_addr that DRAM refuses, each queued the
+    // given count of clk cycles after the reference edge, or skipped when that is negative
+    task timed_trial(logic [31:0] clear, int read_at, logic [31:0] read_addr, int write_at,
+                     logic [31:0] write_addr, output longint r_at, output longint b_at);
+      logic [31:0] unused;
+      bit ok;
+      @(negedge reg_clk);
+      trial_start = cyc;
+      trial_r = -1;
+      trial_b = -1;
+      fork
+        begin
+          repeat (LOG_LEAD) @(negedge reg_clk);
+          u_reg.access(1, R_IRQ_STATUS, clear, unused, ok, 1);
+          if (!ok) fail("timed write of IRQ_STATUS did not complete");
+          else if (timed_ack < 0) timed_ack = u_reg.last_cycles;
+          else if (u_reg.last_cycles != timed_ack)
+            fail($sformatf("timed write of IRQ_STATUS acknowledged after %0d reg_clk cycles, in earlier trials %0d",
+                           u_reg.last_cycles, timed_ack));
+        end
+        begin
+          if (read_at >= 0) begin
+            repeat (read_at) @(posedge clk);
+            @(negedge clk);
+            u_axi.read(4'd1, {read_addr[31:4], 4'h0}, 8'd0);
+          end
+        end
+        begin
+          if (write_at >= 0) begin
+            repeat (write_at) @(posedge clk);
+            @(negedge clk);
+            u_dram.add_error(write_addr, write_addr + 64, 1, 0, SLVERR, 1);
+            u_axi.write(4'd3, write_addr, 8'd3, 3'd4, INCR, K_RESP, SLVERR);
+          end
+        end
+      join
+      u_axi.wait_idle();
+      u_dram.clear_rules();
+      r_at = trial_r;
+      b_at = trial_b;
+    endtask
+
+    task check_steps(longint at [LOG_SPAN], string what);
+      for (int o = 1; o < LOG_SPAN; o++)
+        if (at[o] != at[0] + o) begin
+          fail($sformatf("%s at offset %0d reached the port in cycle %0d, at offset 0 in cycle %0d", what, o, at[o], at[0]));
+          break;
+        end
+    endtask
+
+    // record released; a is logged first so that b's check line is cached
+    task find_meet_uncorrected(logic [31:0] a, logic [31:0] b, logic [7:0] sb);
+      logic [31:0] v;
+      longint      b_at;
+      if (meet_ue > 0) return;
+      for (int o = 0; o < LOG_SPAN; o++) begin
+        clear_error_state();
+        read_beat(a);
+        rw(R_IRQ_STATUS, 32'h1 << IRQ_UNCORRECTED);
+        timed_trial(32'h1 << IRQ_UNCORRECTED, o, b, -1, 0, cal_ue_r[o], b_at);
+        expect_record(b, ue_info(sb), $sformatf("offset %0d, record released", o));
+        expect_reg(R_UE_COUNT, 2, 32'hFFFF, $sformatf("offset %0d, record released: UE_COUNT", o));
+        rr(R_IRQ_STATUS, v);
+        if (v[IRQ_UNCORRECTED] && meet_ue < 0) meet_ue = o;
+        else if (!v[IRQ_UNCORRECTED] && meet_ue >= 0)
+          fail($sformatf("offset %0d: UNCORRECTED cleared, though it survived the write at offset %0d", o, meet_ue));
+      end
+      check_steps(cal_ue_r, "uncorrectable beat");
+      if (meet_ue <= 0) begin
+        fail($sformatf("the sweep did not straddle the write's cycle (first surviving offset %0d)", meet_ue));
+        meet_ue = -1;
+      end
+    endtask
+
+    task t_log_release_uncorrected();
+      logic [31:0] base = rg_base[1] + 32'hA000;
+      logic [31:0] a = base, b = base + 32'h48, c = base + 32'h80;
+      logic [7:0]  sa, sb, sc;
+      longint      r_at, b_at;
+      int          met = 0;
+      test_begin("error_log_release_uncorrected");
+      sa = spoil(a, 6, 45);
+      sb = spoil(b, 19, 52);
+      sc = spoil(c, 11);
+      find_meet_uncorrected(a, b, sb);
+
+      // record held: before the write's cycle B is lost to the hold and the write clears its bit; from
+      // that cycle on B is logged and held
+      for (int o = 0; o < LOG_SPAN && meet_ue > 0; o++) begin
+        string what = $sformatf("offset %0d, error %0d cycles from the clearing write", o, o - meet_ue);
+        clear_error_state();
+        read_beat(a);
+        timed_trial(32'h1 << IRQ_UNCORRECTED, o, b, -1, 0, r_at, b_at);
+        if (r_at != cal_ue_r[o])
+          fail($sformatf("%s: R beat in cycle %0d, %0d in the released sweep", what, r_at, cal_ue_r[o]));
+        expect_reg(R_UE_COUNT, 2, 32'hFFFF, {what, ": UE_COUNT"});
+        if (o >= meet_ue) begin
+          expect_record(b, ue_info(sb), what);
+          expect_reg(R_IRQ_STATUS, 32'h2, 32'h7, {what, ": IRQ_STATUS"});
+        end else begin
+          expect_record(a, ue_info(sa), what);
+          expect_reg(R_IRQ_STATUS, 32'h0, 32'h7, {what, ": IRQ_STATUS"});
+        end
+        if (o == meet_ue) begin
+          read_beat(c);
+          expect_record(b, ue_info(sb), {what, ", then a corrected error"});
+          expect_reg(R_CE_COUNT, 1, 32'hFFFF, {what, ", then a corrected error: CE_COUNT"});
+          met++;
+        end
+      end
+      if (met != 1) fail("no held trial had its error in the clearing write's cycle");
+      else $display("error log: uncorrectable error in the cycle of the clearing write at offset %0d", meet_ue);
+
+      clear_error_state();
+      repair(a);
+      repair(b);
+      repair(c);
+      test_end();
+    endtask
+
+    // record released
+    task find_meet_dram(logic [31:0] pa, logic [31:0] pb);
+      logic [31:0] v;
+      longint      r_at;
+      if (meet_dram > 0) return;
+      for (int o = 0; o < LOG_SPAN; o++) begin
+        clear_error_state();
+        dram_read_error(pa);
+        rw(R_IRQ_STATUS, 32'h1 << IRQ_DRAM_ERROR);
+        timed_trial(32'h1 << IRQ_DRAM_ERROR, -1, 0, o, pb, r_at, cal_dram_b[o]);
+        expect_dram_record(pb, $sformatf("offset %0d, record released", o));
+        rr(R_IRQ_STATUS, v);
+        if (v[IRQ_DRAM_ERROR] && meet_dram < 0) meet_dram = o;
+        else if (!v[IRQ_DRAM_ERROR] && meet_dram >= 0)
+          fail($sformatf("offset %0d: DRAM_ERROR cleared, though it survived the write at offset %0d", o, meet_dram));
+      end
+      check_steps(cal_dram_b, "write response");
+      if (meet_dram <= 0) begin
+        fail($sformatf("the sweep did not straddle the write's cycle (first surviving offset %0d)", meet_dram));
+        meet_dram = -1;
+      end
+    endtask
+
+    task t_log_release_dram();
+      logic [31:0] pa = PASS_BASE + 32'hB800, pb = PASS_BASE + 32'hBC00, c = rg_base[1] + 32'hA0C8;
+      logic [7:0]  sc;
+      longint      r_at, b_at;
+      int          met = 0;
+      test_begin("error_log_release_dram");
+      sc = spoil(c, 40);
+      find_meet_dram(pa, pb);
+
+      // record held
+      for (int o = 0; o < LOG_SPAN && meet_dram > 0; o++) begin
+        string what = $sformatf("offset %0d, error %0d cycles from the clearing write", o, o - meet_dram);
+        clear_error_state();
+        dram_read_error(pa);
+        timed_trial(32'h1 << IRQ_DRAM_ERROR, -1, 0, o, pb, r_at, b_at);
+        if (b_at != cal_dram_b[o])
+          fail($sformatf("%s: B response in cycle %0d, %0d in the released sweep", what, b_at, cal_dram_b[o]));
+        if (o >= meet_dram) begin
+          expect_dram_record(pb, what);
+          expect_reg(R_IRQ_STATUS, 32'h4, 32'h7, {what, ": IRQ_STATUS"});
+        end else begin
+          expect_dram_record(pa, what);
+          expect_reg(R_IRQ_STATUS, 32'h0, 32'h7, {what, ": IRQ_STATUS"});
+        end
+        if (o == meet_dram) begin
+          read_beat(c);
+          expect_dram_record(pb, {what, ", then a corrected error"});
+          expect_reg(R_CE_COUNT, 1, 32'hFFFF, {what, ", then a corrected error: CE_COUNT"});
+          met++;
+        end
+      end
+      if (met != 1) fail("no held trial had its error in the clearing write's cycle");
+      else $display("error log: DRAM error in the cycle of the clearing write at offset %0d", meet_dram);
+
+      clear_error_state();
+      repair(c);
+      write_fill(pa, 64);
+      write_fill(pb, 64);
+      test_end();
+    endtask
+
+    // An uncorrectable beat and a DRAM write response, each placed by its sweep with the record released:
+    // the beat arrives d cycles after the response. Errors of the engine's own reads and writes are not
+    // lined up with a decoded beat: a failing check line fill returns four refused beats and holds back
+    // the decoding of later beats while it lasts, so the ports do not show in which of those cycles its
+    // error is logged, and write-backs and sweep accesses start at cycles the bench does not choose.
+    task t_log_same_cycle();
+      logic [31:0] base = rg_base[1] + 32'hA000, pa = PASS_BASE + 32'hB800, pb = PASS_BASE + 32'hBC00;
+      logic [31:0] a = base, b = base + 32'h48;
+      logic [7:0]  sb;
+      test_begin("error_log_same_cycle");
+      void'(spoil(a, 6, 45));
+      sb = spoil(b, 19, 52);
+      find_meet_uncorrected(a, b, sb);
+      find_meet_dram(pa, pb);
+      if (meet_ue < 2 || meet_ue + 2 >= LOG_SPAN || meet_dram < 0)
+        fail("the sweeps did not place both errors against the clearing write");
+      else
+        for (int d = -2; d <= 2; d++) begin
+          string  what = $sformatf("uncorrectable beat %0d cycles after a DRAM write response", d);
+          longint r_at, b_at;
+          clear_error_state();
+          read_beat(a);
+          clear_error_state();
+          timed_trial(32'h0, meet_ue + d, b, meet_dram, pb, r_at, b_at);
+          if (r_at != cal_ue_r[meet_ue + d] || b_at != cal_dram_b[meet_dram])
+            fail($sformatf("%s: uncorrectable beat in cycle %0d and B in %0d, alone %0d and %0d", what, r_at, b_at,
+                           cal_ue_r[meet_ue + d], cal_dram_b[meet_dram]));
+          expect_reg(R_UE_COUNT, 1, 32'hFFFF, {what, ": UE_COUNT"});
+          expect_reg(R_IRQ_STATUS, 32'h6, 32'h7, {what, ": IRQ_STATUS"});
+
+          // in one cycle the write response goes first; otherwise the earlier error is held
+          if (d < 0) expect_record(b, ue_info(sb), what);
+          else expect_dram_record(pb, what);
+        end
+
+      clear_error_state();
+      repair(a);
+      repair(b);
+      write_fill(pb, 64);
+      test_end();
+    endtask
+
+    task t_log_resets();
+      logic [31:0] h = rg_base[1] + 32'hC800;
+      logic [31:0] a = h, c1 = h + 32'h48, d = h + 32'h88;
+      logic [7:0]  sa, sc1, sd;
+      test_begin("error_log_resets");
+      clear_error_state();
+      sa = spoil(a, 7, 39);
+      sc1 = spoil(c1, 26);
+      read_beat(a);
+      expect_record(a, ue_info(sa), "record before a register port reset");
+
+      // the register port's own reset keeps the record, the counters and IRQ_STATUS, and the hold
+      reg_reset(8);
+      expect_record(a, ue_info(sa), "record after a register port reset");
+      expect_counts(0, 1, 3'b010, "after a register port reset");
+      read_beat(c1);
+      expect_record(a, ue_info(sa), "held after a register port reset");
+      expect_counts(1, 1, 3'b011, "held after a register port reset");
+      repair(a);
+      repair(c1);
+
+      // a core reset clears them together, and the first error after it is logged
+      core_reset(4);
+      expect_reg(R_ERR_ADDR, 0, '1, "ERR_ADDR after a core reset");
+      expect_reg(R_ERR_INFO, 0, '1, "ERR_INFO after a core reset");
+      expect_reg(R_IRQ_STATUS, 0, '1, "IRQ_STATUS after a core reset");
+      expect_counts(0, 0, 3'b000, "after a core reset");
+      check_after_core_reset();
+      global_enable(1);
+      enable_regions(32'h3);
+      rw(R_IRQ_STATUS, 32'h1 << IRQ_SWEEP_DONE);
+      sd = spoil(d, 45);
+      read_beat(d);
+      expect_record(d, ce_info(sd), "first error after a core reset");
+      expect_counts(1, 0, 3'b001, "first error after a core reset");
+
+      clear_error_state();
+      repair(d);
+      flush();
+      check_storage(1);
+      test_end();
+    endtask
+
     task t_random(int n);
       test_begin("random_traffic");
       dram_random(1, 30);
@@ -2679,6 +3244,17 @@
         if (selected("fetch")) tests.t_fetch_grant();
       end
       "workload": tests.t_workload();
+      "error_log": begin
+        tests.bring_up(32'h3);
+        if (selected("id")) tests.t_log_id();
+        if (selected("uncorrected")) tests.t_log_hold_uncorrected();
+        if (selected("dram")) tests.t_log_hold_dram();
+        if (selected("words")) tests.t_log_beat_words();
+        if (selected("release_uncorrected")) tests.t_log_release_uncorrected();
+        if (selected("release_dram")) tests.t_log_release_dram();
+        if (selected("same_cycle")) tests.t_log_same_cycle();
+        if (selected("resets")) tests.t_log_resets();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- a/tb/iecc_tb_regmap.svh
+++ b/tb/iecc_tb_regmap.svh
@@ -19,7 +19,7 @@
 localparam int RM_HOLES = 3;
 
 localparam rm_register_t RM_MAP [RM_REGISTERS] = '{
-  '{12'h000, 1, RM_RO, 1'b1, 32'h1ECC0100, 32'h00000000, 32'hFFFFFFFF, 32'h00000000, 32'h00000000, 32'h00000000},
+  '{12'h000, 1, RM_RO, 1'b1, 32'h1ECC0102, 32'h00000000, 32'hFFFFFFFF, 32'h00000000, 32'h00000000, 32'h00000000},
   '{12'h001, 1, RM_RW, 1'b1, 32'h00000000, 32'h00000001, 32'h00000000, 32'h00000000, 32'h00000002, 32'h00000000},
   '{12'h002, 1, RM_RO, 1'b1, 32'h00000000, 32'h00000000, 32'h00001F03, 32'h00000000, 32'h00000000, 32'h00000000},
   '{12'h003, 1, RM_W1C, 1'b1, 32'h00000000, 32'h00000000, 32'h00000000, 32'h0000001F, 32'h00000000, 32'h00000000},
