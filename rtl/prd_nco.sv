// ===========================================================================
// prd_nco.sv: per-symbol phase and sine/cosine of one lane
// ===========================================================================

module prd_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               lane_run,
  input  logic               step_load,
  input  logic [15:0]        step_in,
  input  logic               symbol_start,
  input  logic               update_due,
  input  logic               occ_start,
  output logic signed [11:0] cos_out,
  output logic signed [11:0] sin_out
);

  import prd_tables_pkg::SIN_QUARTER;

  logic        run_clk;
  logic        step_clk;
  logic        pending_clk;
  logic        symbol_clk;
  logic        awaiting;
  logic        pending;
  logic        hold_step;
  logic        release_step;
  logic [15:0] step;
  logic [15:0] pending_step;
  logic [15:0] phase;
  logic [15:0] next_phase;
  logic        lookup_cos;
  logic        mirror;
  logic [7:0]  offset;
  logic [8:0]  table_index;
  logic        index_cos;
  logic [10:0] magnitude;
  logic [10:0] cos_magnitude;
  logic [10:0] sin_magnitude;
  logic        cos_negative;
  logic        sin_negative;

  // ---- Lane run gate
  prd_clock_gate run_gate (
    .clk       (clk),
    .enable    (lane_run),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  // ---- Step hold
  // A step formed after a DMRS symbol must not reach the symbol that follows
  // it. When that symbol has not started yet, the step waits in the pending
  // register and moves on at its first RE.
  assign hold_step    = step_load && awaiting && !symbol_start;
  assign release_step = pending && symbol_start;

  always_ff @(posedge run_clk) begin
    if (rst || occ_start) begin
      awaiting <= 1'b0;
      pending  <= 1'b0;
    end else begin
      if (update_due)
        awaiting <= 1'b1;
      else if (symbol_start)
        awaiting <= 1'b0;
      if (hold_step)
        pending <= 1'b1;
      else if (symbol_start)
        pending <= 1'b0;
    end
  end

  prd_clock_gate pending_gate (
    .clk       (clk),
    .enable    (lane_run && hold_step),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_step <= step_in;
  end

  // ---- Step register
  prd_clock_gate step_gate (
    .clk       (clk),
    .enable    (lane_run && ((step_load && !hold_step) || release_step)),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (step_load && !hold_step)
      step <= step_in;
    else
      step <= pending_step;
  end

  // ---- Look-ahead
  // The next symbol's phase is formed every cycle. One quarter-wave table
  // serves sine and cosine on alternate cycles, so both magnitudes are
  // current four cycles after a step or phase change.
  always_ff @(posedge run_clk) begin
    next_phase <= phase + step;
  end

  always_ff @(posedge run_clk) begin
    if (rst)
      lookup_cos <= 1'b0;
    else
      lookup_cos <= !lookup_cos;
  end

  assign mirror   = next_phase[14] ^ lookup_cos;
  assign offset   = next_phase[13:6];

  always_ff @(posedge run_clk) begin
    table_index <= mirror ? 9'd256 - 9'(offset) : 9'(offset);
    index_cos   <= lookup_cos;
  end

  assign magnitude = SIN_QUARTER[table_index];

  always_ff @(posedge run_clk) begin
    if (index_cos)
      cos_magnitude <= magnitude;
    else
      sin_magnitude <= magnitude;
  end

  assign sin_negative = next_phase[15];
  assign cos_negative = next_phase[15] ^ next_phase[14];

  // ---- Symbol registers
  prd_clock_gate symbol_gate (
    .clk       (clk),
    .enable    (lane_run && symbol_start),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (occ_start) begin
      phase   <= 16'd0;
      cos_out <= 12'sd2047;
      sin_out <= 12'sd0;
    end else begin
      phase   <= next_phase;
      cos_out <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
      sin_out <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
    end
  end

endmodule
