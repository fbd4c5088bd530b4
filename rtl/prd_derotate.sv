// ===========================================================================
// prd_derotate.sv: complex derotation and repetition scaling
// ===========================================================================

module prd_derotate
  import prd_pkg::*;
#(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  lane_run,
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

  logic                  run_clk;
  logic                  product_valid;
  logic [25:0]           reduced_i [2];
  logic [25:0]           reduced_q [2];
  logic [25:0]           product_i [2];
  logic [25:0]           product_q [2];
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

  // ---- Lane run gate
  prd_clock_gate run_gate (
    .clk       (clk),
    .enable    (lane_run),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  // ---- Products
  always_ff @(posedge run_clk) begin
    if (rst || flush)
      product_valid <= 1'b0;
    else
      product_valid <= valid_in;
  end

  // The products of each sum are reduced to two rows here, together with
  // the rounding offset, and added in the next stage.
  assign {reduced_i[1], reduced_i[0]} = product_reduce(product_rows(re_i, cos_in, 1'b0),
                                                       product_rows(re_q, sin_in, 1'b0), 26'd1026);
  assign {reduced_q[1], reduced_q[0]} = product_reduce(product_rows(re_q, cos_in, 1'b0),
                                                       product_rows(re_i, sin_in, 1'b1), 26'd1036);

  always_ff @(posedge run_clk) begin
    product_i[0][25:3] <= reduced_i[0][25:3];
    product_i[1][25:3] <= reduced_i[1][25:3];
    product_q[0][25:3] <= reduced_q[0][25:3];
    product_q[1][25:3] <= reduced_q[1][25:3];
    product_scale      <= scale_k;
    product_side       <= side_in;
  end

  // Bits 2:0 of both rows are not stored. The carry row is always zero
  // there, so the sum row's low bits pass no carry into bit 3 and only
  // reach sum bits that the rounding drops.
  assign product_i[0][2:0] = 3'd0;
  assign product_i[1][2:0] = 3'd0;
  assign product_q[0][2:0] = 3'd0;
  assign product_q[1][2:0] = 3'd0;

  // ---- Sums
  always_ff @(posedge run_clk) begin
    if (rst || flush)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge run_clk) begin
    sum_i     <= product_i[0] + product_i[1];
    sum_q     <= product_q[0] + product_q[1];
    sum_scale <= product_scale;
    sum_side  <= product_side;
  end

  // ---- Saturation and scaling
  assign round_i = saturate(sum_i);
  assign round_q = saturate(sum_q);

  always_ff @(posedge run_clk) begin
    if (rst || flush)
      valid_out <= 1'b0;
    else
      valid_out <= sum_valid;
  end

  always_ff @(posedge run_clk) begin
    y_i      <= round_i;
    y_q      <= round_q;
    scaled_i <= round_shift(round_i, sum_scale);
    scaled_q <= round_shift(round_q, sum_scale);
    side_out <= sum_side;
  end

endmodule
