// ===========================================================================
// scan_cells.svh: fast four-state models of the shift cells
// ===========================================================================

// The kit's UDP models double the run time of a shift. These models keep
// the kit's function (QN = ~(SE ? SI : D), GCLK = CLK & latched ENA | SE)
// and its treatment of an unknown clock edge: the state survives only when
// the captured value equals it.

// ---- Scan flop
`define SCAN_FLOP(cell) \
module cell (output QN, input D, input SE, input SI, input CLK); \
  reg state; \
  reg last_clock; \
  wire captured = SE ? SI : D; \
  always @(CLK) begin \
    if (last_clock === 1'b0 && CLK === 1'b1) \
      state <= captured; \
    else if (last_clock !== 1'b1 && CLK !== 1'b0 && last_clock !== CLK) \
      state <= (state === captured) ? state : 1'bx; \
    last_clock = CLK; \
  end \
  assign #0.02 QN = ~state; \
endmodule

// ---- Clock gate
`define CLOCK_GATE(cell) \
module cell (output GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) \
      open = ENA | SE; \
    else if (CLK !== 1'b1) \
      open = (open === (ENA | SE)) ? open : 1'bx; \
  end \
  assign GCLK = CLK & open; \
endmodule
