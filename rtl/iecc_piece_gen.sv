module iecc_piece_gen
  import iecc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     external_rst_n,

  // looked-up bursts of one direction
  input  logic                     in_valid,
  input  logic [31:0]              in_addr,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  input  logic [4:0]               in_region,
  input  logic                     in_checked,
  input  logic                     in_private,
  input  logic [31:0]              in_offset,
  output logic                     pop,

  // piece offered for allocation
  input  logic                     take,
  output logic                     cur_valid,
  output logic [31:6]              cur_piece,
  output logic [1:0]               cur_first,
  output logic [1:0]               cur_last_beat,
  output logic                     cur_last_piece,
  output logic [3:0]               cur_id,
  output logic [3:0]               cur_cache,
  output logic [2:0]               cur_prot,
  output logic [3:0]               cur_qos,
  output logic [4:0]               cur_region,
  output logic                     cur_checked,
  output logic                     cur_private,
  output logic                     cur_unsupported,
  output logic [31:0]              cur_offset,

  // where the next offered piece comes from
  output logic                     load_res,
  output logic                     load_gen,
  output logic                     gen_valid,
  output logic [31:6]              gen_piece,
  output logic [31:6]              res_piece,

  output logic                     busy
);

  localparam int QUEUE_BITS = index_width(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = index_width(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [31:0]              addr;
    logic [PAYLOAD_WIDTH-1:0] payload;
    logic [4:0]               region;
    logic                     checked;
    logic                     priv;
    logic [31:0]              offset;
  } burst_t;

  typedef struct packed {
    logic [31:4] beat_addr;
    logic [8:0]  beats;
    logic        wrap;
    logic [3:0]  mask;
    logic        unsupported;
  } start_t;

  typedef struct packed {
    logic [2:0]  count;
    logic        last;
    logic [31:4] next_addr;
  } piece_t;

  // burst decode: supported forms and their beat counts
  function automatic start_t decode(input logic [31:0] addr, input logic [PAYLOAD_WIDTH-1:0] payload);
    start_t     result;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic       narrow_single;
    logic       incr_full;
    logic       wrap_full;
    len = payload[11:4];
    size = payload[14:12];
    burst = payload[16:15];
    narrow_single = size < 3'd4 && len == 8'd0;
    incr_full = burst == BURST_INCR && size == 3'd4;
    wrap_full = burst == BURST_WRAP && size == 3'd4 && addr[3:0] == 4'd0
                && (len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15);
    result.beat_addr = addr[31:4];
    result.beats = narrow_single ? 9'd1 : {1'b0, len} + 9'd1;
    result.wrap = wrap_full && !narrow_single;
    result.mask = len[3:0];
    result.unsupported = !(narrow_single || incr_full || wrap_full);
    return result;
  endfunction

  // one piece: up to the 64-byte boundary, the wrap boundary or the end of the burst
  function automatic piece_t cut(input logic [31:4] beat_addr, input logic [8:0] beats, input logic wrap,
                                 input logic [3:0] mask);
    piece_t     result;
    logic [2:0] to_line;
    logic [4:0] to_wrap;
    logic [2:0] count;
    logic [3:0] wrapped;
    to_line = 3'd4 - {1'b0, beat_addr[5:4]};
    to_wrap = {1'b0, mask} - {1'b0, beat_addr[7:4] & mask} + 5'd1;
    count = to_line;
    if (wrap && to_wrap < {2'b00, count}) begin
      count = to_wrap[2:0];
    end
    if (beats < {6'd0, count}) begin
      count = beats[2:0];
    end
    wrapped = beat_addr[7:4] + {1'b0, count};
    result.count = count;
    result.last = beats == {6'd0, count};
    if (wrap) begin
      result.next_addr = {beat_addr[31:8], (beat_addr[7:4] & ~mask) | (wrapped & mask)};
    end else begin
      result.next_addr = {beat_addr[31:6] + 26'd1, 2'b00};
    end
    return result;
  endfunction

  // burst queue
  burst_t [QUEUE_DEPTH-1:0]    queue;
  logic [QUEUE_BITS-1:0]       queue_head;
  logic [QUEUE_BITS-1:0]       queue_tail;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic                        queue_empty;
  logic                        queue_push;
  logic                        queue_pop;
  burst_t                      in_burst;
  burst_t                      head_burst;

  // burst being cut
  logic        gen_skip;
  logic [31:4] gen_addr;
  logic [8:0]  gen_beats;
  logic        gen_wrap;
  logic [3:0]  gen_mask;
  logic [3:0]  gen_id;
  logic [3:0]  gen_cache;
  logic [2:0]  gen_prot;
  logic [3:0]  gen_qos;
  logic [4:0]  gen_region;
  logic        gen_checked;
  logic        gen_private;
  logic        gen_unsupported;
  logic [31:0] gen_offset;

  start_t res_start;
  piece_t res_cut;
  start_t head_start;
  piece_t gen_cut;

  logic cur_free;
  logic gen_emit;
  logic gen_advance;
  logic gen_free;
  logic res_to_cur;
  logic res_taken;

  function automatic logic [QUEUE_BITS-1:0] next_slot(input logic [QUEUE_BITS-1:0] slot);
    if (int'(slot) == QUEUE_DEPTH - 1) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  assign in_burst.addr = in_addr;
  assign in_burst.payload = in_payload;
  assign in_burst.region = in_region;
  assign in_burst.checked = in_checked;
  assign in_burst.priv = in_private;
  assign in_burst.offset = in_offset;

  assign head_burst = queue[queue_head];
  assign queue_empty = queue_count == '0;

  assign res_start = decode(in_addr, in_payload);
  assign res_cut = cut(res_start.beat_addr, res_start.beats, res_start.wrap, res_start.mask);
  assign head_start = decode(head_burst.addr, head_burst.payload);
  assign gen_cut = cut(gen_addr, gen_beats, gen_wrap, gen_mask);

  // a taken piece is replaced one cycle later, which keeps the allocation decision off the cutter
  assign cur_free = !cur_valid;
  assign gen_emit = cur_free && gen_valid && !gen_skip;
  assign gen_advance = gen_valid && (gen_emit || gen_skip);
  assign gen_free = !gen_valid || (gen_advance && gen_cut.last);
  assign res_to_cur = in_valid && cur_free && !gen_valid;
  assign res_taken = in_valid && gen_free && queue_empty;
  assign queue_pop = gen_free && !queue_empty;
  assign queue_push = in_valid && !res_taken;
  assign pop = queue_pop || res_taken;

  assign load_gen = gen_emit;
  assign load_res = res_to_cur;
  assign gen_piece = gen_addr[31:6];
  assign res_piece = in_addr[31:6];
  assign busy = cur_valid || gen_valid || !queue_empty;

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_overflow: assert (!external_rst_n || !(queue_push && !queue_pop && int'(queue_count) == QUEUE_DEPTH));
      if (queue_push) begin
        queue_tail <= next_slot(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= next_slot(queue_head);
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= in_burst;
    end
  end

  // burst being cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
      gen_skip <= 1'b0;
    end else if (gen_free) begin
      if (!queue_empty) begin
        gen_valid <= 1'b1;
        gen_skip <= 1'b0;
      end else if (in_valid) begin
        gen_valid <= !res_to_cur || !res_cut.last;
        gen_skip <= res_to_cur;
      end else begin
        gen_valid <= 1'b0;
        gen_skip <= 1'b0;
      end
    end else if (gen_advance) begin
      gen_skip <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_free && !queue_empty) begin
      gen_addr <= head_start.beat_addr;
      gen_beats <= head_start.beats;
      gen_wrap <= head_start.wrap;
      gen_mask <= head_start.mask;
      gen_unsupported <= head_start.unsupported;
      gen_id <= head_burst.payload[3:0];
      gen_cache <= head_burst.payload[20:17];
      gen_prot <= head_burst.payload[23:21];
      gen_qos <= head_burst.payload[27:24];
      gen_region <= head_burst.region;
      gen_checked <= head_burst.checked;
      gen_private <= head_burst.priv;
      gen_offset <= head_burst.offset;
    end else if (gen_free && in_valid) begin
      gen_addr <= res_start.beat_addr;
      gen_beats <= res_start.beats;
      gen_wrap <= res_start.wrap;
      gen_mask <= res_start.mask;
      gen_unsupported <= res_start.unsupported;
      gen_id <= in_payload[3:0];
      gen_cache <= in_payload[20:17];
      gen_prot <= in_payload[23:21];
      gen_qos <= in_payload[27:24];
      gen_region <= in_region;
      gen_checked <= in_checked;
      gen_private <= in_private;
      gen_offset <= in_offset;
    end else if (gen_advance) begin
      gen_addr <= gen_cut.next_addr;
      gen_beats <= gen_beats - {6'd0, gen_cut.count};
    end
  end

  // piece offered for allocation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (gen_emit || res_to_cur) begin
      cur_valid <= 1'b1;
    end else if (take) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_emit) begin
      cur_piece <= gen_addr[31:6];
      cur_first <= gen_addr[5:4];
      cur_last_beat <= gen_cut.count[1:0] - 2'd1;
      cur_last_piece <= gen_cut.last;
      cur_id <= gen_id;
      cur_cache <= gen_cache;
      cur_prot <= gen_prot;
      cur_qos <= gen_qos;
      cur_region <= gen_region;
      cur_checked <= gen_checked;
      cur_private <= gen_private;
      cur_unsupported <= gen_unsupported;
      cur_offset <= gen_offset;
    end else if (res_to_cur) begin
      cur_piece <= in_addr[31:6];
      cur_first <= in_addr[5:4];
      cur_last_beat <= res_cut.count[1:0] - 2'd1;
      cur_last_piece <= res_cut.last;
      cur_id <= in_payload[3:0];
      cur_cache <= in_payload[20:17];
      cur_prot <= in_payload[23:21];
      cur_qos <= in_payload[27:24];
      cur_region <= in_region;
      cur_checked <= in_checked;
      cur_private <= in_private;
      cur_unsupported <= res_start.unsupported;
      cur_offset <= in_offset;
    end
  end

endmodule
