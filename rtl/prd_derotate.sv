// ===========================================================================
// prd_derotate.sv: complex derotation and repetition scaling
// ===========================================================================

module prd_derotate #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  valid_in,
  input  logic signed [12:0]    re_i,
  input  logic signed [12:0]    re_q,
  input  logic signed [11:0]    cos_in,
  input  logic signed [11:0]    sin_in,
  input  logic [3:0]            scale_k,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic                  valid_out,
  output logic signed [12:0]    y_i,
  output logic signed [12:0]    y_q,
  output logic signed [12:0]    scaled_i,
  output logic signed [12:0]    scaled_q,
  output logic [SIDE_WIDTH-1:0] side_out
);

  logic                  product_valid;
  logic signed [24:0]    product_ic;
  logic signed [24:0]    product_qs;
  logic signed [24:0]    product_qc;
  logic signed [24:0]    product_is;
  logic [3:0]            product_scale;
  logic [SIDE_WIDTH-1:0] product_side;
  logic                  sum_valid;
  logic signed [25:0]    sum_i;
  logic signed [25:0]    sum_q;
  logic [3:0]            sum_scale;
  logic [SIDE_WIDTH-1:0] sum_side;
  logic signed [12:0]    round_i;
  logic signed [12:0]    round_q;

  function automatic logic signed [12:0] saturate(input logic signed [25:0] value);
    logic signed [14:0] shifted;
    shifted = 15'(value >>> 11);
    if (shifted > 15'sd4095)
      return 13'sd4095;
    else if (shifted < -15'sd4096)
      return -13'sd4096;
    else
      return 13'(shifted);
  endfunction

  // rnd(v, k) is (v >>> k) plus the last bit shifted out.
  function automatic logic signed [12:0] round_shift(input logic signed [12:0] value, input logic [3:0] shift);
    logic signed [12:0] truncated;
    logic signed [13:0] extended;
    truncated = value >>> shift;
    extended  = {value, 1'b0};
    return truncated + 13'(extended[shift]);
  endfunction

  // ---- Products
  always_ff @(posedge clk) begin
    if (rst || flush)
      product_valid <= 1'b0;
    else
      product_valid <= valid_in;
  end

  always_ff @(posedge clk) begin
    product_ic    <= re_i * cos_in;
    product_qs    <= re_q * sin_in;
    product_qc    <= re_q * cos_in;
    product_is    <= re_i * sin_in;
    product_scale <= scale_k;
    product_side  <= side_in;
  end

  // ---- Sums with rounding offset
  always_ff @(posedge clk) begin
    if (rst || flush)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_i     <= 26'(product_ic) + 26'(product_qs) + 26'sd1024;
    sum_q     <= 26'(product_qc) - 26'(product_is) + 26'sd1024;
    sum_scale <= product_scale;
    sum_side  <= product_side;
  end

  // ---- Saturation and scaling
  assign round_i = saturate(sum_i);
  assign round_q = saturate(sum_q);

  always_ff @(posedge clk) begin
    if (rst || flush)
      valid_out <= 1'b0;
    else
      valid_out <= sum_valid;
  end

  always_ff @(posedge clk) begin
    y_i      <= round_i;
    y_q      <= round_q;
    scaled_i <= round_shift(round_i, sum_scale);
    scaled_q <= round_shift(round_q, sum_scale);
    side_out <= sum_side;
  end

endmodule
