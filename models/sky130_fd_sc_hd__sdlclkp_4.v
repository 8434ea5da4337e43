module sky130_fd_sc_hd__sdlclkp_4 (
  GCLK,
  SCE,
  GATE,
  CLK
);

  output GCLK;
  input  SCE;
  input  GATE;
  input  CLK;

  reg enable_latched;

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
