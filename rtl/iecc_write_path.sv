module iecc_write_path
  import iecc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // write entries
  input  logic [OUTSTANDING-1:0][1:0]    wr_mode,
  input  logic [OUTSTANDING-1:0][31:6]   wr_piece,
  input  logic [OUTSTANDING-1:0][1:0]    wr_first,
  input  logic [OUTSTANDING-1:0][1:0]    wr_last_beat,
  input  logic [OUTSTANDING-1:0][3:0]    wr_cache,
  input  logic [OUTSTANDING-1:0][2:0]    wr_prot,
  input  logic [OUTSTANDING-1:0][3:0]    wr_qos,
  input  logic                           wr_alloc,
  input  logic [ENTRY_BITS-1:0]          wr_alloc_index,
  input  logic [OUTSTANDING-1:0]         wr_deps_clear,
  input  logic [OUTSTANDING-1:0]         wr_write_deps_clear,
  input  logic [OUTSTANDING-1:0]         wr_final_seen,
  output logic [OUTSTANDING-1:0]         wr_data_done,
  output logic [OUTSTANDING-1:0]         wr_final,
  output logic [OUTSTANDING-1:0]         wr_poisoned,
  output logic [OUTSTANDING-1:0][7:0]    wr_written,
  output logic [OUTSTANDING-1:0][7:0]    wr_mixed,
  output logic [OUTSTANDING-1:0][63:0]   wr_check,
  output logic [OUTSTANDING-1:0]         wr_check_error,

  // subordinate write data
  input  logic                           w_valid,
  output logic                           w_ready,
  input  logic [127:0]                   w_data,
  input  logic [15:0]                    w_strb,

  // read-modify-write
  input  logic [OUTSTANDING-1:0]         wr_line_ready,
  output logic                           rmw_fetch_valid,
  input  logic                           rmw_fetch_ready,
  output logic [ENTRY_BITS-1:0]          rmw_fetch_index,
  input  logic                           rmw_chk_valid,
  input  logic [ENTRY_BITS-1:0]          rmw_chk_index,
  input  logic [63:0]                    rmw_chk_bytes,
  input  logic                           rmw_chk_error,
  output logic                           rmw_ar_valid,
  input  logic                           rmw_ar_ready,
  output logic [4:0]                     rmw_ar_index,
  output logic [31:0]                    rmw_ar_addr,
  output logic [1:0]                     rmw_ar_len,
  input  logic                           rmw_next_valid,
  input  logic [ENTRY_BITS-1:0]          rmw_next_index,
  input  logic [1:0]                     rmw_next_beat,
  input  logic                           rmw_valid,
  input  logic [ENTRY_BITS-1:0]          rmw_index,
  input  logic [1:0]                     rmw_beat,
  input  logic [127:0]                   rmw_data,
  input  logic [1:0]                     rmw_bad,

  // write-backs of check lines
  input  logic                           wb_aw_valid,
  output logic                           wb_aw_ready,
  input  logic [1:0]                     wb_aw_slot,
  input  logic [31:0]                    wb_aw_addr,
  output logic [1:0]                     wb_data_slot,
  output logic [1:0]                     wb_data_beat,
  input  logic [127:0]                   wb_data,
  input  logic [15:0]                    wb_strobe,

  // manager write channels
  output logic                           aw_push,
  output logic [5:0]                     aw_id,
  output logic [31:0]                    aw_addr,
  output logic [1:0]                     aw_len,
  output logic [3:0]                     aw_cache,
  output logic [2:0]                     aw_prot,
  output logic [3:0]                     aw_qos,
  input  logic                           aw_space,
  output logic                           m_w_push,
  output logic [127:0]                   m_w_data,
  output logic [15:0]                    m_w_strb,
  output logic                           m_w_last,
  input  logic [2:0]                     m_w_count,

  output logic                           busy
);

  localparam int ORDER_DEPTH = 8;

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_FETCH,
    RMW_CHECK,
    RMW_READ
  } rmw_state_t;

  // buffer of beats, slot {entry, beat}
  logic [BEAT_ROWS-1:0][127:0]   buffer_data;
  logic [BEAT_ROWS-1:0][15:0]    buffer_strb;
  logic [OUTSTANDING-1:0][7:0]   word_full;
  logic [OUTSTANDING-1:0][7:0]   poison;

  // write data in request order
  logic [ENTRY_BITS-1:0]         data_entry;
  logic [COUNT_BITS-1:0]         data_count;
  logic [1:0]                    data_beat;
  logic [1:0]                    data_abs;
  logic                          data_take;
  logic                          data_last;
  logic [ROW_BITS-1:0]           data_row;

  // shared row port
  logic                          row_write;
  logic [ROW_BITS-1:0]           row_write_index;
  logic [127:0]                  row_write_data;
  logic [15:0]                   row_write_strb;
  logic [BEAT_ROWS-1:0]          row_select;
  logic [ROW_BITS-1:0]           row_next;
  logic [ENTRY_BITS-1:0]         head_index_next;
  logic [1:0]                    stream_beat_next;
  logic [127:0]                  row_read_data;
  logic [15:0]                   row_read_strb;
  logic [127:0]                  merged_data;
  logic [15:0]                   merged_strb;
  logic [1:0]                    rmw_abs;
  logic                          merge_valid;
  logic [ENTRY_BITS-1:0]         merge_index;
  logic [1:0]                    merge_beat;
  logic [1:0]                    merge_abs;
  logic [127:0]                  merge_old;
  logic [127:0]                  merge_new;
  logic [15:0]                   merge_new_strb;
  logic [1:0]                    merge_mixed;
  logic [1:0]                    merge_bad;

  // read-modify-write order
  rmw_state_t                    rmw_state;
  logic [ENTRY_BITS-1:0]         rmw_entry;
  logic                          rmw_deps_clear;
  logic                          rmw_line_ready;
  logic [COUNT_BITS-1:0]         rmw_count;
  logic                          rmw_needed;
  logic                          rmw_step;

  // AW order
  logic [ENTRY_BITS-1:0]         aw_entry;
  logic [COUNT_BITS-1:0]         aw_count;
  logic                          aw_skip;
  logic                          live_aw_want;
  logic                          order_space;
  logic                          push_wb;
  logic                          push_live;

  // W order
  logic [ORDER_DEPTH-1:0]                  order_wb;
  logic [ORDER_DEPTH-1:0][ENTRY_BITS-1:0]  order_index;
  logic [ORDER_DEPTH-1:0][1:0]             order_last_beat;
  logic [2:0]                              order_head;
  logic [2:0]                              order_tail;
  logic [3:0]                              order_used;
  logic                                    order_push;
  logic                                    order_pop;
  logic [2:0]                              order_follow;
  logic                                    order_next_wb;
  logic [ENTRY_BITS-1:0]                   order_next_index;
  logic [1:0]                              order_next_last;
  logic                                    order_head_wb;
  logic [ENTRY_BITS-1:0]                   order_head_index;
  logic [1:0]                              order_head_last;

  // W stream: W1 holds the beat, the encoders follow
  logic [1:0]            stream_beat;
  logic                  stream_issue;
  logic                  stream_last;
  logic                  w1_valid;
  logic [ENTRY_BITS-1:0] w1_entry;
  logic [1:0]            w1_abs;
  logic [127:0]          w1_data;
  logic [15:0]           w1_strb;
  logic                  w1_last;
  logic                  w1_checked;
  logic [1:0]            w1_poison;
  logic [1:0][7:0]       w1_check;

  // write data
  assign data_abs = wr_first[data_entry] + data_beat;
  assign data_row = ROW_BITS'({data_entry, data_beat});
  assign w_ready = data_count != '0 && !merge_valid;
  assign data_take = w_valid && w_ready;
  assign data_last = data_beat == wr_last_beat[data_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_entry <= '0;
      data_count <= '0;
      data_beat <= '0;
      wr_data_done <= '0;
      wr_written <= '0;
      word_full <= '0;
    end else begin
      if (data_take) begin
        wr_written[data_entry][2*data_abs] <= w_strb[7:0] != 8'd0;
        wr_written[data_entry][2*data_abs+1] <= w_strb[15:8] != 8'd0;
        word_full[data_entry][2*data_abs] <= w_strb[7:0] == 8'hff;
        word_full[data_entry][2*data_abs+1] <= w_strb[15:8] == 8'hff;
        if (data_last) begin
          wr_data_done[data_entry] <= 1'b1;
          data_entry <= next_entry(data_entry);
          data_beat <= '0;
        end else begin
          data_beat <= data_beat + 2'd1;
        end
      end
      data_count <= data_count + COUNT_BITS'(wr_alloc) - COUNT_BITS'(data_take && data_last);
      if (wr_alloc) begin
        wr_data_done[wr_alloc_index] <= 1'b0;
        wr_written[wr_alloc_index] <= '0;
        word_full[wr_alloc_index] <= '0;
      end
    end
  end

  assign wr_mixed = wr_written & ~word_full;

  // a read-modify-write beat reads its row in one cycle and writes the merged row in the next. The row
  // read is decoded one cycle ahead, from the RMW beat in R2 of the read path or the stream's next beat.
  assign rmw_abs = wr_first[rmw_index] + rmw_beat;

  always_comb begin
    if (order_push && (order_used == '0 || (order_used == 4'd1 && order_pop))) begin
      head_index_next = order_next_index;
    end else if (order_pop) begin
      head_index_next = order_index[order_follow];
    end else begin
      head_index_next = order_head_index;
    end
    if (!stream_issue) begin
      stream_beat_next = stream_beat;
    end else if (stream_last) begin
      stream_beat_next = 2'd0;
    end else begin
      stream_beat_next = stream_beat + 2'd1;
    end
    if (rmw_next_valid) begin
      row_next = ROW_BITS'({rmw_next_index, rmw_next_beat});
    end else begin
      row_next = ROW_BITS'({head_index_next, stream_beat_next});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select <= '0;
    end else begin
      for (int row = 0; row < BEAT_ROWS; row++) begin
        row_select[row] <= int'(row_next) == row;
      end
    end
  end

  always_comb begin
    row_read_data = '0;
    row_read_strb = '0;
    for (int row = 0; row < BEAT_ROWS; row++) begin
      if (row_select[row]) begin
        row_read_data = row_read_data | buffer_data[row];
        row_read_strb = row_read_strb | buffer_strb[row];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= rmw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_valid) begin
      merge_index <= rmw_index;
      merge_beat <= rmw_beat;
      merge_abs <= rmw_abs;
      merge_old <= rmw_data;
      merge_new <= row_read_data;
      merge_new_strb <= row_read_strb;
      merge_mixed <= wr_mixed[rmw_index][2*rmw_abs +: 2];
      merge_bad <= rmw_bad;
    end
  end

  always_comb begin
    merged_data = merge_new;
    merged_strb = merge_new_strb;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (merge_mixed[byte_index / 8]) begin
        merged_strb[byte_index] = 1'b1;
        if (!merge_new_strb[byte_index]) begin
          merged_data[8*byte_index +: 8] = merge_old[8*byte_index +: 8];
        end
      end
    end
  end

  // rows: write data, or a merged row that takes the port for one cycle
  assign row_write = merge_valid || (data_take && wr_mode[data_entry] != MODE_ERROR);
  assign row_write_index = merge_valid ? ROW_BITS'({merge_index, merge_beat}) : data_row;
  assign row_write_data = merge_valid ? merged_data : w_data;
  assign row_write_strb = merge_valid ? merged_strb : w_strb;

  // one enable per row, so that no write is a mask across the whole buffer
  for (genvar row = 0; row < BEAT_ROWS; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (row_write && row_write_index == ROW_BITS'(row)) begin
        buffer_data[row] <= row_write_data;
        buffer_strb[row] <= row_write_strb;
      end
    end
  end

  // read-modify-write sequence, in entry order
  assign rmw_needed = wr_mode[rmw_entry] == MODE_CHECKED && wr_mixed[rmw_entry] != '0;
  // the old check bytes are fetched only after earlier writes on the piece are complete, as is the read.
  // Both conditions are taken one cycle late, which is safe because neither falls while the entry is live.
  assign rmw_fetch_valid = rmw_state == RMW_FETCH && rmw_line_ready && rmw_deps_clear;
  assign rmw_fetch_index = rmw_entry;
  assign rmw_ar_valid = rmw_state == RMW_READ && rmw_deps_clear;
  assign rmw_ar_index = 5'(rmw_entry);
  assign rmw_ar_addr = {wr_piece[rmw_entry], wr_first[rmw_entry], 4'd0};
  assign rmw_ar_len = wr_last_beat[rmw_entry];
  assign rmw_step = (rmw_state == RMW_IDLE && rmw_count != '0 && wr_data_done[rmw_entry] && !rmw_needed)
                    || (rmw_ar_valid && rmw_ar_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_state <= RMW_IDLE;
      rmw_entry <= '0;
      rmw_deps_clear <= 1'b0;
      rmw_line_ready <= 1'b0;
      rmw_count <= '0;
      wr_final <= '0;
      poison <= '0;
    end else begin
      case (rmw_state)
        RMW_IDLE: begin
          if (rmw_count != '0 && wr_data_done[rmw_entry]) begin
            if (rmw_needed) begin
              rmw_state <= RMW_FETCH;
            end else begin
              wr_final[rmw_entry] <= 1'b1;
            end
          end
        end
        RMW_FETCH: begin
          if (rmw_fetch_ready) begin
            rmw_state <= RMW_CHECK;
          end
        end
        RMW_CHECK: begin
          if (rmw_chk_valid && rmw_chk_index == rmw_entry) begin
            rmw_state <= RMW_READ;
          end
        end
        default: begin
          if (rmw_ar_valid && rmw_ar_ready) begin
            rmw_state <= RMW_IDLE;
          end
        end
      endcase
      rmw_deps_clear <= wr_write_deps_clear[rmw_entry];
      rmw_line_ready <= wr_line_ready[rmw_entry];
      if (rmw_step) begin
        rmw_entry <= next_entry(rmw_entry);
      end
      rmw_count <= rmw_count + COUNT_BITS'(wr_alloc) - COUNT_BITS'(rmw_step);
      if (merge_valid) begin
        poison[merge_index] <= poison[merge_index] | ({6'd0, merge_bad & merge_mixed} << (2 * merge_abs));
        if (merge_beat == wr_last_beat[merge_index]) begin
          wr_final[merge_index] <= 1'b1;
        end
      end
      if (wr_alloc) begin
        wr_final[wr_alloc_index] <= 1'b0;
        poison[wr_alloc_index] <= '0;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      wr_poisoned[entry] = poison[entry] != '0;
    end
  end

  // AW in entry order, a write-back first
  assign aw_skip = aw_count != '0 && wr_mode[aw_entry] == MODE_ERROR;
  assign live_aw_want = aw_count != '0 && wr_mode[aw_entry] != MODE_ERROR && wr_final_seen[aw_entry]
                        && wr_deps_clear[aw_entry];
  assign order_space = order_used != 4'(ORDER_DEPTH);
  assign push_wb = wb_aw_valid && aw_space && order_space;
  assign push_live = !push_wb && live_aw_want && aw_space && order_space;
  assign wb_aw_ready = push_wb;
  assign aw_push = push_wb || push_live;
  assign order_push = aw_push;

  always_comb begin
    if (push_wb) begin
      aw_id = {1'b1, 3'b110, wb_aw_slot};
      aw_addr = wb_aw_addr;
      aw_len = 2'd3;
      aw_cache = ENGINE_CACHE;
      aw_prot = ENGINE_PROT;
      aw_qos = ENGINE_QOS;
    end else begin
      aw_id = {1'b0, 5'(aw_entry)};
      aw_addr = {wr_piece[aw_entry], wr_first[aw_entry], 4'd0};
      aw_len = wr_last_beat[aw_entry];
      aw_cache = wr_cache[aw_entry];
      aw_prot = wr_prot[aw_entry];
      aw_qos = wr_qos[aw_entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_entry <= '0;
      aw_count <= '0;
    end else begin
      if (push_live || aw_skip) begin
        aw_entry <= next_entry(aw_entry);
      end
      aw_count <= aw_count + COUNT_BITS'(wr_alloc) - COUNT_BITS'(push_live || aw_skip);
    end
  end

  // W order follows AW order, with the head token in registers of its own
  assign order_next_wb = push_wb;
  assign order_next_index = push_wb ? ENTRY_BITS'(wb_aw_slot) : aw_entry;
  assign order_next_last = push_wb ? 2'd3 : wr_last_beat[aw_entry];
  assign order_follow = order_head + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_used <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 3'd1;
      end
      if (order_pop) begin
        order_head <= order_follow;
      end
      order_used <= order_used + {3'd0, order_push} - {3'd0, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_wb[order_tail] <= order_next_wb;
      order_index[order_tail] <= order_next_index;
      order_last_beat[order_tail] <= order_next_last;
    end
  end

  // head token: the pushed one into an empty order or behind a last pop, else the one behind the head
  always_ff @(posedge clk) begin
    if (order_push && (order_used == '0 || (order_used == 4'd1 && order_pop))) begin
      order_head_wb <= order_next_wb;
      order_head_index <= order_next_index;
      order_head_last <= order_next_last;
    end else if (order_pop) begin
      order_head_wb <= order_wb[order_follow];
      order_head_index <= order_index[order_follow];
      order_head_last <= order_last_beat[order_follow];
    end
  end

  // W stream, one beat per cycle while the manager queue has room
  assign wb_data_slot = order_head_index[1:0];
  assign wb_data_beat = stream_beat;
  assign stream_issue = order_used != '0 && !rmw_valid && m_w_count + {2'd0, w1_valid} < 3'd4;
  assign stream_last = stream_beat == order_head_last;
  assign order_pop = stream_issue && stream_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_beat <= '0;
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= stream_issue;
      if (stream_issue) begin
        stream_beat <= stream_last ? 2'd0 : stream_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_issue) begin
      w1_entry <= order_head_index;
      w1_abs <= wr_first[order_head_index] + stream_beat;
      w1_last <= stream_last;
      w1_checked <= !order_head_wb && wr_mode[order_head_index] == MODE_CHECKED;
      w1_poison <= poison[order_head_index][2*(wr_first[order_head_index] + stream_beat) +: 2];
      if (order_head_wb) begin
        w1_data <= wb_data;
        w1_strb <= wb_strobe;
      end else begin
        w1_data <= row_read_data;
        w1_strb <= row_read_strb;
      end
    end
  end

  for (genvar word = 0; word < 2; word++) begin : g_encode
    iecc_secded_enc u_encoder (
      .data  (w1_data[64*word +: 64]),
      .check (w1_check[word])
    );
  end

  assign m_w_push = w1_valid;
  assign m_w_data = w1_data;
  assign m_w_strb = w1_strb;
  assign m_w_last = w1_last;

  // check bytes: old ones for a read-modify-write, then the encoded ones on the way out
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      if (rmw_chk_valid && int'(rmw_chk_index) == entry) begin
        wr_check[entry] <= rmw_chk_bytes;
        wr_check_error[entry] <= rmw_chk_error;
      end else if (w1_valid && w1_checked && int'(w1_entry) == entry) begin
        // constant slices per beat, which keeps a negative shift out of the netlist form
        for (int part = 0; part < 4; part++) begin
          if (int'(w1_abs) == part) begin
            wr_check[entry][16*part +: 8] <= w1_check[0] ^ (w1_poison[0] ? 8'h03 : 8'h00);
            wr_check[entry][16*part+8 +: 8] <= w1_check[1] ^ (w1_poison[1] ? 8'h03 : 8'h00);
          end
        end
      end
    end
  end

  assign busy = data_count != '0 || rmw_count != '0 || aw_count != '0 || order_used != '0 || w1_valid
                || rmw_state != RMW_IDLE || merge_valid;

endmodule
