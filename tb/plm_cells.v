// Functional model of the kit's clock gate for the bench builds

// The kit's own model (primitive latch, specify block and delayed nets) makes
// each run of the block in Verilator about four times slower, so the bench
// compiles this one in its place. Sign-off brings its own cell models.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_low;

  always_latch
    if (!CLK)
      enable_low = ENA | SE;

  assign GCLK = CLK & enable_low;
endmodule
