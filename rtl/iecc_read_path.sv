module iecc_read_path
  import iecc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // read entries
  input  logic [OUTSTANDING-1:0]         rd_live,
  input  logic [OUTSTANDING-1:0][1:0]    rd_mode,
  input  logic [OUTSTANDING-1:0][31:6]   rd_piece,
  input  logic [OUTSTANDING-1:0][1:0]    rd_first,
  input  logic [OUTSTANDING-1:0][1:0]    rd_last_beat,
  input  logic [OUTSTANDING-1:0]         rd_last_piece,
  input  logic [OUTSTANDING-1:0][3:0]    rd_id,
  input  logic [OUTSTANDING-1:0][4:0]    rd_region,
  input  logic                           rd_alloc,
  input  logic [ENTRY_BITS-1:0]          rd_alloc_index,
  output logic                           rd_free,
  output logic [OUTSTANDING-1:0]         rd_data_in,

  // check bytes of checked read entries, in any order
  input  logic                           chk_set,
  input  logic [ENTRY_BITS-1:0]          chk_index,
  input  logic [63:0]                    chk_bytes,
  input  logic                           chk_fill_error,

  // manager read beats
  input  logic [5:0]                     r_id,
  input  logic [127:0]                   r_data,
  input  logic [1:0]                     r_resp,
  input  logic [OUTSTANDING-1:0]         r_live_entry,
  input  logic [OUTSTANDING-1:0]         r_rmw_entry,

  // read-modify-write reads of write entries
  input  logic [OUTSTANDING-1:0][63:0]   wr_check,
  input  logic [OUTSTANDING-1:0]         wr_check_error,
  input  logic [OUTSTANDING-1:0][7:0]    wr_mixed,
  input  logic [OUTSTANDING-1:0][31:6]   wr_piece,
  input  logic [OUTSTANDING-1:0][1:0]    wr_first,
  input  logic [OUTSTANDING-1:0][1:0]    wr_last_beat,
  input  logic [OUTSTANDING-1:0][4:0]    wr_region,
  output logic                           rmw_next_valid,
  output logic [ENTRY_BITS-1:0]          rmw_next_index,
  output logic [1:0]                     rmw_next_beat,
  output logic                           rmw_valid,
  output logic [ENTRY_BITS-1:0]          rmw_index,
  output logic [1:0]                     rmw_beat,
  output logic [127:0]                   rmw_data,
  output logic [1:0]                     rmw_bad,

  // subordinate read beats
  output logic                           sub_r_push,
  output logic [3:0]                     sub_r_id,
  output logic [127:0]                   sub_r_data,
  output logic [1:0]                     sub_r_resp,
  output logic                           sub_r_last,
  input  logic [2:0]                     sub_r_count,

  // error log
  output logic                           log_valid,
  output logic [1:0]                     log_corrected,
  output logic [1:0]                     log_uncorrected,
  output logic [31:0]                    log_addr,
  output logic [7:0]                     log_syndrome,
  output logic                           log_ue,
  output logic                           log_dram,
  output logic                           log_from_write,
  output logic [4:0]                     log_region,

  output logic                           busy
);

  localparam int RESP_BITS = 2;

  // buffer of beats, slot {entry, beat}
  logic [BEAT_ROWS-1:0][127:0]           buffer_data;
  logic [BEAT_ROWS-1:0][RESP_BITS-1:0]   buffer_resp;
  logic [BEAT_ROWS-1:0]                  buffer_valid;
  logic [OUTSTANDING-1:0][1:0]           received;
  logic [OUTSTANDING-1:0][1:0]           rmw_received;

  logic [OUTSTANDING-1:0]                beats_done;

  // check bytes per entry
  logic [OUTSTANDING-1:0]                check_valid;
  logic [OUTSTANDING-1:0][63:0]          check_bytes;
  logic [OUTSTANDING-1:0]                check_error;
  logic                                  head_check_ready;

  // drain
  logic [ENTRY_BITS-1:0]                 head;
  logic [1:0]                            head_beat;
  logic [ROW_BITS-1:0]                   head_row;
  logic [1:0]                            head_mode;
  logic [1:0]                            head_abs;
  logic [OUTSTANDING-1:0]                head_select;
  logic                                  rmw_beat_in;
  logic [ENTRY_BITS-1:0]                 beat_entry;
  logic                                  bypass;
  logic                                  head_data_ready;
  logic                                  credit;
  logic                                  drain;
  logic                                  head_live;
  logic                                  drain_last;
  logic [2:0]                            in_flight;
  logic [OUTSTANDING-1:0][1:0]           rmw_entry_abs;
  logic [1:0]                            rmw_k;
  logic [1:0]                            rmw_abs;
  logic [15:0]                           rmw_check;
  logic [1:0]                            rmw_mixed;
  logic [31:6]                           rmw_piece;
  logic [1:0]                            rmw_first;
  logic [4:0]                            rmw_region;

  // S1: beat selected, check bytes attached
  logic                                  s1_valid;
  logic                                  s1_rmw;
  logic [1:0]                            s1_mode;
  logic [127:0]                          s1_data;
  logic [15:0]                           s1_check;
  logic [1:0]                            s1_resp;
  logic                                  s1_error;
  logic [ENTRY_BITS-1:0]                 s1_entry;
  logic [1:0]                            s1_beat;
  logic [31:4]                           s1_addr;
  logic [31:4]                           s1_piece_addr;
  logic [3:0]                            s1_id;
  logic                                  s1_last;
  logic [4:0]                            s1_region;
  logic [1:0]                            s1_mixed;

  // S2: syndromes
  logic                                  s2_valid;
  logic                                  s2_rmw;
  logic [1:0]                            s2_mode;
  logic [127:0]                          s2_raw;
  logic [1:0]                            s2_resp;
  logic                                  s2_error;
  logic [ENTRY_BITS-1:0]                 s2_entry;
  logic [1:0]                            s2_beat;
  logic [31:4]                           s2_addr;
  logic [31:4]                           s2_piece_addr;
  logic [3:0]                            s2_id;
  logic                                  s2_last;
  logic [4:0]                            s2_region;
  logic [1:0]                            s2_mixed;
  logic [127:0]                          corrected_data;
  logic [1:0][7:0]                       syndrome;
  logic [1:0]                            word_corrected;
  logic [1:0]                            word_uncorrectable;
  logic                                  decode_load;

  // S3: result
  logic                                  s3_valid;
  logic                                  s3_rmw;
  logic [127:0]                          s3_data;
  logic [1:0]                            s3_resp;
  logic [ENTRY_BITS-1:0]                 s3_entry;
  logic [1:0]                            s3_beat;
  logic [3:0]                            s3_id;
  logic                                  s3_last;
  logic [1:0]                            s3_bad;
  logic [1:0]                            s2_log_corrected;
  logic [1:0]                            s2_log_uncorrected;
  logic                                  s2_dram;
  logic                                  s2_checked;
  logic [1:0]                            s3_result_resp;
  logic [1:0]                            s3_result_bad;

  // incoming beats, with one-hot entry selects from the port register
  assign rmw_beat_in = r_rmw_entry != '0;
  assign beat_entry = r_id[ENTRY_BITS-1:0];

  // head of the drain
  always_comb begin
    head_select = '0;
    head_select[head] = 1'b1;
  end

  assign head_row = ROW_BITS'({head, head_beat});
  assign head_mode = rd_mode[head];
  assign head_abs = rd_first[head] + head_beat;
  assign bypass = (r_live_entry & head_select) != '0 && received[head] == head_beat;
  assign head_data_ready = buffer_valid[head_row] || bypass;
  assign in_flight = {2'd0, s1_valid && !s1_rmw} + {2'd0, s2_valid && !s2_rmw} + {2'd0, s3_valid && !s3_rmw};
  assign credit = {1'b0, sub_r_count} + {1'b0, in_flight} < 4'd5;
  assign head_live = rd_live[head];
  assign head_check_ready = check_valid[head] || head_mode != MODE_CHECKED;
  assign drain = head_live && head_check_ready && credit && !rmw_beat_in
                 && (head_mode == MODE_ERROR || head_data_ready);
  assign drain_last = drain && head_beat == rd_last_beat[head];
  assign rd_free = drain_last;

  // every beat of the entry has come back from DRAM (an error entry reads nothing)
  always_comb begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      rd_data_in[entry] = beats_done[entry] || rd_mode[entry] == MODE_ERROR;
    end
  end

  // beat counts per entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
      rmw_received <= '0;
      buffer_valid <= '0;
      beats_done <= '0;
    end else begin
      for (int entry = 0; entry < OUTSTANDING; entry++) begin
        if (r_live_entry[entry]) begin
          received[entry] <= received[entry] + 2'd1;
          if (received[entry] == rd_last_beat[entry]) begin
            beats_done[entry] <= 1'b1;
          end
          if (!(drain && bypass)) begin
            buffer_valid[4*entry + int'(received[entry])] <= 1'b1;
          end
        end
        if (r_rmw_entry[entry]) begin
          rmw_received[entry] <= (rmw_received[entry] == wr_last_beat[entry]) ? 2'd0 : rmw_received[entry] + 2'd1;
        end
      end
      if (drain && !bypass && head_mode != MODE_ERROR) begin
        buffer_valid[head_row] <= 1'b0;
      end
      if (rd_alloc) begin
        received[rd_alloc_index] <= '0;
        beats_done[rd_alloc_index] <= 1'b0;
      end
    end
  end

  // one enable per row, so that no write is a mask across the whole buffer
  for (genvar entry = 0; entry < OUTSTANDING; entry++) begin : g_entry
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      always_ff @(posedge clk) begin
        if (r_live_entry[entry] && received[entry] == 2'(beat)) begin
          buffer_data[4*entry + beat] <= r_data;
          buffer_resp[4*entry + beat] <= r_resp;
        end
      end
    end
  end

  // drain head, and the check bytes of each entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      head <= '0;
      head_beat <= '0;
    end else begin
      if (chk_set) begin
        check_valid[chk_index] <= 1'b1;
      end
      if (rd_alloc) begin
        check_valid[rd_alloc_index] <= 1'b0;
      end
      if (drain) begin
        if (drain_last) begin
          head <= next_entry(head);
          head_beat <= '0;
        end else begin
          head_beat <= head_beat + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chk_set) begin
      check_bytes[chk_index] <= chk_bytes;
      check_error[chk_index] <= chk_fill_error;
    end
  end

  // S1: a read-modify-write beat goes first, a buffered beat otherwise. Its check bytes are picked
  // per entry from flops and then by the one-hot select, so the beat's ID is not decoded here.
  always_comb begin
    rmw_k = '0;
    rmw_abs = '0;
    rmw_check = '0;
    rmw_mixed = '0;
    rmw_piece = '0;
    rmw_first = '0;
    rmw_region = '0;
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      rmw_entry_abs[entry] = wr_first[entry] + rmw_received[entry];
      if (r_rmw_entry[entry]) begin
        rmw_k = rmw_k | rmw_received[entry];
        rmw_abs = rmw_abs | rmw_entry_abs[entry];
        rmw_check = rmw_check | wr_check[entry][16*rmw_entry_abs[entry] +: 16];
        rmw_mixed = rmw_mixed | wr_mixed[entry][2*rmw_entry_abs[entry] +: 2];
        rmw_piece = rmw_piece | wr_piece[entry];
        rmw_first = rmw_first | wr_first[entry];
        rmw_region = rmw_region | wr_region[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= rmw_beat_in || drain;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_beat_in) begin
      s1_rmw <= 1'b1;
      s1_mode <= MODE_CHECKED;
      s1_data <= r_data;
      s1_check <= rmw_check;
      s1_resp <= r_resp;
      s1_error <= (r_rmw_entry & wr_check_error) != '0;
      s1_entry <= beat_entry;
      s1_beat <= rmw_k;
      s1_addr <= {rmw_piece, rmw_abs};
      s1_piece_addr <= {rmw_piece, rmw_first};
      s1_id <= 4'd0;
      s1_last <= 1'b0;
      s1_region <= rmw_region;
      s1_mixed <= rmw_mixed;
    end else if (head_live) begin
      // loaded whenever the head is live, valid only with a drain, to keep the drain off the enables
      s1_rmw <= 1'b0;
      s1_mode <= head_mode;
      s1_data <= bypass ? r_data : buffer_data[head_row];
      s1_check <= check_bytes[head][16*head_abs +: 16];
      s1_resp <= bypass ? r_resp : buffer_resp[head_row];
      s1_error <= head_mode == MODE_CHECKED && check_error[head];
      s1_entry <= head;
      s1_beat <= head_beat;
      s1_addr <= {rd_piece[head], head_abs};
      s1_piece_addr <= {rd_piece[head], rd_first[head]};
      s1_id <= rd_id[head];
      s1_last <= rd_last_piece[head] && head_beat == rd_last_beat[head];
      s1_region <= rd_region[head];
      s1_mixed <= 2'b11;
    end
  end

  // S2: two decoders, one per 64-bit word
  assign decode_load = s1_valid && s1_mode == MODE_CHECKED;

  for (genvar word = 0; word < 2; word++) begin : g_decode
    iecc_secded_dec u_decoder (
      .clk           (clk),
      .load          (decode_load),
      .data_in       (s1_data[64*word +: 64]),
      .check_in      (s1_check[8*word +: 8]),
      .data_out      (corrected_data[64*word +: 64]),
      .syndrome      (syndrome[word]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_rmw <= s1_rmw;
      s2_mode <= s1_mode;
      s2_resp <= s1_resp;
      s2_error <= s1_error;
      s2_entry <= s1_entry;
      s2_beat <= s1_beat;
      s2_addr <= s1_addr;
      s2_piece_addr <= s1_piece_addr;
      s2_id <= s1_id;
      s2_last <= s1_last;
      s2_region <= s1_region;
      s2_mixed <= s1_mixed;
    end
    if (s1_valid && s1_mode == MODE_PASS) begin
      s2_raw <= s1_data;
    end
  end

  // S3: correction and response code
  assign s2_dram = s2_resp != RESP_OKAY;
  assign s2_checked = s2_mode == MODE_CHECKED;

  always_comb begin
    s2_log_corrected = '0;
    s2_log_uncorrected = '0;
    if (s2_checked && !s2_dram && !s2_error) begin
      s2_log_corrected = word_corrected & s2_mixed;
      s2_log_uncorrected = word_uncorrectable & s2_mixed;
    end
    // old words whose check bytes came from a failed fill are poisoned as well
    s3_result_bad = (s2_dram || (s2_checked && s2_error)) ? s2_mixed : s2_log_uncorrected;
    if (s2_mode == MODE_ERROR) begin
      s3_result_resp = RESP_SLVERR;
    end else if (s2_dram) begin
      s3_result_resp = s2_resp;
    end else if (s2_checked && (s2_error || word_uncorrectable != '0)) begin
      s3_result_resp = RESP_SLVERR;
    end else begin
      s3_result_resp = RESP_OKAY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_rmw <= s2_rmw;
      s3_resp <= s3_result_resp;
      s3_entry <= s2_entry;
      s3_beat <= s2_beat;
      s3_id <= s2_id;
      s3_last <= s2_last;
      s3_bad <= s3_result_bad;
      if (s2_mode == MODE_ERROR) begin
        s3_data <= '0;
      end else if (s2_checked) begin
        s3_data <= corrected_data;
      end else begin
        s3_data <= s2_raw;
      end
    end
  end

  // error log, registered with S3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= s2_valid && s2_mode != MODE_ERROR
                   && (s2_dram || s2_log_corrected != '0 || s2_log_uncorrected != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      log_corrected <= s2_log_corrected;
      log_uncorrected <= s2_log_uncorrected;
      log_dram <= s2_dram;
      log_from_write <= s2_rmw;
      log_region <= s2_region;
      // of a beat's two words, an uncorrectable one is logged ahead of a corrected one
      if (s2_dram) begin
        log_addr <= {s2_piece_addr, 4'd0};
        log_syndrome <= '0;
        log_ue <= 1'b0;
      end else if (s2_log_uncorrected[1] || (s2_log_corrected[1] && !s2_log_uncorrected[0])) begin
        log_addr <= {s2_addr, 4'b1000};
        log_syndrome <= syndrome[1];
        log_ue <= s2_log_uncorrected[1];
      end else begin
        log_addr <= {s2_addr, 4'b0000};
        log_syndrome <= syndrome[0];
        log_ue <= s2_log_uncorrected[0];
      end
    end
  end

  // results
  assign sub_r_push = s3_valid && !s3_rmw;
  assign sub_r_id = s3_id;
  assign sub_r_data = s3_data;
  assign sub_r_resp = s3_resp;
  assign sub_r_last = s3_last;

  assign rmw_next_valid = s2_valid && s2_rmw;
  assign rmw_next_index = s2_entry;
  assign rmw_next_beat = s2_beat;
  assign rmw_valid = s3_valid && s3_rmw;
  assign rmw_index = s3_entry;
  assign rmw_beat = s3_beat;
  assign rmw_data = s3_data;
  assign rmw_bad = s3_bad;

  assign busy = rd_live != '0 || s1_valid || s2_valid || s3_valid || log_valid;

endmodule
