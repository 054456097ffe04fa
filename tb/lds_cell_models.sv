// The kit's clock gate cell, for testbench runs outside sign-off

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
