module iecc_sram_8x1024 (
  input  logic       clk,
  input  logic       external_rst_n,
  input  logic       p0_en,
  input  logic       p0_we,
  input  logic [0:0] p0_wmask,
  input  logic [9:0] p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,
  input  logic       p1_en,
  input  logic [9:0] p1_addr,
  output logic [7:0] p1_rdata
);

  logic [7:0] p0_dout;
  logic [7:0] p1_dout;
  logic       p0_read_q;
  logic       p1_read_q;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (!p0_en),
    .web0   (!p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (!p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // the macro output is valid only after the falling edge, so it is taken at the next rising edge
  always_ff @(posedge clk) begin
    p0_read_q <= p0_en && !p0_we;
    p1_read_q <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= p0_dout;
    end
    if (p1_read_q) begin
      p1_rdata <= p1_dout;
    end
  end

  // a read beside a write of the same word returns undefined data. The check waits for the reset pin,
  // since the requests come from flops that hold no defined value before the reset has acted.
  always_ff @(posedge clk) begin
    if (external_rst_n && p0_en && p0_we && p1_en) begin
      same_word_write_read: assert (p0_addr != p1_addr);
    end
  end

endmodule
