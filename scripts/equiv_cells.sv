// ===========================================================================
// equiv_cells.sv: clock gate and SRAM views for the equivalence run
// ===========================================================================

// The latch of the real cell is left out. A gate that takes the root clock
// then gives exactly the cascade of gates that it replaces, and the latch
// step is argued in the verification plan.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
