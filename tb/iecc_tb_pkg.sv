`timescale 1ns/1ps

package iecc_tb_pkg;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] EXOKAY = 2'b01;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [1:0] FIXED = 2'b00;
  localparam logic [1:0] INCR  = 2'b01;
  localparam logic [1:0] WRAP  = 2'b10;

  // register map
  localparam logic [11:0] R_ID          = 12'h000;
  localparam logic [11:0] R_CTRL        = 12'h001;
  localparam logic [11:0] R_STATUS      = 12'h002;
  localparam logic [11:0] R_IRQ_STATUS  = 12'h003;
  localparam logic [11:0] R_IRQ_ENABLE  = 12'h004;
  localparam logic [11:0] R_REGION_EN   = 12'h005;
  localparam logic [11:0] R_REGION_PROT = 12'h006;
  localparam logic [11:0] R_WATERMARK   = 12'h007;
  localparam logic [11:0] R_CE_COUNT    = 12'h008;
  localparam logic [11:0] R_UE_COUNT    = 12'h009;
  localparam logic [11:0] R_ERR_ADDR    = 12'h00A;
  localparam logic [11:0] R_ERR_INFO    = 12'h00B;
  localparam logic [11:0] R_DESC        = 12'h400;
  localparam logic [11:0] R_GRANULE     = 12'h800;

  localparam int IRQ_CORRECTED    = 0;
  localparam int IRQ_UNCORRECTED  = 1;
  localparam int IRQ_DRAM_ERROR   = 2;
  localparam int IRQ_SWEEP_DONE   = 3;
  localparam int IRQ_DISABLE_DONE = 4;

  localparam logic [7:0] G_MAPPED  = 8'h20;
  localparam logic [7:0] G_PRIVATE = 8'h40;

  // register map, written from doc/registers.toml by scripts/regmap.py
  `include "iecc_tb_regmap.svh"

  // write and read handling expected by the scoreboard
  localparam int K_NORMAL  = 0;  // data follows the shadow
  localparam int K_ERRZERO = 1;  // refused: SLVERR, zero read data, no effect
  localparam int K_RESP    = 2;  // given response, data not checked, written words unknown
  localparam int K_ANY     = 3;  // nothing but length and order checked, written words unknown

  // Hsiao (72,64): weight-3 columns in increasing order, then the first eight weight-5 columns
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] cols;
    int n = 0;
    for (int v = 0; v < 256; v++)
      if ($countones(v[7:0]) == 3) begin
        cols[n] = v[7:0];
        n++;
      end
    for (int v = 0; v < 256 && n < 64; v++)
      if ($countones(v[7:0]) == 5) begin
        cols[n] = v[7:0];
        n++;
      end
    return cols;
  endfunction

  function automatic logic [7:0][63:0] hsiao_rows();
    logic [63:0][7:0] cols = hsiao_columns();
    logic [7:0][63:0] rows = '0;
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 8; j++)
        rows[j][i] = cols[i][j];
    return rows;
  endfunction

  localparam logic [63:0][7:0] HSIAO_COL = hsiao_columns();
  localparam logic [7:0][63:0] HSIAO_ROW = hsiao_rows();

  function automatic logic [7:0] hsiao_encode(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & HSIAO_ROW[j]);
    return check;
  endfunction

  function automatic logic [7:0] hsiao_syndrome(logic [63:0] data, logic [7:0] check);
    return hsiao_encode(data) ^ check;
  endfunction

  // 0 clean, 1 correctable, 2 uncorrectable
  function automatic int hsiao_class(logic [7:0] syndrome);
    if (syndrome == 8'h00) return 0;
    if ($countones(syndrome) == 1) return 1;
    for (int i = 0; i < 64; i++) if (HSIAO_COL[i] == syndrome) return 1;
    return 2;
  endfunction

  // DRAM contents before any write
  function automatic logic [63:0] init_word(logic [28:0] waddr);
    logic [63:0] x = {3'b101, waddr, 3'b011, waddr} ^ 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  // Live bursts carry attributes derived from their 4 KB page, so that the memory model can check
  // that every manager piece kept them.
  function automatic logic [10:0] page_attr(logic [31:0] addr);
    logic [19:0] p = addr[31:12];
    logic [10:0] h = p[10:0] ^ {p[19:11], 2'b01} ^ {p[5:0], p[15:11]};
    return h;
  endfunction

  function automatic logic [63:0] merge_word(logic [63:0] old, logic [63:0] data, logic [7:0] strb);
    logic [63:0] result = old;
    for (int b = 0; b < 8; b++) if (strb[b]) result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

endpackage
