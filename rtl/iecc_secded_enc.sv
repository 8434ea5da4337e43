module iecc_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao (72,64) columns
  function automatic int weight(input logic [7:0] value);
    int count;
    count = 0;
    for (int position = 0; position < 8; position++) begin
      count += int'(value[position]);
    end
    return count;
  endfunction

  // data bit i: the 56 weight-3 columns in increasing order, then the first 8 of weight 5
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

  function automatic logic [7:0][63:0] check_masks();
    logic [63:0][7:0] columns;
    logic [7:0][63:0] masks;
    columns = data_columns();
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 64; column++) begin
        masks[row][column] = columns[column][row];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASKS = check_masks();

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & CHECK_MASKS[row]);
    end
  end

endmodule
