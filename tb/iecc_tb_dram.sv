`timescale 1ns/1ps

module iecc_tb_dram
  import iecc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [5:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [5:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct packed {
    logic [5:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [1:0]  resp;
    longint      due;
  } rd_req_t;

  typedef struct packed {
    logic [5:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [1:0]  resp;
    int          extra;
  } aw_req_t;

  typedef struct packed {
    logic [5:0]         id;
    logic [31:0]        addr;
    logic [7:0]         len;
    logic [1:0]         resp;
    longint             due;
    logic [3:0][127:0]  data;
    logic [3:0][15:0]   strb;
  } wr_req_t;

  // address windows with an injected response or extra latency
  typedef struct packed {
    logic [31:0] lo;
    logic [31:0] hi;
    bit          is_write;
    bit          own;      // engine traffic (id bit 5) rather than live pieces
    logic [1:0]  resp;
    int          count;    // -1 for every access
    int          extra;
  } rule_t;

  logic [127:0] mem [bit [27:0]];

  longint  cycle = 0;
  int      read_latency = 32;
  int      write_latency = 32;
  bit      random_mode = 0;
  int      random_extra = 0;
  int      ready_pct = 100;
  int      rgap_pct = 0;
  int      errors = 0;
  bit      checks_on = 1;

  rd_req_t rd_pend[$];
  rd_req_t rd_cur;
  bit      rd_active = 0;
  int      rd_beat = 0;
  aw_req_t aw_pend[$];
  int      aw_pend_n = 0;
  int      w_beat = 0;
  wr_req_t w_cur;
  wr_req_t b_pend[$];
  wr_req_t b_cur;
  bit      b_active = 0;
  bit      rd_busy [64];
  bit      wr_busy [64];
  rule_t   err_rules[$];
  rule_t   lat_rules[$];
  logic    wready_en = 1;

  // traffic counters
  int      live_reads = 0;
  int      live_writes = 0;
  int      own_reads = 0;
  int      own_writes = 0;
  int      own_write_beats = 0;
  int      own_read_beats = 0;
  int      live_read_beats = 0;
  int      live_write_beats = 0;
  int      err_responses = 0;
  int      fill_count [bit [25:0]];
  logic [25:0] fill_order [$];
  logic [31:0] fill_lo = 0, fill_hi = 0;
  logic [31:0] forbid_lo = 0, forbid_hi = 0;
  logic [31:0] live_forbid_lo = 0, live_forbid_hi = 0;
  logic [31:0] last_own_write_addr = 0;

  logic [31:0] rng = 32'h1234_5677;

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(int pct);
    return (rand32() % 100) < pct;
  endfunction

  task automatic fail(string msg);
    errors++;
    if (errors <= 20) $display("ERROR: %0t dram: %s", $time, msg);
  endtask

  // backdoor
  function automatic logic [127:0] peek_beat(logic [31:0] addr);
    bit [27:0] a = addr[31:4];
    if (mem.exists(a)) return mem[a];
    return {init_word({a, 1'b1}), init_word({a, 1'b0})};
  endfunction

  function automatic void poke_beat(logic [31:0] addr, logic [127:0] data);
    mem[addr[31:4]] = data;
  endfunction

  function automatic logic [63:0] peek_word(logic [31:0] addr);
    logic [127:0] beat = peek_beat(addr);
    return addr[3] ? beat[127:64] : beat[63:0];
  endfunction

  function automatic void poke_word(logic [31:0] addr, logic [63:0] data);
    logic [127:0] beat = peek_beat(addr);
    if (addr[3]) beat[127:64] = data;
    else beat[63:0] = data;
    poke_beat(addr, beat);
  endfunction

  function automatic logic [7:0] peek_byte(logic [31:0] addr);
    logic [127:0] beat = peek_beat(addr);
    return beat[8*addr[3:0] +: 8];
  endfunction

  function automatic void poke_byte(logic [31:0] addr, logic [7:0] data);
    logic [127:0] beat = peek_beat(addr);
    beat[8*addr[3:0] +: 8] = data;
    poke_beat(addr, beat);
  endfunction

  function automatic void flip_bit(logic [31:0] addr, int bitpos);
    logic [127:0] beat = peek_beat(addr);
    beat[8*addr[3:0] + bitpos] = ~beat[8*addr[3:0] + bitpos];
    poke_beat(addr, beat);
  endfunction

  function automatic void add_error(logic [31:0] lo, logic [31:0] hi, bit is_write, bit own, logic [1:0] resp,
                                    int count);
    rule_t r;
    r.lo = lo; r.hi = hi; r.is_write = is_write; r.own = own; r.resp = resp; r.count = count; r.extra = 0;
    err_rules.push_back(r);
  endfunction

  function automatic void add_latency(logic [31:0] lo, logic [31:0] hi, bit is_write, bit own, int extra);
    rule_t r;
    r.lo = lo; r.hi = hi; r.is_write = is_write; r.own = own; r.resp = OKAY; r.count = -1; r.extra = extra;
    lat_rules.push_back(r);
  endfunction

  function automatic void clear_rules();
    err_rules.delete();
    lat_rules.delete();
  endfunction

  function automatic void clear_fills();
    fill_count.delete();
    fill_order.delete();
  endfunction

  function automatic bit idle();
    return rd_pend.size() == 0 && !rd_active && aw_pend.size() == 0 && b_pend.size() == 0 && !b_active;
  endfunction

  function automatic logic [1:0] rule_resp(logic [31:0] addr, bit is_write, bit own);
    for (int i = 0; i < err_rules.size(); i++)
      if (err_rules[i].is_write == is_write && err_rules[i].own == own && addr >= err_rules[i].lo &&
          addr < err_rules[i].hi && err_rules[i].count != 0) begin
        if (err_rules[i].count > 0) err_rules[i].count--;
        return err_rules[i].resp;
      end
    return OKAY;
  endfunction

  function automatic int rule_extra(logic [31:0] addr, bit is_write, bit own);
    int extra = 0;
    for (int i = 0; i < lat_rules.size(); i++)
      if (lat_rules[i].is_write == is_write && lat_rules[i].own == own && addr >= lat_rules[i].lo &&
          addr < lat_rules[i].hi)
        extra += lat_rules[i].extra;
    if (random_mode && random_extra > 0) extra += int'(rand32() % (random_extra + 1));
    return extra;
  endfunction

  task automatic check_request(string ch, logic [5:0] id, logic [31:0] addr, logic [7:0] len, logic [2:0] size,
                               logic [1:0] burst, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
    logic [10:0] attr = page_attr(addr);
    if (size != 3'd4) fail($sformatf("%s id %0d size %0d", ch, id, size));
    if (burst != INCR) fail($sformatf("%s id %0d burst %0d", ch, id, burst));
    if (len > 8'd3) fail($sformatf("%s id %0d len %0d", ch, id, len));
    if (addr[3:0] != 0) fail($sformatf("%s id %0d unaligned address %h", ch, id, addr));
    if (32'(addr[5:4]) + 32'(len) > 3) fail($sformatf("%s id %0d address %h len %0d crosses 64 bytes", ch, id, addr, len));
    if (id[5]) begin
      if (cache != 4'b0011 || prot != 3'b000 || qos != 4'b0000)
        fail($sformatf("%s own id %0d attributes %b %b %b", ch, id, cache, prot, qos));
    end else if ({cache, prot, qos} != attr && checks_on) begin
      fail($sformatf("%s live id %0d address %h attributes %b %b %b, burst had %b", ch, id, addr, cache, prot, qos, attr));
    end
    if (!id[5] && addr >= live_forbid_lo && addr < live_forbid_hi)
      fail($sformatf("%s live access to %h inside a private carve-out", ch, addr));
  endtask

  function automatic int pick_read();
    int chosen = -1;
    int n = 0;
    for (int i = 0; i < rd_pend.size(); i++) begin
      bit older = 0;
      if (rd_pend[i].due > cycle) continue;
      for (int k = 0; k < i; k++) if (rd_pend[k].id == rd_pend[i].id) older = 1;
      if (older) continue;
      if (!random_mode) return i;
      n++;
      if (rand32() % n == 0) chosen = i;
    end
    return chosen;
  endfunction

  function automatic int pick_write();
    int chosen = -1;
    int n = 0;
    for (int i = 0; i < b_pend.size(); i++) begin
      bit older = 0;
      if (b_pend[i].due > cycle) continue;
      for (int k = 0; k < i; k++) if (b_pend[k].id == b_pend[i].id) older = 1;
      if (older) continue;
      if (!random_mode) return i;
      n++;
      if (rand32() % n == 0) chosen = i;
    end
    return chosen;
  endfunction

  // The data of a write reaches memory with its B response, so that a reordering scheduler can
  // commit two writes of different IDs in either order.
  function automatic void commit(wr_req_t w);
    for (int b = 0; b <= int'(w.len); b++) begin
      logic [31:0] a = w.addr + 32'(16 * b);
      logic [127:0] beat = peek_beat(a);
      for (int k = 0; k < 16; k++) if (w.strb[b][k]) beat[8*k +: 8] = w.data[b][8*k +: 8];
      poke_beat(a, beat);
    end
  endfunction

  // memory latency in cycles, 32 unless a run sets it
  initial begin
    void'($value$plusargs("mem_read_latency=%d", read_latency));
    void'($value$plusargs("mem_write_latency=%d", write_latency));
  end

  assign wready = wready_en & ((aw_pend_n != 0) | (awvalid & awready));

  // payload must hold while valid waits
  logic [54:0]  aw_hold, ar_hold;
  logic [144:0] w_hold;
  logic         aw_wait = 0, ar_wait = 0, w_wait = 0;

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      if (aw_wait && {awid, awaddr, awlen, awsize, awburst, awcache} != aw_hold) fail("AW changed while waiting");
      if (ar_wait && {arid, araddr, arlen, arsize, arburst, arcache} != ar_hold) fail("AR changed while waiting");
      if (w_wait && {wdata, wstrb, wlast} != w_hold) fail("W changed while waiting");
      if (aw_wait && !awvalid) fail("AWVALID dropped before AWREADY");
      if (ar_wait && !arvalid) fail("ARVALID dropped before ARREADY");
      if (w_wait && !wvalid) fail("WVALID dropped before WREADY");
    end
    aw_wait <= rst_n && awvalid && !awready;
    ar_wait <= rst_n && arvalid && !arready;
    w_wait <= rst_n && wvalid && !wready;
    aw_hold <= {awid, awaddr, awlen, awsize, awburst, awcache};
    ar_hold <= {arid, araddr, arlen, arsize, arburst, arcache};
    w_hold <= {wdata, wstrb, wlast};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pend.delete();
      aw_pend.delete();
      b_pend.delete();
      rd_active = 0;
      b_active = 0;
      w_beat = 0;
      for (int i = 0; i < 64; i++) begin
        rd_busy[i] = 0;
        wr_busy[i] = 0;
      end
      awready <= 0;
      arready <= 0;
      wready_en <= 0;
      aw_pend_n <= 0;
      rvalid <= 0;
      bvalid <= 0;
      rlast <= 0;
      rid <= 0;
      bid <= 0;
      rresp <= 0;
      bresp <= 0;
      rdata <= 0;
    end else begin
      cycle++;

      // write address
      if (awvalid && awready) begin
        aw_req_t a;
        check_request("AW", awid, awaddr, awlen, awsize, awburst, awcache, awprot, awqos);
        if (wr_busy[awid]) fail($sformatf("AW id %0d issued while its previous write is outstanding", awid));
        wr_busy[awid] = 1;
        a.id = awid; a.addr = awaddr; a.len = awlen;
        a.resp = rule_resp(awaddr, 1, awid[5]);
        a.extra = rule_extra(awaddr, 1, awid[5]);
        aw_pend.push_back(a);
        if (awid[5]) begin
          own_writes++;
          last_own_write_addr = awaddr;
          if (awaddr >= forbid_lo && awaddr < forbid_hi)
            fail($sformatf("engine write to %h inside a released carve-out", awaddr));
        end else live_writes++;
      end

      // write data
      if (wvalid && wready) begin
        if (aw_pend.size() == 0) fail("W beat without a write address");
        else begin
          aw_req_t a;
          a = aw_pend[0];
          if (w_beat == 0) begin
            w_cur = '0;
            w_cur.id = a.id; w_cur.addr = a.addr; w_cur.len = a.len; w_cur.resp = a.resp;
          end
          if (w_beat < 4) begin
            w_cur.data[w_beat] = wdata;
            w_cur.strb[w_beat] = wstrb;
          end
          if (a.id[5]) own_write_beats++;
          else live_write_beats++;
          if (wlast != (w_beat == int'(a.len)))
            fail($sformatf("WLAST %0d at beat %0d of id %0d len %0d", wlast, w_beat, a.id, a.len));
          if (w_beat == int'(a.len)) begin
            w_cur.due = cycle + longint'(write_latency) + longint'(a.extra);
            b_pend.push_back(w_cur);
            void'(aw_pend.pop_front());
            w_beat = 0;
          end else w_beat++;
        end
      end

      // write response
      if (bvalid && bready) begin
        if (b_cur.resp == OKAY) commit(b_cur);
        wr_busy[b_cur.id] = 0;
        b_active = 0;
      end
      if (!b_active) begin
        int i;
        i = pick_write();
        if (i >= 0) begin
          b_cur = b_pend[i];
          b_pend.delete(i);
          b_active = 1;
          if (b_cur.resp != OKAY) err_responses++;
        end
      end
      bvalid <= b_active;
      bid <= b_active ? b_cur.id : 6'd0;
      bresp <= b_active ? b_cur.resp : 2'd0;

      // read address
      if (arvalid && arready) begin
        rd_req_t r;
        check_request("AR", arid, araddr, arlen, arsize, arburst, arcache, arprot, arqos);
        if (rd_busy[arid]) fail($sformatf("AR id %0d issued while its previous read is outstanding", arid));
        rd_busy[arid] = 1;
        r.id = arid; r.addr = araddr; r.len = arlen;
        r.resp = rule_resp(araddr, 0, arid[5]);
        r.due = cycle + longint'(read_latency) + longint'(rule_extra(araddr, 0, arid[5]));
        rd_pend.push_back(r);
        if (arid[5]) begin
          own_reads++;
          if (araddr >= fill_lo && araddr < fill_hi) begin
            bit [25:0] line;
            line = araddr[31:6];
            if (fill_count.exists(line)) fill_count[line]++;
            else fill_count[line] = 1;
            fill_order.push_back(line);
          end
        end else live_reads++;
      end

      // read data, one burst at a time
      if (rvalid && rready) begin
        if (rd_cur.id[5]) own_read_beats++;
        else live_read_beats++;
        if (rd_beat == int'(rd_cur.len)) begin
          rd_busy[rd_cur.id] = 0;
          rd_active = 0;
        end else rd_beat++;
      end
      if (!rd_active) begin
        int i;
        i = pick_read();
        if (i >= 0) begin
          rd_cur = rd_pend[i];
          rd_pend.delete(i);
          rd_active = 1;
          rd_beat = 0;
          if (rd_cur.resp != OKAY) err_responses++;
        end
      end
      if (rd_active && !(rvalid && !rready) && !(random_mode && chance(rgap_pct))) begin
        rvalid <= 1;
        rid <= rd_cur.id;
        rresp <= rd_cur.resp;
        rlast <= rd_beat == int'(rd_cur.len);
        rdata <= peek_beat(rd_cur.addr + 32'(16 * rd_beat));
      end else if (!(rvalid && !rready)) begin
        rvalid <= 0;
      end

      awready <= random_mode ? chance(ready_pct) : 1'b1;
      arready <= random_mode ? chance(ready_pct) : 1'b1;
      wready_en <= random_mode ? chance(ready_pct) : 1'b1;
      aw_pend_n <= aw_pend.size();
    end
  end

endmodule
