module iecc_sweep
  import iecc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // region to sweep
  input  logic                                start,
  input  logic [4:0]                          start_region,
  input  logic [15:0]                         start_base,
  input  logic [15:0]                         start_limit,
  input  logic [31:6]                         start_carve,
  input  logic                                hold,
  input  logic                                stop,
  output logic                                sweeping,
  output logic [4:0]                          sweep_region,
  output logic [31:6]                         watermark,
  output logic                                watermark_held,
  output logic [31:6]                         watermark_piece,
  output logic [31:6]                         sweep_next,
  output logic                                all_issued,
  output logic                                done,
  output logic                                idle,
  output logic                                quiet,

  // live traffic that the sweep must leave room for
  input  logic                                rd_waiting,
  input  logic [COUNT_BITS-1:0]               rd_count,
  input  logic [OUTSTANDING-1:0]              wr_live,
  input  logic [OUTSTANDING-1:0][31:6]        wr_piece,
  input  logic                                aw_cur_valid,
  input  logic [31:6]                         aw_cur_piece,
  input  logic                                aw_gen_valid,
  input  logic [31:6]                         aw_gen_piece,
  input  logic                                aw_res_valid,
  input  logic [31:6]                         aw_res_piece,

  // manager reads
  output logic                                sweep_ar_valid,
  input  logic                                sweep_ar_ready,
  output logic [4:0]                          sweep_ar_index,
  output logic [31:0]                         sweep_ar_addr,
  input  logic                                r_valid,
  input  logic [5:0]                          r_id,
  input  logic [127:0]                        r_data,
  input  logic [1:0]                          r_resp,

  // check cache
  output logic [SWEEP_ENTRIES-1:0][31:3]      sw_check_addr,
  output logic                                sw_alloc,
  output logic [1:0]                          sw_alloc_index,
  output logic                                sw_merge_valid,
  output logic [1:0]                          sw_merge_index,
  output logic [63:0]                         sw_merge_bytes,
  output logic                                sw_merge_keep,
  input  logic                                sw_merged,

  // DRAM errors
  output logic                                err_valid,
  output logic [31:0]                         err_addr,

  output logic                                busy
);

  logic                                active;
  logic                                armed;
  logic                                stopping;
  logic [31:6]                         last_piece;
  logic [31:0]                         offset;

  logic [SWEEP_ENTRIES-1:0][31:6]      entry_piece;
  logic [31:6]                         head_piece;
  logic [SWEEP_ENTRIES-1:0][2:0]       entry_beats;
  logic [SWEEP_ENTRIES-1:0][63:0]      entry_check;
  logic [SWEEP_ENTRIES-1:0]            entry_failed;
  logic [1:0]                          head;
  logic [1:0]                          tail;
  logic [1:0]                          issue;
  logic [2:0]                          count;
  logic [2:0]                          unissued;
  logic [31:3]                         next_check_addr;

  logic                                write_conflict;
  logic                                room;
  logic                                commit;
  logic                                head_done;
  logic                                reread;
  logic                                reissue;
  logic                                beat;
  logic [1:0]                          beat_entry;
  logic [2:0]                          beat_index;
  logic [1:0][7:0]                     beat_check;

  // next piece, with its check address
  iecc_translate u_translate (
    .piece_addr (sweep_next),
    .offset     (offset),
    .check_addr (next_check_addr)
  );

  // a piece with a live write, or one that may be allocated now, is not read yet
  always_comb begin
    write_conflict = (aw_cur_valid && aw_cur_piece == sweep_next) || (aw_gen_valid && aw_gen_piece == sweep_next)
                     || (aw_res_valid && aw_res_piece == sweep_next);
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      if (wr_live[entry] && wr_piece[entry] == sweep_next) begin
        write_conflict = 1'b1;
      end
    end
  end

  assign room = !rd_waiting && int'(rd_count) < OUTSTANDING / 2;
  assign commit = active && !stopping && !hold && !all_issued && count != 3'(SWEEP_ENTRIES) && room
                  && !write_conflict;
  assign sw_alloc = commit;
  assign sw_alloc_index = tail;

  // the watermark is the oldest piece not merged, else the next to issue
  assign watermark_held = count != '0;
  assign watermark_piece = head_piece;
  assign watermark = watermark_held ? watermark_piece : sweep_next;
  assign idle = !active && !done;
  assign quiet = count == '0;
  assign busy = active || armed || done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      armed <= 1'b0;
      sweeping <= 1'b0;
      stopping <= 1'b0;
      done <= 1'b0;
      head <= '0;
      tail <= '0;
      issue <= '0;
      count <= '0;
      unissued <= '0;
      sweep_region <= '0;
      sweep_next <= '0;
      entry_beats <= '0;
      all_issued <= 1'b0;
    end else begin
      done <= 1'b0;
      // sweeping is raised one cycle after the new bounds, so no compare sees a stale watermark
      sweeping <= armed || (sweeping && active && !stopping);
      armed <= 1'b0;
      if (start && !active) begin
        active <= 1'b1;
        armed <= 1'b1;
        stopping <= 1'b0;
        sweep_region <= start_region;
        sweep_next <= {start_base, 10'd0};
        all_issued <= start_base > start_limit;
      end
      if (stop && active) begin
        stopping <= 1'b1;
        sweeping <= 1'b0;
      end
      // the last piece is known when it is issued, which keeps the bound compare off the issue decision
      if (commit) begin
        all_issued <= sweep_next == last_piece;
        sweep_next <= sweep_next + 26'd1;
        tail <= tail + 2'd1;
        entry_beats[tail] <= '0;
      end
      if (sweep_ar_valid && sweep_ar_ready && !reissue) begin
        issue <= issue + 2'd1;
      end
      unissued <= unissued + {2'd0, commit} - {2'd0, sweep_ar_valid && sweep_ar_ready && !reissue};
      if (beat) begin
        entry_beats[beat_entry] <= beat_index + 3'd1;
      end
      if (sweep_ar_ready && reissue) begin
        entry_beats[head] <= '0;
      end
      if (sw_merged) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, commit} - {2'd0, sw_merged};
      // a finished region stays sweeping through the cycle of done, until its protected bit is set
      if (active && count == '0 && !commit && (stopping || all_issued) && !armed) begin
        active <= 1'b0;
        sweeping <= !stopping;
        done <= !stopping;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !active) begin
      last_piece <= {start_limit, 10'h3ff};
      offset <= {start_carve, 6'd0} - {3'd0, start_base, 13'd0};
    end
    if (commit) begin
      entry_piece[tail] <= sweep_next;
      sw_check_addr[tail] <= next_check_addr;
    end
    // copy of the oldest piece in flight, for the watermark compares
    if (commit && (count == '0 || (count == 3'd1 && sw_merged))) begin
      head_piece <= sweep_next;
    end else if (sw_merged) begin
      head_piece <= entry_piece[head + 2'd1];
    end
  end

  // A piece that DRAM answered with an error is read again before anything is merged, since its check
  // bytes would protect data that the sweep never got. The read again waits for room as a new piece
  // does. A stopping sweep merges its pieces with no byte written, which frees their cache bindings
  // whatever their reads returned.
  assign head_done = count != '0 && entry_beats[head] == 3'd4;
  assign reread = head_done && entry_failed[head] && !stopping;
  assign reissue = reread && room;

  // reads in entry order, a read again first
  assign sweep_ar_valid = reissue || unissued != '0;
  assign sweep_ar_index = {3'b111, reissue ? head : issue};
  assign sweep_ar_addr = {entry_piece[reissue ? head : issue], 6'd0};

  // read beats are encoded as they arrive
  assign beat = r_valid && r_id[5] && r_id[4:2] == 3'b111;
  assign beat_entry = r_id[1:0];
  assign beat_index = entry_beats[beat_entry];

  for (genvar word = 0; word < 2; word++) begin : g_encode
    iecc_secded_enc u_encoder (
      .data  (r_data[64*word +: 64]),
      .check (beat_check[word])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_failed <= '0;
    end else begin
      if (commit) begin
        entry_failed[tail] <= 1'b0;
      end
      if (sweep_ar_ready && reissue) begin
        entry_failed[head] <= 1'b0;
      end
      if (beat && r_resp != RESP_OKAY) begin
        entry_failed[beat_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // constant slices per beat, since the netlist form of a variable part select on the left is a
    // shift by a negative amount, which the simulator gets wrong
    if (beat) begin
      for (int part = 0; part < 4; part++) begin
        if (int'(beat_index[1:0]) == part) begin
          entry_check[beat_entry][16*part +: 16] <= beat_check;
        end
      end
    end
  end

  // merges strictly in address order
  assign sw_merge_valid = head_done && (!entry_failed[head] || stopping);
  assign sw_merge_keep = !entry_failed[head] && !stopping;
  assign sw_merge_index = head;
  assign sw_merge_bytes = entry_check[head];

  assign err_valid = beat && r_resp != RESP_OKAY;
  assign err_addr = {entry_piece[beat_entry], 6'd0};

endmodule
