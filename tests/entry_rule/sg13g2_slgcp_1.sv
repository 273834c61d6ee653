// Clock gate cell for Verilator
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
