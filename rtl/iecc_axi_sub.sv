module iecc_axi_sub
  import iecc_pkg::*;
(
  input  logic                     clk,
  input  logic                     gclk,
  input  logic                     rst_n,
  input  logic                     external_rst_n,

  // subordinate port
  input  logic [3:0]               s_axi_awid,
  input  logic [31:0]              s_axi_awaddr,
  input  logic [7:0]               s_axi_awlen,
  input  logic [2:0]               s_axi_awsize,
  input  logic [1:0]               s_axi_awburst,
  input  logic [3:0]               s_axi_awcache,
  input  logic [2:0]               s_axi_awprot,
  input  logic [3:0]               s_axi_awqos,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [127:0]             s_axi_wdata,
  input  logic [15:0]              s_axi_wstrb,
  input  logic                     s_axi_wlast,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [3:0]               s_axi_bid,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [3:0]               s_axi_arid,
  input  logic [31:0]              s_axi_araddr,
  input  logic [7:0]               s_axi_arlen,
  input  logic [2:0]               s_axi_arsize,
  input  logic [1:0]               s_axi_arburst,
  input  logic [3:0]               s_axi_arcache,
  input  logic [2:0]               s_axi_arprot,
  input  logic [3:0]               s_axi_arqos,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [3:0]               s_axi_rid,
  output logic [127:0]             s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rlast,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  // no new requests while draining, writes first
  input  logic                     hold_writes,
  input  logic                     hold_reads,

  // request heads towards the lookup
  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [31:0]              ar_addr,
  output logic [PAYLOAD_WIDTH-1:0] ar_payload,
  output logic                     aw_valid,
  input  logic                     aw_ready,
  output logic [31:0]              aw_addr,
  output logic [PAYLOAD_WIDTH-1:0] aw_payload,

  // write data head towards the write path
  output logic                     w_valid,
  input  logic                     w_ready,
  output logic [127:0]             w_data,
  output logic [15:0]              w_strb,

  // read beats from the read path
  input  logic                     r_push,
  input  logic [3:0]               r_id,
  input  logic [127:0]             r_data,
  input  logic [1:0]               r_resp,
  input  logic                     r_last,
  output logic [2:0]               r_count,

  // write responses from the tracker
  input  logic                     b_push,
  input  logic [3:0]               b_id,
  input  logic [1:0]               b_resp,
  output logic                     b_space,

  output logic                     reads_quiet,
  output logic                     writes_quiet,
  output logic                     busy
);

  // request skid buffers, two deep with registered ready
  logic [1:0]                     ar_count;
  logic [1:0][31:0]               ar_addr_q;
  logic [1:0][PAYLOAD_WIDTH-1:0]  ar_payload_q;
  logic                           ar_push;
  logic [1:0]                     ar_count_next;
  logic [1:0]                     aw_count;
  logic [1:0][31:0]               aw_addr_q;
  logic [1:0][PAYLOAD_WIDTH-1:0]  aw_payload_q;
  logic                           aw_push;
  logic [1:0]                     aw_count_next;
  logic [PAYLOAD_WIDTH-1:0]       ar_in_payload;
  logic [PAYLOAD_WIDTH-1:0]       aw_in_payload;

  logic [1:0]                     w_count;
  logic [1:0][127:0]              w_data_q;
  logic [1:0][15:0]               w_strb_q;
  logic                           w_push;
  logic [1:0]                     w_count_next;
  logic                           unused_wlast;

  // response queues, the head drives the port
  logic [4:0][3:0]                r_id_q;
  logic [4:0][127:0]              r_data_q;
  logic [4:0][1:0]                r_resp_q;
  logic [4:0]                     r_last_q;
  logic                           r_pop;
  logic [1:0]                     b_count;
  logic [1:0][3:0]                b_id_q;
  logic [1:0][1:0]                b_resp_q;
  logic                           b_pop;

  assign unused_wlast = s_axi_wlast;

  assign ar_in_payload = {s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_arid};
  assign aw_in_payload = {s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awid};

  // read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      ar_count <= '0;
    end else begin
      ar_count <= ar_count_next;
      s_axi_arready <= !hold_reads && ar_count_next != 2'd2;
    end
  end

  assign ar_push = s_axi_arvalid && s_axi_arready;
  assign ar_count_next = ar_count + {1'b0, ar_push} - {1'b0, ar_valid && ar_ready};
  assign ar_valid = ar_count != 2'd0;
  assign ar_addr = ar_addr_q[0];
  assign ar_payload = ar_payload_q[0];

  always_ff @(posedge clk) begin
    if (ar_valid && ar_ready) begin
      if (ar_count == 2'd2) begin
        ar_addr_q[0] <= ar_addr_q[1];
        ar_payload_q[0] <= ar_payload_q[1];
      end else if (ar_push) begin
        ar_addr_q[0] <= s_axi_araddr;
        ar_payload_q[0] <= ar_in_payload;
      end
      if (ar_count == 2'd2 && ar_push) begin
        ar_addr_q[1] <= s_axi_araddr;
        ar_payload_q[1] <= ar_in_payload;
      end
    end else if (ar_push) begin
      if (ar_count == 2'd0) begin
        ar_addr_q[0] <= s_axi_araddr;
        ar_payload_q[0] <= ar_in_payload;
      end else begin
        ar_addr_q[1] <= s_axi_araddr;
        ar_payload_q[1] <= ar_in_payload;
      end
    end
  end

  // write requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      aw_count <= '0;
    end else begin
      aw_count <= aw_count_next;
      s_axi_awready <= !hold_writes && aw_count_next != 2'd2;
    end
  end

  assign aw_push = s_axi_awvalid && s_axi_awready;
  assign aw_count_next = aw_count + {1'b0, aw_push} - {1'b0, aw_valid && aw_ready};
  assign aw_valid = aw_count != 2'd0;
  assign aw_addr = aw_addr_q[0];
  assign aw_payload = aw_payload_q[0];

  always_ff @(posedge clk) begin
    if (aw_valid && aw_ready) begin
      if (aw_count == 2'd2) begin
        aw_addr_q[0] <= aw_addr_q[1];
        aw_payload_q[0] <= aw_payload_q[1];
      end else if (aw_push) begin
        aw_addr_q[0] <= s_axi_awaddr;
        aw_payload_q[0] <= aw_in_payload;
      end
      if (aw_count == 2'd2 && aw_push) begin
        aw_addr_q[1] <= s_axi_awaddr;
        aw_payload_q[1] <= aw_in_payload;
      end
    end else if (aw_push) begin
      if (aw_count == 2'd0) begin
        aw_addr_q[0] <= s_axi_awaddr;
        aw_payload_q[0] <= aw_in_payload;
      end else begin
        aw_addr_q[1] <= s_axi_awaddr;
        aw_payload_q[1] <= aw_in_payload;
      end
    end
  end

  // write data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_wready <= 1'b0;
      w_count <= '0;
    end else begin
      w_count <= w_count_next;
      s_axi_wready <= w_count_next != 2'd2;
    end
  end

  assign w_push = s_axi_wvalid && s_axi_wready;
  assign w_count_next = w_count + {1'b0, w_push} - {1'b0, w_valid && w_ready};
  assign w_valid = w_count != 2'd0;
  assign w_data = w_data_q[0];
  assign w_strb = w_strb_q[0];

  always_ff @(posedge clk) begin
    if (w_valid && w_ready) begin
      if (w_count == 2'd2) begin
        w_data_q[0] <= w_data_q[1];
        w_strb_q[0] <= w_strb_q[1];
      end else if (w_push) begin
        w_data_q[0] <= s_axi_wdata;
        w_strb_q[0] <= s_axi_wstrb;
      end
      if (w_count == 2'd2 && w_push) begin
        w_data_q[1] <= s_axi_wdata;
        w_strb_q[1] <= s_axi_wstrb;
      end
    end else if (w_push) begin
      if (w_count == 2'd0) begin
        w_data_q[0] <= s_axi_wdata;
        w_strb_q[0] <= s_axi_wstrb;
      end else begin
        w_data_q[1] <= s_axi_wdata;
        w_strb_q[1] <= s_axi_wstrb;
      end
    end
  end

  // empty, and the registered ready already low so that nothing is taken in this cycle
  assign reads_quiet = ar_count == 2'd0 && !s_axi_arready;
  assign writes_quiet = aw_count == 2'd0 && !s_axi_awready;

  // read data queue
  assign r_pop = s_axi_rvalid && s_axi_rready;
  assign s_axi_rvalid = r_count != 3'd0;
  assign s_axi_rid = r_id_q[0];
  assign s_axi_rdata = r_data_q[0];
  assign s_axi_rresp = r_resp_q[0];
  assign s_axi_rlast = r_last_q[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      r_count <= '0;
    end else begin
      read_queue_overflow: assert (!external_rst_n || !(r_push && !r_pop && r_count == 3'd5));
      case ({r_push, r_pop})
        2'b10: r_count <= r_count + 1'b1;
        2'b01: r_count <= r_count - 1'b1;
        default: r_count <= r_count;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 5; slot++) begin
      if (r_pop) begin
        if (r_push && int'(r_count) == slot + 1) begin
          r_id_q[slot] <= r_id;
          r_data_q[slot] <= r_data;
          r_resp_q[slot] <= r_resp;
          r_last_q[slot] <= r_last;
        end else if (slot < 4 && int'(r_count) > slot + 1) begin
          r_id_q[slot] <= r_id_q[(slot + 1) % 5];
          r_data_q[slot] <= r_data_q[(slot + 1) % 5];
          r_resp_q[slot] <= r_resp_q[(slot + 1) % 5];
          r_last_q[slot] <= r_last_q[(slot + 1) % 5];
        end
      end else if (r_push && int'(r_count) == slot) begin
        r_id_q[slot] <= r_id;
        r_data_q[slot] <= r_data;
        r_resp_q[slot] <= r_resp;
        r_last_q[slot] <= r_last;
      end
    end
  end

  // write response queue
  assign b_pop = s_axi_bvalid && s_axi_bready;
  assign s_axi_bvalid = b_count != 2'd0;
  assign s_axi_bid = b_id_q[0];
  assign s_axi_bresp = b_resp_q[0];
  assign b_space = b_count != 2'd2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      b_count <= '0;
    end else begin
      case ({b_push, b_pop})
        2'b10: b_count <= b_count + 1'b1;
        2'b01: b_count <= b_count - 1'b1;
        default: b_count <= b_count;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (b_pop) begin
      if (b_count == 2'd2) begin
        b_id_q[0] <= b_id_q[1];
        b_resp_q[0] <= b_resp_q[1];
      end else if (b_push) begin
        b_id_q[0] <= b_id;
        b_resp_q[0] <= b_resp;
      end
      if (b_count == 2'd2 && b_push) begin
        b_id_q[1] <= b_id;
        b_resp_q[1] <= b_resp;
      end
    end else if (b_push) begin
      if (b_count == 2'd0) begin
        b_id_q[0] <= b_id;
        b_resp_q[0] <= b_resp;
      end else begin
        b_id_q[1] <= b_id;
        b_resp_q[1] <= b_resp;
      end
    end
  end

  assign busy = r_count != 3'd0 || b_count != 2'd0;

endmodule
