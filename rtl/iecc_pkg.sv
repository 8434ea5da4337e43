package iecc_pkg;

  // sizing
  localparam int OUTSTANDING = 14;
  localparam int SWEEP_ENTRIES = 4;
  localparam int FILL_ENTRIES = 4;
  localparam int QUEUE_DEPTH = 4;

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int ENTRY_BITS = index_width(OUTSTANDING);
  localparam int COUNT_BITS = index_width(OUTSTANDING + 1);
  localparam int BEAT_ROWS = 4 * OUTSTANDING;
  localparam int ROW_BITS = index_width(BEAT_ROWS);

  // subordinate request payload: {qos, prot, cache, burst, size, len, id}
  localparam int PAYLOAD_WIDTH = 28;

  // response codes
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // burst types
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // piece handling chosen at allocation
  localparam logic [1:0] MODE_PASS = 2'd0;
  localparam logic [1:0] MODE_CHECKED = 2'd1;
  localparam logic [1:0] MODE_ERROR = 2'd2;

  // engine traffic attributes
  localparam logic [3:0] ENGINE_CACHE = 4'b0011;
  localparam logic [2:0] ENGINE_PROT = 3'b000;
  localparam logic [3:0] ENGINE_QOS = 4'b0000;

  // circular entry pointers
  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] index);
    if (int'(index) == OUTSTANDING - 1) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // larger of two response codes, DECERR over SLVERR over OKAY
  function automatic logic [1:0] worse_resp(input logic [1:0] a, input logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

endpackage
