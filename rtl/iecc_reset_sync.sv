module iecc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan controls the reset pin directly. A kit mux is used because synthesis otherwise builds
  // a consensus form whose extra arc from rst_n_in to the output case analysis cannot remove.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
