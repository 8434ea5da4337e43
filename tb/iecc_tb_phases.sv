`timescale 1ns/1ps

// Measurement only. It reads tracker flags inside the engine, which the sign-off bench must not do,
// so only the rate sweep's build binds it in, and it is not one of the bench's files.
module iecc_tb_phases
  import iecc_pkg::*;
#(
  // the 32-beat periods of a stream over which the bench takes its stream rate
  parameter int FIRST_PERIOD = 136,
  parameter int LAST_PERIOD = 248
) (
  input logic                          clk,
  input logic                          rst_n,

  // tracker state
  input logic [OUTSTANDING-1:0]        rd_live,
  input logic [OUTSTANDING-1:0][1:0]   rd_last_beat,
  input logic [OUTSTANDING-1:0]        wr_live,
  input logic [OUTSTANDING-1:0]        wr_data_done,
  input logic [OUTSTANDING-1:0]        wr_merged,

  // manager port
  input logic [5:0]                    arid,
  input logic [7:0]                    arlen,
  input logic                          arvalid,
  input logic                          arready,
  input logic [5:0]                    rid,
  input logic                          rvalid,
  input logic                          rready,
  input logic [5:0]                    awid,
  input logic [7:0]                    awlen,
  input logic                          awvalid,
  input logic                          awready,
  input logic                          wvalid,
  input logic                          wready,
  input logic [5:0]                    bid,
  input logic                          bvalid,
  input logic                          bready,

  // subordinate read data
  input logic                          s_rvalid,
  input logic                          s_rready,

  // windows of the workload run
  input logic                          win_active,
  input int                            feed_len,
  input logic                          log_periods,
  input longint                        r_log_count,
  input longint                        w_log_count
);

  localparam int WINDOWS = 3;
  localparam string WINDOW_NAME [WINDOWS] = '{"hit", "stream_read", "stream_write"};

  typedef struct {
    int     window;
    int     beats;
    int     r_beats;
    longint alloc;
    longint ar;
    longint r_first;
    longint r_last;
    longint free;
    longint out;
  } read_piece_t;

  typedef struct {
    int     window;
    longint alloc;
    longint data;
    longint aw;
    longint w_first;
    longint w_last;
    longint b;
    longint merged;
    longint free;
  } write_piece_t;

  typedef struct {
    int piece;
    int len;
    int beat;
  } w_burst_t;

  read_piece_t  reads [$];
  write_piece_t writes [$];
  int           rd_piece [OUTSTANDING];
  int           wr_piece [OUTSTANDING];
  int           out_order [$];
  int           out_beats = 0;
  w_burst_t     w_order [$];

  longint       window_cycles [WINDOWS];
  longint       rd_live_sum [WINDOWS];
  longint       wr_live_sum [WINDOWS];

  logic [OUTSTANDING-1:0] rd_live_q = '0;
  logic [OUTSTANDING-1:0] wr_live_q = '0;
  logic [OUTSTANDING-1:0] wr_data_done_q = '0;
  logic [OUTSTANDING-1:0] wr_merged_q = '0;

  // Sampled at the falling edge, after every register of the rising edge has settled. Edge counts
  // name the rising edge of each event: a flag first seen set was set by the last edge, and a
  // handshake seen now completes at the next one.
  longint edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic int current_window();
    longint first = 32 * longint'(FIRST_PERIOD);
    longint last = 32 * longint'(LAST_PERIOD);
    if (win_active && feed_len == 15) return 0;
    if (log_periods && r_log_count >= first && r_log_count < last) return 1;
    if (log_periods && w_log_count >= first && w_log_count < last) return 2;
    return -1;
  endfunction

  always @(negedge clk) begin
    longint       now, next;
    int           window, index;
    read_piece_t  read_piece;
    write_piece_t write_piece;
    w_burst_t     burst;

    now = edge_count;
    next = edge_count + 1;
    window = current_window();
    if (!rst_n) begin
      rd_live_q <= '0;
      wr_live_q <= '0;
      wr_data_done_q <= '0;
      wr_merged_q <= '0;
      w_order.delete();
      out_order.delete();
      out_beats = 0;
    end else begin
      if (window >= 0) begin
        window_cycles[window]++;
        rd_live_sum[window] += $countones(rd_live);
        wr_live_sum[window] += $countones(wr_live);
      end

      // read entries
      for (int entry = 0; entry < OUTSTANDING; entry++) begin
        if (rd_live[entry] && !rd_live_q[entry]) begin
          read_piece = '{window: window, beats: int'(rd_last_beat[entry]) + 1, r_beats: 0, alloc: now, ar: -1, r_first: -1, r_last: -1, free: -1, out: -1};
          rd_piece[entry] = reads.size();
          out_order.push_back(reads.size());
          reads.push_back(read_piece);
        end
        if (!rd_live[entry] && rd_live_q[entry]) reads[rd_piece[entry]].free = now;
      end
      if (arvalid && arready && !arid[5]) reads[rd_piece[arid[4:0]]].ar = next;
      if (rvalid && rready && !rid[5]) begin
        index = rd_piece[rid[4:0]];
        if (reads[index].r_beats == 0) reads[index].r_first = next;
        reads[index].r_beats++;
        if (reads[index].r_beats == reads[index].beats) reads[index].r_last = next;
      end
      if (s_rvalid && s_rready && out_order.size() != 0) begin
        out_beats++;
        if (out_beats == reads[out_order[0]].beats) begin
          reads[out_order[0]].out = next;
          void'(out_order.pop_front());
          out_beats = 0;
        end
      end

      // write entries
      for (int entry = 0; entry < OUTSTANDING; entry++) begin
        if (wr_live[entry] && !wr_live_q[entry]) begin
          write_piece = '{window: window, alloc: now, data: -1, aw: -1, w_first: -1, w_last: -1, b: -1, merged: -1,
                          free: -1};
          wr_piece[entry] = writes.size();
          writes.push_back(write_piece);
        end
        if (wr_live[entry] && wr_data_done[entry] && !wr_data_done_q[entry]) writes[wr_piece[entry]].data = now;
        if (wr_live[entry] && wr_merged[entry] && !wr_merged_q[entry]) writes[wr_piece[entry]].merged = now;
        if (!wr_live[entry] && wr_live_q[entry]) writes[wr_piece[entry]].free = now;
      end

      // W follows AW order, engine write-backs included
      if (awvalid && awready) begin
        burst = '{piece: awid[5] ? -1 : wr_piece[awid[4:0]], len: int'(awlen), beat: 0};
        if (!awid[5]) writes[burst.piece].aw = next;
        w_order.push_back(burst);
      end
      if (wvalid && wready && w_order.size() != 0) begin
        if (w_order[0].piece >= 0) begin
          if (w_order[0].beat == 0) writes[w_order[0].piece].w_first = next;
          if (w_order[0].beat == w_order[0].len) writes[w_order[0].piece].w_last = next;
        end
        if (w_order[0].beat == w_order[0].len) void'(w_order.pop_front());
        else w_order[0].beat++;
      end
      if (bvalid && bready && !bid[5]) writes[wr_piece[bid[4:0]]].b = next;

      rd_live_q <= rd_live;
      wr_live_q <= wr_live;
      wr_data_done_q <= wr_data_done;
      wr_merged_q <= wr_merged;
    end
  end

  // means over the pieces of a window that passed every step
  function automatic void report(int window);
    real    read_sum [6] = '{default: 0.0};
    real    write_sum [8] = '{default: 0.0};
    int     read_count = 0;
    int     write_count = 0;
    string  read_phase [6] = '{"alloc_to_ar", "ar_to_first_r", "first_to_last_r", "last_r_to_free", "life",
                               "free_to_last_out"};
    string  write_phase [8] = '{"alloc_to_data", "data_to_aw", "aw_to_first_w", "first_to_last_w", "last_w_to_b",
                                "b_to_merge", "merge_to_free", "life"};

    foreach (reads[i]) begin
      read_piece_t p = reads[i];
      if (p.window != window || p.ar < 0 || p.r_last < 0 || p.free < 0 || p.out < 0) continue;
      read_sum[0] += real'(p.ar - p.alloc);
      read_sum[1] += real'(p.r_first - p.ar);
      read_sum[2] += real'(p.r_last - p.r_first);
      read_sum[3] += real'(p.free - p.r_last);
      read_sum[4] += real'(p.free - p.alloc);
      read_sum[5] += real'(p.out - p.free);
      read_count++;
    end
    foreach (writes[i]) begin
      write_piece_t p = writes[i];
      if (p.window != window || p.data < 0 || p.aw < 0 || p.w_last < 0 || p.b < 0 || p.merged < 0 || p.free < 0)
        continue;
      write_sum[0] += real'(p.data - p.alloc);
      write_sum[1] += real'(p.aw - p.data);
      write_sum[2] += real'(p.w_first - p.aw);
      write_sum[3] += real'(p.w_last - p.w_first);
      write_sum[4] += real'(p.b - p.w_last);
      write_sum[5] += real'(p.merged - p.b);
      write_sum[6] += real'(p.free - p.merged);
      write_sum[7] += real'(p.free - p.alloc);
      write_count++;
    end

    if (window_cycles[window] == 0) return;
    $display("PHASE %s cycles %0d", WINDOW_NAME[window], window_cycles[window]);
    if (read_count > 0) begin
      $display("PHASE %s read pieces %0d", WINDOW_NAME[window], read_count);
      for (int k = 0; k < 6; k++)
        $display("PHASE %s read %s %0.3f", WINDOW_NAME[window], read_phase[k], read_sum[k] / real'(read_count));
      $display("PHASE %s read live_entries %0.3f", WINDOW_NAME[window],
               real'(rd_live_sum[window]) / real'(window_cycles[window]));
    end
    if (write_count > 0) begin
      $display("PHASE %s write pieces %0d", WINDOW_NAME[window], write_count);
      for (int k = 0; k < 8; k++)
        $display("PHASE %s write %s %0.3f", WINDOW_NAME[window], write_phase[k], write_sum[k] / real'(write_count));
      $display("PHASE %s write live_entries %0.3f", WINDOW_NAME[window],
               real'(wr_live_sum[window]) / real'(window_cycles[window]));
    end
  endfunction

  final
    for (int window = 0; window < WINDOWS; window++) report(window);

endmodule

bind iecc_tb iecc_tb_phases u_phases (
  .clk, .rst_n,
  .rd_live (dut.rd_live), .rd_last_beat (dut.rd_last_beat),
  .wr_live (dut.wr_live), .wr_data_done (dut.wr_data_done), .wr_merged (dut.u_tracker.wr_merged_flag),
  .arid (m_axi_arid), .arlen (m_axi_arlen), .arvalid (m_axi_arvalid), .arready (m_axi_arready),
  .rid (m_axi_rid), .rvalid (m_axi_rvalid), .rready (m_axi_rready),
  .awid (m_axi_awid), .awlen (m_axi_awlen), .awvalid (m_axi_awvalid), .awready (m_axi_awready),
  .wvalid (m_axi_wvalid), .wready (m_axi_wready),
  .bid (m_axi_bid), .bvalid (m_axi_bvalid), .bready (m_axi_bready),
  .s_rvalid (s_axi_rvalid), .s_rready (s_axi_rready),
  .win_active, .feed_len,
  .log_periods (u_axi.log_periods), .r_log_count (u_axi.r_log_count), .w_log_count (u_axi.w_log_count)
);
