module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  // An unknown enable passes no edge, so a bank that only an unknown enable
  // would clock stays unknown instead of taking a reset by chance.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
