module iecc_axi_mgr
  import iecc_pkg::*;
(
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   rst_n,
  input  logic                   external_rst_n,

  // manager port
  output logic [5:0]             m_axi_awid,
  output logic [31:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,
  output logic [3:0]             m_axi_awcache,
  output logic [2:0]             m_axi_awprot,
  output logic [3:0]             m_axi_awqos,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [127:0]           m_axi_wdata,
  output logic [15:0]            m_axi_wstrb,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  input  logic [5:0]             m_axi_bid,
  input  logic [1:0]             m_axi_bresp,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,
  output logic [5:0]             m_axi_arid,
  output logic [31:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,
  output logic [3:0]             m_axi_arqos,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [5:0]             m_axi_rid,
  input  logic [127:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  // read requests, fills first, then read-modify-write reads, live reads and sweep reads
  input  logic                   fill_ar_valid,
  output logic                   fill_ar_ready,
  input  logic [4:0]             fill_ar_index,
  input  logic [31:0]            fill_ar_addr,
  input  logic                   rmw_ar_valid,
  output logic                   rmw_ar_ready,
  input  logic [4:0]             rmw_ar_index,
  input  logic [31:0]            rmw_ar_addr,
  input  logic [1:0]             rmw_ar_len,
  input  logic                   live_ar_valid,
  output logic                   live_ar_ready,
  input  logic [4:0]             live_ar_index,
  input  logic [31:0]            live_ar_addr,
  input  logic [1:0]             live_ar_len,
  input  logic [3:0]             live_ar_cache,
  input  logic [2:0]             live_ar_prot,
  input  logic [3:0]             live_ar_qos,
  input  logic                   sweep_ar_valid,
  output logic                   sweep_ar_ready,
  input  logic [4:0]             sweep_ar_index,
  input  logic [31:0]            sweep_ar_addr,

  // write requests, already ordered by the write path
  input  logic                   aw_push,
  input  logic [5:0]             aw_id,
  input  logic [31:0]            aw_addr,
  input  logic [1:0]             aw_len,
  input  logic [3:0]             aw_cache,
  input  logic [2:0]             aw_prot,
  input  logic [3:0]             aw_qos,
  output logic                   aw_space,

  input  logic                   w_push,
  input  logic [127:0]           w_data,
  input  logic [15:0]            w_strb,
  input  logic                   w_last,
  output logic [2:0]             w_count,

  // responses, never stalled
  output logic                   r_valid,
  output logic [5:0]             r_id,
  output logic [127:0]           r_data,
  output logic [1:0]             r_resp,
  output logic [OUTSTANDING-1:0] r_live_entry,
  output logic [OUTSTANDING-1:0] r_rmw_entry,
  output logic                   b_valid,
  output logic [5:0]             b_id,
  output logic [1:0]             b_resp,

  output logic                   busy
);

  typedef struct packed {
    logic [5:0]  id;
    logic [31:0] addr;
    logic [1:0]  len;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } request_t;

  logic [1:0]              ar_count;
  request_t [1:0]          ar_queue;
  request_t                ar_next;
  logic                    ar_push;
  logic                    ar_pop;
  logic                    ar_space;

  logic [1:0]              aw_count;
  request_t [1:0]          aw_queue;
  request_t                aw_next;
  logic                    aw_pop;

  logic [3:0][127:0]       w_data_q;
  logic [3:0][15:0]        w_strb_q;
  logic [3:0]              w_last_q;
  logic                    w_pop;

  logic                    unused_rlast;
  logic                    r_take;
  logic [OUTSTANDING-1:0]  r_live_decode;
  logic [OUTSTANDING-1:0]  r_rmw_decode;

  assign unused_rlast = m_axi_rlast;

  // read request arbitration
  assign ar_space = ar_count != 2'd2;
  assign fill_ar_ready = ar_space;
  assign rmw_ar_ready = ar_space && !fill_ar_valid;
  assign live_ar_ready = ar_space && !fill_ar_valid && !rmw_ar_valid;
  assign sweep_ar_ready = ar_space && !fill_ar_valid && !rmw_ar_valid && !live_ar_valid;
  assign ar_push = fill_ar_valid || rmw_ar_valid || live_ar_valid || sweep_ar_valid;

  always_comb begin
    ar_next.cache = ENGINE_CACHE;
    ar_next.prot = ENGINE_PROT;
    ar_next.qos = ENGINE_QOS;
    if (fill_ar_valid) begin
      ar_next.id = {1'b1, fill_ar_index};
      ar_next.addr = fill_ar_addr;
      ar_next.len = 2'd3;
    end else if (rmw_ar_valid) begin
      ar_next.id = {1'b1, rmw_ar_index};
      ar_next.addr = rmw_ar_addr;
      ar_next.len = rmw_ar_len;
    end else if (live_ar_valid) begin
      ar_next.id = {1'b0, live_ar_index};
      ar_next.addr = live_ar_addr;
      ar_next.len = live_ar_len;
      ar_next.cache = live_ar_cache;
      ar_next.prot = live_ar_prot;
      ar_next.qos = live_ar_qos;
    end else begin
      ar_next.id = {1'b1, sweep_ar_index};
      ar_next.addr = sweep_ar_addr;
      ar_next.len = 2'd3;
    end
  end

  assign ar_pop = m_axi_arvalid && m_axi_arready;
  assign m_axi_arvalid = ar_count != 2'd0;
  assign m_axi_arid = ar_queue[0].id;
  assign m_axi_araddr = ar_queue[0].addr;
  assign m_axi_arlen = {6'd0, ar_queue[0].len};
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_arcache = ar_queue[0].cache;
  assign m_axi_arprot = ar_queue[0].prot;
  assign m_axi_arqos = ar_queue[0].qos;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ar_count <= '0;
    end else begin
      ar_count <= ar_count + {1'b0, ar_push && ar_space} - {1'b0, ar_pop};
    end
  end

  always_ff @(posedge gclk) begin
    if (ar_pop) begin
      if (ar_count == 2'd2) begin
        ar_queue[0] <= ar_queue[1];
      end else if (ar_push) begin
        ar_queue[0] <= ar_next;
      end
    end else if (ar_push && ar_space) begin
      if (ar_count == 2'd0) begin
        ar_queue[0] <= ar_next;
      end else begin
        ar_queue[1] <= ar_next;
      end
    end
  end

  // write requests
  assign aw_space = aw_count != 2'd2;
  assign aw_next.id = aw_id;
  assign aw_next.addr = aw_addr;
  assign aw_next.len = aw_len;
  assign aw_next.cache = aw_cache;
  assign aw_next.prot = aw_prot;
  assign aw_next.qos = aw_qos;

  assign aw_pop = m_axi_awvalid && m_axi_awready;
  assign m_axi_awvalid = aw_count != 2'd0;
  assign m_axi_awid = aw_queue[0].id;
  assign m_axi_awaddr = aw_queue[0].addr;
  assign m_axi_awlen = {6'd0, aw_queue[0].len};
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_awcache = aw_queue[0].cache;
  assign m_axi_awprot = aw_queue[0].prot;
  assign m_axi_awqos = aw_queue[0].qos;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      aw_count <= '0;
    end else begin
      write_request_overflow: assert (!external_rst_n || !(aw_push && !aw_space));
      aw_count <= aw_count + {1'b0, aw_push} - {1'b0, aw_pop};
    end
  end

  always_ff @(posedge gclk) begin
    if (aw_pop) begin
      if (aw_count == 2'd2) begin
        aw_queue[0] <= aw_queue[1];
      end else if (aw_push) begin
        aw_queue[0] <= aw_next;
      end
    end else if (aw_push) begin
      if (aw_count == 2'd0) begin
        aw_queue[0] <= aw_next;
      end else begin
        aw_queue[1] <= aw_next;
      end
    end
  end

  // write data
  assign w_pop = m_axi_wvalid && m_axi_wready;
  assign m_axi_wvalid = w_count != 3'd0;
  assign m_axi_wdata = w_data_q[0];
  assign m_axi_wstrb = w_strb_q[0];
  assign m_axi_wlast = w_last_q[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      w_count <= '0;
    end else begin
      write_data_overflow: assert (!external_rst_n || !(w_push && !w_pop && w_count == 3'd4));
      w_count <= w_count + {2'd0, w_push} - {2'd0, w_pop};
    end
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (w_pop) begin
        if (w_push && int'(w_count) == slot + 1) begin
          w_data_q[slot] <= w_data;
          w_strb_q[slot] <= w_strb;
          w_last_q[slot] <= w_last;
        end else if (slot < 3 && int'(w_count) > slot + 1) begin
          w_data_q[slot] <= w_data_q[(slot + 1) % 4];
          w_strb_q[slot] <= w_strb_q[(slot + 1) % 4];
          w_last_q[slot] <= w_last_q[(slot + 1) % 4];
        end
      end else if (w_push && int'(w_count) == slot) begin
        w_data_q[slot] <= w_data;
        w_strb_q[slot] <= w_strb;
        w_last_q[slot] <= w_last;
      end
    end
  end

  // read beats of entries, decoded to one-hot selects ahead of the port register
  assign r_take = m_axi_rvalid && m_axi_rready;

  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      r_live_decode[entry] = r_take && !m_axi_rid[5] && int'(m_axi_rid[4:0]) == entry;
      r_rmw_decode[entry] = r_take && m_axi_rid[5] && int'(m_axi_rid[4:0]) == entry;
    end
  end

  // responses, registered at the port on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
      r_valid <= 1'b0;
      r_live_entry <= '0;
      r_rmw_entry <= '0;
      b_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      m_axi_bready <= 1'b1;
      r_valid <= r_take;
      r_live_entry <= r_live_decode;
      r_rmw_entry <= r_rmw_decode;
      b_valid <= m_axi_bvalid && m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      r_id <= m_axi_rid;
      r_data <= m_axi_rdata;
      r_resp <= m_axi_rresp;
    end
    if (m_axi_bvalid && m_axi_bready) begin
      b_id <= m_axi_bid;
      b_resp <= m_axi_bresp;
    end
  end

  assign busy = ar_count != 2'd0 || aw_count != 2'd0 || w_count != 3'd0;

endmodule
