// ===========================================================================
// prd_nco.sv: per-symbol phase and sine/cosine of one lane
// ===========================================================================

module prd_nco (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               step_load,
  input  logic [15:0]        step_in,
  input  logic               symbol_start,
  input  logic               occ_start,
  output logic signed [11:0] cos_out,
  output logic signed [11:0] sin_out
);

  import prd_tables_pkg::SIN_QUARTER;

  logic        step_clk;
  logic        symbol_clk;
  logic [15:0] step;
  logic [15:0] phase;
  logic [15:0] next_phase;
  logic [15:0] fold_phase;
  logic [8:0]  cos_index;
  logic [8:0]  sin_index;
  logic        cos_negative;
  logic        sin_negative;
  logic [15:0] table_phase;
  logic [10:0] cos_magnitude;
  logic [10:0] sin_magnitude;
  logic        table_cos_negative;
  logic        table_sin_negative;
  logic [1:0]  sin_quadrant;
  logic [1:0]  cos_quadrant;
  logic [7:0]  offset;

  // ---- Step register
  prd_clock_gate step_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= step_in;
  end

  // ---- Look-ahead
  // The next symbol's phase and its table values are formed every cycle
  // from the current phase and step, four cycles behind the step register.
  assign sin_quadrant = next_phase[15:14];
  assign cos_quadrant = next_phase[15:14] + 2'd1;
  assign offset       = next_phase[13:6];

  always_ff @(posedge clk) begin
    next_phase <= phase + step;
  end

  always_ff @(posedge clk) begin
    fold_phase   <= next_phase;
    sin_index    <= sin_quadrant[0] ? 9'd256 - 9'(offset) : 9'(offset);
    cos_index    <= cos_quadrant[0] ? 9'd256 - 9'(offset) : 9'(offset);
    sin_negative <= sin_quadrant[1];
    cos_negative <= cos_quadrant[1];
  end

  always_ff @(posedge clk) begin
    table_phase        <= fold_phase;
    sin_magnitude      <= SIN_QUARTER[sin_index];
    cos_magnitude      <= SIN_QUARTER[cos_index];
    table_sin_negative <= sin_negative;
    table_cos_negative <= cos_negative;
  end

  // ---- Symbol registers
  prd_clock_gate symbol_gate (
    .clk       (clk),
    .enable    (symbol_start),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (occ_start) begin
      phase   <= 16'd0;
      cos_out <= 12'sd2047;
      sin_out <= 12'sd0;
    end else begin
      phase   <= table_phase;
      cos_out <= table_cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
      sin_out <= table_sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
    end
  end

endmodule
