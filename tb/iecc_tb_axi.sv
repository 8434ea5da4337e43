`timescale 1ns/1ps

module iecc_tb_axi
  import iecc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic [3:0]   awid,
  output logic [31:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [3:0]   awqos,
  output logic         awvalid,
  input  logic         awready,

  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,

  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,

  output logic [3:0]   arid,
  output logic [31:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [3:0]   arcache,
  output logic [2:0]   arprot,
  output logic [3:0]   arqos,
  output logic         arvalid,
  input  logic         arready,

  input  logic [3:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  typedef struct packed {
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [1:0]  resp;
    logic [1:0]  kind;
    bit          manual;
  } req_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } wbeat_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [7:0]  len;
    logic [1:0]  kind;
    logic [1:0]  resp;
    longint      cycle;
    logic [31:0] addr;
  } rexp_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [1:0]  kind;
    logic [1:0]  resp;
    int          seq;
    logic [31:0] addr;
  } bexp_t;

  // versions of one 64-bit word: the first entry is complete, later ones follow write order
  class word_hist;
    int           seq[$];
    logic [63:0]  val[$];
    bit           any[$];
    bit           done[$];
    longint       done_cycle[$];
    bit           unknown = 0;
    bit           ue = 0;
    logic [63:0]  ue_raw = 0;
  endclass

  word_hist    shadow [bit [28:0]];

  req_t        ar_q[$];
  req_t        aw_q[$];
  wbeat_t      w_q[$];
  wbeat_t      w_store[$];     // beats of writes not yet accepted, in request order
  bit          w_late = 0;     // push W beats only once their AW is taken
  rexp_t       rd_exp[$];
  logic [31:0] rd_addr[$];
  int          rd_lb[$];
  int          rd_beat = 0;
  bexp_t       wr_exp[$];
  logic [28:0] touched[$];
  int          touched_n[$];

  req_t        ar_cur, aw_cur;
  bit          ar_busy = 0, aw_busy = 0, w_busy = 0;
  int          next_seq = 0;
  longint      cycle = 0;
  longint      last_progress = 0;
  int          errors = 0;
  int          ar_pct = 100, aw_pct = 100, w_pct = 100, r_pct = 100, b_pct = 100;
  bit          r_hold = 0;

  // statistics
  longint      r_beats = 0, w_beats = 0, reads_done = 0, writes_done = 0;
  longint      r_slverr = 0;
  longint      last_ar_cycle = 0, last_aw_cycle = 0, first_r_cycle = 0;
  bit          log_periods = 0;
  longint      r_period[$];
  longint      w_period[$];
  longint      r_log_count = 0, w_log_count = 0;

  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100) return 1;
    return (rand32() % 100) < pct;
  endfunction

  task automatic fail(string msg);
    errors++;
    if (errors <= 30) $display("ERROR: %0t axi: %s", $time, msg);
  endtask

  function automatic logic [31:0] beat_addr(logic [31:0] addr, logic [7:0] len, logic [2:0] size,
                                            logic [1:0] burst, int i);
    logic [31:0] bound, base;
    if (size < 3'd4) return {addr[31:4], 4'h0};
    if (burst == WRAP) begin
      bound = 32'(int'(len) + 1) * 16;
      base = addr & ~(bound - 1);
      return base + ((addr - base + 32'(16 * i)) % bound);
    end
    return {addr[31:4], 4'h0} + 32'(16 * i);
  endfunction

  // shadow access
  function automatic word_hist hist(logic [28:0] waddr);
    word_hist h;
    if (shadow.exists(waddr)) return shadow[waddr];
    h = new();
    h.seq.push_back(-1);
    h.val.push_back(init_word(waddr));
    h.any.push_back(0);
    h.done.push_back(1);
    h.done_cycle.push_back(-1);
    shadow[waddr] = h;
    return h;
  endfunction

  function automatic logic [63:0] sb_value(logic [31:0] addr);
    logic [28:0] w = addr[31:3];
    if (!shadow.exists(w)) return init_word(w);
    return shadow[w].val[shadow[w].val.size() - 1];
  endfunction

  function automatic bit sb_known(logic [31:0] addr);
    logic [28:0] w = addr[31:3];
    if (!shadow.exists(w)) return 1;
    return !shadow[w].unknown && !shadow[w].any[shadow[w].any.size() - 1];
  endfunction

  function automatic bit sb_ue(logic [31:0] addr);
    logic [28:0] w = addr[31:3];
    return shadow.exists(w) && shadow[w].ue;
  endfunction

  // Only while no access to the word is outstanding.
  function automatic void sb_set(logic [31:0] addr, logic [63:0] value);
    word_hist h = hist(addr[31:3]);
    h.seq.delete(); h.val.delete(); h.any.delete(); h.done.delete(); h.done_cycle.delete();
    h.seq.push_back(next_seq - 1);
    h.val.push_back(value);
    h.any.push_back(0);
    h.done.push_back(1);
    h.done_cycle.push_back(-1);
    h.unknown = 0;
  endfunction

  function automatic void sb_set_ue(logic [31:0] addr, logic [63:0] raw);
    word_hist h = hist(addr[31:3]);
    h.ue = 1;
    h.ue_raw = raw;
  endfunction

  function automatic void sb_clear_ue(logic [31:0] addr);
    word_hist h = hist(addr[31:3]);
    h.ue = 0;
  endfunction

  function automatic void sb_unknown(logic [31:0] addr);
    word_hist h = hist(addr[31:3]);
    h.unknown = 1;
  endfunction

  function automatic int lower_bound(logic [28:0] w, longint now);
    word_hist h;
    if (!shadow.exists(w)) return -2;
    h = shadow[w];
    for (int k = h.seq.size() - 1; k >= 0; k--)
      if (h.done[k] && h.done_cycle[k] < now) return h.seq[k];
    return h.seq[0];
  endfunction

  function automatic void prune(word_hist h);
    longint oldest = rd_exp.size() != 0 ? rd_exp[0].cycle : cycle + 1;
    while (h.seq.size() > 1 && h.done[1] && h.done_cycle[1] < oldest) begin
      void'(h.seq.pop_front()); void'(h.val.pop_front()); void'(h.any.pop_front());
      void'(h.done.pop_front()); void'(h.done_cycle.pop_front());
    end
  endfunction

  function automatic void add_version(logic [28:0] w, int seq, logic [63:0] data, logic [7:0] strb);
    word_hist h = hist(w);
    int last = h.val.size() - 1;
    if (h.ue) begin
      if (strb == 8'hFF) h.ue = 0;
      else h.ue_raw = merge_word(h.ue_raw, data, strb);
    end
    if (h.unknown || h.any[last]) begin
      if (strb != 8'hFF) begin
        h.unknown = 1;
        return;
      end
      h.seq.delete(); h.val.delete(); h.any.delete(); h.done.delete(); h.done_cycle.delete();
      h.seq.push_back(seq - 1); h.val.push_back('0); h.any.push_back(1);
      h.done.push_back(1); h.done_cycle.push_back(-1);
      h.unknown = 0;
      last = 0;
    end
    h.seq.push_back(seq);
    h.val.push_back(merge_word(h.val[last], data, strb));
    h.any.push_back(0);
    h.done.push_back(0);
    h.done_cycle.push_back(0);
  endfunction

  function automatic void mark_done(logic [28:0] w, int seq);
    word_hist h;
    if (!shadow.exists(w)) return;
    h = shadow[w];
    for (int k = 0; k < h.seq.size(); k++)
      if (h.seq[k] == seq) begin
        h.done[k] = 1;
        h.done_cycle[k] = cycle;
      end
    prune(h);
  endfunction

  // request queues
  function automatic void read(logic [3:0] id, logic [31:0] addr, logic [7:0] len,
                               logic [2:0] size = 3'd4, logic [1:0] burst = INCR,
                               int kind = K_NORMAL, logic [1:0] resp = OKAY);
    req_t r;
    r.id = id; r.addr = addr; r.len = len; r.size = size; r.burst = burst;
    r.kind = 2'(kind); r.resp = resp; r.manual = 0;
    ar_q.push_back(r);
  endfunction

  // strobe modes: 0 full, 1 mixed per word (full, none or partial), 2 partial on every word
  function automatic logic [15:0] make_strb(int mode);
    logic [15:0] s;
    if (mode == 0) return 16'hFFFF;
    for (int w = 0; w < 2; w++) begin
      int pick = int'(rand32() % 3);
      logic [7:0] part = 8'(rand32());
      if (part == 8'h00 || part == 8'hFF) part = 8'h5A;
      if (mode == 2) s[8*w +: 8] = part;
      else s[8*w +: 8] = pick == 0 ? 8'hFF : pick == 1 ? 8'h00 : part;
    end
    return s;
  endfunction

  wbeat_t stage[$];

  function automatic void stage_beat(logic [127:0] data, logic [15:0] strb);
    wbeat_t b;
    b.data = data; b.strb = strb; b.last = 0;
    stage.push_back(b);
  endfunction

  // The beats come from stage when it holds len + 1 of them, else they are random.
  function automatic void write(logic [3:0] id, logic [31:0] addr, logic [7:0] len,
                                logic [2:0] size = 3'd4, logic [1:0] burst = INCR,
                                int kind = K_NORMAL, logic [1:0] resp = OKAY, int strb_mode = 0,
                                bit manual = 0);
    req_t r;
    r.id = id; r.addr = addr; r.len = len; r.size = size; r.burst = burst;
    r.kind = 2'(kind); r.resp = resp; r.manual = manual;
    aw_q.push_back(r);
    for (int i = 0; i <= int'(len); i++) begin
      wbeat_t b;
      if (stage.size() != 0) b = stage.pop_front();
      else begin
        b.data = {rand32(), rand32(), rand32(), rand32()};
        b.strb = make_strb(strb_mode);
      end
      b.last = i == int'(len);
      w_store.push_back(b);
      if (!w_late && !manual) w_q.push_back(b);
    end
  endfunction

  function automatic void push_w(logic [127:0] data, logic [15:0] strb, logic last);
    wbeat_t b;
    b.data = data; b.strb = strb; b.last = last;
    w_q.push_back(b);
  endfunction

  function automatic bit idle();
    return ar_q.size() == 0 && aw_q.size() == 0 && w_q.size() == 0 && rd_exp.size() == 0 &&
           wr_exp.size() == 0 && !ar_busy && !aw_busy && !w_busy;
  endfunction

  function automatic int reads_outstanding();
    return ar_q.size() + rd_exp.size() + int'(ar_busy);
  endfunction

  function automatic int writes_outstanding();
    return aw_q.size() + wr_exp.size() + int'(aw_busy);
  endfunction

  // A core reset abandons every transaction: words under writes in flight may hold either value.
  function automatic void abandon();
    foreach (touched[i]) hist(touched[i]).unknown = 1;
    ar_q.delete(); aw_q.delete(); w_q.delete(); w_store.delete();
    rd_exp.delete(); rd_addr.delete(); rd_lb.delete(); wr_exp.delete();
    touched.delete(); touched_n.delete(); stage.delete();
    rd_beat = 0;
  endfunction

  task automatic accept_read(req_t r);
    rexp_t e;
    e.id = r.id; e.len = r.len; e.kind = r.kind; e.resp = r.resp; e.cycle = cycle; e.addr = r.addr;
    rd_exp.push_back(e);
    for (int i = 0; i <= int'(r.len); i++) begin
      logic [31:0] a = beat_addr(r.addr, r.len, r.size, r.burst, i);
      rd_addr.push_back(a);
      rd_lb.push_back(r.kind == K_NORMAL ? lower_bound({a[31:4], 1'b0}, cycle) : 0);
      rd_lb.push_back(r.kind == K_NORMAL ? lower_bound({a[31:4], 1'b1}, cycle) : 0);
    end
    last_ar_cycle = cycle;
  endtask

  task automatic accept_write(req_t r);
    bexp_t e;
    int n = 0;
    int seq = next_seq++;
    e.id = r.id; e.kind = r.kind; e.resp = r.resp; e.seq = seq; e.addr = r.addr;
    for (int i = 0; i <= int'(r.len); i++) begin
      wbeat_t b;
      logic [31:0] a = beat_addr(r.addr, r.len, r.size, r.burst, i);
      if (w_store.size() == 0) begin
        fail("write data store empty");
        break;
      end
      b = w_store.pop_front();
      if (w_late && !r.manual) w_q.push_back(b);
      if (r.kind == K_ERRZERO) continue;
      for (int w = 0; w < 2; w++) begin
        logic [7:0] s = b.strb[8*w +: 8];
        logic [28:0] waddr = {a[31:4], w[0]};
        if (s == 8'h00) continue;
        if (r.kind == K_NORMAL) begin
          if (shadow.exists(waddr) && shadow[waddr].ue && s != 8'hFF && e.resp == OKAY) e.resp = SLVERR;
          add_version(waddr, seq, b.data[64*w +: 64], s);
        end else hist(waddr).unknown = 1;
        touched.push_back(waddr);
        n++;
      end
    end
    touched_n.push_back(n);
    wr_exp.push_back(e);
    last_aw_cycle = cycle;
  endtask

  task automatic check_beat(rexp_t e, int beat);
    logic [31:0] a = rd_addr.pop_front();
    int lb [2];
    logic [1:0] want = OKAY;
    lb[0] = rd_lb.pop_front();
    lb[1] = rd_lb.pop_front();
    if (rid != e.id) fail($sformatf("R id %0d, expected %0d (read of %h)", rid, e.id, e.addr));
    if (rlast != (beat == int'(e.len)))
      fail($sformatf("RLAST %0d on beat %0d of %0d (read of %h)", rlast, beat, int'(e.len) + 1, e.addr));
    if (rresp == EXOKAY) fail("EXOKAY returned");
    case (e.kind)
      K_ERRZERO: begin
        if (rresp != SLVERR || rdata != '0)
          fail($sformatf("refused read of %h beat %0d: resp %0d data %h", e.addr, beat, rresp, rdata));
      end
      K_RESP: begin
        if (rresp != e.resp) fail($sformatf("read of %h beat %0d: resp %0d, expected %0d", e.addr, beat, rresp, e.resp));
      end
      K_NORMAL: begin
        for (int w = 0; w < 2; w++) begin
          logic [28:0] waddr = {a[31:4], w[0]};
          logic [63:0] got = rdata[64*w +: 64];
          bit ok = 0;
          word_hist h;
          if (!shadow.exists(waddr)) begin
            ok = got == init_word(waddr);
          end else begin
            h = shadow[waddr];
            if (h.ue) begin
              want = SLVERR;
              ok = got == h.ue_raw;
            end else if (h.unknown) ok = 1;
            else
              for (int k = 0; k < h.seq.size(); k++)
                if (h.seq[k] >= lb[w] && (h.any[k] || h.val[k] == got)) ok = 1;
          end
          if (!ok) begin
            logic [63:0] exp = shadow.exists(waddr) ? shadow[waddr].val[shadow[waddr].val.size() - 1] : init_word(waddr);
            fail($sformatf("read data at %h: got %h, expected %h (read of %h beat %0d resp %0d)",
                           {waddr, 3'b000}, got, exp, e.addr, beat, rresp));
          end
        end
        if (rresp != want)
          fail($sformatf("read at %h: resp %0d, expected %0d (read of %h beat %0d)", a, rresp, want, e.addr, beat));
      end
      default: ;
    endcase
  endtask

  // response channels and checks
  logic [135:0] r_hold_payload;
  logic [5:0]   b_hold_payload;
  logic         r_waiting = 0, b_waiting = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready <= 0;
      bready <= 0;
      r_waiting <= 0;
      b_waiting <= 0;
      rd_beat = 0;
    end else begin
      cycle++;
      // the hang timer only runs while something is outstanding
      if (idle()) last_progress = cycle;
      if (r_waiting && (!rvalid || {rid, rdata, rresp, rlast} != r_hold_payload))
        fail("R changed while waiting for RREADY");
      if (b_waiting && (!bvalid || {bid, bresp} != b_hold_payload))
        fail("B changed while waiting for BREADY");
      r_waiting <= rvalid && !rready;
      b_waiting <= bvalid && !bready;
      r_hold_payload <= {rid, rdata, rresp, rlast};
      b_hold_payload <= {bid, bresp};

      if (rvalid && rready) begin
        last_progress = cycle;
        r_beats++;
        if (rresp == SLVERR) r_slverr++;
        if (log_periods) begin
          if (r_log_count % 32 == 0) r_period.push_back(cycle);
          r_log_count++;
        end
        if (rd_exp.size() == 0) fail($sformatf("R beat id %0d with no read outstanding", rid));
        else begin
          rexp_t e;
          e = rd_exp[0];
          if (rd_beat == 0 && reads_done == 0) first_r_cycle = cycle;
          check_beat(e, rd_beat);
          if (rd_beat == int'(e.len)) begin
            void'(rd_exp.pop_front());
            rd_beat = 0;
            reads_done++;
          end else rd_beat++;
        end
      end

      if (bvalid && bready) begin
        last_progress = cycle;
        if (wr_exp.size() == 0) fail($sformatf("B id %0d with no write outstanding", bid));
        else begin
          bexp_t e;
          int n;
          e = wr_exp.pop_front();
          n = touched_n.pop_front();
          if (bid != e.id) fail($sformatf("B id %0d, expected %0d (write of %h)", bid, e.id, e.addr));
          if (e.kind != K_ANY && bresp != e.resp)
            fail($sformatf("B resp %0d, expected %0d (write of %h)", bresp, e.resp, e.addr));
          for (int i = 0; i < n; i++) mark_done(touched.pop_front(), e.seq);
          writes_done++;
        end
      end

      rready <= !r_hold && chance(r_pct);
      bready <= chance(b_pct);
    end
  end

  // request channels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid <= 0;
      awvalid <= 0;
      wvalid <= 0;
      ar_busy = 0;
      aw_busy = 0;
      w_busy = 0;
    end else begin
      if (arvalid && arready) begin
        last_progress = cycle;
        accept_read(ar_cur);
        ar_busy = 0;
      end
      if (!ar_busy && ar_q.size() != 0 && chance(ar_pct)) begin
        logic [10:0] attr;
        ar_cur = ar_q.pop_front();
        ar_busy = 1;
        attr = page_attr(ar_cur.addr);
        arid <= ar_cur.id;
        araddr <= ar_cur.addr;
        arlen <= ar_cur.len;
        arsize <= ar_cur.size;
        arburst <= ar_cur.burst;
        {arcache, arprot, arqos} <= attr;
      end
      arvalid <= ar_busy;

      if (awvalid && awready) begin
        last_progress = cycle;
        accept_write(aw_cur);
        aw_busy = 0;
      end
      if (!aw_busy && aw_q.size() != 0 && chance(aw_pct)) begin
        logic [10:0] attr;
        aw_cur = aw_q.pop_front();
        aw_busy = 1;
        attr = page_attr(aw_cur.addr);
        awid <= aw_cur.id;
        awaddr <= aw_cur.addr;
        awlen <= aw_cur.len;
        awsize <= aw_cur.size;
        awburst <= aw_cur.burst;
        {awcache, awprot, awqos} <= attr;
      end
      awvalid <= aw_busy;

      if (wvalid && wready) begin
        last_progress = cycle;
        w_beats++;
        if (log_periods) begin
          if (w_log_count % 32 == 0) w_period.push_back(cycle);
          w_log_count++;
        end
        w_busy = 0;
      end
      if (!w_busy && w_q.size() != 0 && chance(w_pct)) begin
        wbeat_t b;
        b = w_q.pop_front();
        w_busy = 1;
        wdata <= b.data;
        wstrb <= b.strb;
        wlast <= b.last;
      end
      wvalid <= w_busy;
    end
  end

  task automatic wait_idle(int limit = 200000);
    int n = 0;
    while (!idle() && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!idle())
      fail($sformatf("traffic did not drain: %0d reads, %0d writes, %0d W beats outstanding",
                     reads_outstanding(), writes_outstanding(), w_q.size()));
  endtask

  function automatic void seed(int s);
    rng = 32'h2545_F491 ^ (32'(s) * 32'h9E37_79B9);
    if (rng == 0) rng = 1;
  endfunction

endmodule
