module iecc_translate (
  input  logic [31:6] piece_addr,
  input  logic [31:0] offset,
  output logic [31:3] check_addr
);

  logic [2:0] unused_byte_bits;

  // one check byte per 8 data bytes, so the sum is always a multiple of 8
  assign {check_addr, unused_byte_bits} = {3'b000, piece_addr, 3'b000} + offset;

endmodule
