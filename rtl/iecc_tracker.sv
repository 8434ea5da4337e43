module iecc_tracker
  import iecc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 external_rst_n,

  // lookup results
  input  logic                                 res_valid,
  input  logic                                 res_write,
  input  logic [31:0]                          res_addr,
  input  logic [PAYLOAD_WIDTH-1:0]             res_payload,
  input  logic [4:0]                           res_region,
  input  logic                                 res_checked,
  input  logic                                 res_private,
  input  logic [31:0]                          res_offset,
  output logic                                 rd_pop,
  output logic                                 wr_pop,

  // region state
  input  logic [31:0]                          region_protected,
  input  logic                                 sweeping,
  input  logic [4:0]                           sweep_region,
  input  logic                                 watermark_held,
  input  logic [31:6]                          watermark_piece,
  input  logic [31:6]                          sweep_next,
  input  logic                                 sweep_all_issued,

  // read entries
  output logic [OUTSTANDING-1:0]               rd_live,
  output logic [OUTSTANDING-1:0][1:0]          rd_mode,
  output logic [OUTSTANDING-1:0][31:6]         rd_piece,
  output logic [OUTSTANDING-1:0][1:0]          rd_first,
  output logic [OUTSTANDING-1:0][1:0]          rd_last_beat,
  output logic [OUTSTANDING-1:0]               rd_last_piece,
  output logic [OUTSTANDING-1:0][3:0]          rd_id,
  output logic [OUTSTANDING-1:0][4:0]          rd_region,
  output logic [OUTSTANDING-1:0][31:3]         rd_check_addr,
  output logic [COUNT_BITS-1:0]                rd_count,
  output logic                                 rd_alloc,
  output logic [ENTRY_BITS-1:0]                rd_alloc_index,
  output logic [ENTRY_BITS-1:0]                rd_oldest,
  input  logic                                 rd_free,
  input  logic [OUTSTANDING-1:0]               rd_data_in,
  input  logic [OUTSTANDING-1:0]               rd_check_in,
  output logic                                 ar_waiting,

  // manager AR of live reads
  output logic                                 live_ar_valid,
  input  logic                                 live_ar_ready,
  output logic [31:0]                          live_ar_addr,
  output logic [1:0]                           live_ar_len,
  output logic [ENTRY_BITS-1:0]                live_ar_index,
  output logic [3:0]                           live_ar_cache,
  output logic [2:0]                           live_ar_prot,
  output logic [3:0]                           live_ar_qos,

  // write entries
  output logic [OUTSTANDING-1:0]               wr_live,
  output logic [OUTSTANDING-1:0][1:0]          wr_mode,
  output logic [OUTSTANDING-1:0][31:6]         wr_piece,
  output logic [OUTSTANDING-1:0][1:0]          wr_first,
  output logic [OUTSTANDING-1:0][1:0]          wr_last_beat,
  output logic [OUTSTANDING-1:0][4:0]          wr_region,
  output logic [OUTSTANDING-1:0][31:3]         wr_check_addr,
  output logic [OUTSTANDING-1:0][3:0]          wr_cache,
  output logic [OUTSTANDING-1:0][2:0]          wr_prot,
  output logic [OUTSTANDING-1:0][3:0]          wr_qos,
  output logic                                 wr_alloc,
  output logic [ENTRY_BITS-1:0]                wr_alloc_index,
  output logic [ENTRY_BITS-1:0]                wr_oldest,
  output logic [OUTSTANDING-1:0]               wr_deps_clear,
  output logic [OUTSTANDING-1:0]               wr_reads_checked,
  output logic [OUTSTANDING-1:0]               wr_write_deps_clear,
  output logic [OUTSTANDING-1:0]               wr_b_done,
  output logic [OUTSTANDING-1:0]               wr_final_seen,
  input  logic [OUTSTANDING-1:0]               wr_final,
  input  logic [OUTSTANDING-1:0]               wr_data_done,
  input  logic [OUTSTANDING-1:0]               wr_poisoned,
  input  logic                                 wr_merged,
  input  logic [ENTRY_BITS-1:0]                wr_merged_index,
  input  logic                                 wr_merged_lost,

  // manager B of live writes
  input  logic                                 live_b_valid,
  input  logic [ENTRY_BITS-1:0]                live_b_index,
  input  logic [1:0]                           live_b_resp,

  // subordinate B
  output logic                                 sub_b_valid,
  input  logic                                 sub_b_ready,
  output logic [3:0]                           sub_b_id,
  output logic [1:0]                           sub_b_resp,

  // write pieces that may still be allocated, for the sweep
  output logic                                 aw_cur_valid,
  output logic [31:6]                          aw_cur_piece,
  output logic                                 aw_gen_valid,
  output logic [31:6]                          aw_gen_piece,
  output logic                                 aw_res_valid,
  output logic [31:6]                          aw_res_piece,

  // DRAM write errors
  output logic                                 b_err_valid,
  output logic [31:0]                          b_err_addr,
  output logic [4:0]                           b_err_region,

  output logic                                 writes_idle,
  output logic                                 idle
);

  // a < b for piece addresses as a balanced tree of two-bit groups, rather than a ripple compare
  function automatic logic piece_below(input logic [31:6] a, input logic [31:6] b);
    logic [15:0] less;
    logic [15:0] same;
    logic [31:0] wide_a;
    logic [31:0] wide_b;
    wide_a = {6'd0, a};
    wide_b = {6'd0, b};
    for (int group = 0; group < 16; group++) begin
      less[group] = wide_a[2*group +: 2] < wide_b[2*group +: 2];
      same[group] = wide_a[2*group +: 2] == wide_b[2*group +: 2];
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int group = 0; group + span < 16; group += 2 * span) begin
        less[group] = less[group + span] || (same[group + span] && less[group]);
        same[group] = same[group + span] && same[group];
      end
    end
    return less[0];
  endfunction

  // read side pieces
  logic        ar_cur_valid;
  logic [31:6] ar_cur_piece;
  logic [1:0]  ar_cur_first;
  logic [1:0]  ar_cur_last_beat;
  logic        ar_cur_last_piece;
  logic [3:0]  ar_cur_id;
  logic [3:0]  ar_cur_cache;
  logic [2:0]  ar_cur_prot;
  logic [3:0]  ar_cur_qos;
  logic [4:0]  ar_cur_region;
  logic        ar_cur_checked;
  logic        ar_cur_private;
  logic        ar_cur_unsupported;
  logic [31:0] ar_cur_offset;
  logic        ar_load_res;
  logic        ar_load_gen;
  logic        ar_gen_valid;
  logic [31:6] ar_gen_piece;
  logic [31:6] ar_res_piece;
  logic        ar_busy;
  logic [31:3] ar_check_addr;

  // write side pieces
  logic [1:0]  aw_cur_first;
  logic [1:0]  aw_cur_last_beat;
  logic        aw_cur_last_piece;
  logic [3:0]  aw_cur_id;
  logic [3:0]  aw_cur_cache;
  logic [2:0]  aw_cur_prot;
  logic [3:0]  aw_cur_qos;
  logic [4:0]  aw_cur_region;
  logic        aw_cur_checked;
  logic        aw_cur_private;
  logic        aw_cur_unsupported;
  logic [31:0] aw_cur_offset;
  logic        aw_load_res;
  logic        aw_load_gen;
  logic        aw_busy;
  logic [31:3] aw_check_addr;

  // entry pointers
  logic [ENTRY_BITS-1:0] rd_tail;
  logic [ENTRY_BITS-1:0] rd_head;
  logic [ENTRY_BITS-1:0] wr_tail;
  logic [ENTRY_BITS-1:0] wr_head;

  // allocation
  logic                   rd_take;
  logic                   wr_take;
  logic                   rd_full;
  logic                   wr_full;
  logic [COUNT_BITS-1:0]  wr_count;
  logic [1:0]             rd_new_mode;
  logic [1:0]             wr_new_mode;
  logic                   rd_sweep_match;
  logic                   wr_sweep_match;
  logic                   wr_wait;
  logic                   rd_hazard;

  // write hazard matches of the offered read piece, and sweep compares of the offered write piece
  logic [OUTSTANDING-1:0] ar_match;
  logic [OUTSTANDING-1:0] ar_match_next;
  logic [OUTSTANDING-1:0] ar_match_res;
  logic [OUTSTANDING-1:0] ar_match_gen;
  logic                   aw_is_ar_cur;
  logic                   aw_is_ar_gen;
  logic                   aw_is_ar_res;
  logic                   aw_gen_below_watermark;
  logic                   aw_gen_below_next;
  logic                   aw_res_below_watermark;
  logic                   aw_res_below_next;
  logic                   aw_cur_below_watermark;
  logic                   aw_cur_below_next;
  logic                   aw_below_watermark;
  logic                   aw_below_next;
  logic                   ar_gen_below_watermark;
  logic                   ar_res_below_watermark;
  logic                   ar_cur_below_watermark;
  logic                   ar_below_watermark;

  // write entry state
  logic [OUTSTANDING-1:0]                  wr_last_piece;
  logic [OUTSTANDING-1:0][3:0]             wr_id;
  logic [OUTSTANDING-1:0][1:0]             wr_b_resp;
  logic [OUTSTANDING-1:0]                  wr_lost;
  logic [OUTSTANDING-1:0]                  wr_merged_flag;
  logic [OUTSTANDING-1:0]                  wr_complete;
  logic [OUTSTANDING-1:0][OUTSTANDING-1:0] write_deps;
  logic [OUTSTANDING-1:0][OUTSTANDING-1:0] read_deps;
  logic [OUTSTANDING-1:0]                  new_write_deps;
  logic [OUTSTANDING-1:0]                  new_read_deps;
  logic [OUTSTANDING-1:0]                  rd_same_piece;
  logic [OUTSTANDING-1:0]                  wr_blocks_reads;
  logic                                    wr_release;
  logic [1:0]                              piece_resp;
  logic [1:0]                              burst_resp;
  logic [OUTSTANDING-1:0]                  rd_tail_onehot;

  // live read AR issue
  logic [ENTRY_BITS-1:0]  ar_issue;
  logic [COUNT_BITS-1:0]  ar_pending;
  logic                   ar_from_entry;
  logic                   ar_skip;
  logic                   ar_advance;

  // pieces of both directions
  iecc_piece_gen u_ar_pieces (
    .clk             (clk),
    .rst_n           (rst_n),
    .external_rst_n  (external_rst_n),
    .in_valid        (res_valid && !res_write),
    .in_addr         (res_addr),
    .in_payload      (res_payload),
    .in_region       (res_region),
    .in_checked      (res_checked),
    .in_private      (res_private),
    .in_offset       (res_offset),
    .pop             (rd_pop),
    .take            (rd_take),
    .cur_valid       (ar_cur_valid),
    .cur_piece       (ar_cur_piece),
    .cur_first       (ar_cur_first),
    .cur_last_beat   (ar_cur_last_beat),
    .cur_last_piece  (ar_cur_last_piece),
    .cur_id          (ar_cur_id),
    .cur_cache       (ar_cur_cache),
    .cur_prot        (ar_cur_prot),
    .cur_qos         (ar_cur_qos),
    .cur_region      (ar_cur_region),
    .cur_checked     (ar_cur_checked),
    .cur_private     (ar_cur_private),
    .cur_unsupported (ar_cur_unsupported),
    .cur_offset      (ar_cur_offset),
    .load_res        (ar_load_res),
    .load_gen        (ar_load_gen),
    .gen_valid       (ar_gen_valid),
    .gen_piece       (ar_gen_piece),
    .res_piece       (ar_res_piece),
    .busy            (ar_busy)
  );

  iecc_piece_gen u_aw_pieces (
    .clk             (clk),
    .rst_n           (rst_n),
    .external_rst_n  (external_rst_n),
    .in_valid        (res_valid && res_write),
    .in_addr         (res_addr),
    .in_payload      (res_payload),
    .in_region       (res_region),
    .in_checked      (res_checked),
    .in_private      (res_private),
    .in_offset       (res_offset),
    .pop             (wr_pop),
    .take            (wr_take),
    .cur_valid       (aw_cur_valid),
    .cur_piece       (aw_cur_piece),
    .cur_first       (aw_cur_first),
    .cur_last_beat   (aw_cur_last_beat),
    .cur_last_piece  (aw_cur_last_piece),
    .cur_id          (aw_cur_id),
    .cur_cache       (aw_cur_cache),
    .cur_prot        (aw_cur_prot),
    .cur_qos         (aw_cur_qos),
    .cur_region      (aw_cur_region),
    .cur_checked     (aw_cur_checked),
    .cur_private     (aw_cur_private),
    .cur_unsupported (aw_cur_unsupported),
    .cur_offset      (aw_cur_offset),
    .load_res        (aw_load_res),
    .load_gen        (aw_load_gen),
    .gen_valid       (aw_gen_valid),
    .gen_piece       (aw_gen_piece),
    .res_piece       (aw_res_piece),
    .busy            (aw_busy)
  );

  assign aw_res_valid = res_valid && res_write;
  assign ar_waiting = ar_cur_valid;
  assign idle = !ar_busy && !aw_busy && rd_count == '0 && wr_count == '0;
  assign writes_idle = !aw_busy && wr_count == '0;

  iecc_translate u_ar_translate (
    .piece_addr (ar_cur_piece),
    .offset     (ar_cur_offset),
    .check_addr (ar_check_addr)
  );

  iecc_translate u_aw_translate (
    .piece_addr (aw_cur_piece),
    .offset     (aw_cur_offset),
    .check_addr (aw_check_addr)
  );

  // write hazards of the read piece, kept one cycle ahead so that allocation only reads flops
  assign aw_is_ar_cur = aw_cur_piece == ar_cur_piece;
  assign aw_is_ar_gen = aw_cur_piece == ar_gen_piece;
  assign aw_is_ar_res = aw_cur_piece == ar_res_piece;

  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      ar_match_res[entry] = wr_piece[entry] == ar_res_piece;
      ar_match_gen[entry] = wr_piece[entry] == ar_gen_piece;
      if (ar_load_gen) begin
        ar_match_next[entry] = ar_match_gen[entry];
      end else if (ar_load_res) begin
        ar_match_next[entry] = ar_match_res[entry];
      end else begin
        ar_match_next[entry] = ar_match[entry];
      end
      if (wr_take && int'(wr_tail) == entry) begin
        if (ar_load_gen) begin
          ar_match_next[entry] = aw_is_ar_gen;
        end else if (ar_load_res) begin
          ar_match_next[entry] = aw_is_ar_res;
        end else begin
          ar_match_next[entry] = aw_is_ar_cur;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_match <= '0;
    end else begin
      ar_match <= ar_match_next;
    end
  end

  // watermark compares of the write piece, one cycle ahead. A stale compare can only make a write wait.
  // Every candidate piece is compared with both watermark sources, and the selects follow the compares.
  // Once the last piece is issued every piece of the region is below the next one, which wraps to 0
  // for a region that ends at 2^32.
  assign aw_gen_below_next = sweep_all_issued || piece_below(aw_gen_piece, sweep_next);
  assign aw_res_below_next = sweep_all_issued || piece_below(aw_res_piece, sweep_next);
  assign aw_cur_below_next = sweep_all_issued || piece_below(aw_cur_piece, sweep_next);
  assign aw_gen_below_watermark = watermark_held ? piece_below(aw_gen_piece, watermark_piece) : aw_gen_below_next;
  assign aw_res_below_watermark = watermark_held ? piece_below(aw_res_piece, watermark_piece) : aw_res_below_next;
  assign aw_cur_below_watermark = watermark_held ? piece_below(aw_cur_piece, watermark_piece) : aw_cur_below_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_below_watermark <= 1'b0;
      aw_below_next <= 1'b0;
    end else if (aw_load_gen) begin
      aw_below_watermark <= aw_gen_below_watermark;
      aw_below_next <= aw_gen_below_next;
    end else if (aw_load_res) begin
      aw_below_watermark <= aw_res_below_watermark;
      aw_below_next <= aw_res_below_next;
    end else begin
      aw_below_watermark <= aw_cur_below_watermark;
      aw_below_next <= aw_cur_below_next;
    end
  end

  // the same for the read piece. A stale compare can only pass through a read that the watermark has
  // just passed, which returns the data as read.
  assign ar_gen_below_watermark = watermark_held ? piece_below(ar_gen_piece, watermark_piece)
                                                  : sweep_all_issued || piece_below(ar_gen_piece, sweep_next);
  assign ar_res_below_watermark = watermark_held ? piece_below(ar_res_piece, watermark_piece)
                                                  : sweep_all_issued || piece_below(ar_res_piece, sweep_next);
  assign ar_cur_below_watermark = watermark_held ? piece_below(ar_cur_piece, watermark_piece)
                                                  : sweep_all_issued || piece_below(ar_cur_piece, sweep_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_below_watermark <= 1'b0;
    end else if (ar_load_gen) begin
      ar_below_watermark <= ar_gen_below_watermark;
    end else if (ar_load_res) begin
      ar_below_watermark <= ar_res_below_watermark;
    end else begin
      ar_below_watermark <= ar_cur_below_watermark;
    end
  end

  // modes
  assign rd_sweep_match = sweeping && ar_cur_region == sweep_region;
  assign wr_sweep_match = sweeping && aw_cur_region == sweep_region;

  always_comb begin
    if (ar_cur_private || ar_cur_unsupported) begin
      rd_new_mode = MODE_ERROR;
    end else if (ar_cur_checked && (region_protected[ar_cur_region]
                 || (rd_sweep_match && ar_below_watermark))) begin
      rd_new_mode = MODE_CHECKED;
    end else begin
      rd_new_mode = MODE_PASS;
    end
  end

  always_comb begin
    if (aw_cur_private || aw_cur_unsupported) begin
      wr_new_mode = MODE_ERROR;
    end else if (aw_cur_checked && (region_protected[aw_cur_region]
                 || (wr_sweep_match && aw_below_watermark))) begin
      wr_new_mode = MODE_CHECKED;
    end else begin
      wr_new_mode = MODE_PASS;
    end
  end

  // a write to a piece that the sweep has issued but not merged waits
  assign wr_wait = aw_cur_checked && !aw_cur_private && !aw_cur_unsupported && wr_sweep_match
                   && !region_protected[aw_cur_region] && !aw_below_watermark && aw_below_next;

  // allocation
  assign rd_full = int'(rd_count) == OUTSTANDING;
  assign wr_full = int'(wr_count) == OUTSTANDING;
  assign rd_hazard = |(ar_match & wr_blocks_reads);
  assign rd_take = ar_cur_valid && !rd_full && !rd_hazard;
  assign wr_take = aw_cur_valid && !wr_full && !wr_wait;

  assign rd_alloc = rd_take;
  assign rd_alloc_index = rd_tail;
  assign rd_oldest = rd_head;
  assign wr_alloc = wr_take;
  assign wr_alloc_index = wr_tail;
  assign wr_oldest = wr_head;

  // read entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_live <= '0;
      rd_tail <= '0;
      rd_head <= '0;
      rd_count <= '0;
    end else begin
      if (rd_take) begin
        rd_live[rd_tail] <= 1'b1;
        rd_tail <= next_entry(rd_tail);
      end
      if (rd_free) begin
        rd_live[rd_head] <= 1'b0;
        rd_head <= next_entry(rd_head);
      end
      if (rd_take && !rd_free) begin
        rd_count <= rd_count + 1'b1;
      end else if (rd_free && !rd_take) begin
        rd_count <= rd_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      rd_mode[rd_tail] <= rd_new_mode;
      rd_piece[rd_tail] <= ar_cur_piece;
      rd_first[rd_tail] <= ar_cur_first;
      rd_last_beat[rd_tail] <= ar_cur_last_beat;
      rd_last_piece[rd_tail] <= ar_cur_last_piece;
      rd_id[rd_tail] <= ar_cur_id;
      rd_region[rd_tail] <= ar_cur_region;
      rd_check_addr[rd_tail] <= ar_check_addr;
    end
  end

  // live read AR, at allocation when nothing older waits, else from the entry
  logic [OUTSTANDING-1:0][3:0] rd_cache;
  logic [OUTSTANDING-1:0][2:0] rd_prot;
  logic [OUTSTANDING-1:0][3:0] rd_qos;

  always_ff @(posedge clk) begin
    if (rd_take) begin
      rd_cache[rd_tail] <= ar_cur_cache;
      rd_prot[rd_tail] <= ar_cur_prot;
      rd_qos[rd_tail] <= ar_cur_qos;
    end
  end

  assign ar_from_entry = ar_pending != '0;
  assign ar_skip = ar_from_entry ? rd_mode[ar_issue] == MODE_ERROR : rd_take && rd_new_mode == MODE_ERROR;

  always_comb begin
    if (ar_from_entry) begin
      live_ar_valid = rd_mode[ar_issue] != MODE_ERROR;
      live_ar_addr = {rd_piece[ar_issue], rd_first[ar_issue], 4'd0};
      live_ar_len = rd_last_beat[ar_issue];
      live_ar_index = ar_issue;
      live_ar_cache = rd_cache[ar_issue];
      live_ar_prot = rd_prot[ar_issue];
      live_ar_qos = rd_qos[ar_issue];
    end else begin
      live_ar_valid = rd_take && !ar_cur_private && !ar_cur_unsupported;
      live_ar_addr = {ar_cur_piece, ar_cur_first, 4'd0};
      live_ar_len = ar_cur_last_beat;
      live_ar_index = rd_tail;
      live_ar_cache = ar_cur_cache;
      live_ar_prot = ar_cur_prot;
      live_ar_qos = ar_cur_qos;
    end
  end

  assign ar_advance = (live_ar_valid && live_ar_ready) || ar_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_issue <= '0;
      ar_pending <= '0;
    end else begin
      if (ar_advance) begin
        ar_issue <= next_entry(ar_issue);
      end
      if (rd_take && !ar_advance) begin
        ar_pending <= ar_pending + 1'b1;
      end else if (ar_advance && !rd_take) begin
        ar_pending <= ar_pending - 1'b1;
      end
    end
  end

  // write entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_live <= '0;
      wr_tail <= '0;
      wr_head <= '0;
      wr_count <= '0;
      wr_b_done <= '0;
      wr_merged_flag <= '0;
      wr_lost <= '0;
    end else begin
      if (live_b_valid) begin
        wr_b_done[live_b_index] <= 1'b1;
      end
      if (wr_merged) begin
        wr_merged_flag[wr_merged_index] <= 1'b1;
        wr_lost[wr_merged_index] <= wr_merged_lost;
      end
      if (wr_take) begin
        wr_live[wr_tail] <= 1'b1;
        wr_b_done[wr_tail] <= 1'b0;
        wr_merged_flag[wr_tail] <= 1'b0;
        wr_lost[wr_tail] <= 1'b0;
        wr_tail <= next_entry(wr_tail);
      end
      if (wr_release) begin
        wr_live[wr_head] <= 1'b0;
        wr_head <= next_entry(wr_head);
      end
      if (wr_take && !wr_release) begin
        wr_count <= wr_count + 1'b1;
      end else if (wr_release && !wr_take) begin
        wr_count <= wr_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      wr_mode[wr_tail] <= wr_new_mode;
      wr_piece[wr_tail] <= aw_cur_piece;
      wr_first[wr_tail] <= aw_cur_first;
      wr_last_beat[wr_tail] <= aw_cur_last_beat;
      wr_last_piece[wr_tail] <= aw_cur_last_piece;
      wr_id[wr_tail] <= aw_cur_id;
      wr_region[wr_tail] <= aw_cur_region;
      wr_check_addr[wr_tail] <= aw_check_addr;
      wr_cache[wr_tail] <= aw_cur_cache;
      wr_prot[wr_tail] <= aw_cur_prot;
      wr_qos[wr_tail] <= aw_cur_qos;
    end
    if (live_b_valid) begin
      wr_b_resp[live_b_index] <= live_b_resp;
    end
  end

  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      case (wr_mode[entry])
        MODE_ERROR: wr_complete[entry] = wr_live[entry] && wr_data_done[entry];
        MODE_CHECKED: wr_complete[entry] = wr_live[entry] && wr_b_done[entry] && wr_merged_flag[entry];
        default: wr_complete[entry] = wr_live[entry] && wr_b_done[entry];
      endcase
    end
  end

  // dependencies of each write: earlier writes on its piece, and reads on it that came first. A read
  // stops counting once its data is back and its check bytes are fetched, never waiting for its decode.
  always_comb begin
    rd_tail_onehot = '0;
    rd_tail_onehot[rd_tail] = 1'b1;
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      new_write_deps[entry] = wr_live[entry] && !wr_complete[entry] && wr_piece[entry] == aw_cur_piece;
      rd_same_piece[entry] = rd_piece[entry] == aw_cur_piece;
    end
    new_read_deps = rd_live & rd_same_piece;
    if (rd_take && aw_is_ar_cur) begin
      new_read_deps = new_read_deps | rd_tail_onehot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_deps <= '0;
      read_deps <= '0;
    end else begin
      for (int entry = 0; entry < OUTSTANDING; entry++) begin
        if (wr_take && int'(wr_tail) == entry) begin
          write_deps[entry] <= new_write_deps;
          read_deps[entry] <= new_read_deps;
        end else begin
          write_deps[entry] <= write_deps[entry] & wr_live & ~wr_complete;
          read_deps[entry] <= read_deps[entry] & rd_live & ~(rd_data_in & rd_check_in);
          // a read allocated before this write's data is final is waited for
          if (rd_take && ar_match[entry] && wr_live[entry] && !wr_final_seen[entry]) begin
            read_deps[entry][rd_tail] <= 1'b1;
          end
        end
      end
    end
  end

  // reads see a write as final one cycle late, and its AW waits for the same view, so that a read
  // allocated in that cycle is always among the write's dependencies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_final_seen <= '0;
      wr_blocks_reads <= '0;
    end else begin
      wr_final_seen <= wr_live & wr_final;
      wr_blocks_reads <= wr_live & wr_final & ~wr_complete;
    end
  end

  // the manager AW waits for the data of the reads, the merge for their check bytes
  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      wr_write_deps_clear[entry] = write_deps[entry] == '0;
      wr_deps_clear[entry] = write_deps[entry] == '0 && (read_deps[entry] & ~rd_data_in) == '0;
      wr_reads_checked[entry] = (read_deps[entry] & ~rd_check_in) == '0;
    end
  end

  // release in order, one B per burst with the worst code of its pieces
  always_comb begin
    if (wr_mode[wr_head] == MODE_ERROR) begin
      piece_resp = RESP_SLVERR;
    end else if (wr_poisoned[wr_head] || wr_lost[wr_head]) begin
      piece_resp = worse_resp(wr_b_resp[wr_head], RESP_SLVERR);
    end else begin
      piece_resp = wr_b_resp[wr_head];
    end
  end

  assign wr_release = wr_complete[wr_head] && (!wr_last_piece[wr_head] || sub_b_ready);
  assign sub_b_valid = wr_release && wr_last_piece[wr_head];
  assign sub_b_id = wr_id[wr_head];
  assign sub_b_resp = worse_resp(burst_resp, piece_resp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_resp <= RESP_OKAY;
    end else if (wr_release) begin
      burst_resp <= wr_last_piece[wr_head] ? RESP_OKAY : worse_resp(burst_resp, piece_resp);
    end
  end

  // DRAM write errors
  assign b_err_valid = live_b_valid && live_b_resp != RESP_OKAY;
  assign b_err_addr = {wr_piece[live_b_index], wr_first[live_b_index], 4'd0};
  assign b_err_region = wr_region[live_b_index];

endmodule
