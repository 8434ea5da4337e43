module iecc_secded_dec (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic [7:0]  syndrome,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic int weight(input logic [7:0] value);
    int count;
    count = 0;
    for (int position = 0; position < 8; position++) begin
      count += int'(value[position]);
    end
    return count;
  endfunction

  // same column order as the encoder
  function automatic logic [63:0][7:0] data_columns();
    logic [63:0][7:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        if (weight(candidate[7:0]) == target) begin
          if (found < 64) begin
            columns[found] = candidate[7:0];
          end
          found++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] DATA_COLUMNS = data_columns();

  logic [7:0]  expected_check;
  logic [63:0] data_q;
  logic [7:0]  syndrome_q;
  logic [63:0] flip;
  logic        check_bit_error;

  // syndrome stage
  iecc_secded_enc u_encoder (
    .data  (data_in),
    .check (expected_check)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= data_in;
      syndrome_q <= check_in ^ expected_check;
    end
  end

  // correction stage
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      flip[column] = syndrome_q == DATA_COLUMNS[column];
    end
  end

  assign check_bit_error = syndrome_q != 8'h00 && (syndrome_q & (syndrome_q - 8'h01)) == 8'h00;

  assign data_out = data_q ^ flip;
  assign syndrome = syndrome_q;
  assign corrected = |flip || check_bit_error;
  assign uncorrectable = syndrome_q != 8'h00 && !corrected;

endmodule
