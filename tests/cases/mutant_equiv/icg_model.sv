// Behavioural model of the kit's integrated clock gate, for the formal proofs
// of tests/cases/mutant_equiv only: a latch open while the clock is low holds
// the enable or the test enable, and the clock passes while it holds 1. It is
// written from the cell's function, not copied from the kit.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
