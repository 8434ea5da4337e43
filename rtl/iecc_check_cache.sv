module iecc_check_cache
  import iecc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                external_rst_n,

  // read entries
  input  logic [OUTSTANDING-1:0][1:0]         rd_mode,
  input  logic [OUTSTANDING-1:0][31:3]        rd_check_addr,
  input  logic                                rd_alloc,
  input  logic [ENTRY_BITS-1:0]               rd_alloc_index,
  input  logic [ENTRY_BITS-1:0]               rd_oldest,
  output logic [OUTSTANDING-1:0]              rd_check_in,

  // write entries
  input  logic [OUTSTANDING-1:0][1:0]         wr_mode,
  input  logic [OUTSTANDING-1:0][31:3]        wr_check_addr,
  input  logic                                wr_alloc,
  input  logic [ENTRY_BITS-1:0]               wr_alloc_index,
  input  logic [OUTSTANDING-1:0]              wr_data_done,
  input  logic [OUTSTANDING-1:0]              wr_b_done,
  input  logic [OUTSTANDING-1:0]              wr_reads_checked,
  input  logic [ENTRY_BITS-1:0]               wr_oldest,
  input  logic [OUTSTANDING-1:0][7:0]         wr_written,
  input  logic [OUTSTANDING-1:0][63:0]        wr_check,
  output logic                                wr_merged,
  output logic [ENTRY_BITS-1:0]               wr_merged_index,
  output logic                                wr_merged_lost,
  output logic [OUTSTANDING-1:0]              wr_line_ready,

  // check bytes for the read path, into the read entry
  output logic                                chk_set,
  output logic [ENTRY_BITS-1:0]               chk_index,
  output logic [63:0]                         chk_bytes,
  output logic                                chk_fill_error,

  // check bytes for a read-modify-write
  input  logic                                rmw_fetch_valid,
  output logic                                rmw_fetch_ready,
  input  logic [ENTRY_BITS-1:0]               rmw_fetch_index,
  output logic                                rmw_chk_valid,
  output logic [ENTRY_BITS-1:0]               rmw_chk_index,
  output logic [63:0]                         rmw_chk_bytes,
  output logic                                rmw_chk_error,

  // sweep entries
  input  logic [SWEEP_ENTRIES-1:0][31:3]      sw_check_addr,
  input  logic                                sw_alloc,
  input  logic [1:0]                          sw_alloc_index,
  input  logic                                sw_merge_valid,
  input  logic [1:0]                          sw_merge_index,
  input  logic [63:0]                         sw_merge_bytes,
  input  logic                                sw_merge_keep,
  output logic                                sw_merged,

  // fills and write-backs
  output logic                                fill_ar_valid,
  input  logic                                fill_ar_ready,
  output logic [4:0]                          fill_ar_index,
  output logic [31:0]                         fill_ar_addr,
  output logic                                wb_aw_valid,
  input  logic                                wb_aw_ready,
  output logic [1:0]                          wb_aw_slot,
  output logic [31:0]                         wb_aw_addr,
  input  logic [1:0]                          wb_data_slot,
  input  logic [1:0]                          wb_data_beat,
  output logic [127:0]                        wb_data,
  output logic [15:0]                         wb_strobe,

  // manager responses
  input  logic                                r_valid,
  input  logic [5:0]                          r_id,
  input  logic [127:0]                        r_data,
  input  logic [1:0]                          r_resp,
  input  logic                                b_valid,
  input  logic [5:0]                          b_id,
  input  logic [1:0]                          b_resp,

  // flush of the whole cache
  input  logic                                flush_start,
  output logic                                flush_done,

  // DRAM errors of engine traffic
  output logic                                fill_err_valid,
  output logic [31:0]                         fill_err_addr,
  output logic                                wb_err_valid,
  output logic [31:0]                         wb_err_addr,

  output logic                                busy
);

  localparam int LINES = 128;
  localparam int SLOTS = FILL_ENTRIES;
  localparam int FAILED_LINES = 4;

  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_SWEEP = 3'd2;
  localparam logic [2:0] KIND_FLUSH = 3'd3;
  localparam logic [2:0] KIND_TAG_WRITE = 3'd4;

  localparam logic [1:0] FETCH_READ = 2'd0;
  localparam logic [1:0] FETCH_RMW = 2'd1;
  localparam logic [1:0] FETCH_READOUT = 2'd2;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            kind;
    logic [ENTRY_BITS-1:0] index;
    logic [19:0]           tag;
    logic [5:0]            set;
    logic                  way;
  } request_t;

  typedef struct packed {
    logic        alloc;
    logic [5:0]  set;
    logic        way;
    logic [19:0] tag;
    logic        bound;
  } history_t;

  // line state
  logic [LINES-1:0] line_present;
  logic [LINES-1:0] line_pending;
  logic [LINES-1:0] line_dirty;
  logic [LINES-1:0] line_fill_error;
  logic [63:0]      set_lru;

  // lines whose fill failed, with the check bytes merged into each since, which alone are written back
  logic [FAILED_LINES-1:0]        failed_valid;
  logic [FAILED_LINES-1:0][6:0]   failed_line;
  logic [FAILED_LINES-1:0][63:0]  failed_mask;
  logic [FAILED_LINES-1:0][63:0]  failed_merge;
  logic                           failed_free;
  logic [1:0]                     failed_pick;
  logic                           fill_failed;
  logic [63:0]                    victim_strobe;
  logic                           merge_lost;
  logic                           sweep_lost;

  // entries bound to lines
  logic [OUTSTANDING-1:0]        rd_bound;
  logic [OUTSTANDING-1:0]        rd_fetched;
  logic [OUTSTANDING-1:0]        rd_wait;
  logic [OUTSTANDING-1:0][1:0]   rd_wait_slot;
  logic [OUTSTANDING-1:0][6:0]   rd_line;
  logic [OUTSTANDING-1:0]        wr_bound;
  logic [OUTSTANDING-1:0]        wr_merge_issued;
  logic [OUTSTANDING-1:0]        wr_wait;
  logic [OUTSTANDING-1:0][1:0]   wr_wait_slot;
  logic [OUTSTANDING-1:0][6:0]   wr_line;
  logic [SWEEP_ENTRIES-1:0]      sw_bound;
  logic [SWEEP_ENTRIES-1:0]      sw_merge_issued;
  logic [SWEEP_ENTRIES-1:0]      sw_wait;
  logic [SWEEP_ENTRIES-1:0][1:0] sw_wait_slot;
  logic [SWEEP_ENTRIES-1:0][6:0] sw_line;

  // lookup order per class
  logic [ENTRY_BITS-1:0] rd_look;
  logic [COUNT_BITS-1:0] rd_look_count;
  logic [ENTRY_BITS-1:0] wr_look;
  logic [COUNT_BITS-1:0] wr_look_count;
  logic [1:0]            sw_look;
  logic [2:0]            sw_look_count;
  logic [COUNT_BITS-1:0] rd_look_more;
  logic [COUNT_BITS-1:0] rd_look_less;
  logic [COUNT_BITS-1:0] wr_look_more;
  logic [COUNT_BITS-1:0] wr_look_less;
  logic [2:0]            sweep_in_flight;
  logic [2:0]            sw_look_up;
  logic [2:0]            sw_look_down;
  logic [2:0]            sw_look_back;
  logic [2:0]            sw_look_back_up;
  logic                  rd_look_skip;
  logic                  wr_look_skip;
  logic                  rd_look_want;
  logic                  wr_look_want;
  logic                  sw_look_want;
  logic                  grant_read;
  logic                  grant_write;
  logic                  grant_sweep;
  logic                  grant_retry;
  logic                  grant_flush;
  logic [1:0]            last_class;

  // read misses that found no way, retried as a class of their own
  logic [OUTSTANDING-1:0] rd_retry;
  logic [OUTSTANDING-1:0] retry_mask;
  logic [OUTSTANDING-1:0] retry_candidates;
  logic [OUTSTANDING-1:0] retry_next;
  logic [OUTSTANDING-1:0] retry_pick;
  logic                   retry_want;
  logic [ENTRY_BITS-1:0]  retry_index;
  logic [31:6]            retry_line_addr;
  logic                   kill_write;
  logic                   kill_sweep;
  logic                   rewind_sweep;

  // sweep entries allocated and not yet merged, and a replay of their lookups
  logic [2:0]             sw_live;
  logic                   sweep_refill;

  // the set of the first miss still waiting for a way, kept for it
  logic                  reserve_valid;
  logic [5:0]            reserve_set;
  logic [2:0]            reserve_kind;
  logic [ENTRY_BITS-1:0] reserve_index;
  logic                  resolve_reserved;
  logic                  resolve_owner;

  // tag pipeline
  request_t    t0;
  request_t    t1;
  request_t    t2;
  request_t    t3;
  request_t    t0_next;
  logic        tag_write_pending;
  logic        tag_write_way;
  logic [5:0]  tag_write_set;
  logic [19:0] tag_write_tag;
  logic [31:0] tag_p0_rdata;
  logic [31:0] tag_p1_rdata;
  history_t    history0;
  history_t    history1;
  history_t    history2;
  history_t    history_next;

  // compare stage results
  logic [1:0][19:0] compare_tag;
  logic [1:0]       compare_match;
  logic [1:0]       compare_in_use;
  logic [1:0]       compare_present;
  logic [1:0]       compare_pending;
  logic [1:0]       compare_dirty;
  logic [1:0][19:0] t3_tag;
  logic [1:0]       t3_match;
  logic [1:0]       t3_in_use;
  logic [1:0]       t3_present;
  logic [1:0]       t3_pending;
  logic [1:0]       t3_dirty;
  logic             t3_same_as_prev;

  // resolve
  logic [1:0]       resolve_match;
  logic [1:0]       resolve_in_use;
  logic [1:0]       resolve_present;
  logic [1:0]       resolve_pending;
  logic             resolve_lookup;
  logic             resolve_hit;
  logic             resolve_way;
  logic             resolve_alloc;
  logic             resolve_retry;
  logic             resolve_victim;
  logic             resolve_writeback;
  logic             resolve_bind;
  logic [6:0]       resolve_line;
  logic             resolve_wait;
  logic [1:0]       resolve_wait_slot;
  logic             resolve_flush_writeback;
  logic             victim_ok0;
  logic             victim_ok1;
  logic             slot_available;
  logic [1:0]       free_slot;

  // fill and write-back slots
  logic [SLOTS-1:0]          slot_busy;
  logic [SLOTS-1:0][6:0]     slot_line;
  logic [SLOTS-1:0]          slot_fill;
  logic [SLOTS-1:0][31:6]    slot_fill_addr;
  logic [SLOTS-1:0]          slot_fill_sent;
  logic [SLOTS-1:0][2:0]     slot_fill_beats;
  logic [SLOTS-1:0]          slot_fill_error;
  logic [SLOTS-1:0][SLOTS-1:0] slot_fill_deps;
  logic [SLOTS-1:0]          slot_writeback;
  logic [SLOTS-1:0][31:6]    slot_wb_addr;
  logic [SLOTS-1:0][2:0]     slot_readout_issued;
  logic [SLOTS-1:0][2:0]     slot_readout_done;
  logic [SLOTS-1:0]          slot_wb_sent;
  logic [SLOTS-1:0]          slot_wb_acked;
  logic [SLOTS-1:0][3:0][127:0] slot_buffer;
  logic [SLOTS-1:0][63:0]    slot_wb_strobe;
  logic [SLOTS-1:0]          slot_fill_ready;
  logic [SLOTS-1:0]          slot_wb_ready;
  logic [SLOTS-1:0]          slot_readout_want;
  logic [SLOTS-1:0]          fill_serving;
  logic [SLOTS-1:0]          new_fill_deps;
  logic                      fill_beat;
  logic [1:0]                fill_beat_slot;
  logic                      fill_last_beat;
  logic [6:0]                fill_beat_line;
  logic                      wb_b;
  logic [1:0]                wb_b_slot;
  logic [1:0]                readout_slot;
  logic                      readout_want;
  logic [1:0]                fill_pick;
  logic [1:0]                wb_pick;

  // data macros
  logic         p0_en;
  logic [8:0]   p0_row;
  logic [15:0]  p0_mask;
  logic [127:0] p0_wdata;
  logic         p1_en;
  logic [8:0]   p1_row;
  logic [8:0]   p1_row_q;
  logic [127:0] p1_rdata;
  logic [127:0] p0_rdata_unused;
  logic [1:0]   p1_kind_a;
  logic [1:0]   p1_kind_b;
  logic [1:0]   p1_kind_c;
  logic         p1_valid_a;
  logic         p1_valid_b;
  logic         p1_valid_c;
  logic [ENTRY_BITS-1:0] p1_index_a;
  logic [ENTRY_BITS-1:0] p1_index_b;
  logic [ENTRY_BITS-1:0] p1_index_c;
  logic [1:0]   p1_chunk_a;
  logic [1:0]   p1_chunk_b;
  logic [1:0]   p1_chunk_c;
  logic         p1_half_a;
  logic         p1_half_b;
  logic         p1_half_c;
  logic [6:0]   p1_line_a;
  logic         p1_error_b;
  logic         p1_error_c;
  logic [63:0]  p1_half_bytes;

  // port use this cycle
  logic         merge_write_want;
  logic         merge_sweep_want;
  logic         do_fill_write;
  logic         do_merge_write;
  logic         do_merge_sweep;
  logic [8:0]   p0_next_row;
  logic [8:0]   fill_row;
  logic [8:0]   merge_row;
  logic [8:0]   sweep_row;
  logic         readout_conflict;
  logic         rmw_conflict;
  logic         fetch_conflict;
  logic         p0_next_en;
  logic [8:0]   readout_row;
  logic [8:0]   rmw_row;
  logic [8:0]   fetch_row;
  logic         do_readout;
  logic         do_rmw_fetch;
  logic         do_read_fetch;

  // read check fetches, oldest ready entry first
  logic [OUTSTANDING-1:0] fetch_ready;
  logic [OUTSTANDING-1:0] fetch_mask;
  logic [OUTSTANDING-1:0] fetch_candidates;
  logic [OUTSTANDING-1:0] fetch_next;
  logic [OUTSTANDING-1:0] fetch_pick;
  logic                   fetch_want;
  logic [ENTRY_BITS-1:0]  rd_fetch;
  logic [6:0]             fetch_line;
  logic [5:3]             fetch_addr;

  // write merge order
  logic [OUTSTANDING-1:0] merge_ready;
  logic [OUTSTANDING-1:0] merge_candidates;
  logic [OUTSTANDING-1:0] merge_mask;
  logic [OUTSTANDING-1:0] merge_next;
  logic [OUTSTANDING-1:0] merge_pick;
  logic [ENTRY_BITS-1:0]  wr_merge;
  logic [6:0]             merge_line;
  logic [5:3]             merge_addr;
  logic [63:0]            merge_bytes;
  logic [7:0]             merge_written;

  // flush walk
  logic       flush_active;
  logic       flush_draining;
  logic [6:0] flush_line;
  logic [2:0] flush_wait;
  logic       flush_issue;

  // the lowest set bit at or above the mask, else the lowest set bit, as a one-hot vector
  function automatic logic [OUTSTANDING-1:0] first_from(input logic [OUTSTANDING-1:0] vector,
                                                       input logic [OUTSTANDING-1:0] mask);
    logic [OUTSTANDING-1:0] scan;
    logic [OUTSTANDING-1:0] below;
    scan = ((vector & mask) != '0) ? (vector & mask) : vector;
    below[0] = 1'b0;
    for (int bit_index = 1; bit_index < OUTSTANDING; bit_index++) begin
      below[bit_index] = below[bit_index-1] | scan[bit_index-1];
    end
    return scan & ~below;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] distance(input logic [ENTRY_BITS-1:0] from, input logic [ENTRY_BITS-1:0] to);
    if (to >= from) begin
      return to - from;
    end
    return ENTRY_BITS'(int'(to) + OUTSTANDING - int'(from));
  endfunction

  // lookup requests, one class per cycle in turn, a tag write first. A write looks up its line only once
  // all its data is buffered, since a way held while its data waits on a read can deadlock. A read miss
  // without a way is retried as a class of its own and holds up no younger read. Write and sweep misses
  // keep their class order, because their AWs, read-modify-writes and sweep merges go in entry order.
  assign rd_look_skip = rd_look_count != '0 && rd_mode[rd_look] != MODE_CHECKED;
  assign wr_look_skip = wr_look_count != '0 && wr_mode[wr_look] != MODE_CHECKED;
  assign rd_look_want = rd_look_count != '0 && rd_mode[rd_look] == MODE_CHECKED;
  assign wr_look_want = wr_look_count != '0 && wr_mode[wr_look] == MODE_CHECKED && wr_data_done[wr_look];
  assign sw_look_want = sw_look_count != '0;
  assign flush_issue = flush_active && !flush_draining && flush_wait == '0
                       && line_present[flush_line] && line_dirty[flush_line] && slot_available;

  // read retries in turn, picked one cycle ahead and held until granted, so that the grant only selects
  // between the held pick and the next one
  assign retry_want = retry_pick != '0;
  assign retry_candidates = first_from(rd_retry & ~retry_pick, retry_mask);
  assign retry_next = (retry_want && !grant_retry) ? retry_pick : retry_candidates;

  always_comb begin
    retry_index = '0;
    retry_line_addr = '0;
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      if (retry_pick[entry]) begin
        retry_index = retry_index | ENTRY_BITS'(entry);
        retry_line_addr = retry_line_addr | rd_check_addr[entry][31:6];
      end
    end
  end

  // a flush only runs once the engine has drained, so it takes the slot when no class waits, which keeps
  // the walk of the line flags off the class grants
  always_comb begin
    grant_read = 1'b0;
    grant_write = 1'b0;
    grant_sweep = 1'b0;
    grant_retry = 1'b0;
    grant_flush = 1'b0;
    if (!tag_write_pending) begin
      case (last_class)
        2'd0: begin
          if (wr_look_want) grant_write = 1'b1;
          else if (sw_look_want) grant_sweep = 1'b1;
          else if (retry_want) grant_retry = 1'b1;
          else if (rd_look_want) grant_read = 1'b1;
        end
        2'd1: begin
          if (sw_look_want) grant_sweep = 1'b1;
          else if (retry_want) grant_retry = 1'b1;
          else if (rd_look_want) grant_read = 1'b1;
          else if (wr_look_want) grant_write = 1'b1;
        end
        2'd2: begin
          if (retry_want) grant_retry = 1'b1;
          else if (rd_look_want) grant_read = 1'b1;
          else if (wr_look_want) grant_write = 1'b1;
          else if (sw_look_want) grant_sweep = 1'b1;
        end
        default: begin
          if (rd_look_want) grant_read = 1'b1;
          else if (wr_look_want) grant_write = 1'b1;
          else if (sw_look_want) grant_sweep = 1'b1;
          else if (retry_want) grant_retry = 1'b1;
        end
      endcase
      grant_flush = flush_issue && rd_look_count == '0 && wr_look_count == '0 && sw_look_count == '0
                    && rd_retry == '0;
    end
  end

  always_comb begin
    t0_next = '0;
    if (tag_write_pending) begin
      t0_next.valid = 1'b1;
      t0_next.kind = KIND_TAG_WRITE;
      t0_next.tag = tag_write_tag;
      t0_next.set = tag_write_set;
      t0_next.way = tag_write_way;
    end else if (grant_flush) begin
      t0_next.valid = 1'b1;
      t0_next.kind = KIND_FLUSH;
      t0_next.set = flush_line[5:0];
      t0_next.way = flush_line[6];
    end else if (grant_read) begin
      t0_next.valid = 1'b1;
      t0_next.kind = KIND_READ;
      t0_next.index = rd_look;
      t0_next.tag = rd_check_addr[rd_look][31:12];
      t0_next.set = rd_check_addr[rd_look][11:6];
    end else if (grant_write) begin
      t0_next.valid = 1'b1;
      t0_next.kind = KIND_WRITE;
      t0_next.index = wr_look;
      t0_next.tag = wr_check_addr[wr_look][31:12];
      t0_next.set = wr_check_addr[wr_look][11:6];
    end else if (grant_sweep) begin
      t0_next.valid = 1'b1;
      t0_next.kind = KIND_SWEEP;
      t0_next.index = ENTRY_BITS'(sw_look);
      t0_next.tag = sw_check_addr[sw_look][31:12];
      t0_next.set = sw_check_addr[sw_look][11:6];
    end else if (grant_retry) begin
      t0_next.valid = 1'b1;
      t0_next.kind = KIND_READ;
      t0_next.index = retry_index;
      t0_next.tag = retry_line_addr[31:12];
      t0_next.set = retry_line_addr[11:6];
    end
  end

  // a retried write or sweep lookup cancels the younger ones of its class, one granted now included;
  // a sweep refill cancels every sweep lookup and replays them all from the oldest entry
  assign kill_write = resolve_retry && t3.kind == KIND_WRITE;
  assign kill_sweep = resolve_retry && t3.kind == KIND_SWEEP;
  assign rewind_sweep = kill_sweep || sweep_refill;

  function automatic logic killed(input request_t request, input logic by_write, input logic by_sweep);
    return (by_write && request.kind == KIND_WRITE) || (by_sweep && request.kind == KIND_SWEEP);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t0 <= '0;
      t1 <= '0;
      t2 <= '0;
      t3 <= '0;
      last_class <= 2'd2;
    end else begin
      t0 <= t0_next;
      t1 <= t0;
      t2 <= t1;
      t3 <= t2;
      if (killed(t0_next, kill_write, rewind_sweep)) begin
        t0.valid <= 1'b0;
      end
      if (killed(t0, kill_write, rewind_sweep)) begin
        t1.valid <= 1'b0;
      end
      if (killed(t1, kill_write, rewind_sweep)) begin
        t2.valid <= 1'b0;
      end
      if (killed(t2, kill_write, rewind_sweep)) begin
        t3.valid <= 1'b0;
      end
      if (grant_read) begin
        last_class <= 2'd0;
      end else if (grant_write) begin
        last_class <= 2'd1;
      end else if (grant_sweep) begin
        last_class <= 2'd2;
      end else if (grant_retry) begin
        last_class <= 2'd3;
      end
    end
  end

  // the sweep lookups that a retry returns are counted from the pipeline: with four sweep entries all in
  // flight, the pointer distance would wrap to zero.
  assign sw_look_up = sw_look_count + 3'd1;
  assign sw_look_down = sw_look_count - 3'd1;
  assign sw_look_back = sw_look_count + sweep_in_flight;
  assign sw_look_back_up = sw_look_back + 3'd1;
  assign sweep_in_flight = 3'd1 + {2'd0, t0.valid && t0.kind == KIND_SWEEP} + {2'd0, t1.valid && t1.kind == KIND_SWEEP}
                           + {2'd0, t2.valid && t2.kind == KIND_SWEEP};

  // lookup order pointers; the counts with and without a step are formed before the grant is known
  assign rd_look_more = rd_look_count + COUNT_BITS'(rd_alloc);
  assign rd_look_less = rd_look_more - 1'b1;
  assign wr_look_more = wr_look_count + COUNT_BITS'(wr_alloc);
  assign wr_look_less = wr_look_more - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_look <= '0;
      rd_look_count <= '0;
      wr_look <= '0;
      wr_look_count <= '0;
      sw_look <= '0;
      sw_look_count <= '0;
    end else begin
      if (grant_read || rd_look_skip) begin
        rd_look <= next_entry(rd_look);
      end
      rd_look_count <= (grant_read || rd_look_skip) ? rd_look_less : rd_look_more;
      if (kill_write) begin
        wr_look <= t3.index;
        wr_look_count <= wr_look_count + COUNT_BITS'(distance(t3.index, wr_look)) + COUNT_BITS'(wr_alloc);
      end else begin
        if (grant_write || wr_look_skip) begin
          wr_look <= next_entry(wr_look);
        end
        wr_look_count <= (grant_write || wr_look_skip) ? wr_look_less : wr_look_more;
      end
      if (sweep_refill) begin
        sw_look <= sw_merge_index;
        sw_look_count <= sw_live + {2'd0, sw_alloc};
      end else if (kill_sweep) begin
        sw_look <= t3.index[1:0];
        sw_look_count <= sw_alloc ? sw_look_back_up : sw_look_back;
      end else begin
        if (grant_sweep) begin
          sw_look <= sw_look + 2'd1;
        end
        if (sw_alloc && !grant_sweep) begin
          sw_look_count <= sw_look_up;
        end else if (grant_sweep && !sw_alloc) begin
          sw_look_count <= sw_look_down;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_live <= '0;
    end else begin
      sw_live <= sw_live + {2'd0, sw_alloc} - {2'd0, do_merge_sweep};
    end
  end

  // waiting read misses: flagged by their resolve, cleared when picked; the turn moves past the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_retry <= '0;
      retry_mask <= '1;
      retry_pick <= '0;
    end else begin
      retry_pick <= retry_next;
      if (grant_retry) begin
        rd_retry <= rd_retry & ~retry_pick;
        retry_mask <= ~((retry_pick << 1) - 1'b1);
      end
      if (resolve_retry && t3.kind == KIND_READ) begin
        rd_retry[t3.index] <= 1'b1;
      end
    end
  end

  // the first miss to wait keeps its set: no other miss takes a way there until it has one
  assign resolve_owner = reserve_kind == t3.kind && reserve_index == t3.index;
  assign resolve_reserved = reserve_valid && reserve_set == t3.set && !resolve_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
    end else if (sweep_refill && (reserve_valid ? reserve_kind == KIND_SWEEP : t3.kind == KIND_SWEEP)) begin
      // the replay looks the sweep entries up again in order, so none of them may keep a set
      reserve_valid <= 1'b0;
    end else if (!reserve_valid) begin
      reserve_valid <= resolve_retry;
    end else if (resolve_bind && resolve_owner) begin
      reserve_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reserve_valid && resolve_retry) begin
      reserve_set <= t3.set;
      reserve_kind <= t3.kind;
      reserve_index <= t3.index;
    end
  end

  // tag macro: way 0 on port 0 (also tag writes), way 1 on port 1
  iecc_sram_32x256 u_check_tag (
    .clk            (clk),
    .external_rst_n (external_rst_n),
    .p0_en          (t0.valid),
    .p0_we          (t0.kind == KIND_TAG_WRITE),
    .p0_wmask       (4'hf),
    .p0_addr        ({1'b0, t0.kind == KIND_TAG_WRITE ? t0.way : 1'b0, t0.set}),
    .p0_wdata       ({12'd0, t0.tag}),
    .p0_rdata       (tag_p0_rdata),
    .p1_en          (t0.valid && t0.kind != KIND_TAG_WRITE),
    .p1_addr        ({2'b01, t0.set}),
    .p1_rdata       (tag_p1_rdata)
  );

  // compare stage: tags written since this lookup read the macro are taken from the history
  function automatic logic history_hit(input history_t entry, input logic [5:0] set, input logic way);
    return entry.alloc && entry.set == set && entry.way == way;
  endfunction

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (history_hit(history0, t2.set, way[0])) begin
        compare_tag[way] = history0.tag;
      end else if (history_hit(history1, t2.set, way[0])) begin
        compare_tag[way] = history1.tag;
      end else if (history_hit(history2, t2.set, way[0])) begin
        compare_tag[way] = history2.tag;
      end else begin
        compare_tag[way] = (way == 0) ? tag_p0_rdata[19:0] : tag_p1_rdata[19:0];
      end
      compare_match[way] = compare_tag[way] == t2.tag;
      compare_present[way] = line_present[{way[0], t2.set}];
      compare_pending[way] = line_pending[{way[0], t2.set}];
      compare_dirty[way] = line_dirty[{way[0], t2.set}];
    end
  end

  // lines that a live entry still has to fetch from or merge into
  always_comb begin
    compare_in_use = '0;
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      if (rd_bound[entry] && !rd_fetched[entry] && rd_line[entry][5:0] == t2.set) begin
        compare_in_use[rd_line[entry][6]] = 1'b1;
      end
      if (wr_bound[entry] && !wr_merge_issued[entry] && wr_line[entry][5:0] == t2.set) begin
        compare_in_use[wr_line[entry][6]] = 1'b1;
      end
    end
    for (int entry = 0; entry < SWEEP_ENTRIES; entry++) begin
      if (sw_bound[entry] && !sw_merge_issued[entry] && sw_line[entry][5:0] == t2.set) begin
        compare_in_use[sw_line[entry][6]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    t3_tag <= compare_tag;
    t3_match <= compare_match;
    t3_in_use <= compare_in_use;
    t3_present <= compare_present;
    t3_pending <= compare_pending;
    t3_dirty <= compare_dirty;
    t3_same_as_prev <= t2.tag == t3.tag;
  end

  // resolve: the lookup resolved one cycle earlier is in history0
  assign resolve_lookup = t3.valid && (t3.kind == KIND_READ || t3.kind == KIND_WRITE || t3.kind == KIND_SWEEP);

  always_comb begin
    resolve_match = t3_match;
    resolve_in_use = t3_in_use;
    resolve_present = t3_present;
    resolve_pending = t3_pending;
    if (history0.set == t3.set) begin
      if (history0.alloc) begin
        resolve_match[history0.way] = t3_same_as_prev;
        resolve_present[history0.way] = 1'b1;
        resolve_pending[history0.way] = 1'b1;
      end
      if (history0.bound) begin
        resolve_in_use[history0.way] = 1'b1;
      end
    end
  end

  always_comb begin
    free_slot = 2'd0;
    slot_available = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot = 2'(slot);
        slot_available = 1'b1;
      end
    end
  end

  assign victim_ok0 = !resolve_pending[0] && !resolve_in_use[0];
  assign victim_ok1 = !resolve_pending[1] && !resolve_in_use[1];

  always_comb begin
    resolve_hit = 1'b0;
    resolve_way = 1'b0;
    resolve_alloc = 1'b0;
    resolve_retry = 1'b0;
    resolve_victim = 1'b0;
    resolve_writeback = 1'b0;
    resolve_bind = 1'b0;
    resolve_line = '0;
    resolve_wait = 1'b0;
    resolve_wait_slot = '0;
    resolve_flush_writeback = 1'b0;
    if (resolve_lookup) begin
      if (resolve_match[0] && resolve_present[0]) begin
        resolve_hit = 1'b1;
        resolve_way = 1'b0;
      end else if (resolve_match[1] && resolve_present[1]) begin
        resolve_hit = 1'b1;
        resolve_way = 1'b1;
      end
      if (!resolve_hit) begin
        // victim: an empty way first, then the least recently used one
        if (!resolve_present[0] && victim_ok0) begin
          resolve_victim = 1'b0;
        end else if (!resolve_present[1] && victim_ok1) begin
          resolve_victim = 1'b1;
        end else if (set_lru[t3.set] ? victim_ok1 : victim_ok0) begin
          resolve_victim = set_lru[t3.set];
        end else begin
          resolve_victim = !set_lru[t3.set];
        end
        if ((resolve_victim ? victim_ok1 : victim_ok0) && slot_available && !resolve_reserved) begin
          resolve_alloc = 1'b1;
          resolve_way = resolve_victim;
          resolve_writeback = resolve_present[resolve_victim] && t3_dirty[resolve_victim];
        end else begin
          resolve_retry = 1'b1;
        end
      end
      resolve_bind = resolve_hit || resolve_alloc;
      resolve_line = {resolve_way, t3.set};
      if (resolve_alloc) begin
        resolve_wait = 1'b1;
        resolve_wait_slot = free_slot;
      end else if (resolve_hit && line_pending[resolve_line]) begin
        // a fill that writes its last row now releases the line at once
        resolve_wait = !(fill_last_beat && fill_beat_line == resolve_line);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (fill_serving[slot] && slot_line[slot] == resolve_line) begin
            resolve_wait_slot = 2'(slot);
          end
        end
      end
    end else if (t3.valid && t3.kind == KIND_FLUSH) begin
      resolve_line = {t3.way, t3.set};
      resolve_flush_writeback = line_present[resolve_line] && line_dirty[resolve_line];
    end
  end

  assign history_next.alloc = resolve_alloc;
  assign history_next.set = t3.set;
  assign history_next.way = resolve_way;
  assign history_next.tag = t3.tag;
  assign history_next.bound = resolve_bind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history0 <= '0;
      history1 <= '0;
      history2 <= '0;
      tag_write_pending <= 1'b0;
    end else begin
      history0 <= history_next;
      history1 <= history0;
      history2 <= history1;
      tag_write_pending <= resolve_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_alloc) begin
      tag_write_way <= resolve_way;
      tag_write_set <= t3.set;
      tag_write_tag <= t3.tag;
    end
  end

  // fill beats and write-back responses
  assign fill_beat = r_valid && r_id[5] && r_id[4:2] == 3'b110;
  assign fill_beat_slot = r_id[1:0];
  assign fill_last_beat = fill_beat && slot_fill_beats[fill_beat_slot] == 3'd3;
  assign fill_beat_line = slot_line[fill_beat_slot];

  // A failed fill takes a free failed-line entry. A line that found none is never written back, so a
  // write that merges into it loses its check bytes and answers SLVERR, and a sweep piece fills it again.
  assign fill_failed = fill_last_beat && (slot_fill_error[fill_beat_slot] || r_resp != RESP_OKAY);
  assign wb_b = b_valid && b_id[5] && b_id[4:2] == 3'b110;
  assign wb_b_slot = b_id[1:0];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      // a slot whose fill is done can still wait for its write-back while a newer slot fills the same way
      fill_serving[slot] = slot_busy[slot] && slot_fill[slot] && slot_fill_beats[slot] != 3'd4;
      // a write-back whose B arrives in this cycle is already done
      new_fill_deps[slot] = slot_busy[slot] && slot_writeback[slot] && !slot_wb_acked[slot]
                            && !(wb_b && wb_b_slot == 2'(slot)) && slot_wb_addr[slot] == {t3.tag, t3.set};
    end
  end

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_present <= '0;
      line_pending <= '0;
      line_dirty <= '0;
      line_fill_error <= '0;
      set_lru <= '0;
    end else if (flush_done) begin
      line_present <= '0;
      line_pending <= '0;
      line_dirty <= '0;
      line_fill_error <= '0;
      set_lru <= '0;
    end else begin
      if (resolve_hit) begin
        set_lru[t3.set] <= !resolve_way;
      end
      if (sweep_refill) begin
        line_present[sw_line[sw_merge_index]] <= 1'b0;
      end
      if (resolve_alloc) begin
        set_lru[t3.set] <= !resolve_way;
        line_present[resolve_line] <= 1'b1;
        line_pending[resolve_line] <= 1'b1;
        line_dirty[resolve_line] <= 1'b0;
        line_fill_error[resolve_line] <= 1'b0;
      end
      if (resolve_flush_writeback) begin
        line_dirty[resolve_line] <= 1'b0;
      end
      if (fill_last_beat) begin
        line_pending[fill_beat_line] <= 1'b0;
        line_fill_error[fill_beat_line] <= slot_fill_error[fill_beat_slot] || r_resp != RESP_OKAY;
      end
      if (do_merge_write && !merge_lost) begin
        line_dirty[merge_line] <= 1'b1;
      end
      if (do_merge_sweep && sw_merge_keep) begin
        line_dirty[sw_line[sw_merge_index]] <= 1'b1;
      end
    end
  end

  // entries bound to lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bound <= '0;
      rd_fetched <= '0;
      rd_wait <= '0;
      wr_bound <= '0;
      wr_merge_issued <= '0;
      wr_wait <= '0;
      sw_bound <= '0;
      sw_merge_issued <= '0;
      sw_wait <= '0;
    end else begin
      for (int entry = 0; entry < OUTSTANDING; entry++) begin
        if (fill_last_beat && rd_wait_slot[entry] == fill_beat_slot) begin
          rd_wait[entry] <= 1'b0;
        end
        if (fill_last_beat && wr_wait_slot[entry] == fill_beat_slot) begin
          wr_wait[entry] <= 1'b0;
        end
      end
      for (int entry = 0; entry < SWEEP_ENTRIES; entry++) begin
        if (fill_last_beat && sw_wait_slot[entry] == fill_beat_slot) begin
          sw_wait[entry] <= 1'b0;
        end
      end
      if (resolve_bind && t3.kind == KIND_READ) begin
        rd_bound[t3.index] <= 1'b1;
        rd_wait[t3.index] <= resolve_wait;
      end
      if (resolve_bind && t3.kind == KIND_WRITE) begin
        wr_bound[t3.index] <= 1'b1;
        wr_wait[t3.index] <= resolve_wait;
      end
      if (resolve_bind && t3.kind == KIND_SWEEP) begin
        sw_bound[t3.index[1:0]] <= 1'b1;
        sw_wait[t3.index[1:0]] <= resolve_wait;
      end
      if (do_read_fetch) begin
        rd_fetched <= rd_fetched | fetch_pick;
      end
      if (do_merge_write) begin
        wr_merge_issued <= wr_merge_issued | merge_pick;
      end
      if (do_merge_sweep) begin
        sw_merge_issued[sw_merge_index] <= 1'b1;
      end
      if (rd_alloc) begin
        rd_bound[rd_alloc_index] <= 1'b0;
        rd_fetched[rd_alloc_index] <= 1'b0;
        rd_wait[rd_alloc_index] <= 1'b0;
      end
      if (wr_alloc) begin
        wr_bound[wr_alloc_index] <= 1'b0;
        wr_merge_issued[wr_alloc_index] <= 1'b0;
        wr_wait[wr_alloc_index] <= 1'b0;
      end
      if (sw_alloc) begin
        sw_bound[sw_alloc_index] <= 1'b0;
        sw_merge_issued[sw_alloc_index] <= 1'b0;
        sw_wait[sw_alloc_index] <= 1'b0;
      end
      if (sweep_refill) begin
        sw_bound <= '0;
        sw_wait <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_bind && t3.kind == KIND_READ) begin
      rd_line[t3.index] <= resolve_line;
      rd_wait_slot[t3.index] <= resolve_wait_slot;
    end
    if (resolve_bind && t3.kind == KIND_WRITE) begin
      wr_line[t3.index] <= resolve_line;
      wr_wait_slot[t3.index] <= resolve_wait_slot;
    end
    if (resolve_bind && t3.kind == KIND_SWEEP) begin
      sw_line[t3.index[1:0]] <= resolve_line;
      sw_wait_slot[t3.index[1:0]] <= resolve_wait_slot;
    end
  end

  assign wr_line_ready = wr_bound & ~wr_wait;

  // fill and write-back slots
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_readout_want[slot] = slot_busy[slot] && slot_writeback[slot] && slot_readout_issued[slot] != 3'd4;
      slot_fill_ready[slot] = slot_busy[slot] && slot_fill[slot] && !slot_fill_sent[slot]
                              && (!slot_writeback[slot] || slot_readout_done[slot] == 3'd4)
                              && slot_fill_deps[slot] == '0;
      slot_wb_ready[slot] = slot_busy[slot] && slot_writeback[slot] && !slot_wb_sent[slot]
                            && slot_readout_done[slot] == 3'd4;
    end
    readout_want = 1'b0;
    readout_slot = 2'd0;
    fill_pick = 2'd0;
    wb_pick = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_readout_want[slot]) begin
        readout_want = 1'b1;
        readout_slot = 2'(slot);
      end
      if (slot_fill_ready[slot]) begin
        fill_pick = 2'(slot);
      end
      if (slot_wb_ready[slot]) begin
        wb_pick = 2'(slot);
      end
    end
  end

  assign fill_ar_valid = |slot_fill_ready;
  assign fill_ar_index = {3'b110, fill_pick};
  assign fill_ar_addr = {slot_fill_addr[fill_pick], 6'd0};
  assign wb_aw_valid = |slot_wb_ready;
  assign wb_aw_slot = wb_pick;
  assign wb_aw_addr = {slot_wb_addr[wb_pick], 6'd0};
  assign wb_data = slot_buffer[wb_data_slot][wb_data_beat];

  always_comb begin
    wb_strobe = '0;
    for (int beat = 0; beat < 4; beat++) begin
      if (int'(wb_data_beat) == beat) begin
        wb_strobe = slot_wb_strobe[wb_data_slot][16*beat +: 16];
      end
    end
  end

  // failed lines: a free entry, the bytes merged in this cycle, the strobes of a write-back, and
  // merges into a failed line without an entry
  always_comb begin
    failed_free = 1'b0;
    failed_pick = 2'd0;
    for (int entry = FAILED_LINES - 1; entry >= 0; entry--) begin
      if (!failed_valid[entry]) begin
        failed_free = 1'b1;
        failed_pick = 2'(entry);
      end
    end
    victim_strobe = '1;
    merge_lost = line_fill_error[merge_line];
    sweep_lost = line_fill_error[sw_line[sw_merge_index]];
    for (int entry = 0; entry < FAILED_LINES; entry++) begin
      failed_merge[entry] = '0;
      for (int piece = 0; piece < 8; piece++) begin
        if (do_merge_write && failed_line[entry] == merge_line && int'(merge_addr) == piece) begin
          failed_merge[entry][8*piece +: 8] = merge_written;
        end
        if (do_merge_sweep && sw_merge_keep && failed_line[entry] == sw_line[sw_merge_index]
            && int'(sw_check_addr[sw_merge_index][5:3]) == piece) begin
          failed_merge[entry][8*piece +: 8] = 8'hff;
        end
      end
      if (!failed_valid[entry]) begin
        failed_merge[entry] = '0;
      end else begin
        if (failed_line[entry] == resolve_line) begin
          victim_strobe = failed_mask[entry] | failed_merge[entry];
        end
        if (failed_line[entry] == merge_line) begin
          merge_lost = 1'b0;
        end
        if (failed_line[entry] == sw_line[sw_merge_index]) begin
          sweep_lost = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_valid <= '0;
    end else if (flush_done) begin
      failed_valid <= '0;
    end else begin
      for (int entry = 0; entry < FAILED_LINES; entry++) begin
        if (resolve_alloc && failed_line[entry] == resolve_line) begin
          failed_valid[entry] <= 1'b0;
        end
      end
      if (fill_failed && failed_free) begin
        failed_valid[failed_pick] <= 1'b1;
      end
    end
  end

  // a flush write-back takes the bytes merged so far, and the line stays failed
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FAILED_LINES; entry++) begin
      if (resolve_flush_writeback && failed_line[entry] == resolve_line) begin
        failed_mask[entry] <= failed_merge[entry];
      end else begin
        failed_mask[entry] <= failed_mask[entry] | failed_merge[entry];
      end
    end
    if (fill_failed && failed_free) begin
      failed_line[failed_pick] <= fill_beat_line;
      failed_mask[failed_pick] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_fill <= '0;
      slot_fill_sent <= '0;
      slot_fill_error <= '0;
      slot_fill_deps <= '0;
      slot_writeback <= '0;
      slot_wb_sent <= '0;
      slot_wb_acked <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_fill_beats[slot] <= '0;
        slot_readout_issued[slot] <= '0;
        slot_readout_done[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (wb_b && wb_b_slot == 2'(slot)) begin
          slot_wb_acked[slot] <= 1'b1;
        end
        if (wb_b) begin
          slot_fill_deps[slot][wb_b_slot] <= 1'b0;
        end
        // a slot is free once its fill and its write-back are both done
        if (slot_busy[slot] && (!slot_fill[slot] || slot_fill_beats[slot] == 3'd4)
            && (!slot_writeback[slot] || slot_wb_acked[slot])) begin
          slot_busy[slot] <= 1'b0;
        end
      end
      if (fill_ar_valid && fill_ar_ready) begin
        slot_fill_sent[fill_pick] <= 1'b1;
      end
      if (wb_aw_valid && wb_aw_ready) begin
        slot_wb_sent[wb_pick] <= 1'b1;
      end
      if (do_readout) begin
        slot_readout_issued[readout_slot] <= slot_readout_issued[readout_slot] + 3'd1;
      end
      if (p1_valid_c && p1_kind_c == FETCH_READOUT) begin
        slot_readout_done[p1_index_c[1:0]] <= slot_readout_done[p1_index_c[1:0]] + 3'd1;
      end
      if (fill_beat) begin
        slot_fill_beats[fill_beat_slot] <= slot_fill_beats[fill_beat_slot] + 3'd1;
        if (r_resp != RESP_OKAY) begin
          slot_fill_error[fill_beat_slot] <= 1'b1;
        end
      end
      if (resolve_alloc || resolve_flush_writeback) begin
        slot_busy[free_slot] <= 1'b1;
        slot_fill[free_slot] <= resolve_alloc;
        slot_fill_sent[free_slot] <= 1'b0;
        slot_fill_error[free_slot] <= 1'b0;
        slot_fill_beats[free_slot] <= '0;
        slot_fill_deps[free_slot] <= new_fill_deps;
        slot_writeback[free_slot] <= resolve_writeback || resolve_flush_writeback;
        slot_wb_sent[free_slot] <= 1'b0;
        slot_wb_acked[free_slot] <= 1'b0;
        slot_readout_issued[free_slot] <= '0;
        slot_readout_done[free_slot] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_alloc || resolve_flush_writeback) begin
      slot_line[free_slot] <= resolve_line;
      slot_fill_addr[free_slot] <= {t3.tag, t3.set};
      slot_wb_addr[free_slot] <= {t3_tag[resolve_line[6]], t3.set};
      slot_wb_strobe[free_slot] <= victim_strobe;
    end
    if (p1_valid_c && p1_kind_c == FETCH_READOUT) begin
      slot_buffer[p1_index_c[1:0]][p1_chunk_c] <= p1_rdata;
    end
  end

  // port 0: fill rows, then write merges, then sweep merges
  // a write merges only once the reads that it follows hold their check bytes
  assign merge_write_want = merge_pick != '0;
  assign merge_sweep_want = sw_merge_valid && sw_bound[sw_merge_index] && !sw_wait[sw_merge_index]
                            && !sw_merge_issued[sw_merge_index] && !(sw_merge_keep && sweep_lost);

  // A sweep piece whose check line failed its fill with no failed-line entry free takes the line out
  // of the cache, and every sweep entry gives up its binding and looks its line up again in order, so
  // that the piece fills the line anew and no sweep entry holds a way while it waits. The old way keeps
  // its error for the reads and writes still bound to it.
  assign sweep_refill = sw_merge_valid && sw_bound[sw_merge_index] && !sw_wait[sw_merge_index]
                        && !sw_merge_issued[sw_merge_index] && sw_merge_keep && sweep_lost;
  assign do_fill_write = fill_beat;
  assign do_merge_write = !fill_beat && merge_write_want;
  assign do_merge_sweep = !fill_beat && !merge_write_want && merge_sweep_want;
  assign sw_merged = do_merge_sweep;
  assign wr_merged = do_merge_write;
  assign wr_merged_index = wr_merge;
  assign wr_merged_lost = merge_lost;

  always_comb begin
    p0_next_en = do_fill_write || do_merge_write || do_merge_sweep;
    if (do_fill_write) begin
      p0_next_row = fill_row;
    end else if (do_merge_write) begin
      p0_next_row = merge_row;
    end else begin
      p0_next_row = sweep_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_en <= 1'b0;
    end else begin
      p0_en <= p0_next_en;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_next_en) begin
      p0_row <= p0_next_row;
      if (do_fill_write) begin
        p0_mask <= 16'hffff;
        p0_wdata <= r_data;
      end else if (do_merge_write) begin
        p0_mask <= merge_addr[3] ? {merge_written, 8'd0} : {8'd0, merge_written};
        p0_wdata <= {merge_bytes, merge_bytes};
      end else begin
        p0_mask <= !sw_merge_keep ? 16'h0000 : (sw_check_addr[sw_merge_index][3] ? 16'hff00 : 16'h00ff);
        p0_wdata <= {sw_merge_bytes, sw_merge_bytes};
      end
    end
  end

  // write merges, oldest ready first but in any order, so that a write whose miss waits holds up no merge
  // that frees a way. Writes to one piece stay in order, as each AW waits for the earlier write to be
  // complete. The pick is made one cycle ahead and held, since a ready entry stays ready until it merges.
  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      // a B taken in this cycle counts already, so that the pick costs no cycle after the B
      merge_ready[entry] = wr_mode[entry] == MODE_CHECKED && wr_bound[entry] && !wr_wait[entry]
                           && (wr_b_done[entry] || (b_valid && !b_id[5] && int'(b_id[4:0]) == entry))
                           && !wr_merge_issued[entry] && wr_reads_checked[entry];
      merge_mask[entry] = entry >= int'(wr_oldest);
    end
    merge_candidates = first_from(merge_ready & ~merge_pick, merge_mask);
    merge_next = (merge_pick != '0 && !do_merge_write) ? merge_pick : merge_candidates;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pick <= '0;
    end else begin
      merge_pick <= merge_next;
    end
  end

  always_comb begin
    wr_merge = '0;
    merge_line = '0;
    merge_addr = '0;
    merge_bytes = '0;
    merge_written = '0;
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      if (merge_pick[entry]) begin
        wr_merge = wr_merge | ENTRY_BITS'(entry);
        merge_line = merge_line | wr_line[entry];
        merge_addr = merge_addr | wr_check_addr[entry][5:3];
        merge_bytes = merge_bytes | wr_check[entry];
        merge_written = merge_written | wr_written[entry];
      end
    end
  end

  // every port 0 candidate is compared, selected or not, to keep the port 1 choice short
  assign fill_row = {fill_beat_line, slot_fill_beats[fill_beat_slot][1:0]};
  assign merge_row = {merge_line, merge_addr[5:4]};
  assign sweep_row = {sw_line[sw_merge_index], sw_check_addr[sw_merge_index][5:4]};

  assign readout_conflict = (fill_beat && fill_row == readout_row) || (merge_write_want && merge_row == readout_row)
                            || (merge_sweep_want && sweep_row == readout_row);
  assign rmw_conflict = (fill_beat && fill_row == rmw_row) || (merge_write_want && merge_row == rmw_row)
                        || (merge_sweep_want && sweep_row == rmw_row);
  assign fetch_conflict = (fill_beat && fill_row == fetch_row) || (merge_write_want && merge_row == fetch_row)
                          || (merge_sweep_want && sweep_row == fetch_row);

  // port 1: victim readout, then read-modify-write fetch, then read fetch, never on the row port 0 writes
  assign readout_row = {slot_line[readout_slot], slot_readout_issued[readout_slot][1:0]};
  assign rmw_row = {wr_line[rmw_fetch_index], wr_check_addr[rmw_fetch_index][5:4]};
  assign fetch_row = {fetch_line, fetch_addr[5:4]};

  // read fetches, oldest ready first but in any order, as every entry keeps its own bytes; picked one
  // cycle ahead and held like the merge pick
  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      fetch_ready[entry] = rd_bound[entry] && !rd_wait[entry] && !rd_fetched[entry];
      fetch_mask[entry] = entry >= int'(rd_oldest);
      rd_check_in[entry] = rd_fetched[entry] || rd_mode[entry] != MODE_CHECKED;
    end
    fetch_candidates = first_from(fetch_ready & ~fetch_pick, fetch_mask);
    fetch_next = (fetch_pick != '0 && !do_read_fetch) ? fetch_pick : fetch_candidates;
    fetch_want = fetch_pick != '0;
    rd_fetch = '0;
    fetch_line = '0;
    fetch_addr = '0;
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      if (fetch_pick[entry]) begin
        rd_fetch = rd_fetch | ENTRY_BITS'(entry);
        fetch_line = fetch_line | rd_line[entry];
        fetch_addr = fetch_addr | rd_check_addr[entry][5:3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pick <= '0;
    end else begin
      fetch_pick <= fetch_next;
    end
  end

  assign do_readout = readout_want && !readout_conflict;
  assign do_rmw_fetch = !do_readout && rmw_fetch_valid && wr_bound[rmw_fetch_index] && !wr_wait[rmw_fetch_index]
                        && !rmw_conflict;
  // a read fetch also gives way to a readout or fetch that waits on a row conflict, so that its choice
  // does not wait for their row compares
  assign do_read_fetch = !readout_want && !rmw_fetch_valid && fetch_want && !fetch_conflict;
  assign rmw_fetch_ready = do_rmw_fetch;

  always_comb begin
    if (do_readout) begin
      p1_row = readout_row;
    end else if (do_rmw_fetch) begin
      p1_row = rmw_row;
    end else begin
      p1_row = fetch_row;
    end
  end

  assign p1_en = do_readout || do_rmw_fetch || do_read_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid_a <= 1'b0;
      p1_valid_b <= 1'b0;
      p1_valid_c <= 1'b0;
    end else begin
      p1_valid_a <= p1_en;
      p1_valid_b <= p1_valid_a;
      p1_valid_c <= p1_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_en) begin
      p1_row_q <= p1_row;
      p1_kind_a <= do_readout ? FETCH_READOUT : (do_rmw_fetch ? FETCH_RMW : FETCH_READ);
      p1_index_a <= do_readout ? ENTRY_BITS'(readout_slot) : (do_rmw_fetch ? rmw_fetch_index : rd_fetch);
      p1_chunk_a <= do_readout ? slot_readout_issued[readout_slot][1:0] : 2'd0;
      p1_half_a <= do_rmw_fetch ? wr_check_addr[rmw_fetch_index][3] : fetch_addr[3];
      p1_line_a <= do_rmw_fetch ? wr_line[rmw_fetch_index] : fetch_line;
    end
    if (p1_valid_a) begin
      p1_kind_b <= p1_kind_a;
      p1_index_b <= p1_index_a;
      p1_chunk_b <= p1_chunk_a;
      p1_half_b <= p1_half_a;
      // the line cannot change its fill error while an entry still has to fetch from it
      p1_error_b <= line_fill_error[p1_line_a];
    end
    if (p1_valid_b) begin
      p1_kind_c <= p1_kind_b;
      p1_index_c <= p1_index_b;
      p1_chunk_c <= p1_chunk_b;
      p1_half_c <= p1_half_b;
      p1_error_c <= p1_error_b;
    end
  end

  // four macros side by side, bytes 4j to 4j+3 of a row in macro j
  iecc_sram_32x512 u_check_data0 (
    .clk            (clk),
    .external_rst_n (external_rst_n),
    .p0_en          (p0_en),
    .p0_we          (1'b1),
    .p0_wmask       (p0_mask[3:0]),
    .p0_addr        (p0_row),
    .p0_wdata       (p0_wdata[31:0]),
    .p0_rdata       (p0_rdata_unused[31:0]),
    .p1_en          (p1_valid_a),
    .p1_addr        (p1_row_q),
    .p1_rdata       (p1_rdata[31:0])
  );

  iecc_sram_32x512 u_check_data1 (
    .clk            (clk),
    .external_rst_n (external_rst_n),
    .p0_en          (p0_en),
    .p0_we          (1'b1),
    .p0_wmask       (p0_mask[7:4]),
    .p0_addr        (p0_row),
    .p0_wdata       (p0_wdata[63:32]),
    .p0_rdata       (p0_rdata_unused[63:32]),
    .p1_en          (p1_valid_a),
    .p1_addr        (p1_row_q),
    .p1_rdata       (p1_rdata[63:32])
  );

  iecc_sram_32x512 u_check_data2 (
    .clk            (clk),
    .external_rst_n (external_rst_n),
    .p0_en          (p0_en),
    .p0_we          (1'b1),
    .p0_wmask       (p0_mask[11:8]),
    .p0_addr        (p0_row),
    .p0_wdata       (p0_wdata[95:64]),
    .p0_rdata       (p0_rdata_unused[95:64]),
    .p1_en          (p1_valid_a),
    .p1_addr        (p1_row_q),
    .p1_rdata       (p1_rdata[95:64])
  );

  iecc_sram_32x512 u_check_data3 (
    .clk            (clk),
    .external_rst_n (external_rst_n),
    .p0_en          (p0_en),
    .p0_we          (1'b1),
    .p0_wmask       (p0_mask[15:12]),
    .p0_addr        (p0_row),
    .p0_wdata       (p0_wdata[127:96]),
    .p0_rdata       (p0_rdata_unused[127:96]),
    .p1_en          (p1_valid_a),
    .p1_addr        (p1_row_q),
    .p1_rdata       (p1_rdata[127:96])
  );

  assign p1_half_bytes = p1_half_c ? p1_rdata[127:64] : p1_rdata[63:0];

  // check bytes out
  assign chk_set = p1_valid_c && p1_kind_c == FETCH_READ;
  assign chk_index = p1_index_c;
  assign chk_bytes = p1_half_bytes;
  assign chk_fill_error = p1_error_c;

  assign rmw_chk_valid = p1_valid_c && p1_kind_c == FETCH_RMW;
  assign rmw_chk_index = p1_index_c;
  assign rmw_chk_bytes = p1_half_bytes;
  assign rmw_chk_error = p1_error_c;

  // flush: write back every dirty line, wait for the responses, then invalidate everything
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_draining <= 1'b0;
      flush_line <= '0;
      flush_wait <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (flush_start && !flush_active) begin
        flush_active <= 1'b1;
        flush_draining <= 1'b0;
        flush_line <= '0;
        flush_wait <= '0;
      end else if (flush_active) begin
        if (flush_draining) begin
          if (slot_busy == '0 && !t0.valid && !t1.valid && !t2.valid && !t3.valid) begin
            flush_active <= 1'b0;
            flush_draining <= 1'b0;
            flush_done <= 1'b1;
          end
        end else if (flush_wait != '0) begin
          flush_wait <= flush_wait - 3'd1;
        end else if (grant_flush) begin
          flush_wait <= 3'd5;
        end else if (!(line_present[flush_line] && line_dirty[flush_line])) begin
          if (flush_line == 7'd127) begin
            flush_draining <= 1'b1;
          end else begin
            flush_line <= flush_line + 7'd1;
          end
        end
      end
    end
  end

  // DRAM errors of fills and write-backs
  assign fill_err_valid = fill_beat && r_resp != RESP_OKAY;
  assign fill_err_addr = {slot_fill_addr[fill_beat_slot], 6'd0};
  assign wb_err_valid = wb_b && b_resp != RESP_OKAY;
  assign wb_err_addr = {slot_wb_addr[wb_b_slot], 6'd0};

  assign busy = t0.valid || t1.valid || t2.valid || t3.valid || tag_write_pending || slot_busy != '0
                || rd_look_count != '0 || wr_look_count != '0 || sw_look_count != '0 || rd_retry != '0
                || reserve_valid || fetch_ready != '0 || fetch_want || (wr_bound & ~wr_merge_issued) != '0
                || merge_pick != '0 || p0_en || p1_valid_a || p1_valid_b || p1_valid_c || flush_active || flush_done;

endmodule
